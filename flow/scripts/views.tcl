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
    write_abstract_lef -bloat_occupied_layers [file join $out $::env(DESIGN).lef]
}
