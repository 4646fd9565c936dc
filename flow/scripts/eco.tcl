source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# VIOLATIONS
# The routed design is timed on its own extraction at both corners, as sign-off times it.
set stage $::env(STAGE)
set ::env(EXTRACT_FROM) $::env(UPSTREAM_STAGE)
set ::env(EXTRACT_STAGE) $stage
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr

# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, which no stage times.
# In top wk-g-7 a register 500 um from its branch buffer had 150.57 ps there. The typical corner is timed in a
# session of its own, which lists each register clock pin over the target.
set clock_slew_target 0.140          ;# ns, 10 ps under sign-off's limit
set ::env(CLOCK_SLEW_TARGET) $clock_slew_target
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    [file join [file dirname [info script]] clock_slew.tcl] >@ stdout 2>@ stderr
set slow_clock_pins [read_lines [stage_path $stage clock_slew.txt]]

load_stage_corners $::env(UPSTREAM_STAGE)
foreach corner {slow fast} {
    read_spef -corner $corner [stage_path $stage ${stage}_$corner.spef]
}
set ::clock_tree_built 1
read_constraints
apply_layer_rc
apply_dont_use
write_corner_slacks [stage_path $stage before.slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path $stage before.drv]
set channel [open [stage_path $stage before.drv] r]
set electrical [regexp -all -line {VIOLATED} [read $channel]]
close $channel
set timing 0
foreach {corner side} {slow max slow min fast min} {
    if {[corner_slack $corner $side] < 0} {
        incr timing
    }
}
puts "routed design: $electrical electrical violations, $timing timing checks below 0"
puts "register clock pins over the typical corner's slew target: [llength $slow_clock_pins]"

# PORT DIODES
# In the quarter every gate behind an input port gets a diode beside it. The top's wires reach that gate
# through the pin, out of the top's check_antennas, and the top's own diode at the pin can be legalized far
# from it. In top wk-i the diodes at gc_row[0], gc_row[1] and gc_event[12] of u_quarter3 stood 60 um away,
# and the hold cells behind those pins read 282 to 381 on Metal4 in the GDS. The top's input ports are left
# to the chip.
proc port_gate_sites {} {
    set block [ord::get_db_block]
    set reach [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
    set sites {}
    if {[$block getName] ne "fbm_quarter"} {
        return $sites
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set box [$inst getBBox]
            if {[has_diode_near $net [$box xMax] [$box yMin] $reach]} continue
            lappend sites $net [$box xMax] [$box yMin]
        }
    }
    return $sites
}

set port_sites [port_gate_sites]
puts "gates behind input ports without a diode: [expr {[llength $port_sites] / 3}]"

if {$electrical == 0 && $timing == 0 && [llength $slow_clock_pins] == 0 && [llength $port_sites] == 0} {
    puts "nothing to repair"
    save_stage $stage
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
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup is repaired to the specification's last margin, 0 ns routed and extracted.
set eco_setup_margin 0.0
remove_fillers
global_route -start_incremental

# Each register clock pin over the typical target gets a leaf buffer of its own beside it, fed from the
# clock net that drove it, as the quarter's tree stage does for registers on branch nets.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set given 0
foreach row $slow_clock_pins {
    lassign [split $row \t] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name, read from [stage_path $stage clock_slew.txt]"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $leaf_master ${stage}_clock_sink_$given]
    set leaf_net [odb::dbNet_create $block ${stage}_clock_sink_net_$given]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr given
}
puts "register clock pins given a leaf buffer: $given"

repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# ELECTRICAL VIOLATIONS LEFT
# repair_design estimates no parasitics here (EST-0027), and in quarter final-03 it left a 200 um net behind
# an sg13g2_a221oi_1 at 2.69 ns of slew, which the extraction shows. Each net with a pin still over its slew
# or capacitance limit gets a buffer beside its driver that takes over all of its loads.
set electrical_buffer sg13g2_buf_4
set left_report [stage_path $stage left.drv]
report_check_types -max_slew -max_capacitance -violators > $left_report
set left_nets [dict create]
foreach line [read_lines $left_report] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "no port $name, read from $left_report"
        }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL"} {
            error "no instance for $name, read from $left_report"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    dict set left_nets [$net getName] $net
}
set buffered 0
dict for {name net} $left_nets {
    if {[$net getSigType] eq "CLOCK"} {
        puts "clock net $name left as it is"
        continue
    }
    set location ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [[$iterm getInst] getLocation]
        }
    }
    if {$location eq ""} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set location [list [$box xMin] [$box yMin]]
    }
    set micron [$block getDbUnitsPerMicron]
    if {[catch {insert_buffer -buffer_cell $electrical_buffer -net [get_nets [$net getName]] \
        -location [lmap value $location {expr {$value / double($micron)}}] \
        -buffer_name ${stage}_electrical_$buffered -net_name ${stage}_electrical_net_$buffered} message]} {
        puts "net $name left as it is: $message"
        continue
    }
    incr buffered
}
puts "buffers put after drivers of nets still over a limit: $buffered"

repair_timing -setup -setup_margin $eco_setup_margin
repair_hold -hold_margin $hold_margin

