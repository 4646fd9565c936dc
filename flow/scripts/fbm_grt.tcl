source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] fbm_top.tcl]

load_top_stage cts
set ::clock_tree_built 1
read_constraints
apply_layer_rc
apply_dont_use
apply_slew_limit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# QUARTER BOUNDARY DIODES
# The clock pins and the frame streams are short nets, whose buffers stand in the south strip under the
# quarter pins. 330 diodes crowded the strip and global route overflowed there, so the quarter inputs take
# diodes only on nets of diode_input_span and over.
place_block_diodes grt $diode_input_span $diode_load_span
global_connect
detailed_placement
check_placement -verbose

# LAYER ADJUSTMENTS
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflow stops the stage, and the congestion report is kept with the database that produced it. The
# router's pin access finds no access point on the clock pins of quarters 0 and 1 (DRT-0073), so it is left
# to the detailed route, which must first clear that.
set congestion_report [stage_path grt congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db [stage_path grt failed.odb]
    error "global route failed, see $congestion_report: $message"
}

# TIMING REPAIR
estimate_parasitics -global_routing
puts "global route, before repair"
write_corner_slacks [stage_path grt route.slack]

global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $grt_setup_margin
repair_hold -hold_margin $hold_margin
place_block_diodes grt_repair $diode_input_span $diode_load_span
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ANTENNAS
repair_antennas [[diode_master] getName] -iterations $antenna_iterations
check_antennas -report_file [stage_path grt antenna.rpt]
check_placement -verbose
global_connect

# CHECKS AND REPORTS
estimate_parasitics -global_routing
check_constraints
write_corner_slacks [stage_path grt slack]
report_corner_timing [stage_path grt rpt]
write_clock_arrivals [stage_path grt clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path grt drv]
report_design_area
write_endpoint_slacks [stage_path grt ends] 100

# The capacitance figures come from the nominal table, as the correlation check compares them with the
# nominal extraction.
apply_layer_rc 0
estimate_parasitics -global_routing
write_net_capacitance [stage_path grt caps]

save_stage grt
write_def [stage_path grt def]
