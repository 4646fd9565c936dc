set_thread_count [expr {min($::env(THREADS), [exec nproc])}]
source $::env(SETTINGS)

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc stage_path {stage {suffix odb}} {
    return [file join $::env(DESIGN_DIR) $stage $stage.$suffix]
}

proc read_libraries {} {
    read_liberty $::env(STDCELL_SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

proc load_stage {stage} {
    read_libraries
    read_db [stage_path $stage]
}

proc save_stage {stage} {
    file mkdir [file join $::env(DESIGN_DIR) $stage]
    write_db [stage_path $stage]
}

# CORNERS
# From the clock tree on, a stage times the slow and the fast corner in one session. Each view is found
# beside the slow one that the flow names, by its corner and the core supply of that corner.
proc corner_view {slow_lib corner} {
    set supply [dict get {slow 1p08V typ 1p20V fast 1p32V} $corner]
    set pattern [regsub {_slow_[^/]*\.lib$} $slow_lib "_${corner}_${supply}_*.lib"]
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        error "expected one $corner view beside $slow_lib, found: $found"
    }
    return [lindex $found 0]
}

proc read_corner_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    set ::flow_corners $corners
    foreach corner $corners {
        read_liberty -corner $corner [corner_view $::env(STDCELL_SLOW_LIB) $corner]
        foreach lib $::env(MACRO_SLOW_LIBS) {
            read_liberty -corner $corner [corner_view $lib $corner]
        }
    }
}

proc load_stage_corners {stage} {
    read_corner_libraries
    read_db [stage_path $stage]
}

proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# One line per check and corner, read by the stage margin table.
proc write_corner_slacks {path} {
    set channel [open $path w]
    foreach {corner side} {slow max fast max slow min fast min} {
        set line [format "%s %s wns %.3f tns %.3f" [dict get {max setup min hold} $side] $corner \
            [corner_slack $corner $side] [corner_tns $corner $side]]
        puts $channel $line
        puts $line
    }
    close $channel
}

proc report_corner_timing {path} {
    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 > $path
    report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $path
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $path
}

proc apply_dont_use {} {
    set_dont_use [read_lines [file join $::env(TECH_DIR) dont_use.txt]]
}

# The delay cells are released for hold repair alone.
proc repair_hold {args} {
    set hold_cells [read_lines [file join $::env(TECH_DIR) hold_cells.txt]]
    unset_dont_use $hold_cells
    repair_timing -hold {*}$args
    set_dont_use $hold_cells
}

# SRAM HOLD
# The SRAM hold times (about 0.95 ns at the slow corner) follow the slew at A_CLK and A_DIN, and the reroute
# after repair at global route moved them by 0.11 ns. Before detailed routing the flow holds the SRAM inputs
# to a larger hold uncertainty than the SDC's, at the SRAM clock pins alone. Sign-off reads the SDC as written.
proc tighten_sram_hold {uncertainty} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
        if {[get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no SRAM clock pins found"
    }
    set_clock_uncertainty -hold $uncertainty $pins
}

# CAPACITANCE SPREAD
# Extraction is read at each corner with the capacitance spread that sign-off applies. The layer table holds
# nominal values, so the estimates before detailed routing take the same spread. Without it the global route
# of top final-03 read the slow corner's wire capacitance 12% low, and lost 0.556 ns to the routed layout.
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}

# A session without define_corners has one corner, the slow one unless flow_corner names another. A length
# factor scales the resistance and capacitance of every wire value, and leaves the vias as they are.
proc apply_layer_rc {{spread 1} {length 1.0}} {
    set corners {}
    if {[info exists ::flow_corners]} {
        set corners $::flow_corners
    }
    set alone slow
    if {[info exists ::flow_corner]} {
        set alone $::flow_corner
    }
    foreach line [read_lines [file join $::env(TECH_DIR) layer_rc.tcl]] {
        if {[regexp {^(set_(?:layer_rc -layer|wire_rc -signal|wire_rc -clock) \S*\s*-resistance )(\S+)( -capacitance )(\S+)$} \
            $line -> head resistance middle capacitance]} {
            set line [format "%s%.5E%s%.5E" $head [expr {$resistance * $length}] $middle [expr {$capacitance * $length}]]
        }
        if {!$spread || ![regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
            eval $line
            continue
        }
        if {![llength $corners]} {
            eval "$head[format %.5E [expr {$capacitance * [dict get $::capacitance_spread $alone]}]]$tail"
        }
        foreach corner $corners {
            eval "$head[format %.5E [expr {$capacitance * [dict get $::capacitance_spread $corner]}]]$tail -corner $corner"
        }
    }
}

# GLOBAL-ROUTE ESTIMATE
# The global route runs from each pin to the centre of its 7.2 um routing cell and between cell centres,
# which adds about 5.5 um to every net. On a net of 10 um that doubles its wire, so the short stages of a
# long path all read slow, and the worst paths of the routed quarter read 0.4 ns pessimistic. Clock nets
# at double spacing also extract lower than the layer values. Nets under 100 um and clock nets are therefore
# estimated on their Steiner tree with the wire values, scaled by the length factor of their class and pin
# span, fitted on a routed quarter (length_factors.tcl). Longer signal nets keep the global route and the
# layer table. The values are set back afterwards, so that repair estimates the nets that it changes as the
# stage did before.
proc net_span {net} {
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_class {net} {
    if {[$net getSigType] eq "CLOCK"} {
        if {[$net getNonDefaultRule] ne "NULL"} {
            return spaced_clock
        }
        return clock
    }
    return signal
}

# The timer finds a net by one of its cells and the pin's name, because get_nets misses nets named like a
# port, and an escaped bracket in a pattern misses instances with brackets inside their names.
proc timer_net {net} {
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        foreach cell [get_cells -quiet [string map {[ ? ] ?} $name]] {
            if {[get_full_name $cell] ne $name} continue
            foreach pin [get_pins -quiet -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
                    return [get_nets -quiet -of_objects $pin]
                }
            }
        }
    }
    return {}
}

