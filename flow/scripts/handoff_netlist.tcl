source [file join [file dirname [info script]] load.tcl]

read_db [stage_path final]
set out $::env(HANDOFF_LEVEL_DIR)
file mkdir $out

# PHYSICAL CELLS
# Fill and decap cells are spacers in the kit's LEF. Taps and end caps are listed too, although this
# kit has none.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters {}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        incr physical_count
        if {[$master getName] ni $physical_masters} {
            lappend physical_masters [$master getName]
        }
    }
}
if {$physical_count == 0} {
    error "no fill, tap, decap or antenna cell found in [stage_path final]"
}
puts "physical cells: $physical_count instances of [lsort $physical_masters]"

# NETLISTS
# The physical netlist keeps every instance and matches the SPEF exactly, so it is the one to time with. A
# reader drops a net's parasitics when one of its pins is missing, and with the diodes left out the quarter's
# hold at the fast corner came out 0.09 ns worse. The other netlist is for simulation and equivalence.
write_verilog [file join $out $::env(DESIGN)_physical.v]
write_verilog -remove_cells $physical_masters [file join $out $::env(DESIGN).v]
