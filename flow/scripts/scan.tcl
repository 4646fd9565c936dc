source [file join [file dirname [info script]] load.tcl]

read_physical_libraries
read_libraries
read_verilog [file join $::env(DESIGN_DIR) synth synth.v]
link_design $::env(DESIGN)
read_constraints

# SCAN FLOPS
# scan_replace runs before the power grid because on this kit it crashes once the grid is built.
scan_replace

array set scan_enable_pin {}
foreach line [read_lines [file join $::env(TECH_DIR) scan_cells.txt]] {
    lassign $line cell scan_in scan_enable scan_out
    set scan_enable_pin($cell) $scan_enable
}

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    error "port scan_en has no net"
}

# SCAN ENABLE
# Every scan flop takes the RTL's scan_en now, so placement and repair see its fanout. The scan inputs
# stay open until the chains are stitched by location after global placement.
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists scan_enable_pin($master)]} {
        [$inst findITerm $scan_enable_pin($master)] connect $enable_net
        incr scan_flops
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
if {[llength $plain_flops]} {
    puts "sequential cells left without scan: [llength $plain_flops]"
    foreach entry $plain_flops {
        puts "  $entry"
    }
}
puts "scan flops: $scan_flops"

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set micron [$block getDbUnitsPerMicron]
puts [format "standard-cell area after scan replacement: %.0f um2" [expr {$cell_area / $micron / $micron}]]

save_stage scan
