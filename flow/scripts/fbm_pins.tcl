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
    global west_ports north_middle_ports north_east_ports go_span scan_span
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
        set_io_pin_constraint -pin_names $members($key) -region $region
    }
    place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers {*}$args
}
