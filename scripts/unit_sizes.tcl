yosys -import

set top fbm
set out $::env(SYNTH_DIR)
set liberty $::env(STDCELL_SLOW_LIB)
file mkdir $out

set dont_use {}
set channel [open [file join $::env(TECH_DIR) dont_use.txt] r]
foreach cell [split [string trim [read $channel]] \n] {
    lappend dont_use -dont_use $cell
}
close $channel

# SYNTHESIS
# The flow's own steps and cell choice, but with the hierarchy kept, so that every cell stays in its unit.
# ABC cannot optimize across a unit boundary here, so the total comes out a little above the flat netlist's.
read_liberty -lib $liberty
read_slang -D SYNTHESIS --ignore-assertions --best-effort-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# UNITS
# Every instance in the top stays a module of its own, and each is flattened inside, so that ABC sees a
# whole unit as it sees the whole top in the flow.
set units {}
foreach line [split [tee -q -s result.string ls] \n] {
    set name [string trim $line]
    if {[regexp {^\S+\$fbm\.u_\w+$} $name]} {
        lappend units $name
    }
}
if {![llength $units]} {
    error "no unit instances found under $top"
}
setattr -mod -set keep_hierarchy 1 {*}$units
synth -top $top -flatten -noabc

dfflibmap -liberty $liberty {*}$dont_use
opt

set script [file join $out abc.script]
set channel [open $script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $channel
set constraints [file join $out abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4\nset_load 0.006"
close $channel
abc -liberty $liberty {*}$dont_use -script $script -constr $constraints -D $::env(PERIOD_PS)
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X

# STATISTICS
tee -q -o [file join $out stat.txt] stat -liberty $liberty
tee -q -o [file join $out stat.json] stat -json -hierarchy -liberty $liberty

package require json
set channel [open [file join $out stat.json] r]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel

# Flops are the kit's flip-flops and latches, and the clock gates are counted apart.
proc figures {module} {
    set cells [dict get $module num_cells count]
    set area [dict get $module num_cells area]
    set flops 0
    set gates 0
    dict for {type counts} [dict get $module num_cells_by_type] {
        if {[regexp {^sg13g2_(s?df|dl)} $type]} {
            incr flops [dict get $counts count]
        } elseif {[regexp {^sg13g2_(s?lgcp)} $type]} {
            incr gates [dict get $counts count]
        }
    }
    return [list $cells $flops $gates $area]
}

proc local_figures {module} {
    set cells 0
    set flops 0
    set gates 0
    dict for {type counts} [dict get $module num_cells_by_type] {
        if {![string match sg13g2_* $type]} continue
        incr cells [dict get $counts local_count]
        if {[regexp {^sg13g2_(s?df|dl)} $type]} {
            incr flops [dict get $counts local_count]
        } elseif {[regexp {^sg13g2_(s?lgcp)} $type]} {
            incr gates [dict get $counts local_count]
        }
    }
    return [list $cells $flops $gates [dict get $module num_cells local_area]]
}

set rows {}
foreach name [lsort $units] {
    regexp {^(\S+)\$fbm\.(u_\w+)$} $name -> module instance
    lappend rows [list $instance $module {*}[figures [dict get $modules "\\$name"]]]
}
lappend rows [list "(top module)" fbm {*}[local_figures [dict get $modules "\\$top"]]]
set total [figures [dict get $modules "\\$top"]]

# The quarter black boxes count as cells in the statistics but have no area, so they are taken out.
lset total 0 [expr {[lindex $total 0] - [dict get $modules "\\$top" num_cells_by_type fbm_quarter count]}]

set lines {}
set format "%-16s %-18s %7s %6s %6s %11s %6s"
lappend lines [format $format Instance Module Cells Flops Gates "Area um2" Area%]
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row instance module cells flops gates area
    lappend lines [format $format $instance $module $cells $flops $gates [format %.0f $area] \
        [format %.1f [expr {100.0 * $area / [lindex $total 3]}]]]
}
lassign $total cells flops gates area
lappend lines [format $format Total "" $cells $flops $gates [format %.0f $area] 100.0]

# FLAT SYNTHESIS
# The flow's netlist of the same RTL, for how far the kept hierarchy moves the totals.
set channel [open $::env(FLAT_STAT) r]
set flat [read $channel]
close $channel
if {![regexp -line {^\s+(\d+)\s+\S+\s+cells$} $flat -> flat_cells]
    || ![regexp -line {^\s+(\d+)\s+\S+\s+fbm_quarter$} $flat -> flat_quarters]
    || ![regexp -line {Chip area for module '\\fbm': ([0-9.]+)} $flat -> flat_area]} {
    error "cannot read the cell count and area in $::env(FLAT_STAT)"
}
set flat_cells [expr {$flat_cells - $flat_quarters}]
lappend lines "" [format "Flat synthesis %s: %d cells, %.0f um2. Kept hierarchy: %+.1f%% cells, %+.1f%% area." \
    $::env(FLAT_STAT) $flat_cells $flat_area [expr {100.0 * ($cells - $flat_cells) / $flat_cells}] \
    [expr {100.0 * ($area - $flat_area) / $flat_area}]]

set channel [open [file join $out units.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
