source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] fbm_scan_chains.tcl]

# START
# Release 1.2's routed top, timed at both corners, and the patch netlist that eco_patch.py wrote. Names in
# the database escape their brackets.
read_corner_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
apply_layer_rc
apply_dont_use
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A register of release 1.2 is named without the cell type that synthesis appended, so it is found by its
# name up to the '$'.
set register_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first {$} $name]
    if {$cut > 0} {
        dict lappend register_insts [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst ne "NULL"} {
        return $inst
    }
    set key [db_name $name]
    if {[dict exists $::register_insts $key] && [llength [dict get $::register_insts $key]] == 1} {
        return [lindex [dict get $::register_insts $key] 0]
    }
    error "no single instance $name in the start database"
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc unloaded_cells {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            if {[$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                set loaded 1
            }
        }
        if {$outputs && !$loaded} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# The clock port behind a clock pin, through any depth of buffers: the core_clk tree is deeper than the
# scan stitching's own search goes.
proc tree_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach input [[$candidate getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

remove_fillers
set start_unloaded [unloaded_cells $block]
puts "cells without loads at the start: [llength $start_unloaded]"
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins $block]
global_route -start_incremental

# SOURCES
# Each input of the patch is the net on a pin of a register of release 1.2. A register that resets to one
# is built on a reset-to-zero cell that holds the complement, so its Q is refused rather than read with the
# wrong sense.
set signal_net [dict create]
set new_nets 0

proc signal_net {signal} {
    if {![dict exists $::signal_net $signal]} {
        set net [odb::dbNet_create $::block "eco_$signal"]
        dict set ::signal_net $signal $net
        incr ::new_nets
    }
    return [dict get $::signal_net $signal]
}

set ties {}
foreach source $eco_sources {
    lassign $source signal kind object pin
    switch $kind {
        register {
            set inst [find_inst $object]
            if {$pin eq "Q" && [regexp {\$_DFFE?_[NP][NP]1} [$inst getName]]} {
                error "[$inst getName] holds the complement of its register"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [signal_net $signal]
                $iterm connect $net
            }
            dict set signal_net $signal $net
        }
        constant {
            set master [expr {$object eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_$object"]
            [single_output $tie] connect [signal_net $signal]
            lappend ties $tie
        }
        default {
            error "source $signal of unknown kind $kind"
        }
    }
}

# GATES
set new_gates {}
foreach gate $eco_gates {
    lassign $gate name master connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_$name"]
    foreach {pin signal} $connections {
        [$inst findITerm $pin] connect [signal_net $signal]
    }
    lappend new_gates $inst
}

# NEW REGISTERS
# Each is a scan flop from the start, with the clock, reset and scan enable of the register that the map
# names for the patch's clock and reset. The clock leaf is chosen again once it is placed.
array set scan_pins {}
foreach line [read_lines [file join $::env(TECH_DIR) scan_cells.txt]] {
    lassign $line cell scan_in scan_enable scan_out
    set scan_pins($cell) [list $scan_in $scan_enable $scan_out]
}
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master like output
    set scan_master [regsub {^sg13g2_} $master sg13g2_s]
    if {![info exists scan_pins($scan_master)]} {
        error "$name: no scan flop for $master"
    }
    set like_inst [find_inst $like]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [db_name $name]]
    foreach pin [list CLK RESET_B [lindex $scan_pins($scan_master) 1]] {
        [$inst findITerm $pin] connect [[$like_inst findITerm $pin] getNet]
    }
    [$inst findITerm [lindex $scan_pins($scan_master) 2]] connect [signal_net $output]
    lappend new_flops $inst
}

# DATA INPUTS
# A changed register's old data net stays as an input of the patch.
foreach entry $eco_data_inputs {
    lassign $entry register pin signal
    set iterm [[find_inst $register] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [signal_net $signal]
}
puts "changed registers [llength $eco_changed], new registers [llength $new_flops], patch gates [llength $new_gates]"

# PLACEMENT TARGETS
# A new cell goes to the mean of the pins that it connects to, repeated so that chains of new cells
# settle between their placed ends.
set unplaced [concat $new_gates $new_flops $ties]
set target [dict create]
for {set round 0} {$round < 40} {incr round} {
    foreach inst $unplaced {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $target [$other_inst getName]]} {
                    set point [dict get $target [$other_inst getName]]
                } elseif {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
                    set point [inst_center $other_inst]
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} {
            dict set target [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}

# LEGALIZATION
# Every start cell is locked, so only the new cells move.
foreach inst [concat $new_gates $new_flops $ties] {
    if {[dict exists $target [$inst getName]]} {
        $inst setLocation {*}[dict get $target [$inst getName]]
    } else {
        error "[$inst getName] connects to nothing placed"
    }
    $inst setPlacementStatus PLACED
}
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
set moved 0
foreach inst [concat $new_gates $new_flops $ties] {
    set moved [expr {max($moved, [distance [inst_center $inst] [dict get $target [$inst getName]]])}]
}
puts [format "new cells legalized, largest move %.1f um" [expr {$moved / double($micron)}]]

# CLOCK LEAVES
# The leaves around the register file already drive 8 sinks, the kit's fanout limit, so the new registers
# get leaf buffers of their own, 8 registers each, like the tree's other leaves. Each hangs on the nearest
# branch net of the core_clk register tree that still has room.
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set clock_fanout 8
set branches {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set branch [[$inst findITerm A] getNet]
    if {[tree_root [$inst findITerm A]] ne "clk"} continue
    lappend branches [list $branch [inst_center $inst]]
}
foreach inst $new_flops {
    if {[tree_root [$inst findITerm CLK]] ne "clk"} {
        error "[$inst getName] takes its clock from '[tree_root [$inst findITerm CLK]]', not from clk"
    }
}

set by_x [lsort -command {apply {{a b} {expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}}}} $new_flops]
set leaf_buffers {}
for {set first 0} {$first < [llength $by_x]} {incr first $clock_fanout} {
    set group [lrange $by_x $first [expr {$first + $clock_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [inst_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set best ""
    foreach entry $branches {
        lassign $entry branch location
        if {[sink_count $branch] >= $clock_fanout} continue
        set gap [distance $location $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $branch
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no core_clk branch with room for a leaf"
    }
    set index [llength $leaf_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] "eco_clkbuf_leaf_$index"]
    set leaf [odb::dbNet_create $block "eco_clknet_leaf_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    foreach inst $group {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend leaf_buffers $buffer
    puts [format "eco_clkbuf_leaf_$index: [llength $group] registers, on [$best getName] beside a leaf %.1f um away" \
        [expr {$best_distance / double($micron)}]]
}
legalize

# SCAN CHAIN
# The new registers go into one chain after the existing core_clk scan flop nearest to their middle, in
# nearest-neighbour order, which leaves the order of every other flop as it was.
proc scan_successor {inst} {
    set pins [scan_cell_pins]
    set scan_out [lindex [dict get $pins [[$inst getMaster] getName]] 1]
    set net [[$inst findITerm $scan_out] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[dict exists $pins $name] && [[$iterm getMTerm] getName] eq [lindex [dict get $pins $name] 0]} {
            return $iterm
        }
    }
    return ""
}

set pins [scan_cell_pins]
set middle_x 0.0
set middle_y 0.0
foreach inst $new_flops {
    lassign [inst_center $inst] x y
    set middle_x [expr {$middle_x + $x / [llength $new_flops]}]
    set middle_y [expr {$middle_y + $y / [llength $new_flops]}]
}
set middle [list $middle_x $middle_y]
set previous ""
set previous_distance ""
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] || ![dict exists $pins [[$inst getMaster] getName]]} continue
    if {[scan_successor $inst] eq "" || [tree_root [$inst findITerm CLK]] ne "clk"} continue
    set successor [[scan_successor $inst] getInst]
    if {[tree_root [$successor findITerm CLK]] ne "clk"} continue
    set gap [distance [inst_center $inst] $middle]
    if {$previous eq "" || $gap < $previous_distance} {
        set previous $inst
        set previous_distance $gap
    }
}
if {$previous eq ""} {
    error "no core_clk scan flop with a scan flop after it"
}
set next_pin [scan_successor $previous]
set chain_net [$next_pin getNet]
$next_pin disconnect

set order {}
set left $new_flops
set here [inst_center $previous]
while {[llength $left]} {
    set best [lindex $left 0]
    foreach inst $left {
        if {[distance [inst_center $inst] $here] < [distance [inst_center $best] $here]} {
            set best $inst
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [inst_center $best]
}
foreach inst $order {
    lassign [dict get $pins [[$inst getMaster] getName]] scan_in_pin scan_out_pin
    [$inst findITerm $scan_in_pin] connect $chain_net
    set chain_net [[$inst findITerm $scan_out_pin] getNet]
}
$next_pin connect $chain_net
puts "scan: [llength $order] flops after [$previous getName], before [[$next_pin getInst] getName]"

# The chain's quarter pin names the chain, and the stitching report of the start gets the new count. A scan
# output can reach the next scan input through hold and placement buffers, which are searched breadth first.
proc chain_next {inst pins} {
    set scan_out [lindex [dict get $pins [[$inst getMaster] getName]] 1]
    set nets [list [[$inst findITerm $scan_out] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set onward {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set name [[$load getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[[$load getMaster] isBlock] && [string match scan_in* $pin]} {
                    return [list quarter "[$load getName]/$pin"]
                } elseif {[dict exists $pins $name] && $pin eq [lindex [dict get $pins $name] 0]} {
                    return [list flop $load]
                } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
                    lappend onward [[single_output $load] getNet]
                }
            }
        }
        set nets $onward
    }
    error "scan chain ends after [$inst getName]"
}

set inst $previous
for {set step 0} {$step < 20000} {incr step} {
    lassign [chain_next $inst $pins] kind next
    if {$kind eq "quarter"} {
        set quarter_pin $next
        break
    }
    set inst $next
}
regexp {u_quarter(\d)/scan_in\[(\d)\]} $quarter_pin -> quarter_index chain_bit
set changed_chain [expr {2 * $quarter_index + $chain_bit}]
foreach line [read_lines $::env(STITCH_LOG)] {
    if {![regexp {^chain (\d+): (.*)$} $line -> chain rest]} continue
    if {$chain == $changed_chain} {
        if {![regexp {^(.*?)(\d+) clk flops(.*)$} $rest -> head count tail]} {
            error "cannot read the stitching line: $line"
        }
        set rest "$head[expr {$count + [llength $order]}] clk flops$tail"
    }
    puts "chain $chain: $rest"
}

# REPAIR
# The copied gates come from synthesis at their smallest drives, and some of their nets now run far. Slew,
# capacitance and fanout are repaired, and setup to the global route's margin, on the placement's estimate.
# Start cells keep their masters: a start cell that repair resized gets its master back, and no buffer of
# release 1.2 is removed.
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    set master [dict get $start_insts $name]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "start cells given their masters back after repair: $restored"
foreach name [dict keys $start_insts] {
    if {[$block findInst $name] eq "NULL"} {
        error "repair removed the start cell $name"
    }
}
place_block_diodes functional $diode_input_span $diode_load_span
legalize

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        incr added
    }
}
puts "cells added: $added"

set unloaded [unloaded_cells $block]
puts "cells without loads after the patch: [llength $unloaded]"
foreach name $unloaded {
    if {$name ni $start_unloaded} {
        error "the patch left $name without loads"
    }
}

# ROUTE
set touched 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "nets rerouted: $touched"
global_route -end_incremental

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set drc_report [stage_path functional drc.rpt]
set route_options [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

set diode [[diode_master] getName]
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_iterations} {
    repair_antennas $diode
    detailed_route {*}$route_options
    incr rounds
}
check_antennas -report_file [stage_path functional antenna.rpt]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $drc_report r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
if {$violations > 0} {
    write_db [stage_path functional failed.odb]
    error "the ECO route left $violations violations, see $drc_report"
}

save_stage functional
