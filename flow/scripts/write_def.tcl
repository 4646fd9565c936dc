source [file join [file dirname [info script]] load.tcl]

read_db [stage_path place]
write_def [stage_path place def]
