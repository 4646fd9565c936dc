# FLOORPLAN
set target_utilization 0.56
set utilization_tolerance 0.03       ;# allowed above the target, never below it
# The utilization target is a floor on the final layout, so the outline is sized for the growth from the scan
# netlist to the routed quarter: port buffers, repair, the clock tree, hold cells and diodes. Run final-04
# grew 22.9% (251,100 um2 of scan netlist to 308,568 um2), and the outline takes 20% so that the final
# layout lands about a point above the floor.
set placement_growth 0.20
set end_margin 10.0                  ;# SRAM stack to the north and south ends of the rows
set core_end_inset 3.78              ;# one row between the rows and the north and south edges, clear of the rail vias
set side_margin 5.0                  ;# SRAM columns to the west and east edges
set west_orientation R90             ;# pin edge faces east, towards the spine
set east_orientation R270            ;# pin edge faces west, towards the spine
set pin_edge_halo 10.0               ;# keep-out in front of every SRAM pin edge
set end_halo 1.89                    ;# keep-out at the other SRAM edges, half a row

# PINS
set north_ports {pg_* fe_* gc_* rd_* qr_* scan_* test_mode clk rst_n}
set south_ports {fs_*}
set pin_vertical_layers {Metal2 Metal4}
set pin_horizontal_layers {Metal3}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# POWER GRID
# The TopMetal1 straps cover the SRAMs too, and a VDD strap every 30 um always falls within reach of the
# VDD! stubs, which end 38.8 um from the pin edge.
set rail_width 0.44
set strap_width 2.2
set strap_spacing 12.8               ;# VSS strap 15 um after each VDD strap
set strap_pitch 30.0
set strap_offset 8.0
set sram_pin_reach 38.0

# PLACEMENT
set place_density 0.70
set timing_driven 1
set max_data_slew 1.0                ;# ns, a tenth of the core period, for repair before routing
set scan_chain_count 2
set scan_port_buffer sg13g2_buf_2

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
set tie_band 20.0                    ;# height of the bands in which flop pins share a tie cell
set clock_cluster_size 8
set clock_cluster_diameter 50.0
set clock_buffer_distance 100.0
# The root buffer also drives every level of the small trees behind the return buffer's slot gates (618
# cells in final-02), so it is the 8-drive buffer, which meets the clock slew limit over 100 um.
set clock_root_buffer sg13g2_buf_8
set clock_branch_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4   ;# eight clock pins within 50 um
set setup_margin 0.0
set hold_margin 0.05
# Slew and capacitance are repaired to this share (in percent) under their limits, because rerouting a
# repaired net in the ECO left 8 slew and 5 capacitance pins over at sign-off in run final-01.
set electrical_margin 15
set sram_hold_uncertainty 0.15       ;# at the SRAM clock pins until detailed routing, against the SDC's 0.05

# GLOBAL ROUTE
# Part of Metal2 and Metal3 is held back for pin access. The spine is a vertical channel whose only vertical
# layers are Metal2, Metal4 and TopMetal1, so Metal2 keeps more than the 0.35 that suits a square block.
set layer_adjustments {Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_iterations 5
set diode_input_span 0.0             ;# every SRAM input
set diode_load_span 100.0            ;# um, the read registers at A_DOUT stand within it

# DETAILED ROUTE AND FILL
# Decap cells break M1.b on this kit, so the rows are filled with plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
