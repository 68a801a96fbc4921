# Timing of a routed database on its extracted parasitics, mode func

source flow/open.tcl

# Parasitics first, so that the port budgets stand on the register nearest
# the extracted mean clock arrival, as sign-off's do
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
