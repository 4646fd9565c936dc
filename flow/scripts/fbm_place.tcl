source [file join [file dirname [info script]] load.tcl]

load_stage global
read_constraints
apply_layer_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# The page table's update paths miss the period after repair_design, so the top repairs setup here,
# before detailed placement legalizes what it inserted.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# REBUFFER CHAINS
# Repair strings rebuffer cells in series on side paths, and on the worst path of one trial eight such
# buffers, each with a single load, took 1.1 ns. Every chain of two or more is removed, and the next round
# of repair starts without them.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
        }
    }
}
set chained [lsort -unique $chained]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# DETAILED PLACEMENT
# Legalizing the upsized cells in the dense part of the band costs about half a nanosecond, so a second
# round of repair follows, whose few changes move little.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
check_constraints
report_timing_summary [stage_path place rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path place drv]
report_design_area
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr placed
    }
}
puts "standard cells placed: $placed"

save_stage place