proc estimate_global_route {{spread 1}} {
    apply_layer_rc $spread
    estimate_parasitics -global_routing
    source [file join $::env(TECH_DIR) length_factors.tcl]

    # Nets sorted by factor
    set members [dict create]
    foreach net [[ord::get_db_block] getNets] {
        # A net on a port alone, such as an unread address bit, has no delay to estimate.
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || ![llength [$net getITerms]]} continue
        foreach {upper factor} [dict get $length_factors [net_class $net]] {
            if {$upper eq "inf" || [net_span $net] < $upper} {
                dict lappend members $factor $net
                break
            }
        }
    }

    set scaled 0
    dict for {factor nets} $members {
        apply_layer_rc $spread $factor
        foreach net $nets {
            set timer_net [timer_net $net]
            if {[llength $timer_net] != 1} {
                error "net [$net getName] not found in the timer"
            }
            est::estimate_parasitic_net $timer_net
            incr scaled
        }
    }
    apply_layer_rc $spread
    puts "global-route estimate: $scaled nets on their Steiner tree with their class length factors"
}

# DATA SLEW
# Weak gates on long wires in the top's band ran at 1 to 2 ns of slew, where a stage's delay follows its
# wire capacitance closely, and those stages lost most of the 0.556 ns between global route and the routed
# top in final-03. Repair before routing holds every pin to the flow's own limit, under the kit's 2.5 ns.
proc apply_slew_limit {} {
    set_max_transition $::max_data_slew [current_design]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# DIODES AT HARDENED BLOCKS
# check_antennas cannot tell which metal inside a hardened block joins its pin, so a gate can break the rule
# in the GDS while the check passes: in the top, hold cells driven by quarter outputs reached 431 against
# 200 on Metal4, and in the quarter an SRAM address pin reached 230. Every block input, and every gate that
# a block output drives, gets a diode beside it where its net has none within diode_reach. Nets shorter
# than the level's span are left out, as are nets driven by a tie cell, whose output diffusion lies beside
# the pin. Called again after each repair that splits such a net, it adds only the missing diodes.
set diode_reach 25.0                 ;# um from the pin or gate to a diode that counts as beside it
set diode_gap 2.0                    ;# um between a block edge and a new diode

proc diode_master {} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                return $master
            }
        }
    }
    error "no antenna cell in the libraries"
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                return 0
            }
        }
        return 1
    }
    return 0
}

proc has_diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lassign [$inst getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

proc place_block_diodes {prefix input_span load_span} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($::diode_reach * $micron)}]
    set gap [expr {round($::diode_gap * $micron)}]
    set master [diode_master]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_name [$mterm getName]
        }
    }
    set width [$master getWidth]
    set height [$master getHeight]

    set sites {}
    foreach macro [macro_instances] {
        set macro_box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tie_driven $net]} continue
            set span [$net getTermBBox]
            set span [expr {[$span dx] + [$span dy]}]
            if {[$iterm isInputSignal]} {
                if {$span < $input_span * $micron} continue
                # Just outside the block edge nearest to the pin.
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[has_diode_near $net $x $y $reach]} continue
                set edges [list \
                    [expr {$x - [$macro_box xMin]}] west \
                    [expr {[$macro_box xMax] - $x}] east \
                    [expr {$y - [$macro_box yMin]}] south \
                    [expr {[$macro_box yMax] - $y}] north]
                switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
                    west {set x [expr {[$macro_box xMin] - $gap - $width}]}
                    east {set x [expr {[$macro_box xMax] + $gap}]}
                    south {set y [expr {[$macro_box yMin] - $gap - $height}]}
                    north {set y [expr {[$macro_box yMax] + $gap}]}
                }
                lappend sites $net $x $y
            } elseif {[$iterm isOutputSignal]} {
                if {$span < $load_span * $micron} continue
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
                    set box [$inst getBBox]
                    if {[has_diode_near $net [$box xMax] [$box yMin] $reach]} continue
                    lappend sites $net [$box xMax] [$box yMin]
                }
            }
        }
    }

    set count 0
    foreach {net x y} $sites {
        set diode [odb::dbInst_create $block $master ${prefix}_block_diode_$count]
        [$diode findITerm $pin_name] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    puts "diodes beside block pins and the gates that blocks drive: $count"
    return $count
}

