yosys -import

# NETLISTS
# Both netlists as mapped, with the kit's cells and the quarter as black boxes, for eco_cones.py.
foreach {design netlist} [list base $::env(BASE_NETLIST) new $::env(NEW_NETLIST)] {
    design -reset
    read_liberty -lib $::env(STDCELL_SLOW_LIB)
    read_verilog -noblackbox $::env(QUARTER_STUB)
    read_verilog $netlist
    hierarchy -top fbm
    write_json [file join $::env(ECO_CONES_DIR) $design.json]
}
