source [file join [file dirname [info script]] load.tcl]

load_stage_corners grt
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
# Signals stay within the global route's layers, and the router reaches down to Metal1 only for pin access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set drc_report [stage_path drt drc.rpt]
set route_options [list -output_drc $drc_report \
    -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Detailed routing can leave a net longer than its guide, so antennas are checked again on the wires.
set diode [[diode_master] getName]
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_iterations} {
    repair_antennas $diode
    detailed_route {*}$route_options
    incr rounds
}
check_antennas -report_file [stage_path drt antenna.rpt]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# CHECKS
set channel [open $drc_report r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
if {$violations > 0} {
    write_db [stage_path drt failed.odb]
    error "detailed route left $violations violations, see $drc_report"
}
report_design_area

save_stage drt
