source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

load_stage_corners cts
set ::clock_tree_built 1
read_constraints
tighten_sram_hold $sram_hold_uncertainty
apply_layer_rc
apply_dont_use
apply_slew_limit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# LAYER ADJUSTMENTS
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# DIODES AT THE SRAMS
place_block_diodes grt $diode_input_span $diode_load_span
detailed_placement

# GLOBAL ROUTE
# An overflow stops the stage. The congestion report is kept for the DRC viewer, with the database that
# produced it.
pin_access
set congestion_report [stage_path grt congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db [stage_path grt failed.odb]
    error "global route failed, see $congestion_report: $message"
}

# TIMING REPAIR
estimate_global_route
puts "global route, before repair"
write_corner_slacks [stage_path grt route.slack]

# Hold cells are put in after setup repair, and in run grt-02 three of them landed on the worst setup path
# (2.1 ns) and left it at -0.199 ns. Setup is therefore repaired again after hold, by sizing, to the
# specification's margin after global route, and hold checked once more.
set grt_setup_margin 0.3
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $grt_setup_margin
repair_hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $grt_setup_margin
repair_hold -hold_margin $hold_margin
place_block_diodes grt_repair $diode_input_span $diode_load_span
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ANTENNAS
repair_antennas [[diode_master] getName] -iterations $antenna_iterations
check_antennas -report_file [stage_path grt antenna.rpt]
check_placement -verbose
global_connect

# CHECKS AND REPORTS
estimate_global_route
check_constraints
write_corner_slacks [stage_path grt slack]
report_corner_timing [stage_path grt rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path grt drv]
report_design_area
write_endpoint_slacks [stage_path grt ends] 100

# The capacitance figures come from the nominal table, as the correlation check compares them with the
# nominal extraction.
estimate_global_route 0
write_net_capacitance [stage_path grt caps]

save_stage grt
