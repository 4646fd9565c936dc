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
# The quarter abstract has no antenna values, so check_antennas cannot see a long top-level wire on a
# quarter input or on a gate that a quarter output drives. Each such pin gets a diode beside it before
# routing, and detailed placement legalizes them. Nets whose pins lie within 100 um of each other are left
# out, because their wire is too short to break the rule. Those are the clock pins and the frame streams,
# whose buffers stand in the south strip under the quarter pins, where 330 diodes crowded the strip and
# global route overflowed there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
if {$diode_master eq "NULL"} {
    error "no antenna cell $antenna_cell"
}
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
    }
}

proc add_diode {block master pin_name net x y count} {
    set diode [odb::dbInst_create $block $master "quarter_diode_$count"]
    [$diode findITerm $pin_name] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set count 0
set short_net [expr {round(100.0 * $micron)}]
foreach quarter [macro_instances] {
    set quarter_box [$quarter getBBox]
    foreach iterm [$quarter getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set span [$net getTermBBox]
        if {[$span dx] + [$span dy] < $short_net} continue
        if {[$iterm isInputSignal]} {
            # Just outside the quarter, level with its pin.
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMin] > ([$quarter_box yMin] + [$quarter_box yMax]) / 2} {
                set y [expr {[$quarter_box yMax] + round(2.0 * $micron)}]
            } else {
                set y [expr {[$quarter_box yMin] - round(6.0 * $micron)}]
            }
            add_diode $block $diode_master $diode_pin $net $x $y [incr count]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                set box [[$load getInst] getBBox]
                add_diode $block $diode_master $diode_pin $net [$box xMax] [$box yMin] [incr count]
            }
        }
    }
}
puts "quarter boundary diodes: $count"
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
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations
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
