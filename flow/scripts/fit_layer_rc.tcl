source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set fit_dir $::env(RC_FIT_DIR)
set run_name $::env(RC_FIT_RUN)
set min_span 100.0                   ;# um, half perimeter of the pins, as in the correlation check
set min_layer_share 0.005            ;# a layer with less of the routed wire than this keeps the platform's value

# The global-route database is the session's own, so that the fitted values can be tried on it as the flow
# uses them. The routed database is read beside it for its wires alone.
load_stage_corners grt
set ::clock_tree_built 1
read_constraints
set final_db [odb::dbDatabase_create]
odb::read_db $final_db [stage_path final]
set final_block [[$final_db getChip] getBlock]
set micron [expr {double([$final_block getDbUnitsPerMicron])}]

# EXTRACTED CAPACITANCE
set extracted [dict create]
foreach line [read_lines [stage_path final caps]] {
    set fields [split [string trim $line]]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
        error "[stage_path final caps]: cannot read '$line'"
    }
    lassign $fields name capacitance span
    if {$span > $min_span && $capacitance > 0} {
        dict set extracted $name $capacitance
    }
}
if {[dict size $extracted] < 100} {
    error "only [dict size $extracted] nets over $min_span um in [stage_path final caps]"
}

# ROUTED LENGTH BY LAYER
# The decoder gives each path as points on one layer, and a via moves the path to its other layer. Patches
# (RECT) are left out, since they are a few tenths of a micron.
set tech [$final_db getTech]
set layers {}
for {set level 1} {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
}
set layer_total [dict create]
foreach layer $layers {
    dict set layer_total $layer 0.0
}
set decoder [odb::dbWireDecoder]
set rows {}
set unrouted {}
dict for {name capacitance} $extracted {
    # The database keeps bus brackets escaped, the timer's names do not.
    set net [$final_block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$final_block findNet $name]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set length [dict create]
    foreach layer $layers {
        dict set length $layer 0.0
    }
    set vias 0
    set previous {}
    $decoder begin [$net getWire]
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set layer [[$decoder getLayer] getName]
                set step [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $micron}]
                dict set length $layer [expr {[dict get $length $layer] + $step}]
                dict set layer_total $layer [expr {[dict get $layer_total $layer] + $step}]
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            incr vias
        }
    }
    set clock [expr {[$net getNonDefaultRule] ne "NULL"}]
    lappend rows [list $name $capacitance $clock $vias $length]
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets over $min_span um have no routed wire in [stage_path final], for example [lindex $unrouted 0]"
}

set all_wire [tcl::mathop::+ {*}[dict values $layer_total]]
set fitted_layers {}
foreach layer $layers {
    set share [expr {[dict get $layer_total $layer] / $all_wire}]
    puts [format "%-10s %10.0f um  %5.1f%%" $layer [dict get $layer_total $layer] [expr {100 * $share}]]
    if {$share >= $min_layer_share} {
        lappend fitted_layers $layer
    }
}
puts "[llength $rows] nets over $min_span um, fitted layers: $fitted_layers"

# LEAST SQUARES
# The fit is on capacitance, kept non-negative by projected coordinate descent on the normal equations. A fit
# of each net's ratio was tried on run final-04 and came out about 8% low, pulled down by the nets without
# neighbours, whose capacitance per micron is half the usual.
proc column_value {column vias length} {
    if {$column eq "vias"} {
        return $vias
    }
    return [dict get $length $column]
}

proc fit_columns {rows columns} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        set right($i) 0.0
        for {set j 0} {$j < $size} {incr j} {
            set gram($i,$j) 0.0
        }
    }
    foreach row $rows {
        lassign $row name capacitance clock vias length
        set values [lmap column $columns {column_value $column $vias $length}]
        for {set i 0} {$i < $size} {incr i} {
            set right($i) [expr {$right($i) + [lindex $values $i] * $capacitance}]
            for {set j 0} {$j < $size} {incr j} {
                set gram($i,$j) [expr {$gram($i,$j) + [lindex $values $i] * [lindex $values $j]}]
            }
        }
    }
    set solution [lrepeat $size 0.0]
    for {set sweep 0} {$sweep < 20000} {incr sweep} {
        set change 0.0
        for {set i 0} {$i < $size} {incr i} {
            if {$gram($i,$i) <= 0} continue
            set residual $right($i)
            for {set j 0} {$j < $size} {incr j} {
                set residual [expr {$residual - $gram($i,$j) * [lindex $solution $j]}]
            }
            set old [lindex $solution $i]
            set new [expr {max(0.0, $old + $residual / $gram($i,$i))}]
            lset solution $i $new
            if {$new > 0} {
                set change [expr {max($change, abs($new - $old) / $new)}]
            }
        }
        if {$change < 1e-10} {
            return $solution
        }
    }
    error "the fit over $columns did not converge"
}

