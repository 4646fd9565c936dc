source [file join [file dirname [info script]] load.tcl]

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps join the rails in the band, the side columns and the south strip. The TopMetal2 straps
# run the whole width over the quarters and are the block's supply pins, fed at their west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -spacing $band_strap_spacing \
    -pitch $band_strap_pitch -offset [expr {$band_strap_pitch / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $feed_strap_width -spacing $feed_strap_spacing \
    -pitch $feed_strap_pitch -offset $feed_strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# QUARTER GRID
# The quarters' supply pins are their own TopMetal1 straps, which the top's TopMetal2 straps cross.
define_pdn_grid -name quarter -macro -cells fbm_quarter -voltage_domains CORE
add_pdn_connect -grid quarter -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# POWER SOURCES
# The ends of the TopMetal2 straps at the west and east edges, where the chip's grid feeds the block.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
file mkdir [file join $::env(DESIGN_DIR) pdn]
set channel [open [file join $::env(DESIGN_DIR) pdn power_sources.txt] w]
foreach net {VDD VSS} {
    set ends {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $micron}]
            set half [expr {([$wire yMax] - [$wire yMin]) / 4.0 / $micron}]
            lappend ends [format {["TopMetal2", %.3f, %.3f]} [expr {[$die xMin] / double($micron) + $half}] $y]
            lappend ends [format {["TopMetal2", %.3f, %.3f]} [expr {[$die xMax] / double($micron) - $half}] $y]
        }
    }
    if {![llength $ends]} {
        error "$net has no TopMetal2 strap across the die"
    }
    puts $channel "sources.$net = \[[join $ends {, }]\]"
    puts "$net: [expr {[llength $ends] / 2}] TopMetal2 straps across the die, fed at both ends"
}
close $channel

save_stage pdn
