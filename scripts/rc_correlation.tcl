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
# The nets whose pins span more than the limit, compared in total and by the median of their ratios.
set estimated_sum 0.0
set extracted_sum 0.0
set ratios {}
set within 0
set unmatched 0
dict for {name figures} $extracted_caps {
    lassign $figures extracted length
    if {$length <= $min_length || $extracted <= 0} continue
    if {![dict exists $estimated_caps $name]} {
        incr unmatched
        continue
    }
    set estimated [lindex [dict get $estimated_caps $name] 0]
    set estimated_sum [expr {$estimated_sum + $estimated}]
    set extracted_sum [expr {$extracted_sum + $extracted}]
    set ratio [expr {$estimated / $extracted}]
    lappend ratios $ratio
    if {abs($ratio - 1.0) <= $cap_tolerance} {
        incr within
    }
}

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
    set total_ratio 0.0
    set median_ratio 0.0
} else {
    set total_ratio [expr {$estimated_sum / $extracted_sum}]
    set median_ratio [median $ratios]
    if {abs($total_ratio - 1.0) > $cap_tolerance} {
        lappend failures [format "total capacitance ratio %.3f" $total_ratio]
    }
    if {abs($median_ratio - 1.0) > $cap_tolerance} {
        lappend failures [format "median capacitance ratio %.3f" $median_ratio]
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
set lines [list \
    [format "%-44s %s" "nets over $min_length um compared" [llength $ratios]] \
    [format "%-44s %s" "nets over $min_length um without an estimate" $unmatched] \
    [format "%-44s %.3f (limit 1 +/- %.2f)" "total capacitance, estimate / extracted" $total_ratio $cap_tolerance] \
    [format "%-44s %.3f (limit 1 +/- %.2f)" "median capacitance, estimate / extracted" $median_ratio $cap_tolerance] \
    [format "%-44s %d of %d" "nets within the limit one by one" $within [llength $ratios]] \
    [format "%-44s %d" "worst setup endpoints compared" [llength $differences]] \
    [format "%-44s %+.3f ns (limit %.1f)" "largest slack change, extracted - estimate" $worst_difference $slack_tolerance] \
    [format "%-44s %+.3f ns" "mean slack change" $mean_difference]]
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
