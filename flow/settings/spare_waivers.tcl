# Cells that the spare checks allow beyond their reach limit, by revision:
# name and the distance (um) each is held to. Run 034's base placed these
# three port-register cells of the estimate bus in the east lane at the
# joint of u_history_1 and u_table_0, up to 4.4 um past the lane's 175 um.
# A metal fix there takes a wire of about 180 um. Open in the README.
set spare_reach_waivers_base {
  u_chan_est.est_data\[91\]$_DFFE_PN0P_ 179.5
  _27525_ 177.2
  _28408_ 175.6
}
set spare_reach_waivers_narrow {}
set spare_reach_waivers_compact {}
