source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

# CORNER
# One corner per session, because with several loaded every view gets the slow corner's clock-to-output.
read_liberty [corner_view $::env(STDCELL_SLOW_LIB) $corner]
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty [corner_view $lib $corner]
}
read_db [stage_path final]
read_spef [file join $::env(DESIGN_DIR) final final_$corner.spef]

# CONSTRAINTS
# The SDC is read without set_driving_cell, because write_timing_model counts the driver into every arc and
# the top would then see the quarter's hold too optimistic.
set kept {}
foreach line [read_lines $::env(SDC)] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
if {[llength $kept] == [llength [read_lines $::env(SDC)]]} {
    error "no set_driving_cell found in $::env(SDC)"
}
set view_sdc [file join $out $::env(DESIGN)_final_$corner.sdc]
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::env(SDC) $view_sdc
set ::clock_tree_built 1
read_constraints

# TIMING MODEL
# The views take the kit's corner names, so that the common corner lookup finds them.
set view_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) [file join $out $::env(DESIGN)_$view_name.lib]

# ABSTRACT
# The routed quarter fills every routing layer, so the abstract obstructs the occupied layers whole.
if {$corner eq "slow"} {
    set lef [file join $out $::env(DESIGN).lef]
    write_abstract_lef -bloat_occupied_layers $lef

    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
        [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] die_x0 die_y0 die_x1 die_y1
    set channel [open $lef r]
    set text [read $channel]
    close $channel

    # The TopMetal1 straps end 0.63 um outside the die, and the obstructions that follow them covered the
    # stub through which the top reaches each edge pin: the router found no access point on the quarter
    # clock pins (DRT-0073). Every obstruction is clipped to the die.
    set clipped 0
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
            if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
                set bounds [list [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] [expr {min($x1, $die_x1)}] \
                    [expr {min($y1, $die_y1)}]]
                set line "$head[join [lmap value $bounds {format %.3f $value}] { }]$tail"
                incr clipped
            }
        }
        lappend kept $line
    }
    set text [join $kept "\n"]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $lef, $clipped rectangles clipped to the die"
}
