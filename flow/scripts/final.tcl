source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

load_stage_corners $::env(UPSTREAM_STAGE)
set ::clock_tree_built 1
read_constraints

# FINAL DATABASE
# A tie net shares its name with its tie cell, which a Verilog reader refuses, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# A bracket inside a name (the scan port buffer scan_out[1]_scan_buffer) is written escaped in the netlist
# and not in the SPEF, and sign-off's power run could not match the two. Such brackets become underscores.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {\][_A-Za-z0-9]} $name]} {
        $object rename [string map {\\ "" [ _ ] _} $name]
        incr renamed
    }
}
puts "names with inner brackets changed: $renamed"

# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
save_stage final
write_def [stage_path final def]

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [stage_path final v]

# EXTRACTION
# The hand-off SPEF files take plain corner names.
extract_corners final
foreach corner {slow typ fast} {
    file rename -force [stage_path final final_$corner.spef] [file join $::env(DESIGN_DIR) final final_$corner.spef]
}

# CHECKS AND REPORTS
check_constraints
write_corner_slacks [stage_path final slack]
report_corner_timing [stage_path final rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path final drv]
report_clock_skew -setup
report_design_area

# RC CORRELATION FIGURES
# Slack is taken as sign-off sees it. The capacitance is compared with the nominal extraction, because the
# per-layer table holds nominal values.
write_endpoint_slacks [stage_path final ends] 100000
read_spef -corner slow [stage_path final nominal.spef]
write_net_capacitance [stage_path final caps]
