source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 1.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set core_outside [at_mean_arrival core_clk]
