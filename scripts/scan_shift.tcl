source [file join [file dirname [info script]] .. flow scripts load.tcl]

read_libraries
read_db $::env(SCAN_DB)

# Fill cells of a routed database have no function.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
