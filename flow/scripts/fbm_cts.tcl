source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fbm_top.tcl]

# QUARTER VIEWS
# The views come from the quarter after its own tree, so their clock tree path arcs hold its insertion
# delay, and the tree builder clocks each quarter pin that much ahead of the top's registers.
load_top_stage place
read_constraints
apply_layer_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# CLOCK TREES
set clock_list [read_lines [file join $::env(TECH_DIR) clock_cells.txt]]
foreach name [list $clock_root_buffer $clock_branch_buffer $clock_leaf_buffer] {
    if {$name ni $clock_list} {
        error "$name is not on the clock list"
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list [list $clock_branch_buffer] \
    -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CLOCK ALIGNMENT
# The two clocks come in with aligned edges and paths between them are timed, so the axi_clk registers
# must be clocked with the core_clk registers that they exchange data with. Those sit near the west end,
# earlier than the core_clk mean. The much smaller axi_clk tree is padded with buffers at its root until
# its mean at the slow corner is within half a buffer delay of theirs.
estimate_parasitics -placement
write_clock_arrivals [stage_path cts tree.clocks]
set crossing [crossing_registers]
set target [crossing_mean $crossing slow]
puts [format "core_clk crossing registers: %d, mean arrival at the slow corner %.3f ns" [expr {[llength $crossing] / 2}] $target]

set port [$block findBTerm axi_clk]
set box [$port getBBox]
set padding 0
set step 0.1                           ;# first guess of one buffer's delay, measured after each round
while {1} {
    set axi_mean [mean_clock_arrival axi_clk slow]
    puts [format "axi_clk mean arrival at the slow corner %.3f ns, %+.3f from the crossing registers" $axi_mean \
        [expr {$axi_mean - $target}]]
    if {$axi_mean > $target - $step / 2} break
    if {$padding >= 60} {
        error "clock alignment did not converge after $padding buffers"
    }

    # The first round adds one buffer to measure its delay, later rounds most of the gap at once.
    set count [expr {$padding == 0 ? 1 : max(1, int(($target - $axi_mean) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $clock_align_cell -net [[$port getNet] getName] \
            -location [list [expr {[$box xMax] / double($micron) + 20.0}] [expr {[$box yMin] / double($micron)}]] \
            -buffer_name clock_align_$padding -net_name clock_align_$padding
        incr padding
    }
    estimate_parasitics -placement
    set step [expr {([mean_clock_arrival axi_clk slow] - $axi_mean) / $count}]
    if {$step <= 0.0} {
        error "buffers at the axi_clk root did not delay its tree"
    }
}
puts [format "clock alignment: %d buffers at the axi_clk root" $padding]
detailed_placement

# PORT BUDGETS
# Port delays now count from the mean arrival of the built trees, so the SDC is read again.
read_constraints
estimate_parasitics -placement
puts "after the trees, before repair"
write_corner_slacks [stage_path cts tree.slack]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > [stage_path cts tree.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 >> [stage_path cts tree.rpt]

# ELECTRICAL REPAIR
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# TIMING REPAIR
repair_timing -setup -setup_margin $cts_setup_margin
remove_rebuffer_chains
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold -hold_margin $hold_margin

# Hold cells are weak drivers, so slew is repaired once more and hold checked after it.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS AND REPORTS
global_connect
estimate_parasitics -placement
check_constraints
write_corner_slacks [stage_path cts slack]
report_corner_timing [stage_path cts rpt]
write_clock_arrivals [stage_path cts clocks]
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path cts drv]
report_design_area

save_stage cts
write_def [stage_path cts def]
