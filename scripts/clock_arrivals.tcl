source [file join [file dirname [info script]] .. flow scripts load.tcl]

read_corner_libraries
read_db [stage_path final]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(DESIGN_DIR) final final_$corner.spef]
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints

# PORT REGISTERS
# The registers that take a port or drive one. The clock, the reset and the test controls reach every
# register and are left out.
set static_ports {clk rst_n scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $static_ports} {
        lappend inputs $port
    }
}
set port_registers {}
foreach cell [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}

# ARRIVALS
# The clock arrival at every register's clock pin, midway between early and late, from the helper that
# the SDC already sources for its port budgets.
set channel [open $::env(ARRIVALS) w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set register [get_full_name [$pin instance]]
        set at_port [dict exists $port_registers $register]
        dict for {corner seconds} $corners {
            puts $channel [format "%s %s %s %.4f %d" $clock $corner [get_full_name $pin] [expr {$seconds * 1e9}] $at_port]
        }
    }
}
close $channel
puts "wrote $::env(ARRIVALS)"
