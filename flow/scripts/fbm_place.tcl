source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fbm_top.tcl]

load_stage global
read_constraints
apply_layer_rc
apply_dont_use
apply_slew_limit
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
remove_rebuffer_chains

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