# HOLD ENDPOINTS LEFT
# repair_timing -hold can leave endpoints behind (RSZ-0064). In run top grt-05 it stopped after 6 buffers
# with a quarter output into a top register at -0.253 ns. Each endpoint left with enough setup slack gets a
# delay cell in front of its pin, for up to three rounds.
set delay_cell [lindex [read_lines [file join $::env(TECH_DIR) hold_cells.txt]] 0]
set mended 0
for {set round 0} {$round < 3} {incr round} {
    set pins [dict create]
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 \
            -endpoint_path_count 1 -scenes $corner] {
            set pin [[$path_end path] pin]
            dict set pins [get_full_name $pin] $pin
        }
    }
    set inserted 0
    dict for {name pin} $pins {
        if {[string first / $name] < 0} continue
        set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
        if {[llength $setup] && [sta::time_sta_ui [[lindex $setup 0] slack]] < 1.0} continue
        if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ${stage}_hold_left_$mended \
            -net_name ${stage}_hold_left_net_$mended} message]} {
            puts "hold endpoint $name left as it is: $message"
            continue
        }
        incr mended
        incr inserted
    }
    if {$inserted == 0} break
}
puts "delay cells put in front of hold endpoints left by repair: $mended"

# A hold cell in front of a block pin leaves that pin without its diode. Legalization in front of the crowded
# SRAM pin edges left 113 of the global route's diodes 25 to 75 um from their pins in quarter wk-i, and with
# the 25 um reach each ECO round added those 113 again, which broke the slew and fanout limits on the write
# data nets. Here a diode within 100 um counts, and repair_design runs again after any new diode.
set diode_reach 100.0
set added [place_block_diodes $stage $diode_input_span $diode_load_span]
set port_diodes 0
foreach {net x y} [port_gate_sites] {
    set diode [odb::dbInst_create $block [diode_master] ${stage}_port_diode_$port_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr port_diodes
}
puts "diodes beside gates behind input ports: $port_diodes"
if {$added + $port_diodes > 0} {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}

# FANOUT LEFT
# Diodes can take a net over the kit's fanout limit of 8, which the timer counts (net7485 in quarter wk-j:
# five gates and four diodes of repair_antennas, three of them beside one gate 480 um from the driver). On
# each such net every load at least half as far from the driver as the farthest diode moves to a buffer
# placed at the driver, so that the far branch keeps its diodes beside the gates that they protect.
proc split_diode_fanout {stage report} {
    global electrical_buffer
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    report_check_types -max_fanout -violators > $report
    set split 0
    foreach line [read_lines $report] {
        if {![string match *VIOLATED* $line]} continue
        set name [lindex $line 0]
        set slash [string last / $name]
        set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL"} {
            error "no instance for $name, read from $report"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        lassign [$inst getLocation] driver_x driver_y
        set farthest ""
        set distance -1
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set load [$iterm getInst]
            if {[[$load getMaster] getType] ne "CORE_ANTENNACELL"} continue
            lassign [$load getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} {
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                set farthest $load
            }
        }
        if {$farthest eq ""} {
            error "net [$net getName] is over its fanout limit without a diode"
        }
        set group {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) >= $distance / 2} {
                lappend group $iterm
            }
        }
        if {[llength $group] < 2 || [llength $group] == [llength $loads]} {
            error "net [$net getName] is over its fanout limit and its diodes cannot be split off"
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $electrical_buffer] ${stage}_fanout_$split]
        set group_net [odb::dbNet_create $block ${stage}_fanout_net_$split]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        incr split
    }
    return $split
}

puts "diode groups given a buffer on nets over the fanout limit: [split_diode_fanout $stage [stage_path $stage fanout.drv]]"

# Only new and resized cells are legalized. In run eco-02 a free legalization moved every cell a little,
# 699 nets lost their wires, and the incremental global route stopped on congestion (GRT-0232).
proc legalize_new_cells {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "cells held in place during legalization: [llength $locked]"
}

proc drop_changed_wires {before} {
    set block [ord::get_db_block]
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
}

legalize_new_cells $masters
drop_changed_wires $before
global_route -end_incremental

# DETAILED ROUTE AND FILL
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set drc_report [stage_path $stage drc.rpt]
set route_options [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# The rerouted nets can break antenna rules again, as sign-off found on A_DIN[46] after eco-01.
set diode [[diode_master] getName]
set rounds 0
while {$rounds < $antenna_iterations} {
    if {[check_antennas] > 0} {
        repair_antennas $diode
    } else {
        # The diodes of repair_antennas can take a net over the fanout limit, as on net7485 in quarter wk-j.
        set before [net_pins $block]
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        set split [split_diode_fanout $stage [stage_path $stage fanout_routed_$rounds.drv]]
        puts "diode groups given a buffer after antenna repair: $split"
        if {$split == 0} {
            global_route -end_incremental
            break
        }
        legalize_new_cells $masters
        drop_changed_wires $before
        global_route -end_incremental
    }
    detailed_route {*}$route_options
    incr rounds
}
check_antennas -report_file [stage_path $stage antenna.rpt]
filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $drc_report r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
if {$violations > 0} {
    write_db [stage_path $stage failed.odb]
    error "the ECO route left $violations violations, see $drc_report"
}

save_stage $stage
