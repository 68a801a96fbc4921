# Parasitics of a routed database, in a session of their own, because
# extraction drops the router's patches from the wires it reads

source flow/settings/platform.tcl
set_thread_count $thread_count
read_db $::env(IN_DB)

# One extraction with the kit's rules and the technology LEF's cut
# resistances, as sign-off makes it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set prefix $::env(SPEF_PREFIX)
write_spef $prefix.spef

# Sign-off times the slow corner on max RC and the fast on min RC, which on
# this kit is the nominal wire capacitance scaled in the SPEF's unit line.
# Every corner file is that same extraction with its own scale.
set nominal [open $prefix.spef]
set text [read $nominal]
close $nominal
dict for {corner scale} $corner_cap_scale {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "no *C_UNIT line to scale in $prefix.spef"
  }
  set out [open ${prefix}_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  puts "spef: $corner capacitance x $scale"
}
file delete $prefix.spef
