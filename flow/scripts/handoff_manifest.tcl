# Arguments: the hand-off folder, then each level with the build folder that its views came from.
set handoff_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set manifest [file join $handoff_dir manifest.txt]

# STAGES
# The first pattern that matches a file's name names the stage and the script that wrote it.
set stages {
    *.gds        {gds stream_gds.py}
    *.lef        {views views.tcl}
    *.lib        {views views.tcl}
    *.spef       {final final.tcl}
    *.v          {handoff handoff_netlist.tcl}
    *.sdc        {handoff handoff_sdc.tcl}
    *.rpt        {handoff handoff_timing.tcl}
    summary.txt  {handoff handoff.mk}
}

proc files_under {folder} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory $folder *]] {
        if {[file isdirectory $path]} {
            lappend found {*}[files_under $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

# COMMIT
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain]
if {$changes eq ""} {
    set tree clean
} else {
    set tree "modified ([llength [split $changes \n]] paths differ from the commit)"
}

# FILES
set rows {}
set errors {}
foreach level [dict keys $sources] {
    set folder [file join $handoff_dir $level]
    set paths [files_under $folder]
    if {![llength $paths]} {
        lappend errors "$folder holds no file"
    }
    foreach path $paths {
        set name [file join $level [string range $path [string length $folder]+1 end]]
        set size [file size $path]
        if {$size == 0} {
            lappend errors "$name is empty"
        }
        set stage ""
        foreach {pattern entry} $stages {
            if {[string match $pattern [file tail $path]]} {
                set stage [join $entry ": "]
                break
            }
        }
        if {$stage eq ""} {
            lappend errors "$name matches no stage"
        }
        set checksum [lindex [exec sha256sum $path] 0]
        lappend rows [list $name $size $checksum $stage]
    }
}
if {[llength $errors]} {
    puts stderr [join $errors \n]
    exit 1
}

set channel [open $manifest w]
puts $channel "commit $commit"
puts $channel "tree $tree"
dict for {level source} $sources {
    puts $channel "source $level $source"
}
puts $channel ""
puts $channel [format "%-40s %12s  %-64s  %s" file bytes sha256 stage]
foreach row $rows {
    puts $channel [format "%-40s %12d  %-64s  %s" {*}$row]
}
close $channel
puts "wrote $manifest: [llength $rows] files, commit $commit, tree $tree"
