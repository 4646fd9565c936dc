source $::env(SETTINGS)

# TARGETS
# The specification's floorplan and scan targets for the top.
set spec_aspect 2.0
set spec_channel 30.0
set spec_strip {15.0 30.0}
set spec_orientation R0
set spec_top_layer TopMetal1
set spec_chains 8
set spec_lockup sg13g2_dllrq_1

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
puts "checking $path"

set quarters {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend quarters $inst
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}
set quarters [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $quarters]

proc um {value} {
    global micron
    return [expr {$value / $micron}]
}

# SETTINGS
result [expr {$max_routing_layer eq $spec_top_layer}] settings/top_layer $max_routing_layer
result [expr {$scan_chain_count == $spec_chains}] settings/chains $scan_chain_count
result [expr {$channel_width <= $spec_channel}] settings/channel "$channel_width um"

# OUTLINE
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
result [expr {abs($width - $spec_aspect * $height) < 1.0}] outline/aspect [format "%.2f x %.2f um" $width $height]

# QUARTERS
# Four quarters in a row, west to east in index order, turned as planned, over the south strip.
result [expr {[llength $quarters] == 4}] quarters/count [llength $quarters]
set index 0
set bottoms {}
foreach inst $quarters {
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$inst getOrient] eq $spec_orientation}] quarter/orientation "$name [$inst getOrient]"
    result [regexp "${index}\$" $name] quarter/order "$name is number $index from the west"
    set on_grid [expr {[$box xMin] % [$tech getManufacturingGrid] == 0 && [$box yMin] % [$tech getManufacturingGrid] == 0}]
    result $on_grid quarter/grid $name
    lappend bottoms [um [expr {[$box yMin] - [$die yMin]}]]
    incr index
}
if {[llength $bottoms]} {
    lassign $spec_strip low high
    set strip [tcl::mathfunc::min {*}$bottoms]
    result [expr {[tcl::mathfunc::max {*}$bottoms] == $strip && $strip >= $low && $strip <= $high}] strip \
        [format "%.2f um under the quarters" $strip]
}
foreach inst [lrange $quarters 0 end-1] other [lrange $quarters 1 end] {
    set gap [um [expr {[[$other getBBox] xMin] - [[$inst getBBox] xMax]}]]
    result [expr {$gap >= 0 && $gap <= $spec_channel}] channel [format "%.2f um between %s and %s" $gap [$inst getName] [$other getName]]
}

# CHANNELS AND BAND
# The channels hold no rows, and the top's cells other than the fs port buffers lie above the quarters.
set band_bottom 0
foreach inst $quarters {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}
set in_channels 0
foreach inst [lrange $quarters 0 end-1] other [lrange $quarters 1 end] {
    set x0 [[$inst getBBox] xMax]
    set x1 [[$other getBBox] xMin]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMax] > [[$inst getBBox] yMin] && [$rbox yMin] < [[$inst getBBox] yMax]} {
            incr in_channels
        }
    }
}
result [expr {$in_channels == 0}] channels/plain "$in_channels rows in the channels"
set cell_area 0.0
set band_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[[$inst getBBox] yMin] >= $band_bottom} {
        set band_area [expr {$band_area + $area}]
    }
}
set band_height [um [expr {[$die yMax] - $band_bottom}]]
puts [format "      band %.2f um high, %.0f of %.0f um2 of cells in it, density %.1f %%" $band_height $band_area $cell_area \
    [expr {100 * $band_area / ($width * $band_height)}]]

# PIN SIDES
# West ports lie beside the band, fsN ports under quarter N, go_ and the clocks in the middle third of
# the north edge and the scan ports on the north edge east of go_.
set go_east 0
foreach bterm [$block getBTerms] {
    if {[string match go_* [$bterm getName]] && [llength [$bterm getBPins]]} {
        set go_east [expr {max($go_east, [[$bterm getBBox] xMax])}]
    }
}
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        dict lappend sides "placed unplaced" $name
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set planned ""
    set ok 0
    if {[regexp {^fs([0-9])_} $name -> quarter]} {
        set planned "south under u_quarter$quarter"
        set inst [$block findInst u_quarter$quarter]
        set ok [expr {$inst ne "NULL" && [$box yMin] <= [$die yMin] && $x >= [[$inst getBBox] xMin] && $x <= [[$inst getBBox] xMax]}]
    } elseif {[string match go_* $name] || $name in {clk axi_clk}} {
        set planned "north middle"
        set ok [expr {[$box yMax] >= [$die yMax] && abs($x - ([$die xMin] + [$die xMax]) / 2.0) <= ([$die xMax] - [$die xMin]) / 6.0}]
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set planned "north east of go_"
        set ok [expr {[$box yMax] >= [$die yMax] && $x > $go_east}]
    } else {
        set planned "west beside the band"
        set ok [expr {[$box xMin] <= [$die xMin] && $y >= $band_bottom}]
    }
    dict lappend sides "$planned [expr {$ok ? "yes" : "no"}]" $name
}
dict for {key names} $sides {
    set ok [string match "* yes" $key]
    result $ok pins/[lindex [split $key] 0] "[llength $names] ports [string range $key 0 end-[expr {$ok ? 4 : 3}]] (e.g. [lindex $names 0])"
}

