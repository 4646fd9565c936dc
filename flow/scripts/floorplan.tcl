source [file join [file dirname [info script]] load.tcl]

load_stage scan
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# SITE
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getClass] eq "CORE"} {
            set site_width [expr {[$candidate getWidth] / double($micron)}]
            set row_height [expr {[$candidate getHeight] / double($micron)}]
            set site [$candidate getName]
        }
    }
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# TIE CELLS
share_tie_cells $block sg13g2_tielo 8
share_tie_cells $block sg13g2_tiehi 8

# OUTLINE
# Utilization is the standard-cell area over the core area less the SRAM footprints. The quarter is as tall
# as the stack of two turned SRAMs and its margins, and the spine between the columns takes the width that
# the cell area needs at the target.
set macros [macro_instances]
if {[llength $macros] != 4} {
    error "expected four SRAMs, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set turned_width [expr {[$master getHeight] / double($micron)}]
set turned_height [expr {[$master getWidth] / double($micron)}]
set macro_area [expr {$turned_width * $turned_height}]

set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
set cell_area [expr {$cell_area / $micron / $micron}]
set planned_area [expr {$cell_area * (1.0 + $placement_growth)}]

# The rows stop short of the north and south edges, because the supply vias on the outermost rails reach
# 0.63 um past them, and in run final-02 they broke the top's spacing rules from outside the die. The inset
# is a whole row, since the core's rows start on the row grid of the die.
set core_height [snap_up [expr {2 * $turned_height + 2 * $end_margin}] $row_height]
set height [expr {$core_height + 2 * $core_end_inset}]
set width [expr {($planned_area / $target_utilization + 4 * $macro_area) / $core_height}]
set width [snap_up $width [expr {2 * $site_width}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_end_inset $width [expr {$height - $core_end_inset}]] -site $site

# TRACKS
# The platform's tracks miss the cells' grid. Metal1 to Metal5 take the cell grid in both directions
# (vertical pitch from Metal2, horizontal from Metal1), and the top metals keep their own pitch.
set tech [ord::get_db_tech]
set vertical_pitch [expr {[[$tech findLayer Metal2] getPitch] / double($micron)}]
set horizontal_pitch [expr {[[$tech findLayer Metal1] getPitch] / double($micron)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $vertical_pitch -y_offset 0 -y_pitch $horizontal_pitch
}
foreach layer {TopMetal1 TopMetal2} {
    set pitch [expr {[[$tech findLayer $layer] getPitch] / double($micron)}]
    set offset [expr {[[$tech findLayer $layer] getOffset] / double($micron)}]
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# MACROS
# Sorted by instance name, the banks fill the south-west, south-east, north-west and north-east places.
set west_x [snap_up $side_margin $site_width]
set east_x [expr {floor(($width - $side_margin - $turned_width) / $site_width) * $site_width}]
set south_y [expr {$core_end_inset + [snap_up $end_margin $row_height]}]
set north_y [expr {$south_y + $turned_height}]
set places [list \
    [list $west_x $south_y $west_orientation] \
    [list $east_x $south_y $east_orientation] \
    [list $west_x $north_y $west_orientation] \
    [list $east_x $north_y $east_orientation]]
foreach inst $macros place $places {
    lassign $place x y orientation

    # The location is the origin before the turn, so the turned box is moved to its place afterwards.
    $inst setOrient $orientation
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $micron) - [$box xMin]}] [expr {round($y * $micron) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "%-40s %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}

# A macro must lie inside the die, on the manufacturing grid, and clear of the others.
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
foreach inst $macros {
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            error "[$inst getName] is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] is outside the die"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# KEEP-OUTS
# Rows are cut along every SRAM edge, wider across the pin edges, where the address and data wires need
# room to reach the pins. Global placement ignores the rows, so the strips beside each SRAM are placement
# blockages as well.
cut_rows -halo_width_x $pin_edge_halo -halo_width_y $end_halo
set halo [expr {round($pin_edge_halo * $micron)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, 0)}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {min([$box xMax] + $halo, [$die xMax])}] [$box yMax]
}

# READ REGISTERS
# Every A_DOUT bit is captured by a flop at the pin, because the SRAM's clock-to-output leaves under 2 ns
# of the cycle. Each of these flops is placed just outside the keep-out, level with its pin (the pins are
# 11.24 um apart), and held there through global placement.
set site_step [expr {round($site_width * $micron)}]
set row_step [expr {round($row_height * $micron)}]
set row_base [expr {round($core_end_inset * $micron)}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set read_registers 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not drive exactly one register"
        }
        set flop [[lindex $loads 0] getInst]
        set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        set y [expr {$row_base + (($pin_y - $row_base) / $row_step) * $row_step}]
        if {[$inst getOrient] eq $west_orientation} {
            set x [expr {(([$box xMax] + $halo + $site_step - 1) / $site_step) * $site_step}]
        } else {
            set x [expr {(([$box xMin] - $halo - [[$flop getMaster] getWidth]) / $site_step) * $site_step}]
        }
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr read_registers
    }
}
puts "read registers placed at their pins: $read_registers"

# PINS
place_ports

# FIGURES
set spine [expr {$east_x - $west_x - $turned_width}]
set free_area [expr {$width * $core_height - 4 * $macro_area}]
puts [format "outline: %.2f x %.2f um" $width $height]
puts [format "spine: %.2f um between the pin edges" $spine]
puts [format "cell area: %.0f um2 after scan, %.0f um2 planned at placement" $cell_area $planned_area]
puts [format "utilization: %.1f %% now, %.1f %% planned" [expr {100 * $cell_area / $free_area}] [expr {100 * $planned_area / $free_area}]]

save_stage floorplan