proc within_share {rows columns solution} {
    set count 0
    foreach row $rows {
        lassign $row name capacitance clock vias length
        set estimate 0.0
        foreach column $columns value $solution {
            set estimate [expr {$estimate + $value * [column_value $column $vias $length]}]
        }
        if {abs($estimate / $capacitance - 1.0) <= 0.10} {
            incr count
        }
    }
    return [expr {100.0 * $count / [llength $rows]}]
}

# GLOBAL-ROUTE LENGTHS
# With RC_FIT_LENGTHS=global the fit takes each net's length per layer as the global route gives it, since
# that is what the table multiplies before detailed routing. Each layer in turn gets a unit capacitance and
# the others none, and the estimate of each net is its global-route length on that layer.
set lengths_from routed
if {[info exists ::env(RC_FIT_LENGTHS)] && $::env(RC_FIT_LENGTHS) ne ""} {
    set lengths_from $::env(RC_FIT_LENGTHS)
}
if {$lengths_from ni {routed global}} {
    error "RC_FIT_LENGTHS must be routed or global, not $lengths_from"
}
if {$lengths_from eq "global"} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
    set unit 1e-3                    ;# pF/um
    set scene [sta::find_scene slow]
    set global_length [dict create]
    set renamed 0
    foreach layer $layers {
        foreach other $layers {
            set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? $unit : 0.0}]
        }
        estimate_parasitics -global_routing
        foreach row $rows {
            set name [lindex $row 0]
            set net [get_nets -quiet $name]
            if {$net eq "" && [regexp {^(.+)_net$} $name -> base]} {
                set net [get_nets -quiet $base]
            }
            if {$net eq ""} {
                # The final stage renames nets with inner brackets, which keeps them from being found here.
                incr renamed
                continue
            }
            dict set global_length $name $layer \
                [expr {[sta::capacitance_sta_ui [$net wire_capacitance $scene max]] / $unit}]
        }
    }
    set renamed [expr {$renamed / [llength $layers]}]
    if {$renamed > 0.01 * [llength $rows]} {
        error "$renamed of [llength $rows] nets are not in the global route's netlist"
    }
    set kept {}
    foreach row $rows {
        if {[dict exists $global_length [lindex $row 0]]} {
            lappend kept [lreplace $row 4 4 [dict get $global_length [lindex $row 0]]]
        }
    }
    set rows $kept
    puts "$renamed nets left out, not found in the global route's netlist"
}

set solution [fit_columns $rows $fitted_layers]
puts [format "fit on %s length: %.1f%% of nets within 10%%" $lengths_from [within_share $rows $fitted_layers $solution]]

# A via term is tried and reported only. The global-route estimate gives a via resistance and no capacitance
# (EST-0206), so the table can't carry it.
set via_columns [concat $fitted_layers vias]
set via_solution [fit_columns $rows $via_columns]
puts [format "with a via term: %.1f%% of nets within 10%%, %.3E pF per via" \
    [within_share $rows $via_columns $via_solution] [lindex $via_solution end]]