# SCAN CHAINS
# Chain K is traced from scan_in[K] through buffers, the top's flops and lockup latches to scan_in[K mod 2]
# of quarter K div 2, and that quarter's scan_out[K mod 2] must reach scan_out[K].
set scan_pins {}
set channel [open [file join $::env(TECH_DIR) scan_cells.txt] r]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line cell scan_in scan_enable scan_out
    dict set scan_pins $cell [list $scan_in $scan_out]
}
close $channel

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

# The next chain element on a net, through at most four buffers: a scan input, a lockup latch or a quarter pin.
proc next_element {net depth} {
    global scan_pins spec_lockup
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $scan_pins $master] && $pin eq [lindex [dict get $scan_pins $master] 0]} {
            return [list flop $inst]
        }
        if {$master eq $spec_lockup && $pin eq "D"} {
            return [list latch $inst]
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            return [list quarter $iterm]
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [buffer_output [$iterm getInst]]
        if {$output eq ""} continue
        set found [next_element $output [expr {$depth - 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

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

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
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

set on_chain {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        result 0 chain/$chain "port scan_in\[$chain\] missing or open"
        continue
    }
    set net [$start getNet]
    set flops 0
    set latches 0
    set domain ""
    set previous ""
    set broken ""
    set end ""
    while {$broken eq "" && $end eq ""} {
        set found [next_element $net 4]
        if {$found eq ""} {
            set broken "ends after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
            break
        }
        lassign $found kind object
        switch $kind {
            flop {
                set name [$object getName]
                if {[dict exists $on_chain $name]} {
                    set broken "loops at $name"
                    break
                }
                dict set on_chain $name $chain
                set root [clock_root [$object findITerm CLK]]
                if {$domain ne "" && $root ne $domain} {
                    set broken "$domain to $root at $name without a lockup latch"
                }
                if {$previous ne "" && [string match *first_stage* [$previous getName]] && \
                    $name ne [string map {first_stage second_stage} [$previous getName]]} {
                    set broken "synchronizer stage [$previous getName] feeds $name"
                }
                set domain $root
                set previous $object
                incr flops
                set net [[$object findITerm [lindex [dict get $scan_pins [[$object getMaster] getName]] 1]] getNet]
            }
            latch {
                incr latches
                set domain ""
                set net [[$object findITerm Q] getNet]
            }
            quarter {
                set end $object
            }
        }
        if {$net eq "NULL"} {
            set broken "open scan output"
        }
    }
    if {$broken eq ""} {
        set quarter [$end getInst]
        set expected "u_quarter[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"
        set reached "[$quarter getName]/[[$end getMTerm] getName]"
        if {$reached ne $expected} {
            set broken "enters $reached instead of $expected"
        } elseif {$previous ne "" && [string match *first_stage* [$previous getName]]} {
            set broken "ends on synchronizer stage [$previous getName]"
        } elseif {$previous ne "" && [clock_root [$previous findITerm CLK]] ne "clk"} {
            set broken "hands a [clock_root [$previous findITerm CLK]] bit to the quarter"
        } else {
            set out [$quarter findITerm "scan_out\[[expr {$chain % 2}]\]"]
            if {$out eq "NULL" || [$out getNet] eq "NULL" || ![reaches_port [$out getNet] "scan_out\[$chain\]" 4]} {
                set broken "[$quarter getName]/scan_out\[[expr {$chain % 2}]\] does not reach scan_out\[$chain\]"
            }
        }
    }
    result [expr {$broken eq "" && $flops > 0}] chain/$chain \
        "$flops flops, $latches lockup latches[expr {$broken eq "" ? ", through its quarter to scan_out\[$chain\]" : " ($broken)"}]"
}
set clock_cells [split [string trim [read [open [file join $::env(TECH_DIR) clock_cells.txt]]]] "\n"]
set off_chain 0
set flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $clock_cells || [$master getName] eq $spec_lockup} continue
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
}
result [expr {$off_chain == 0 && $flops > 0}] chain/coverage "$flops flops, $off_chain off every chain"

# ROUTING LAYERS
# Signals stay at or below TopMetal1, and TopMetal2 carries supply only.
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
    if {[$bterm getSigType] in {POWER GROUND}} continue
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
    puts "top floorplan check: $failures failed"
    exit 1
}
puts "top floorplan check: all passed"
