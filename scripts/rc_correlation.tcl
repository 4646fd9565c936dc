#!/usr/bin/env tclsh
# Usage: rc_correlation.tcl DESIGN_DIR TABLE

if {[llength $argv] != 2} {
    puts stderr "usage: rc_correlation.tcl DESIGN_DIR TABLE"
    exit 2
}
lassign $argv design_dir table_path

set min_length 100.0                 ;# um, half perimeter of the pins
set cap_tolerance 0.10
set slack_tolerance 0.3              ;# ns
set path_count 100

# Each line is a name and its figures. A line that does not parse stops the check.
proc read_figures {path columns} {
    if {![file readable $path]} {
        error "missing $path"
    }
    set channel [open $path r]
    set figures [dict create]
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [split [string trim $line]]
        if {[llength $fields] != $columns} {
            close $channel
            error "$path: cannot read '$line'"
        }
        foreach value [lrange $fields 1 end] {
            if {![string is double -strict $value]} {
                close $channel
                error "$path: cannot read '$line'"
            }
        }
        dict set figures [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    if {![dict size $figures]} {
        error "$path is empty"
    }
    return $figures
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Linear between the nearest ranks of a sorted list.
proc percentile {sorted share} {
    set position [expr {$share / 100.0 * ([llength $sorted] - 1)}]
    set below [expr {int(floor($position))}]
    set above [expr {min($below + 1, [llength $sorted] - 1)}]
    set fraction [expr {$position - $below}]
    return [expr {[lindex $sorted $below] * (1 - $fraction) + [lindex $sorted $above] * $fraction}]
}

if {[catch {
    set estimated_caps [read_figures [file join $design_dir grt grt.caps] 3]
    set extracted_caps [read_figures [file join $design_dir final final.caps] 3]
    set estimated_ends [read_figures [file join $design_dir grt grt.ends] 2]
    set extracted_ends [read_figures [file join $design_dir check routed.ends] 2]
} message]} {
    puts "FAIL  rc correlation: $message"
    exit 1
}

# CAPACITANCE
# Every net whose pins span more than the limit is judged on its own ratio. The final stage renames a tie net
# that shares its tie cell's name by adding _net, so such a net is matched under its old name. A net that the
# ECO made has no estimate, and a net whose pin span moved by more than a micron was split or rewired by the
# ECO, so its estimate describes another net. Both are listed apart, and too many of them fail the check.
set changed_span 1.0                 ;# um
set max_set_apart 0.05               ;# share of the nets over the limit
set compared {}
set estimated_sum 0.0
set extracted_sum 0.0
set unmatched {}
set changed {}
dict for {name figures} $extracted_caps {
    lassign $figures extracted length
    if {$length <= $min_length || $extracted <= 0} continue
    set estimate_name $name
    if {![dict exists $estimated_caps $name] && [regexp {^(.+)_net$} $name -> base] && [dict exists $estimated_caps $base]} {
        set estimate_name $base
    }
    if {![dict exists $estimated_caps $estimate_name]} {
        lappend unmatched $name
        continue
    }
    lassign [dict get $estimated_caps $estimate_name] estimated estimated_length
    if {abs($estimated_length - $length) > $changed_span} {
        lappend changed $name
        continue
    }
    set estimated_sum [expr {$estimated_sum + $estimated}]
    set extracted_sum [expr {$extracted_sum + $extracted}]
    lappend compared [list $name [expr {$estimated / $extracted}] $length]
}
set ratios [lsort -real [lmap entry $compared {lindex $entry 1}]]
set within 0
foreach ratio $ratios {
    if {abs($ratio - 1.0) <= $cap_tolerance} {
        incr within
    }
}

# Nets are ranked by the logarithm of their ratio, so that half and double count alike.
set ranked {}
foreach entry $compared {
    lappend ranked [list [expr {abs(log(max([lindex $entry 1], 1e-9)))}] {*}$entry]
}
set worst_nets [lrange [lsort -real -decreasing -index 0 $ranked] 0 19]

# SLACK
# The worst endpoints as the per-layer table predicted them, against their slack once extracted.
set differences {}
set missing 0
dict for {name figures} $estimated_ends {
    if {![dict exists $extracted_ends $name]} {
        incr missing
        continue
    }
    lappend differences [list $name [expr {[lindex [dict get $extracted_ends $name] 0] - [lindex $figures 0]}]]
}

set failures {}
if {[llength $ratios] < 10} {
    lappend failures "only [llength $ratios] nets over $min_length um to compare"
    lassign {0.0 0.0 0.0 0.0} total_ratio median_ratio low_ratio high_ratio
} else {
    set total_ratio [expr {$estimated_sum / $extracted_sum}]
    set median_ratio [median $ratios]
    set low_ratio [percentile $ratios 5]
    set high_ratio [percentile $ratios 95]
    set set_apart [expr {[llength $unmatched] + [llength $changed]}]
    if {$set_apart > $max_set_apart * ($set_apart + [llength $ratios])} {
        lappend failures "$set_apart nets over $min_length um changed after global route, too many to judge the rest"
    }
    if {$within < [llength $ratios]} {
        lappend failures [format "%d of %d nets over %.0f um outside %.0f%%" [expr {[llength $ratios] - $within}] \
            [llength $ratios] $min_length [expr {100 * $cap_tolerance}]]
    }
}
if {[dict size $estimated_ends] < $path_count} {
    lappend failures "only [dict size $estimated_ends] predicted endpoints"
}
if {$missing} {
    lappend failures "$missing predicted endpoints have no extracted slack"
}
set worst_difference 0.0
set worst_endpoint ""
foreach entry $differences {
    lassign $entry name difference
    if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_endpoint $name
    }
}
if {abs($worst_difference) > $slack_tolerance} {
    lappend failures [format "slack moved %+.3f ns at %s" $worst_difference $worst_endpoint]
}
set mean_difference 0.0
if {[llength $differences]} {
    set mean_difference [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $differences {lindex $entry 1}]] / [llength $differences]}]
}

