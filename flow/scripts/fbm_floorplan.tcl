source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fbm_pins.tcl]

load_stage scan
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# TIE CELLS
share_tie_cells $block sg13g2_tielo 8
share_tie_cells $block sg13g2_tiehi 8

# QUARTERS
set quarters [macro_instances]
if {[llength $quarters] != 4} {
    error "expected four quarters, found [llength $quarters]"
}
foreach inst $quarters {
    if {[[$inst getMaster] getName] ne "fbm_quarter"} {
        error "[$inst getName] is a [[$inst getMaster] getName], not a quarter"
    }
}
set master [[lindex $quarters 0] getMaster]
set quarter_width [expr {[$master getWidth] / double($micron)}]
set quarter_height [expr {[$master getHeight] / double($micron)}]

# OUTLINE
# The die is twice as wide as it is tall, and as wide as the row of four quarters, their channels and a
# side column at each end. The quarters stand in a row over the south strip, and the band above them takes
# the rest of the height.
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
set cell_area [expr {$cell_area / $micron / $micron}]
set planned_area [expr {$cell_area * (1.0 + $placement_growth)}]

set row_width [expr {4 * $quarter_width + 3 * $channel_width}]
set row_area [expr {$row_width * $quarter_height}]
set strip [snap_up $strip_height $row_height]

# A height in whole groups of four rows makes both sides whole numbers of rows and sites.
set height_step [expr {4 * $row_height}]
set height [snap_up [expr {($row_width + 2 * $side_column) / 2.0}] $height_step]
if {$height < $strip + $quarter_height + $height_step} {
    error [format "a %.2f um die leaves no band over %.2f um quarters" $height $quarter_height]
}
set width [expr {2 * $height}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site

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

# QUARTER PLACES
# The row is centred, and quarter N is the Nth from the west, under its own part of the band.
set west_x [snap_down [expr {($width - $row_width) / 2.0}] $site_width]
set quarters [lsort -command {apply {{a b} {expr {[quarter_index $a] - [quarter_index $b]}}}} $quarters]
set places {}
foreach inst $quarters {
    set x [expr {$west_x + [quarter_index $inst] * ($quarter_width + $channel_width)}]
    $inst setOrient $quarter_orientation
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $micron) - [$box xMin]}] [expr {round($strip * $micron) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "%-12s %8.2f %8.2f %s" [$inst getName] $x $strip $quarter_orientation]
}

# Each quarter must lie inside the die, on the manufacturing grid, and clear of the others.
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
foreach inst $quarters {
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            error "[$inst getName] is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] is outside the die"
    }
    foreach other $quarters {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# KEEP-OUTS
# Half a channel of rows is cut either side of every quarter, so the channels hold no cells, and half a
# row above and below.
cut_rows -halo_width_x [expr {$channel_width / 2.0}] -halo_width_y $quarter_halo_y

# PINS
place_top_ports

# FIGURES
set channels {}
foreach inst [lrange $quarters 0 end-1] other [lrange $quarters 1 end] {
    lappend channels [format "%.2f" [expr {([[$other getBBox] xMin] - [[$inst getBBox] xMax]) / double($micron)}]]
}
set band_bottom [expr {$strip + $quarter_height}]
set band_height [expr {$height - $band_bottom}]
set side_width [expr {($width - $row_width) / 2.0}]
set free_area [expr {$width * $height - $row_area}]
set band_area [expr {$width * $band_height}]
puts [format "quarter: %.2f x %.2f um from its abstract" $quarter_width $quarter_height]
puts [format "die: %.2f x %.2f um" $width $height]
puts "channels: $channels um"
puts [format "strip: %.2f um under the quarters, side columns: %.2f um" $strip $side_width]
puts [format "band: %.2f um high, %.3f mm2" $band_height [expr {$band_area / 1e6}]]
puts [format "cell area: %.0f um2 after scan, %.0f um2 planned at placement" $cell_area $planned_area]
puts [format "die area: %.0f um2" [expr {$width * $height}]]
puts [format "band density with every top cell in the band: %.1f %% now, %.1f %% planned" \
    [expr {100 * $cell_area / $band_area}] [expr {100 * $planned_area / $band_area}]]

save_stage floorplan
