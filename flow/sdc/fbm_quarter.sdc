# MODE
# Sign-off names the mode. The flow reads this file with no mode and leaves scan_en and test_mode free,
# so that repair sees the functional and the shift paths in one session.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "fbm_quarter.sdc: unknown mode $mode"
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

# TEST CONTROLS
# Both are static inside a mode: 0 in functional use, 1 while the chains shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM OUTPUTS
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which no cell input meets. The pins are held
# to 0.064 pF instead, the largest load in the views' delay tables.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] \
    -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# PORT GROUPS
set stream_inputs [get_ports -filter "direction == input" fs_*]
set stream_outputs [get_ports -filter "direction == output" fs_*]
set band_inputs [concat \
    [get_ports -filter "direction == input" pg_*] \
    [get_ports -filter "direction == input" gc_*] \
    [get_ports -filter "direction == input" qr_*] \
    [get_ports rst_n]]
set band_outputs [concat \
    [get_ports -filter "direction == output" fe_*] \
    [get_ports -filter "direction == output" rd_*] \
    [get_ports -filter "direction == output" qr_*]]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_controls [get_ports {scan_en test_mode}]

# PORT BUDGETS
# Every quarter port has a register inside the quarter and one inside the top, so a boundary path is flop to
# flop and has 10 - 0.3 = 9.7 ns in all.
# Frame stream: the top's own budget is 3.5 ns outside the block, and its strip buffer and the short wire to
# the quarter pin take about 0.5 ns, so 4.0 ns are outside and the quarter keeps 5.7 ns.
# Band ports: the top's register, the buffered run along the band down to the north edge and the top's setup
# take 6.0 ns, and the quarter keeps 3.7 ns between its pins and its port registers. The reset comes from the
# top's synchronizer and is budgeted alike.
# Scan: the same 6.0 ns as the band, which is loose at the shift period.
set stream_budget 4.0
set band_budget 6.0
set scan_budget 6.0

# The flow times scan_en and test_mode at the functional period, where 6.0 ns outside would leave their
# trees of some 2,800 pins far less than either mode gives them (static in func, 34 ns in shift). The flow
# therefore starts them at the clock edge, which is still stricter than shift.
if {$mode eq "flow"} {
    set control_budget 0.0
} else {
    set control_budget $scan_budget
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max $stream_budget $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

set_input_delay {*}$outside -max $band_budget $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_output_delay {*}$outside -max $band_budget $band_outputs
set_output_delay {*}$outside -min 0.0 $band_outputs

set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

set_input_delay {*}$outside -max $control_budget $scan_controls
set_input_delay {*}$outside -min 0.0 $scan_controls