# TABLE
set share 0.0
if {[llength $ratios]} {
    set share [expr {100.0 * $within / [llength $ratios]}]
}
set lines [list \
    [format "%-46s %d" "nets over $min_length um judged one by one" [llength $ratios]] \
    [format "%-46s %d (%.1f%%, limit all)" "nets within [expr {round(100 * $cap_tolerance)}]% of extraction" $within $share] \
    [format "%-46s %.3f" "estimate / extracted, 5th percentile" $low_ratio] \
    [format "%-46s %.3f" "estimate / extracted, median" $median_ratio] \
    [format "%-46s %.3f" "estimate / extracted, 95th percentile" $high_ratio] \
    [format "%-46s %.3f" "estimate / extracted, total" $total_ratio] \
    [format "%-46s %d" "nets without an estimate, not judged" [llength $unmatched]] \
    [format "%-46s %d" "nets whose pins moved, not judged" [llength $changed]] \
    [format "%-46s %d" "worst setup endpoints compared" [llength $differences]] \
    [format "%-46s %+.3f ns (limit %.1f)" "largest slack change, extracted - estimate" $worst_difference $slack_tolerance] \
    [format "%-46s %+.3f ns" "mean slack change" $mean_difference] \
    "" \
    [format "%-46s %7s %9s" "worst nets" ratio "span um"]]
foreach entry $worst_nets {
    lassign $entry rank name ratio length
    lappend lines [format "%-46s %7.3f %9.1f" $name $ratio $length]
}
foreach {heading names} [list "no estimate" $unmatched "pins moved after global route" $changed] {
    if {[llength $names]} {
        lappend lines "" "not judged, $heading"
        foreach name [lsort -dictionary $names] {
            lappend lines "    $name"
        }
    }
}
set channel [open $table_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL  rc correlation: $failure"
    }
    exit 1
}
puts "PASS  rc correlation"
