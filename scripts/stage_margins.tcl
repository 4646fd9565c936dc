#!/usr/bin/env tclsh
# Usage: stage_margins.tcl DESIGN_DIR TABLE

if {[llength $argv] != 2} {
    puts stderr "usage: stage_margins.tcl DESIGN_DIR TABLE"
    exit 2
}
lassign $argv design_dir table_path

proc slack_from {path pattern} {
    if {![file readable $path]} {
        error "missing $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp -line $pattern $text -> slack] || ![string is double -strict $slack]} {
        error "no setup slack in $path"
    }
    return $slack
}

# STAGES
# Each target is the specification's setup margin at the slow corner, and it must also cover what the next
# stage lost.
set stages {
    {placement place/place.rpt {^worst slack max (\S+)$} 1.0}
    {"clock tree" cts/cts.slack {^setup slow wns (\S+) } 0.6}
    {"global route" grt/grt.slack {^setup slow wns (\S+) } 0.3}
    {"routed, extracted" final/final.slack {^setup slow wns (\S+) } 0.0}
}

set rows {}
if {[catch {
    foreach stage $stages {
        lassign $stage name file pattern target
        lappend rows [list $name $target [slack_from [file join $design_dir $file] $pattern]]
    }
} message]} {
    puts "FAIL  stage margins: $message"
    exit 1
}

# TABLE
set lines [list [format "%-18s %8s %8s %8s %8s  %s" Stage Target Slack Lost Allowed Result]]
set failures 0
foreach row $rows next [lrange $rows 1 end] {
    lassign $row name target slack
    set result ok
    if {$slack < $target} {
        set result "below target"
    }
    if {$next ne ""} {
        set next_slack [lindex $next 2]
        set lost [expr {$slack - $next_slack}]
        set allowed $target
        if {$lost > $allowed} {
            set result [expr {$result eq "ok" ? "loss not covered" : "$result, loss not covered"}]
        }
        set lost [format %+.3f $lost]
        set allowed [format %.3f $allowed]
    } else {
        set lost ""
        set allowed ""
    }
    if {$result ne "ok"} {
        incr failures
    }
    lappend lines [format "%-18s %+8.3f %+8.3f %8s %8s  %s" $name $target $slack $lost $allowed $result]
}

set channel [open $table_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures} {
    puts "FAIL  stage margins: $failures of [llength $rows] stages"
    exit 1
}
puts "PASS  stage margins"
