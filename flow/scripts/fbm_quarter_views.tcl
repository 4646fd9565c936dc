source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

# CORNER LIBRARIES
# Only this corner is loaded, so that the model's arcs are this corner's own.
set corner_suffix [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
read_liberty [file join $::env(PLATFORM_DIR) lib sg13g2_stdcell_${corner}_${corner_suffix}.lib]
foreach slow_lib $::env(MACRO_SLOW_LIBS) {
    set pattern [regsub {_slow_[^/]*\.lib$} $slow_lib "_${corner}_*.lib"]
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        error "expected one $corner view for $slow_lib, found: $found"
    }
    read_liberty [lindex $found 0]
}

set stage $::env(VIEW_STAGE)
read_db [stage_path $stage]
set flow_corner $corner
apply_layer_rc

# CONSTRAINTS
# The quarter's SDC is read without its set_driving_cell, because write_timing_model would count the
# driver into every arc of the model and the top would then see the quarter's hold too optimistic.
set channel [open $::env(SDC) r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set removed 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed == 0} {
    error "no set_driving_cell found in $::env(SDC)"
}
set view_sdc [file join $out fbm_quarter_views.sdc]
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::env(SDC) $view_sdc
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_constraints

estimate_parasitics -placement

# TIMING MODEL
# The views take the kit's corner names, so that the common corner lookup finds them.
set view_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
write_timing_model -library_name fbm_quarter_$corner -cell_name fbm_quarter [file join $out fbm_quarter_$view_name.lib]
puts "wrote the $corner timing model from $stage"

# ABSTRACT
# The layout is not routed yet, so layers without shapes would be left open in the abstract. Every routing
# layer up to the quarter's top layer is obstructed over the whole block, as the routed quarter will be.
if {$corner eq "slow"} {
    set lef [file join $out fbm_quarter.lef]
    write_abstract_lef -bloat_occupied_layers $lef

    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set box [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
        [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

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
    set obstructed [regexp -all -inline {LAYER\s+(\S+)\s*;} [lindex [regexp -inline {OBS(.*?)END} $text] 1]]
    set missing {}
    set reached 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {$name ni $obstructed} {
            lappend missing $name
        }
        if {$name eq $max_routing_layer} {
            set reached 1
            break
        }
    }
    if {!$reached} {
        error "routing layer $max_routing_layer not found"
    }
    set added ""
    foreach name $missing {
        append added "      LAYER $name ;\n        RECT $box ;\n"
    }
    if {![regsub {(\n\s*OBS\s*\n)} $text "\\1$added" text]} {
        error "the abstract has no OBS section"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $lef, obstruction added on: $missing, $clipped rectangles clipped to the die"
}
