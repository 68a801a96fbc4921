# cpc_rx functional mode

set core_period 8.138
set radio_period 32.552
source [file join [file dirname [info script]] cpc_rx_common.sdc]

# The flow sets flow_test_ports_free and leaves scan_en and test_mode free,
# so that shift paths are repaired for hold as well.
# Test ports held off in functional use
if {![info exists ::flow_test_ports_free]} { set_case_analysis 0 [get_ports {scan_en test_mode}] }

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set radio_clock [at_mean_arrival clk_radio]

# Samples, radio clock
set sample_ports [get_ports {smp_valid smp_sync smp_data[*]}]
set_input_delay {*}$radio_clock -max 13.0 $sample_ports
set_input_delay {*}$radio_clock -min 0.0 $sample_ports

# Controller link
set_input_delay {*}$core_clock -max 3.7 [get_ports {ctl_valid ctl_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {ctl_valid ctl_data[*]}]
set_output_delay {*}$core_clock -max 3.7 [get_ports ctl_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ctl_ready]

# Path reports
set_input_delay {*}$core_clock -max 3.3 [get_ports {srch_valid srch_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {srch_valid srch_data[*]}]
set_output_delay {*}$core_clock -max 3.3 [get_ports srch_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports srch_ready]

# Estimate bus
set_input_delay {*}$core_clock -max 2.9 [get_ports est_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports est_ready]
set_output_delay {*}$core_clock -max 2.9 [get_ports {est_valid est_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {est_valid est_data[*]}]

# TPC commands
set_output_delay {*}$core_clock -max 4.1 [get_ports {tpc_valid tpc_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {tpc_valid tpc_data[*]}]

source [file join [file dirname [info script]] cpc_rx_scan_ports.sdc]
