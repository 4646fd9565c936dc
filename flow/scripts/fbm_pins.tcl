proc quarter_index {inst} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "quarter [$inst getName] has no index in its name"
    }
    return $index
}

# The x-span of the quarter's own fs_ pins, where its frame stream enters.
proc stream_span {inst} {
    set left ""
    set right ""
    foreach iterm [$inst getITerms] {
        if {![string match fs_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {$left eq "" || [$box xMin] < $left} {
            set left [$box xMin]
        }
        if {$right eq "" || [$box xMax] > $right} {
            set right [$box xMax]
        }
    }
    if {$left eq ""} {
        error "[$inst getName] has no fs_ pins"
    }
    return [list $left $right]
}

# PORTS
# Every signal port is held to its planned edge and span. The west ports stay within the band, above the
# quarters.
proc place_top_ports {args} {
    global west_ports north_middle_ports north_east_ports go_span scan_span clock_ports
    global pin_vertical_layers pin_horizontal_layers
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
    set top [expr {[$die yMax] / double($micron)}]

    set band_bottom 0
    set stream_patterns {}
    foreach inst [macro_instances] {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
        lassign [stream_span $inst] left right
        lappend stream_patterns [list "fs[quarter_index $inst]_*" \
            "[expr {$left / double($micron)}]-[expr {$right / double($micron)}]"]
    }
    set band_bottom [expr {$band_bottom / double($micron)}]

    set groups [list \
        [list clock $clock_ports "top:[expr {$middle - $go_span / 2}]-[expr {$middle + $go_span / 2}]"] \
        [list west $west_ports "left:$band_bottom-$top"] \
        [list go $north_middle_ports "top:[expr {$middle - $go_span / 2}]-[expr {$middle + $go_span / 2}]"] \
        [list scan $north_east_ports "top:[expr {$middle + $go_span / 2}]-[expr {$middle + $go_span / 2 + $scan_span}]"]]
    foreach entry $stream_patterns {
        lassign $entry pattern span
        lappend groups [list $pattern [list $pattern] "bottom:$span"]
    }

    array set members {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set found ""
        foreach group $groups {
            lassign $group key patterns region
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set found $key
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} {
            error "port $name has no planned edge"
        }
        lappend members($found) $name
    }
    foreach group $groups {
        lassign $group key patterns region
        if {![info exists members($key)]} {
            error "no port matches $patterns"
        }
        if {$key eq "clock"} continue
        set_io_pin_constraint -pin_names $members($key) -region $region
    }

    # The TopMetal1 straps run to the north and south edges, where their via stacks reach down to the edge
    # rows' rails, so no pin of those edges may sit under a strap.
    set excluded [strap_spans $block 1.0]
    set exclude_options {}
    foreach span $excluded {
        lassign $span from to
        set from [expr {$from / double($micron)}]
        set to [expr {$to / double($micron)}]
        lappend exclude_options -exclude top:$from-$to -exclude bottom:$from-$to
    }

    # CLOCK PINS
    # clk and axi_clk enter side by side on the north edge, over the mean of the four quarter clock pins,
    # which is where the trunk to the quarters and the band is shortest. They are placed before the rest
    # so that the go_ pins fill in around them.
    global clock_ports clock_pin_layer clock_pin_pitches
    set layer [[ord::get_db_tech] findLayer $clock_pin_layer]
    set pitch [$layer getPitch]
    set pin_width [$layer getWidth]
    set pin_depth [expr {max(2 * $pin_width, round(double([$layer getArea]) * $micron * $micron / $pin_width))}]
    set sum 0
    foreach inst [macro_instances] {
        set box [[$inst findITerm clk] getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {($sum / 4 / $pitch) * $pitch}]
    foreach name $clock_ports {
        foreach span $excluded {
            lassign $span from to
            if {$x + $pin_width > $from && $x - $pin_width < $to} {
                set x [expr {(($to + $pin_width) / $pitch + 1) * $pitch}]
            }
        }
        place_pin -pin_name $name -layer $clock_pin_layer -location [list [expr {$x / double($micron)}] $top] \
            -pin_size [list [expr {$pin_width / double($micron)}] [expr {$pin_depth / double($micron)}]] \
            -force_to_die_boundary
        puts [format "%s at x %.2f um on the north edge" $name [expr {$x / double($micron)}]]
        set x [expr {$x + $clock_pin_pitches * $pitch}]
    }

    place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers {*}$exclude_options {*}$args

    # FRAME STREAM PINS
    # Each fs pin is moved right under the quarter pin that it feeds, on the same layer, so that the wire
    # through its buffer in the south strip runs straight up. A pin that would fall under a strap, or too
    # close to the pin before it, moves east to the next free track.
    foreach inst [macro_instances] {
        set index [quarter_index $inst]
        set wanted {}
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match fs_* $name]} continue
            set port "fs${index}_[string range $name 3 end]"
            if {[$block findBTerm $port] eq "NULL"} {
                error "no port $port for [$inst getName]/$name"
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                    set width [expr {[$geometry xMax] - [$geometry xMin]}]
                    set depth [expr {[$geometry yMax] - [$geometry yMin]}]
                }
            }
            set box [$iterm getBBox]
            lappend wanted [list $port $layer [expr {([$box xMin] + [$box xMax]) / 2}] $width $depth]
        }
        foreach layer [lsort -unique [lmap entry $wanted {lindex $entry 1}]] {
            set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
            set last ""
            foreach entry [lsort -integer -index 2 [lsearch -all -inline -index 1 $wanted $layer]] {
                lassign $entry port layer x width depth
                set x [expr {($x / $pitch) * $pitch}]
                if {$last ne ""} {
                    set x [expr {max($x, $last + 2 * $pitch)}]
                }
                foreach span $excluded {
                    lassign $span from to
                    if {$x + $width / 2 > $from && $x - $width / 2 < $to} {
                        set x [expr {(($to + $width / 2) / $pitch + 1) * $pitch}]
                    }
                }
                place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($micron)}] 0] \
                    -pin_size [list [expr {$width / double($micron)}] [expr {$depth / double($micron)}]] \
                    -force_to_die_boundary
                set last $x
            }
        }
    }
}

# The x-spans of the TopMetal1 straps, widened by a clearance in um, in database units.
proc strap_spans {block clearance} {
    set margin [expr {round($clearance * [$block getDbUnitsPerMicron])}]
    set spans {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                lappend spans [list [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]]
            }
        }
    }
    return [lsort -integer -index 0 -unique $spans]
}
