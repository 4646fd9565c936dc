# EXTRACTION
# One extraction with the kit's rules, written per corner with the capacitance spread that sign-off uses
# (1.12 at the slow corner, 0.88 at the fast one), and read back for the slow and the fast corner.
proc extract_corners {stage} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
    set nominal [stage_path $stage nominal.spef]
    write_spef $nominal

    set channel [open $nominal r]
    set text [read $channel]
    close $channel
    dict for {corner scale} $::capacitance_spread {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "$nominal has no C_UNIT of 1 PF"
        }
        set channel [open [stage_path $stage ${stage}_$corner.spef] w]
        puts -nonewline $channel $scaled
        close $channel
    }
    foreach corner {slow fast} {
        read_spef -corner $corner [stage_path $stage ${stage}_$corner.spef]
    }
}

# LAYER RC FIGURES
# The global route writes them from the per-layer table, and the final stage from extraction, each at the
# slow corner.

# Wire capacitance of every signal net in pF, with the half perimeter of its pins' bounding box in um.
proc write_net_capacitance {path} {
    set scene [sta::find_scene slow]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $path w]
    foreach net [get_nets *] {
        if {[$net is_power] || [$net is_ground]} continue
        set box [[sta::sta_to_db_net $net] getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double($micron)}]
        puts $channel [format "%s %.6f %.1f" [get_full_name $net] \
            [sta::capacitance_sta_ui [$net wire_capacitance $scene max]] $span]
    }
    close $channel
}

# Setup slack of the worst endpoints over all path groups, in ns.
proc write_endpoint_slacks {path count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -scenes slow -sort_by_slack] {
        lappend ends [list [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]]]
    }
    set channel [open $path w]
    foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]] {
        puts $channel [format "%s %.4f" {*}$entry]
    }
    close $channel
}
