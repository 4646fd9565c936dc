source [file join [file dirname [info script]] load.tcl]

load_stage_corners place
read_constraints
apply_layer_rc
apply_dont_use
apply_slew_limit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# TIE CELLS BY LOCATION
# The floorplan shares tie cells in instance-name order, and a register whose bits lie along the spine then
# pulls its tie net across it. About 160 tie nets crossed the middle of the spine, a fifth of the signal nets
# there, and global route overflowed. Here the flop pins are regrouped in eights by location, each tie cell is
# moved to its group, and detailed placement legalizes them with the tree. SRAM pins keep their own tie cells,
# which global placement had left up to 300 um from their pins, and each is moved level with its pin.
proc move_to_sram_pin {inst iterm} {
    global west_orientation pin_edge_halo
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set sram [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set halo [expr {round($pin_edge_halo * $micron)}]
    if {[[$iterm getInst] getOrient] eq $west_orientation} {
        set x [expr {[$sram xMax] + $halo}]
    } else {
        set x [expr {[$sram xMin] - $halo - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $inst setPlacementStatus PLACED
}

proc share_tie_cells_by_location {block master_name limit band} {
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        set others [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $others] == 1 && [[[[lindex $others 0] getInst] getMaster] isBlock]} {
            move_to_sram_pin $inst [lindex $others 0]
            continue
        }
        foreach iterm $others {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # Bands across the spine, taken west to east and east to west in turn, keep each group of eight together.
    set step [expr {round($band * [$block getDbUnitsPerMicron])}]
    set ordered {}
    set rows [dict create]
    foreach load $loads {
        dict lappend rows [expr {[lindex $load 2] / $step}] $load
    }
    set direction -increasing
    foreach row [lsort -integer [dict keys $rows]] {
        lappend ordered {*}[lsort $direction -integer -index 1 [dict get $rows $row]]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }

    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output_name [$mterm getName]
        }
    }
    set count 0
    for {set first 0} {$first < [llength $ordered]} {incr first $limit} {
        set group [lrange $ordered $first [expr {$first + $limit - 1}]]
        incr count
        set tie [odb::dbInst_create $block $master "${master_name}_local_$count"]
        set net [odb::dbNet_create $block "${master_name}_local_$count"]
        [$tie findITerm $output_name] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            [lindex $load 0] connect $net
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
    }
    puts "$master_name: [llength $loads] flop pins on $count tie cells by location"
}

set block [ord::get_db_block]
share_tie_cells_by_location $block sg13g2_tielo 8 $tie_band
share_tie_cells_by_location $block sg13g2_tiehi 8 $tie_band
global_connect
detailed_placement

# CLOCK TREE
# The tree takes buffers of the tech set-up's clock list. Left to choose among all of them, the tree builder
# took the 16-drive buffer for nearly every one of about 960, which cost 13 % of the quarter's cell area, so
# each level gets the smallest drive that meets the clock slew limit.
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

# SINKS ON BRANCH NETS
# The tree builder hangs a few registers straight on a branch net, up to 400 um from its driver, and one such
# clock pin had 200 ps of slew at the typical corner. Each of them gets a leaf buffer of its own beside it,
# which also gives it the leaf level's delay.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set tree_masters [lmap name $clock_list {[ord::get_db] findMaster $name}]
set moved 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    set branch 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[$inst getMaster] in $tree_masters && ![string match clkload* [$inst getName]]} {
            set branch 1
        }
    }
    if {!$branch} continue
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[$inst getMaster] in $tree_masters || [[$iterm getMTerm] getName] ne "CLK"} continue
        incr moved
        set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sink_$moved"]
        set leaf_net [odb::dbNet_create $block "clknet_sink_$moved"]
        $leaf_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf_net
        $iterm connect $leaf_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
    }
}
puts "registers on branch nets given a leaf buffer: $moved"
global_connect

# The tree is placed as built, and the tree cells are legalized with the rest.
detailed_placement

# PORT BUDGETS
# Port delays now count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
tighten_sram_hold $sram_hold_uncertainty
estimate_parasitics -placement
puts "after the tree, before repair"
write_corner_slacks [stage_path cts tree.slack]

# ELECTRICAL REPAIR
# The fast corner is loaded from here on, and its SRAM views allow less slew on the inputs than the slow ones
# (0.38 ns on A_DIN), which the 1 mm write-data nets up the spine exceed.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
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
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path cts drv]
report_design_area

save_stage cts
