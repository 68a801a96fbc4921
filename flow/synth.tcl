# Yosys synthesis of cpc_rx, run as: yosys -c flow/synth.tcl

yosys -import
source flow/settings/platform.tcl
source flow/settings/synth.tcl

set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Kit cells and macros as black boxes
set slow_cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Every unit below the top keeps its boundary through mapping, so that the
# cell count can be reported per unit. All but the engines are flattened after.
setattr -mod -set keep_hierarchy 1 $top/c:* %M
setattr -mod -unset keep_hierarchy A:blackbox

synth -top $top -flatten -run :fine
synth -top $top -run fine:check

chformal -remove
delete t:\$print

# Flip-flops take the name of the register they hold
splitnets
yosys rename -wire t:*DFF*
opt -purge

set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script flow/synth.abc -liberty $slow_cell_lib {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Cells per unit, buffers and ties apart
write_json $out_dir/1_synth_units.json
exec python3 flow/synth_units.py $out_dir/1_synth_units.json $top > $report_dir/1_synth_units.txt
file delete $out_dir/1_synth_units.json

# Only the engines stay as modules
setattr -mod -unset keep_hierarchy A:keep_hierarchy
foreach pattern $keep_modules {
  setattr -mod -set keep_hierarchy 1 *$pattern*
}
flatten
opt_clean -purge

tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $slow_cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
