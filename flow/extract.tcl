# Parasitics of a routed database, in a session of their own, because
# extraction drops the router's patches from the wires it reads

source flow/open.tcl

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
