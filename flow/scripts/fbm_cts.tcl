source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fbm_top.tcl]

# QUARTER VIEWS
# The views come from the quarter after its own tree, so their clock tree path arcs hold its insertion
# delay, and the tree builder clocks each quarter pin that much ahead of the top's registers.
load_top_stage place
read_constraints
apply_layer_rc
apply_dont_use
apply_slew_limit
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
    -balance_levels \
    -apply_ndr $clock_ndr \
    -repair_clock_nets

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CLOCK ALIGNMENT
# The two clocks come in with aligned edges and paths between them are timed, so the axi_clk registers
# must be clocked with the core_clk registers that they exchange data with. Both trees are built from
# neighbouring pins with the same cells, but the core tree also waits for the quarters' own insertion delay.
# The axi_clk tree takes that difference as a chain of branch buffers at its root, laid west from the pin
# towards its registers at the core trunk's buffer spacing at most, with the tree's first buffer moved to
# its end, until its mean at the slow corner is within half a buffer delay of theirs. Both sides then
# consist of the same buffers driving similar lengths of wire.
estimate_parasitics -placement
write_clock_arrivals [stage_path cts tree.clocks]
set crossing [crossing_registers]
set target [crossing_mean $crossing slow]
puts [format "core_clk crossing registers: %d, mean arrival at the slow corner %.3f ns" [expr {[llength $crossing] / 2}] $target]

# The registers at the end of the axi_clk tree, found through its buffers, and their mean x in um.
proc clock_sinks_x {net} {
    set xs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend xs {*}[clock_sinks_x [$output getNet]]
                }
            }
        } else {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
    }
    return $xs
}

set port [$block findBTerm axi_clk]
set box [$port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
set chain_y [expr {[$box yMin] / double($micron) - $clock_align_offset}]
set sinks_x [clock_sinks_x [$port getNet]]
set sinks_x [expr {[tcl::mathop::+ 0.0 {*}$sinks_x] / [llength $sinks_x] / $micron}]
puts [format "axi_clk pin at x %.1f um, its registers' mean x %.1f um" $pin_x $sinks_x]
set chain {}

# ROOT REPEATERS
# The tree builder buffers the long run from the pin to the tree's first branching buffer. The chain takes
# over that run, so those repeaters are removed first. Left in place, the first one was moved to the chain's
# end and the clock ran from there 1,050 um east to the second and back to the tree's root. The estimate timed
# that run at 0.37 ns on the clock wire resistance, and extraction at 0.07 ns on the upper layers.
set removed 0
while {1} {
    set sinks {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} break
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect [$port getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "repeaters removed between the axi_clk pin and its tree: $removed"
estimate_parasitics -placement

# Sets the chain to a length, adding buffers at the pin or taking the ones nearest it out, and lays it
# from the pin to the registers' mean x with the tree's first buffer at its end. Returns the mean arrival.
proc align_chain {length} {
    global chain port block micron pin_x chain_y sinks_x clock_branch_buffer clock_buffer_distance clock_align_excess
    while {[llength $chain] < $length} {
        set name clock_align_[llength $chain]
        insert_buffer -buffer_cell $clock_branch_buffer -net [[$port getNet] getName] \
            -location [list $pin_x $chain_y] -buffer_name $name -net_name $name
        set inserted ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set inserted [$iterm getInst]
            }
        }
        if {$inserted eq "" || ![string match ${name}* [$inserted getName]]} {
            error "no buffer $name after the axi_clk pin"
        }
        set chain [linsert $chain 0 $inserted]
    }
    while {[llength $chain] > $length} {
        set inst [lindex $chain 0]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set chain [lrange $chain 1 end]
    }

    set tree_root ""
    foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set tree_root [$iterm getInst]
        }
    }
    set spacing [expr {min($clock_buffer_distance, ($pin_x - $sinks_x) / ([llength $chain] + 1))}]
    set position 1
    foreach inst [concat $chain [list $tree_root]] {
        $inst setLocation [expr {round(($pin_x - $position * $spacing) * $micron)}] [expr {round($chain_y * $micron)}]
        $inst setPlacementStatus PLACED
        incr position
    }
    estimate_parasitics -placement
    set estimate [mean_clock_arrival axi_clk slow]
    set mean [expr {$estimate - [llength $chain] * $clock_align_excess * $spacing / 70.0}]
    puts [format "axi_clk chain of %d buffers %.1f um apart: mean arrival at the slow corner %.3f ns, %.3f ns as extracted" \
        [llength $chain] $spacing $estimate $mean]
    return $mean
}

# Two chains that span the whole distance give the delay of one buffer, and secant steps then find the
# length whose mean is within half a buffer delay of the target, on either side. The means are taken as
# extraction will give them. The chain's nets carry the root's non-default rule, so they are routed at double
# spacing on the upper layers and extract at less capacitance than the clock wire estimate. A buffer of the
# chain 70 um from the next was estimated at 0.101 ns and extracted at 0.089 ns at the slow corner, and the
# difference is taken off in proportion to the spacing.
set lengths [list $clock_align_first [expr {$clock_align_first + 20}]]
set means {}
foreach length $lengths {
    lappend means [align_chain $length]
}
for {set round 0} {$round < 6} {incr round} {
    lassign [lrange $lengths end-1 end] length_a length_b
    lassign [lrange $means end-1 end] mean_a mean_b
    set step [expr {($mean_b - $mean_a) / double($length_b - $length_a)}]
    if {$step <= 0.0} {
        error "buffers at the axi_clk root did not delay its tree"
    }
    if {abs($mean_b - $target) <= $step / 2} break
    set length [expr {max(1, min(60, $length_b + round(($target - $mean_b) / $step)))}]
    if {$length == $length_b} break
    lappend lengths $length
    lappend means [align_chain $length]
}
puts [format "clock alignment: %d buffers at the axi_clk root, mean %+.3f ns from the crossing registers, one buffer %.3f ns" \
    [llength $chain] [expr {[lindex $means end] - $target}] $step]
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
