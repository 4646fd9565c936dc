source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# VIOLATIONS
# The routed quarter is timed on its own extraction at both corners, as sign-off times it.
set ::env(EXTRACT_FROM) drt
set ::env(EXTRACT_STAGE) eco
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr

load_stage_corners drt
foreach corner {slow fast} {
    read_spef -corner $corner [stage_path eco eco_$corner.spef]
}
set ::clock_tree_built 1
read_constraints
apply_layer_rc
apply_dont_use
write_corner_slacks [stage_path eco before.slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path eco before.drv]
set channel [open [stage_path eco before.drv] r]
set electrical [regexp -all -line {VIOLATED} [read $channel]]
close $channel
set timing 0
foreach {corner side} {slow max slow min fast min} {
    if {[corner_slack $corner $side] < 0} {
        incr timing
    }
}
puts "routed quarter: $electrical electrical violations, $timing timing checks below 0"

if {$electrical == 0 && $timing == 0} {
    puts "nothing to repair"
    save_stage eco
    exit
}

# REPAIR
# Each cell and the pins of each net are noted first, so that only the nets that the repair touched lose
# their wires.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

set block [ord::get_db_block]
set before [net_pins $block]

remove_fillers
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement

set touched 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "nets rerouted: $touched"
global_route -end_incremental

# DETAILED ROUTE AND FILL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set drc_report [stage_path eco drc.rpt]
set route_options [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# The rerouted nets can break antenna rules again, as sign-off found on A_DIN[46] after eco-01.
set diode ""
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set diode [$master getName]
        }
    }
}
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_iterations} {
    repair_antennas $diode
    detailed_route {*}$route_options
    incr rounds
}
check_antennas -report_file [stage_path eco antenna.rpt]
filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $drc_report r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
if {$violations > 0} {
    write_db [stage_path eco failed.odb]
    error "the ECO route left $violations violations, see $drc_report"
}

save_stage eco