# WIRE RC BEFORE ROUTING
# Placement and the clock tree estimate Steiner trees, which are shorter than the routed wire (0.92 of it in
# total on run final-04), so a mean of the layer values would fall short there. Each value of set_wire_rc is
# instead fitted through that estimate: the global route's netlist is estimated with a unit capacitance, and
# the value makes the total match the extraction, for signal nets and for the clock nets with their wider
# spacing apart.
source [file join $::env(TECH_DIR) layer_rc.tcl]
set unit 1e-3                        ;# pF/um
foreach kind {signal clock} {
    set_wire_rc -$kind -resistance 0 -capacitance $unit
}
estimate_parasitics -placement
set scene [sta::find_scene slow]
set steiner [dict create]
foreach net [get_nets *] {
    dict set steiner [get_full_name $net] [expr {[sta::capacitance_sta_ui [$net wire_capacitance $scene max]] / $unit}]
}
set extracted_sum [dict create signal 0.0 clock 0.0]
set steiner_sum [dict create signal 0.0 clock 0.0]
set not_found 0
foreach row $rows {
    lassign $row name capacitance clock vias length
    if {![dict exists $steiner $name] && [regexp {^(.+)_net$} $name -> base] && [dict exists $steiner $base]} {
        set name $base
    }
    if {![dict exists $steiner $name]} {
        incr not_found
        continue
    }
    set kind [expr {$clock ? "clock" : "signal"}]
    dict set extracted_sum $kind [expr {[dict get $extracted_sum $kind] + $capacitance}]
    dict set steiner_sum $kind [expr {[dict get $steiner_sum $kind] + [dict get $steiner $name]}]
}
foreach kind {signal clock} {
    if {[dict get $steiner_sum $kind] <= 0} {
        error "no $kind nets over $min_span um in the global route's netlist"
    }
    set wire_capacitance($kind) [expr {[dict get $extracted_sum $kind] / [dict get $steiner_sum $kind]}]
    puts [format "set_wire_rc -%s: %.5E pF/um" $kind $wire_capacitance($kind)]
}
puts "$not_found nets over $min_span um are not in the global route's netlist"

# NET TABLE
set channel [open [file join $fit_dir ${lengths_from}_lengths.txt] w]
puts $channel "# net extracted_pF clock vias [join [lmap layer $layers {string cat $layer _um}] { }]"
foreach row $rows {
    lassign $row name capacitance clock vias length
    puts $channel [format "%s %.6f %d %d %s" $name $capacitance $clock $vias \
        [join [lmap layer $layers {format %.2f [dict get $length $layer]}] { }]]
}
close $channel

# TABLE
set table_path [file join $fit_dir layer_rc_fit.tcl]
set channel [open $table_path w]
puts $channel "# Generated by flow/scripts/fit_layer_rc.tcl (make quarter-rc-fit) from the routed quarter of run $run_name."
puts $channel "# Wire capacitance in pF/um at the nominal extraction, fitted on the $lengths_from length of [llength $rows] nets over $min_span um."
puts $channel "set fitted_capacitance {"
foreach layer $fitted_layers value $solution {
    puts $channel [format "    %-10s %.5E" $layer $value]
}
puts $channel "}"
puts $channel [format "set fitted_wire_capacitance {signal %.5E clock %.5E}" $wire_capacitance(signal) $wire_capacitance(clock)]
close $channel
puts "wrote $table_path"

# GLOBAL-ROUTE ESTIMATE
# The table in use and the fitted one are each applied to the global route. The capacitance figures are
# written from the nominal values and the endpoint slacks with each corner's spread, as the global-route
# stage writes them, for the correlation check.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set current_table [file join $::env(TECH_DIR) layer_rc.tcl]

proc apply_table {table capacitances spread} {
    foreach line [read_lines $table] {
        if {![regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
            eval $line
            continue
        }
        if {[dict exists $capacitances $layer]} {
            set capacitance [dict get $capacitances $layer]
        }
        if {!$spread} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
            continue
        }
        foreach corner {slow fast} {
            set_layer_rc -layer $layer -resistance $resistance -corner $corner \
                -capacitance [expr {$capacitance * [dict get $::capacitance_spread $corner]}]
        }
    }
}

proc write_estimate {folder table capacitances} {
    file mkdir [file join $folder grt]
    apply_table $table $capacitances 0
    estimate_parasitics -global_routing
    write_net_capacitance [file join $folder grt grt.caps]
    apply_table $table $capacitances 1
    estimate_parasitics -global_routing
    write_endpoint_slacks [file join $folder grt grt.ends] 100
    puts "wrote the global-route figures in [file join $folder grt]"
}

write_estimate [file join $fit_dir current] $current_table {}
set fitted [dict create]
foreach layer $fitted_layers value $solution {
    dict set fitted $layer $value
}
write_estimate [file join $fit_dir fitted] $current_table $fitted
