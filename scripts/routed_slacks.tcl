source [file join [file dirname [info script]] .. flow scripts load.tcl]
source [file join [file dirname [info script]] .. flow scripts parasitics.tcl]

# The routed database before the ECO, timed on the extraction that the ECO starts from. Its netlist is the
# global route's, so the slack of each endpoint shows the per-layer table against extraction alone.
load_stage_corners drt
foreach corner {slow fast} {
    read_spef -corner $corner [stage_path eco eco_$corner.spef]
}
set ::clock_tree_built 1
read_constraints
write_endpoint_slacks $::env(ROUTED_ENDS) 100000
puts "wrote $::env(ROUTED_ENDS)"
