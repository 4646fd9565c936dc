set_thread_count [expr {min($::env(THREADS), [exec nproc])}]
source $::env(SETTINGS)

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc stage_path {stage {suffix odb}} {
    return [file join $::env(DESIGN_DIR) $stage $stage.$suffix]
}

proc read_libraries {} {
    read_liberty $::env(STDCELL_SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

proc load_stage {stage} {
    read_libraries
    read_db [stage_path $stage]
}

proc save_stage {stage} {
    file mkdir [file join $::env(DESIGN_DIR) $stage]
    write_db [stage_path $stage]
}

proc apply_dont_use {} {
    set_dont_use [read_lines [file join $::env(TECH_DIR) dont_use.txt]]
}

proc apply_layer_rc {} {
    source [file join $::env(TECH_DIR) layer_rc.tcl]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# PORTS
# Every signal port is held to its planned edge, over the spine between the SRAM pin edges.
proc place_ports {args} {
    global north_ports south_ports pin_vertical_layers pin_horizontal_layers
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set left [[$block getDieArea] xMin]
    set right [[$block getDieArea] xMax]
    set middle [expr {($left + $right) / 2}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} {
            set left [expr {max($left, [$box xMax])}]
        } else {
            set right [expr {min($right, [$box xMin])}]
        }
    }
    set span "[expr {$left / double($micron)}]-[expr {$right / double($micron)}]"

    set north {}
    set south {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[port_matches $south_ports $name]} {
            lappend south $name
        } elseif {[port_matches $north_ports $name]} {
            lappend north $name
        } else {
            error "port $name has no planned edge"
        }
    }
    set_io_pin_constraint -pin_names $north -region top:$span
    set_io_pin_constraint -pin_names $south -region bottom:$span
    place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers {*}$args
}

proc port_matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# CONSTRAINTS
# A name that matches nothing is only a warning in OpenSTA, so the output of read_sdc is searched and the
# stage stops on it.
proc read_constraints {} {
    tee -variable log [list read_sdc $::env(SDC)]
    set misses [regexp -all -inline -line {^.*(?:not found|matched no|no match).*$} $log]
    if {[llength $misses]} {
        error "constraints name objects that do not exist:\n[join $misses \n]"
    }
}

proc check_constraints {} {
    tee -variable log {check_setup -verbose}
    if {[string trim $log] ne ""} {
        error "check_setup is not clean:\n$log"
    }
    puts "check_setup: clean"
}

proc report_timing_summary {path} {
    report_worst_slack -max -digits 3 > $path
    report_worst_slack -min -digits 3 >> $path
    report_tns -digits 3 >> $path
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $path
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $path
}
