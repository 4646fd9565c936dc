source $::env(SETTINGS)

# TARGETS
# The specification's floorplan and scan targets for the quarter.
set spec_utilization 0.56
set spec_tolerance 0.03                ;# above the target only
set spec_west_orientation R90
set spec_east_orientation R270
set spec_edges {north {pg_* fe_* gc_* rd_* qr_* scan_* test_mode clk rst_n} south {fs_*}}
set spec_top_layer TopMetal1
set spec_chains 2

set failures 0
proc result {ok item figure} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $figure]
    } else {
        puts [format "FAIL  %-22s %s" $item $figure]
        incr failures
    }
}

# DESIGN
set path $::env(CHECK_DB)
if {[file extension $path] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $path
} else {
    read_db $path
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $path"

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}

proc area {box} {
    global micron
    return [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $micron / $micron}]
}

# SETTINGS
result [expr {abs($target_utilization - $spec_utilization) < 1e-6}] settings/utilization "$target_utilization"
result [expr {$west_orientation eq $spec_west_orientation && $east_orientation eq $spec_east_orientation}] \
    settings/orientation "$west_orientation $east_orientation"
result [expr {$max_routing_layer eq $spec_top_layer}] settings/top_layer $max_routing_layer
result [expr {$scan_chain_count == $spec_chains}] settings/chains $scan_chain_count

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
}
set free_area [expr {[area $core] - $macro_area}]
set utilization [expr {$free_area > 0 ? $cell_area / $free_area : 0}]
# The target holds on the final layout. Before it, the tree, hold cells and diodes are still to come, so a
# placed database must only leave room for them.
if {[string match */final/* $::env(CHECK_DB)]} {
    result [expr {$utilization >= $spec_utilization && $utilization <= $spec_utilization + $spec_tolerance}] utilization \
        [format "%.1f %% (%.0f um2 of cells in %.0f um2, target %.0f to %.0f %% on the final layout)" \
            [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $spec_utilization}] \
            [expr {100 * ($spec_utilization + $spec_tolerance)}]]
} else {
    result [expr {$utilization <= $spec_utilization + $spec_tolerance}] utilization \
        [format "%.1f %% (%.0f um2 of cells in %.0f um2, at most %.0f %% before the final layout)" \
            [expr {100 * $utilization}] $cell_area $free_area [expr {100 * ($spec_utilization + $spec_tolerance)}]]
}
puts [format "      outline %.2f x %.2f um" [expr {([$die xMax] - [$die xMin]) / $micron}] [expr {([$die yMax] - [$die yMin]) / $micron}]]

# MACROS
# The pin edge of a macro is the edge of its bounding box nearest to the mean of its signal pins.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
result [expr {[llength $macros] == 4}] macros/count [llength $macros]
set spine_left [$die xMin]
set spine_right [$die xMax]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $middle}]
    set planned [expr {$west ? $spec_west_orientation : $spec_east_orientation}]
    result [expr {[$inst getOrient] eq $planned}] macro/orientation "$name [$inst getOrient], planned $planned"

    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    set pin_edge none
    if {$count} {
        set mean_x [expr {$sum_x / $count}]
        set mean_y [expr {$sum_y / $count}]
        set distances [list \
            [list west [expr {abs($mean_x - [$box xMin])}]] [list east [expr {abs($mean_x - [$box xMax])}]] \
            [list south [expr {abs($mean_y - [$box yMin])}]] [list north [expr {abs($mean_y - [$box yMax])}]]]
        set pin_edge [lindex [lsort -real -index 1 $distances] 0 0]
    }
    set facing [expr {$west ? "east" : "west"}]
    result [expr {$pin_edge eq $facing}] macro/pin_edge "$name pins on its $pin_edge edge, planned $facing"

    set on_grid 1
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % [$tech getManufacturingGrid]} {
            set on_grid 0
        }
    }
    result $on_grid macro/grid $name

    if {$west} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}
puts [format "      spine %.2f um" [expr {($spine_right - $spine_left) / $micron}]]

# KEEP-OUTS
# No row and no cell may reach into a macro's keep-out: the pin-edge halo across the pin edge, the end
# halo along the others. Cells are judged only once they sit on rows, because global placement leaves
# some cells in the keep-outs for detailed placement to move.
set row_levels {}
foreach row [$block getRows] {
    dict set row_levels [[$row getBBox] yMin] 1
}
set legalized 1
foreach cell $cells {
    if {![dict exists $row_levels [[$cell getBBox] yMin]]} {
        set legalized 0
        break
    }
}
if {!$legalized} {
    puts "      cells are not on rows yet, so only rows are held to the keep-outs"
}
foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $middle}]
    set halo [expr {round($pin_edge_halo * $micron)}]
    set end [expr {round($end_halo * $micron) - 1}]
    if {$west} {
        set keepout [list [expr {[$box xMin]}] [expr {[$box yMin] - $end}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $end}]]
    } else {
        set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $end}] [expr {[$box xMax]}] [expr {[$box yMax] + $end}]]
    }
    lassign $keepout x0 y0 x1 y1
    set intruders 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            incr intruders
        }
    }
    foreach cell [expr {$legalized ? $cells : {}}] {
        if {![$cell isPlaced]} continue
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] keepout "[$inst getName] $pin_edge_halo um at the pin edge, $intruders rows or cells inside"
}

# PIN SIDES
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        set side none
    }
    set planned none
    dict for {edge patterns} $spec_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    dict lappend sides "$planned $side" $name
}
dict for {key names} $sides {
    lassign $key planned side
    result [expr {$planned eq $side && $planned ne "none"}] pins/$planned "[llength $names] ports on the $side edge (e.g. [lindex $names 0])"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers and the scan pins of its flops to scan_out.
set scan_pins {}
foreach line [split [string trim [read [open [file join $::env(TECH_DIR) scan_cells.txt]]]] "\n"] {
    lassign $line cell scan_in scan_enable scan_out
    dict set scan_pins $cell [list $scan_in $scan_out]
}
set on_chain {}

# The output net of a cell with one input and one output, such as a buffer.
proc buffer_output {inst} {
    set inputs 0
    set output ""
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            incr inputs
        } elseif {[$pin isOutputSignal]} {
            set output [$pin getNet]
        }
    }
    if {$inputs != 1 || $output eq "" || $output eq "NULL"} {
        return ""
    }
    return $output
}

# The next scan input reached from a net, through at most four buffers.
proc next_scan_input {net depth} {
    global scan_pins
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[dict exists $scan_pins [$master getName]] && [[$iterm getMTerm] getName] eq [lindex [dict get $scan_pins [$master getName]] 0]} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [buffer_output [$iterm getInst]]
        if {$output eq ""} continue
        set found [next_scan_input $output [expr {$depth - 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# Whether a net reaches the named port, through at most four buffers.
proc reaches_port {net name depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [buffer_output [$iterm getInst]]
        if {$output ne "" && [reaches_port $output $name [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

for {set chain 0} {$chain < $spec_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set finish [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $finish eq "NULL" || [$start getNet] eq "NULL"} {
        result 0 chain/$chain "ports scan_in\[$chain\] or scan_out\[$chain\] missing or open"
        continue
    }
    set net [$start getNet]
    set length 0
    set broken ""
    while {1} {
        set input [next_scan_input $net 4]
        if {$input eq ""} break
        set inst [$input getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            set broken "loops at [$inst getName]"
            break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm [lindex [dict get $scan_pins [[$inst getMaster] getName]] 1]] getNet]
        if {$net eq "NULL"} {
            set broken "scan output of [$inst getName] is open"
            break
        }
    }
    if {$broken eq "" && ![reaches_port $net "scan_out\[$chain\]" 4]} {
        set broken "ends before scan_out\[$chain\]"
    }
    result [expr {$broken eq "" && $length > 0}] chain/$chain "$length flops from scan_in\[$chain\] [expr {$broken eq "" ? "to scan_out\[$chain\]" : "($broken)"}]"
}
set clock_cells [split [string trim [read [open [file join $::env(TECH_DIR) clock_cells.txt]]]] "\n"]
set off_chain 0
set flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $clock_cells} continue
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
}
result [expr {$off_chain == 0 && $flops > 0}] chain/coverage "$flops flops, $off_chain off every chain"

# ROUTING LAYERS
set top_level [[$tech findLayer $spec_top_layer] getRoutingLevel]
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if {$min_level > 0 && $max_level > 0} {
    set range "[[$tech findRoutingLayer $min_level] getName] to [[$tech findRoutingLayer $max_level] getName]"
} else {
    set range "not set"
}
result [expr {$min_level > 0 && $max_level > 0 && $max_level <= $top_level}] layers/routing $range
set above 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr above
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
result [expr {$above == 0}] layers/above "$above signal shapes or pins above $spec_top_layer"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
