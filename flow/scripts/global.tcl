source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_stage pdn
read_constraints
apply_layer_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# PORT BUFFERS
buffer_ports -inputs -outputs

# PORTS
# The cells are spread once without the ports, so that each port can be put where its logic went.
global_placement -skip_io -density $place_density
place_ports

# GLOBAL PLACEMENT
if {$timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# The read registers were held at their SRAM pins, and from here on repair may resize and move them.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# SCAN CHAINS
stitch_scan_chains $scan_chain_count $scan_port_buffer

# CHECKS AND REPORTS
estimate_parasitics -placement
check_constraints
report_timing_summary [stage_path global rpt]
report_design_area

save_stage global
