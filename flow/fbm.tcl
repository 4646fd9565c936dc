# FLOORPLAN
# The die follows the row of quarters at 2:1, and the band over them takes the height that is left.
set side_column 25.0                 ;# least width west and east of the row, for the west ports' buffers
set placement_growth 0.15            ;# port buffers, repair and scan buffers, on top of the scan netlist
set channel_width 30.0               ;# plain channel between quarters, the requirement's maximum
set strip_height 20.0                ;# fs port buffers between the quarters and the south edge
set quarter_halo_y 1.89              ;# half a row above and below every quarter
set quarter_orientation R0           ;# fs pins face the south edge, band ports face north

# PINS
set clock_ports {clk axi_clk}        ;# north edge, over the middle of the quarters' clock pins
set clock_pin_layer Metal4
set clock_pin_pitches 10             ;# between clk and axi_clk
set west_ports {rst_n axi_rst_n roi_* s_axi_*}
set north_middle_ports {go_*}
set north_east_ports {scan_* test_mode}
set go_span 600.0                    ;# north-edge length for the go_ pins, centred on the die
set scan_span 200.0                  ;# north-edge length for the scan pins, east of go_
set pin_vertical_layers {Metal2 Metal4}
set pin_horizontal_layers {Metal3 Metal5}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# POWER GRID
# TopMetal2 carries power only. Its straps are 8 um wide against the stock 2.2 um, at the stock pitch, which
# brings the estimated drop to the middle quarters from about 1.0% to about 0.3% at 0.1 A.
set rail_width 0.44
set band_strap_width 2.2             ;# TopMetal1, vertical, in the band and beside the quarters
set band_strap_spacing 10.0
set band_strap_pitch 50.4
set feed_strap_width 8.0             ;# TopMetal2, horizontal, fed at both ends
set feed_strap_spacing 2.0
set feed_strap_pitch 75.6
set feed_strap_offset 6.5            ;# centre of the first VDD strap, so that a pair lies over the south strip

# PLACEMENT
set place_density 0.60
set timing_driven 1
set setup_margin 1.1                 ;# repair target, 0.1 ns over the stage margin after placement
set max_data_slew 1.0                ;# ns, a tenth of the core period, for repair before routing
set scan_chain_count 8
set lockup_latch sg13g2_dllrq_1

# CLOCK TREE
# Leaves take 8 sinks at most, the kit's fanout limit. Each level gets the smallest drive that meets the
# clock slew limit, as in the quarter.
set clock_cluster_size 8
set clock_cluster_diameter 50.0
set clock_buffer_distance 100.0
set clock_root_buffer sg13g2_buf_16
set clock_branch_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_align_offset 20.0          ;# um south of the north edge, where the axi_clk root chain runs
set clock_align_first 10            ;# buffers in the first of the two chains that measure a buffer's delay
set clock_align_excess 0.012         ;# ns a chain buffer 70 um from the next, estimate over extraction
set clock_ndr half                   ;# double spacing on the upper half of each tree's levels
set cts_setup_margin 1.0
set hold_margin 0.05
set electrical_margin 15             ;# percent under the slew and capacitance limits, as in the quarter

# GLOBAL ROUTE
# The band is the only routing area, since the quarters block every signal layer up to TopMetal1. The page
# table straddles the middle of the die, where the clock root and the go_ pins are, and at 0.5 on Metal3 its
# east-west nets overflowed a 200 um column there, or were detoured by over 5 mm.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set grt_setup_margin 0.6
set antenna_iterations 5
set diode_input_span 100.0           ;# um, quarter inputs on shorter nets take no diode
set diode_load_span 0.0              ;# every gate that a quarter output drives

# DETAILED ROUTE AND FILL
# Decap cells break M1.b on this kit, so the rows are filled with plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
