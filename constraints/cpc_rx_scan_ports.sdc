# Scan ports, a quarter of the period of the clock behind each port. Chain 0 is
# the radio domain, so scan_in[0] and scan_out[0] go with clk_radio. scan_en and
# test_mode reach both domains and are timed against the faster clk_core, which
# covers the radio registers as well.

set core_quarter [expr {0.25 * $core_period}]
set radio_quarter [expr {0.25 * $radio_period}]

set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_clock -max $core_quarter [concat $core_scan_inputs $test_controls]
set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_inputs $test_controls]
set_input_delay {*}$radio_clock -max $radio_quarter [get_ports {scan_in[0]}]
set_input_delay {*}$radio_clock -min 0.0 [get_ports {scan_in[0]}]

set_output_delay {*}$core_clock -max $core_quarter $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$radio_clock -max $radio_quarter [get_ports {scan_out[0]}]
set_output_delay {*}$radio_clock -min 0.0 [get_ports {scan_out[0]}]
