source [file join [file dirname [info script]] .. flow scripts load.tcl]

# TYPICAL CORNER
# The database that the last ECO round extracted, with that extraction, as flow/scripts/clock_slew.tcl reads it.
set stage $::env(STAGE)
read_corner_libraries typ
read_db [stage_path $::env(UPSTREAM_STAGE)]
read_spef -corner typ [stage_path $stage ${stage}_typ.spef]
set ::clock_tree_built 1
read_constraints

# CLOCK NET LOADS
# Every input pin on a clock net, tree cells, clock gates and hardened blocks included. Sign-off judges only
# register clock pins of standard cells, so this report lists the rest for the integration notes.
set limit $::env(CLOCK_PIN_LIMIT)
set read 0
set over {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "no timing pin for clock pin $name"
        }
        set slew [get_property $pin slew_max]
        incr read
        if {$slew > $limit} {
            lappend over [list $name [[$inst getMaster] getName] [format %.1f [expr {$slew * 1000}]]]
        }
    }
}
if {$read == 0} {
    error "no clock net input pins found"
}

puts [format "typical corner: %d of %d clock net input pins over %.0f ps" [llength $over] $read [expr {$limit * 1000}]]
foreach row [lsort -real -decreasing -index 2 $over] {
    puts [join $row \t]
}
