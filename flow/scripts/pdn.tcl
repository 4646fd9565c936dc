source [file join [file dirname [info script]] load.tcl]

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the quarter's supply pins, which the top joins from TopMetal2. They run over the
# SRAMs as well, whose obstructions end at Metal4. They end with the rows, inside the die, so that the top's
# own straps and wires can come up to the quarter's edge.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Turned, the SRAMs' Metal4 supply pins run east to west, parallel to Metal5, so only the TopMetal1 straps
# cross them. The SRAM grid adds the stacked vias from those straps down to the pins.
set sram_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Each pin edge must have a VDD strap over the SRAM within reach of its stubs.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($sram_pin_reach * $micron)}]
set vdd [$block findNet VDD]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set nearest ""
    foreach swire [$vdd getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            if {[$wire yMin] > [$box yMin] || [$wire yMax] < [$box yMax]} continue
            if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
            if {[$inst getOrient] eq $west_orientation} {
                set distance [expr {max([$box xMax] - [$wire xMax], 0)}]
            } else {
                set distance [expr {max([$wire xMin] - [$box xMin], 0)}]
            }
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        error "[$inst getName]: no VDD strap within $sram_pin_reach um of its pin edge"
    }
    puts [format "%s: VDD strap %.2f um from the pin edge" [$inst getName] [expr {$nearest / double($micron)}]]
}

save_stage pdn
