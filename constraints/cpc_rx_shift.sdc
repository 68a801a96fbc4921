# cpc_rx scan shift mode

set core_period 40.0
set radio_period 40.0
source [file join [file dirname [info script]] cpc_rx_common.sdc]

# Shift through every chain with the reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set radio_clock [at_mean_arrival clk_radio]

# Functional ports, a quarter of the shift period
set quarter [expr {0.25 * $core_period}]
set core_inputs [get_ports {ctl_valid ctl_data[*] srch_valid srch_data[*] est_ready}]
set core_outputs [get_ports {ctl_ready srch_ready est_valid est_data[*] tpc_valid tpc_data[*]}]
set radio_inputs [get_ports {smp_valid smp_sync smp_data[*]}]
set_input_delay {*}$core_clock -max $quarter $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $quarter $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$radio_clock -max $quarter $radio_inputs
set_input_delay {*}$radio_clock -min 0.0 $radio_inputs

source [file join [file dirname [info script]] cpc_rx_scan_ports.sdc]
