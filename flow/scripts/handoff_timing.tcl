source [file join [file dirname [info script]] load.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set out [file join $::env(HANDOFF_LEVEL_DIR) reports]
file mkdir $out

# CORNER
# One corner per session, as sign-off times it.
read_liberty [corner_view $::env(STDCELL_SLOW_LIB) $corner]
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty [corner_view $lib $corner]
}
read_db [stage_path final]

# CONSTRAINTS AND PARASITICS
# The hand-off SDC of the mode is read as the block's users will read it. The SPEF follows it, because a
# load set after the SPEF is timed wrongly until the SPEF is read again.
set ::env(SDC) [file join $::env(HANDOFF_LEVEL_DIR) $::env(DESIGN)_$mode.sdc]
read_constraints
set spef [file join $::env(DESIGN_DIR) final final_$corner.spef]
read_spef $spef
check_constraints

# REPORT
set figures {}
foreach {check side} {setup max hold min} {
    lappend figures [format "%s wns %.4f tns %.4f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
set summary "$::env(DESIGN) $mode $corner [join $figures { }]"
puts $summary

set report [file join $out $::env(DESIGN)_${mode}_$corner.rpt]
set channel [open $report w]
puts $channel $summary
puts $channel "database [stage_path final]"
puts $channel "parasitics $spef"
puts $channel "constraints $::env(SDC)"
puts $channel "check_setup clean"
close $channel
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $report
