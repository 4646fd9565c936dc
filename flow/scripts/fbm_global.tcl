source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fbm_pins.tcl]
source [file join [file dirname [info script]] fbm_scan_chains.tcl]

load_stage pdn
read_constraints
apply_layer_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# PORT BUFFERS
buffer_ports -inputs -outputs

# PORTS
# The cells are spread once without the ports, so that each port can take its place within its span.
global_placement -skip_io -density $place_density
place_top_ports

# FRAME EVENT QUEUES
# The page table takes the first valid head of the four frame event queues, so every queue's count depends
# on the others' through that choice. Global placement drew each queue towards its own quarter, 2 mm apart,
# and the path from queue 0 to queue 3 took 55 repeaters and 6.3 ns in a trial. The queues' registers are
# therefore fenced in a box at the centre of the rest of the page table, sized at 60 % density.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set queue_registers {}
set queue_area 0.0
set sum_x 0.0
set sum_y 0.0
set table_count 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_page_table.gen_frame_events*} $name]} {
        lappend queue_registers $inst
        set queue_area [expr {$queue_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    } elseif {[string match u_page_table.* $name]} {
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr table_count
    }
}
if {![llength $queue_registers] || !$table_count} {
    error "no frame event queue or page table cells found"
}
set side [expr {round(sqrt($queue_area / 0.6))}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_x [expr {(round($sum_x / $table_count - $side / 2) / $site_width) * $site_width}]
set fence_y [expr {(round($sum_y / $table_count - $side / 2) / $row_height) * $row_height}]
set side_x [expr {(($side + $site_width - 1) / $site_width) * $site_width}]
set side_y [expr {(($side + $row_height - 1) / $row_height) * $row_height}]
set fence [odb::dbRegion_create $block frame_event_queues]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence $fence_x $fence_y [expr {$fence_x + $side_x}] [expr {$fence_y + $side_y}]
foreach inst $queue_registers {
    $fence addInst $inst
}
puts [format "frame event queues: %d registers fenced in %.0f x %.0f um at %.0f %.0f um" [llength $queue_registers] \
    [expr {$side_x / double($micron)}] [expr {$side_y / double($micron)}] [expr {$fence_x / double($micron)}] \
    [expr {$fence_y / double($micron)}]]

# GLOBAL PLACEMENT
if {$timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# FRAME STREAM BUFFERS
# Each fs port buffer goes into the south strip right under its pin, so that the wire from the die edge
# through the buffer into the quarter runs straight up. Detailed placement legalizes them.
set site [[lindex [$block getRows] 0] getSite]
set strip_row [expr {2 * [$site getHeight]}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match fs* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $strip_row
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "fs port buffers moved under their pins: $moved"

# TIE CELLS
# The floorplan shared each tie cell among eight pins in name order, and in the band those pins can lie
# a quarter apart. Now that the cells have places, the pins are cut into groups of eight by repeated
# halving along the longer side, and each group gets a tie cell at its centre.
proc halve {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

proc regroup_tie_loads {block master_name limit} {
    set master [[ord::get_db] findMaster $master_name]
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set output [single_output $inst]
        lappend ties [list $inst $output]
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
        }
    }
    set groups [halve $loads $limit]
    set count 0
    foreach group $groups {
        if {$count < [llength $ties]} {
            lassign [lindex $ties $count] tie output
            set net [$output getNet]
        } else {
            set tie [odb::dbInst_create $block $master "${master_name}_placed_$count"]
            set net [odb::dbNet_create $block "${master_name}_placed_$count"]
            [single_output $tie] connect $net
        }
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr count
    }
    foreach entry [lrange $ties $count end] {
        lassign $entry tie output
        set net [$output getNet]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    puts "$master_name: [llength $loads] pins on $count tie cells"
}
regroup_tie_loads $block sg13g2_tiehi 8
regroup_tie_loads $block sg13g2_tielo 8

# SCAN CHAINS
stitch_top_chains $scan_chain_count $lockup_latch

# CAPTURE FIFOS
# Each quarter's capture FIFO should sit in the band over its own quarter.
foreach quarter [macro_instances] {
    set index [quarter_index $quarter]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "u_output_merge.g_capture\\\[$index\\\].*" [string map {\\ ""} [$inst getName]]]} continue
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set box [$quarter getBBox]
    if {$count == 0} {
        error "no cells of capture FIFO $index"
    }
    puts [format "capture FIFO %d: %d cells, centre %.0f %.0f um, quarter spans %.0f to %.0f um" $index $count \
        [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}] \
        [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
}

# CHECKS AND REPORTS
estimate_parasitics -placement
check_constraints
report_timing_summary [stage_path global rpt]
report_design_area

save_stage global
