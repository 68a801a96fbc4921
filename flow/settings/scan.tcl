# Scan

# Plain flip-flops and their scan twins
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out

# Chain 0 takes the radio domain alone; the core domain is spread over the rest
set chain_count 8
set radio_clock_port clk_radio
set core_clock_port clk_core

# A synchronizer's first stage, found by instance name
set sync_first_stage_pattern *stage1*
