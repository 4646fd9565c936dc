# MODE
# Sign-off names the mode (func or shift). The flow reads this file with no mode, which is func with the
# test controls left free, so that repair sees the shift paths in the same session.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "fbm_func.sdc: unknown mode $mode"
}

# CORE CLOCK
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 10.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# AXI CLOCK
# axi_clk is clk divided by two in the chip's clock unit, and rises with every other rising edge of clk.
# Both clocks start at 0 and are timed together, so a crossing gets one clk period. In shift the tester
# runs both at 40 ns in phase.
if {$mode eq "shift"} {
    set axi_period 40.0
} else {
    set axi_period 20.0
}
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# PORT SKEW
# The chip may deliver axi_clk up to 150 ps before or after clk at the block's pins. Paths between the two
# clocks carry that skew on top of the common uncertainty, in both directions and both modes.
set port_skew 0.15
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -setup [expr {0.3 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# TEST CONTROLS
# Both are static inside a mode. In the flow both stay free, so that the ports get buffers and repair sees
# the shift paths, but test_mode only switches the reset synchronizers' bypass and is never timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_false_path -from [get_ports test_mode]
}

# RESETS IN SHIFT
# The tester holds both resets released while the chains shift. With the synchronizers bypassed, a live
# reset would otherwise reach every register straight from its port.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports axi_rst_n]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT GROUPS
set stream_inputs [get_ports -filter "direction == input" fs*]
set stream_outputs [get_ports -filter "direction == output" fs*]
set roi_inputs [get_ports -filter "direction == input" roi_*]
set roi_outputs [get_ports -filter "direction == output" roi_*]
set gather_inputs [get_ports -filter "direction == input" go_*]
set gather_outputs [get_ports -filter "direction == output" go_*]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set test_controls [get_ports {scan_en test_mode}]

# PORT BUDGETS
# The s_axi_ ports are on the divided clock, so they count from axi_clk at the boundary. The scan ports
# are budgeted like the ROI port on core_clk, 4.0 ns each way. That is loose in shift, and in func it
# leaves the path from a quarter's last chain flop to its scan_out pin 5.7 ns.
set stream_budget 3.5
set roi_budget 4.0
set gather_budget 5.0
set axi_budget 8.0
set scan_budget 4.0

# The test controls are static in both modes. The flow times scan_en at the functional period, where a
# 4.0 ns budget would squeeze its tree of some 8,000 pins for no purpose, so there it starts at the edge.
if {$mode eq "flow"} {
    set control_budget 0.0
} else {
    set control_budget $scan_budget
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

set_input_delay {*}$core_outside -max $roi_budget $roi_inputs
set_input_delay {*}$core_outside -min 0.0 $roi_inputs
set_output_delay {*}$core_outside -max $roi_budget $roi_outputs
set_output_delay {*}$core_outside -min 0.0 $roi_outputs

set_input_delay {*}$core_outside -max $gather_budget $gather_inputs
set_input_delay {*}$core_outside -min 0.0 $gather_inputs
set_output_delay {*}$core_outside -max $gather_budget $gather_outputs
set_output_delay {*}$core_outside -min 0.0 $gather_outputs

set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

set_input_delay {*}$core_outside -max $control_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# RESET PORTS
# Each reset port goes only to the first stage of its synchronizer, which has no clear, so both synchronized
# resets change at a clock edge and reach every flop as timed paths. The input delays give each reset the
# clock of its domain. The port path is bounded to one core period and has no hold check, because the port
# is asynchronous and only a synchronizer's first stage samples it.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0.0 [get_ports axi_rst_n]
set reset_inputs [get_ports {rst_n axi_rst_n}]
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
    set_false_path -hold -from $reset_inputs
}

# AXI RESPONSE MASK
# The axi_rst_n port holds s_axi_bvalid and s_axi_rvalid low while it is low, as the AXI protocol requires.
# The mask acts only while the port is held, for three axi_clk cycles at least, and the testbench checks
# both outputs low at every clk edge of that time, so the port-to-port path has no edge to meet.
set_false_path -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]