# PORTS
# Every signal port is held to its planned edge, over the spine between the SRAM pin edges.
proc place_ports {args} {
    global north_ports south_ports pin_vertical_layers pin_horizontal_layers
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set left [[$block getDieArea] xMin]
    set right [[$block getDieArea] xMax]
    set middle [expr {($left + $right) / 2}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} {
            set left [expr {max($left, [$box xMax])}]
        } else {
            set right [expr {min($right, [$box xMin])}]
        }
    }
    set span "[expr {$left / double($micron)}]-[expr {$right / double($micron)}]"

    set north {}
    set south {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[port_matches $south_ports $name]} {
            lappend south $name
        } elseif {[port_matches $north_ports $name]} {
            lappend north $name
        } else {
            error "port $name has no planned edge"
        }
    }
    set_io_pin_constraint -pin_names $north -region top:$span
    set_io_pin_constraint -pin_names $south -region bottom:$span

    # The TopMetal1 straps run to the north and south edges, where their via stacks reach down to the edge
    # rows' rails, so no pin may sit under a strap. Before the power grid there are no straps to avoid.
    set clearance [expr {round(1.0 * $micron)}]
    set excluded {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                set from [expr {([$wire xMin] - $clearance) / double($micron)}]
                set to [expr {([$wire xMax] + $clearance) / double($micron)}]
                lappend excluded -exclude top:$from-$to -exclude bottom:$from-$to
            }
        }
    }
    puts "pins kept clear of [expr {[llength $excluded] / 4}] straps"
    place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers {*}$excluded {*}$args
}

proc port_matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# CONSTRAINTS
# A name that matches nothing is only a warning in OpenSTA, so the output of read_sdc is searched and the
# stage stops on it.
proc read_constraints {} {
    tee -variable log [list read_sdc $::env(SDC)]
    set misses [regexp -all -inline -line {^.*(?:not found|matched no|no match).*$} $log]
    if {[llength $misses]} {
        error "constraints name objects that do not exist:\n[join $misses \n]"
    }
}

proc check_constraints {} {
    tee -variable log {check_setup -verbose}
    if {[string trim $log] ne ""} {
        error "check_setup is not clean:\n$log"
    }
    puts "check_setup: clean"
}

proc report_timing_summary {path} {
    report_worst_slack -max -digits 3 > $path
    report_worst_slack -min -digits 3 >> $path
    report_tns -digits 3 >> $path
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $path
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $path
}

# TIE CELLS
# Every flop has a reset pin, so each register without a reset holds one tied high. Synthesis leaves one
# tie cell per value, and repair_tie_fanout would give every pin its own. Here the cell pins are taken in
# instance-name order, which keeps the bits of a register together, and each tie cell gets eight of them,
# the kit's fanout limit. SRAM pins get a tie cell each, since eight of them spread along a pin edge give
# the weak tie output a slew beyond the SRAM's 0.6 ns limit.
proc share_tie_cells {block master_name limit} {
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        set groups {}
        set cell_loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend groups [list $iterm]
            } else {
                lappend cell_loads [list [[$iterm getInst] getName] $iterm]
            }
        }
        set cell_loads [lsort -index 0 $cell_loads]
        for {set first 0} {$first < [llength $cell_loads]} {incr first $limit} {
            lappend groups [lmap load [lrange $cell_loads $first [expr {$first + $limit - 1}]] {lindex $load 1}]
        }
        set output_name [[$output getMTerm] getName]
        foreach group [lrange $groups 1 end] {
            incr count
            set tie [odb::dbInst_create $block $master "${master_name}_shared_$count"]
            set shared [odb::dbNet_create $block "${master_name}_shared_$count"]
            [$tie findITerm $output_name] connect $shared
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $shared
            }
        }
    }
    puts "$master_name: $count tie cells added"
}
