source [file join [file dirname [info script]] .. flow scripts load.tcl]
source [file join [file dirname [info script]] .. flow scripts parasitics.tcl]

# The worst setup path to each listed endpoint at the slow corner. SPLIT_SOURCE is
# estimate (the global route with the layer table, as the grt stage times it) or extracted (the routed
# database before the ECO with the extraction that the ECO starts from, as routed_slacks.tcl times it).
set source $::env(SPLIT_SOURCE)
if {$source eq "estimate"} {
    load_stage_corners grt
    set ::clock_tree_built 1
    read_constraints
    estimate_global_route
} elseif {$source eq "extracted"} {
    load_stage_corners drt
    foreach corner {slow fast} {
        read_spef -corner $corner [stage_path eco eco_$corner.spef]
    }
    set ::clock_tree_built 1
    read_constraints
} else {
    error "SPLIT_SOURCE must be estimate or extracted, not $source"
}

# Each path goes out as the timer's own JSON report, and slack_split.py splits it.
set endpoints [read_lines $::env(SPLIT_ENDS)]
file delete $::env(SPLIT_OUT)
foreach endpoint $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    if {[llength $pin] != 1} {
        error "no single pin named $endpoint"
    }
    report_checks -path_delay max -to $pin -scenes slow -format json -fields {cap slew} >> $::env(SPLIT_OUT)
}
puts "wrote [llength $endpoints] paths to $::env(SPLIT_OUT)"
