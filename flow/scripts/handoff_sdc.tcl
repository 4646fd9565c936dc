source [file join [file dirname [info script]] load.tcl]

set mode $::env(MODE)
set out $::env(HANDOFF_LEVEL_DIR)
file mkdir $out

# CORNERS
# The port delays count from the register whose clock arrival is nearest the mean at every corner, so all
# three corners and their parasitics are loaded before the SDC is read.
set corners {slow typ fast}
read_corner_libraries $corners
read_db [stage_path final]
foreach corner $corners {
    read_spef -corner $corner [file join $::env(DESIGN_DIR) final final_$corner.spef]
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints
check_constraints

# The written file holds every figure and names the reference registers by their instance paths, so it
# reads without the sign-off helpers that the flow's SDC sources.
set sdc [file join $out $::env(DESIGN)_$mode.sdc]
write_sdc -no_timestamp -digits 4 $sdc
set channel [open $sdc r]
set text [read $channel]
close $channel
set title "# $::env(DESIGN), mode $mode, written by flow/scripts/handoff_sdc.tcl from $::env(SDC) on [stage_path final]"
set channel [open $sdc w]
puts $channel $title
puts -nonewline $channel $text
close $channel
puts "wrote $sdc"
