# Placement

set place_density 0.60
set cell_padding 1

# Rows of flip-flops visited in turn when a chain is ordered
set scan_stripe 50.0

# Distance of a tie cell from its load, in um
set tie_separation 2.0

# Port and SRAM pin buffers; SRAM buffers stand this far (um) from the pin edge
set port_buffer sg13g2_buf_2
set sram_input_buffer sg13g2_buf_2
set sram_output_buffer sg13g2_buf_4
set sram_buffer_gap 7.0

# Slew and capacitance margin (percent) of the electrical repair before the tree
set place_electrical_margin 10
