source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# The extraction runs in a session of its own, because extract_parasitics drops the router's patches and
# leaves wires that the router can no longer read (DRT-1010).
load_stage_corners $::env(EXTRACT_FROM)
file mkdir [file join $::env(DESIGN_DIR) $::env(EXTRACT_STAGE)]
extract_corners $::env(EXTRACT_STAGE)
