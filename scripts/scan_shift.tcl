source [file join [file dirname [info script]] .. flow scripts load.tcl]

read_libraries
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
