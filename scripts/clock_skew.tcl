#!/usr/bin/env tclsh
# Usage: clock_skew.tcl ARRIVALS PERIOD_NS TABLE

if {[llength $argv] != 3} {
    puts stderr "usage: clock_skew.tcl ARRIVALS PERIOD_NS TABLE"
    exit 2
}
lassign $argv arrivals_path period table_path

# A port register may sit 3% of the period or 0.5 ns from the mean arrival, whichever is more, as for a
# block with macros at sign-off.
set limit [expr {max(0.03 * $period, 0.5)}]

if {![file readable $arrivals_path]} {
    puts "FAIL  clock skew: missing $arrivals_path"
    exit 1
}
set channel [open $arrivals_path r]
set arrivals [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]] || [lindex $line 4] ni {0 1}} {
        puts "FAIL  clock skew: cannot read '$line'"
        exit 1
    }
    lassign $line clock corner pin latency at_port
    dict lappend arrivals "$clock $corner" [list $pin $latency $at_port]
}
close $channel
if {![dict size $arrivals]} {
    puts "FAIL  clock skew: no arrivals in $arrivals_path"
    exit 1
}

set lines [list [format "%-10s %-6s %9s %9s %9s %9s %9s %7s  %s" Clock Corner Registers Mean Min Max Skew Ports "Worst port register"]]
set failures 0
dict for {key entries} $arrivals {
    lassign $key clock corner
    set latencies [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$latencies] / [llength $latencies]}]
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set worst 0.0
    set worst_pin "none"
    set ports 0
    foreach entry $entries {
        lassign $entry pin latency at_port
        if {!$at_port} continue
        incr ports
        if {abs($latency - $mean) > abs($worst)} {
            set worst [expr {$latency - $mean}]
            set worst_pin $pin
        }
    }
    if {$ports == 0} {
        incr failures
        set worst_pin "no port register found"
    } elseif {abs($worst) > $limit} {
        incr failures
        set worst_pin "$worst_pin over the limit"
    }
    lappend lines [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f %7d  %+.3f %s" $clock $corner [llength $entries] \
        $mean $minimum $maximum [expr {$maximum - $minimum}] $ports $worst $worst_pin]
}
lappend lines [format "Port registers may sit %.3f ns from the mean arrival." $limit]

set channel [open $table_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures} {
    puts "FAIL  clock skew: $failures clock and corner pairs"
    exit 1
}
puts "PASS  clock skew"
