source [file join [file dirname [info script]] load.tcl]

# TYPICAL CORNER
# The routed design is timed on its own extraction at the typical corner alone, in a session of its own,
# because the stages time the slow and fast corners together and a third corner would change their repair.
set stage $::env(STAGE)
read_corner_libraries typ
read_db [stage_path $::env(UPSTREAM_STAGE)]
read_spef -corner typ [stage_path $stage ${stage}_typ.spef]
set ::clock_tree_built 1
read_constraints

# REGISTER CLOCK PINS
# Every register clock pin of a standard cell outside the clock list, with its slew. Antenna diodes on clock
# nets are left out, as are the clock gates.
set target $::env(CLOCK_SLEW_TARGET)
set tree_masters [read_lines [file join $::env(TECH_DIR) clock_cells.txt]]
set checked 0
set over {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $tree_masters} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "no timing pin for clock pin $name"
        }
        if {![get_property $pin is_register_clock]} continue
        set slew [get_property $pin slew_max]
        incr checked
        if {$slew > $target} {
            lappend over [list [$inst getName] [[$iterm getMTerm] getName] $slew]
        }
    }
}
if {$checked == 0} {
    error "no register clock pins found"
}

set channel [open [stage_path $stage clock_slew.txt] w]
foreach row [lsort -real -decreasing -index 2 $over] {
    puts $channel [join $row \t]
}
close $channel
puts [format "typical corner: %d of %d register clock pins over %.0f ps" [llength $over] $checked [expr {$target * 1000}]]
