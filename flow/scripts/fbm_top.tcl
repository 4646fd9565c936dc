# CORNERS
# Each corner gets its own quarter view, from views_dir if given.
proc quarter_view {corner {views_dir ""}} {
    set slow_lib [lindex $::env(MACRO_SLOW_LIBS) 0]
    set name [file tail [corner_view $slow_lib $corner]]
    if {$views_dir eq ""} {
        set views_dir [file dirname $slow_lib]
    }
    set path [file join $views_dir $name]
    if {![file readable $path]} {
        error "no $corner view of the quarter at $path"
    }
    return $path
}

proc load_top_stage {stage {views_dir ""}} {
    define_corners slow fast
    set ::flow_corners {slow fast}
    foreach corner {slow fast} {
        read_liberty -corner $corner [corner_view $::env(STDCELL_SLOW_LIB) $corner]
        read_liberty -corner $corner [quarter_view $corner $views_dir]
    }
    read_db [stage_path $stage]
}

# PORT REGISTERS
# Registers that take a port or drive one. The clocks, the resets and the test controls reach every
# register and are left out.
proc port_registers {} {
    set static_ports {clk axi_clk rst_n axi_rst_n scan_en test_mode}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $static_ports} {
            lappend inputs $port
        }
    }
    set found [dict create]
    foreach cell [concat \
        [sta::get_fanout -from $inputs -endpoints_only -only_cells] \
        [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set found [get_full_name $cell] 1
    }
    return $found
}

# CLOCK ARRIVALS
# One line per clock and corner: registers, mean, spread, and the port register furthest from the mean,
# with the arrival at each quarter clock pin against the core_clk mean. Times are in ns.
proc write_clock_arrivals {path} {
    set ports [port_registers]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set channel [open $path w]
    puts $channel [format "%-8s %-5s %9s %8s %8s %8s %10s  %s" clock corner registers mean min max port_worst register]
    foreach clock [dict keys $latencies] {
        set times [dict create]
        dict for {pin corners} [dict get $latencies $clock] {
            dict for {corner seconds} $corners {
                dict lappend times $corner [list [get_full_name [$pin instance]] [expr {$seconds * 1e9}]]
            }
        }
        dict for {corner entries} $times {
            set values [lmap entry $entries {lindex $entry 1}]
            set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
            set worst 0.0
            set worst_name none
            foreach entry $entries {
                lassign $entry name time
                if {[dict exists $ports $name] && abs($time - $mean) > abs($worst)} {
                    set worst [expr {$time - $mean}]
                    set worst_name $name
                }
            }
            dict set ::clock_means $clock $corner $mean
            puts $channel [format "%-8s %-5s %9d %8.3f %8.3f %8.3f %+10.3f  %s" $clock $corner [llength $values] $mean \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_name]
        }
    }

    foreach quarter [macro_instances] {
        set name [$quarter getName]/clk
        set vertex [lindex [[get_pins $name] vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            dict for {corner seconds} $corners {
                set arrival [expr {$seconds * 1e9}]
                puts $channel [format "quarter  %-5s %-24s %8.3f, %+.3f from the %s mean" $corner $name $arrival \
                    [expr {$arrival - [dict get $::clock_means $clock $corner]}] $clock]
            }
        }
    }
    close $channel

    set channel [open $path r]
    puts [read $channel]
    close $channel
}

# CROSSING REGISTERS
# The core_clk registers that exchange data with axi_clk registers, and the mean of their arrivals at one
# corner, in ns. These are the registers whose edges must meet the axi_clk edges.
proc crossing_registers {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set axi_outputs {}
    set axi_inputs {}
    foreach pin [dict keys [dict get $latencies axi_clk]] {
        set inst [$pin instance]
        lappend axi_outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {![get_property $input is_register_clock]} {
                lappend axi_inputs $input
            }
        }
    }
    set cells [concat [sta::get_fanout -from $axi_outputs -endpoints_only -only_cells] \
        [sta::get_fanin -to $axi_inputs -startpoints_only -only_cells]]
    set names [dict create]
    foreach cell $cells {
        dict set names [get_full_name $cell] 1
    }
    set found {}
    dict for {pin corners} [dict get $latencies core_clk] {
        if {[dict exists $names [get_full_name [$pin instance]]]} {
            lappend found $pin $corners
        }
    }
    return $found
}

proc crossing_mean {registers corner} {
    set times {}
    foreach {pin corners} $registers {
        lappend times [dict get $corners $corner]
    }
    return [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times] * 1e9}]
}

# REBUFFER CHAINS
# Repair strings rebuffer cells in series on side paths, and on the worst path of one trial 55 of them, each
# with a single load, took 6.3 ns. Every chain of two or more is removed, and the next round of repair
# starts without them. remove_buffers with no names would strip every buffer, so it is called only with some.
proc remove_rebuffer_chains {} {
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
}
