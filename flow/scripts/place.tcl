source [file join [file dirname [info script]] load.tcl]

load_stage global
read_constraints
apply_layer_rc
apply_dont_use
apply_slew_limit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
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
