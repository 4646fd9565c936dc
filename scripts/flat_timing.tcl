set modes {func shift}
set corners {slow typ fast}
set quarters {u_quarter0 u_quarter1 u_quarter2 u_quarter3}

# SETTINGS
# Each setting can be given in the environment. In a file name, CORNER stands for slow, typ or fast.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME ""] platforms ihp-sg13g2]]
set tech_dir [setting TECH_DIR build/tech]
set top_netlist [setting FLAT_TOP_NETLIST build/fbm/final/final.v]
set top_spef [setting FLAT_TOP_SPEF build/fbm/final/final_CORNER.spef]
set quarter_netlist [setting FLAT_QUARTER_NETLIST build/fbm_quarter/final/final.v]
set quarter_spef [setting FLAT_QUARTER_SPEF build/fbm_quarter/final/final_CORNER.spef]
set sdc [setting FLAT_SDC flow/sdc/fbm_func.sdc]
set out_dir [setting FLAT_OUT build/flat]
set development [string is true -strict [setting FLAT_DEVELOPMENT 0]]

# The kit's fast SRAM view is characterized at -55 C, against -40 C for the cells.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C}
}

proc libraries {corner} {
    lassign [dict get $::views $corner] cells sram
    return [list [file join $::platform_dir lib $cells.lib] [file join $::tech_dir lib $sram.lib]]
}

proc corner_file {template corner} {
    return [string map [list CORNER $corner] $template]
}

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# A report gives pin names with escaped brackets, and a port has a pin of its own.
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
        set pin [sta::get_port_pin $port]
    }
    if {$pin eq ""} {
        error "cannot find pin $name from report_parasitic_annotation"
    }
    return $pin
}

proc drives_load {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            set found 1
        }
    }
    $edges finish
    return $found
}

# Runs a command with its report captured, and prints what it reported.
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        error $message
    }
    return $text
}

if {[info exists ::env(FLAT_RUN)]} {
    # ONE MODE AT ONE CORNER
    lassign $::env(FLAT_RUN) mode corner
    set run_dir [file join $out_dir $mode $corner]
    set started [clock seconds]
    set findings {}
    if {[catch {
        foreach library [libraries $corner] {
            read_liberty $library
        }
        read_verilog $quarter_netlist
        read_verilog $top_netlist
        link_design fbm

        foreach quarter $quarters {
            set cell [get_cells -quiet $quarter]
            if {$cell eq "" || [get_property $cell ref_name] ne "fbm_quarter" || ![get_property $cell is_hierarchical]} {
                error "$quarter is not an instance of the quarter's netlist"
            }
        }
        set cell_count 0
        set black_boxes {}
        foreach instance [sta::network_leaf_instances] {
            incr cell_count
            if {[[$instance cell] liberty_cell] eq "NULL"} {
                lappend black_boxes [get_full_name $instance]
            }
        }
        if {[llength $black_boxes]} {
            error "[llength $black_boxes] instances have no timing view: [lrange $black_boxes 0 4]"
        }

        # PARASITICS
        # The top goes first. A quarter's boundary net joins the top net's network at the quarter pin, and a
        # later read of the top would replace that network. No file is read twice, because a second read of a
        # quarter adds its capacitance again.
        set spef_reads [list top [list read_spef [corner_file $top_spef $corner]]]
        foreach quarter $quarters {
            lappend spef_reads $quarter [list read_spef -path $quarter [corner_file $quarter_spef $corner]]
        }
        foreach {scope command} $spef_reads {
            set warnings [regexp -all -inline -line {^Warning.*$} [captured $command]]
            if {[llength $warnings]} {
                lappend findings "spef $scope: [llength $warnings] warnings, the first: [lindex $warnings 0]"
            }
        }

        # CONSTRAINTS
        # The SDC is read after the parasitics, as in sign-off, so that its mean clock arrivals see the wires.
        # It sets its loads before it asks for an arrival, so the wire models that the timer keeps hold them.
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
        set ::clock_tree_built 1

        # The top's sign-off times the quarters as macros, so its port budgets count from the mean over the
        # top's own registers. The clock is held at 0 behind each quarter's clk pin while the SDC reads, so
        # that every port gets that same reference, and it runs again before any path is timed. A disabled
        # pin would do the same, but OpenSTA keeps it as an endpoint after the unset and counts it as a miss.
        set quarter_clock_loads [get_pins -quiet -of_objects [get_nets -quiet [lmap quarter $quarters {string cat $quarter /clk}]] \
            -filter "direction == input"]
        if {![llength $quarter_clock_loads]} {
            error "no load on the clk net inside the quarters"
        }
        set_case_analysis 0 $quarter_clock_loads

        set misses [regexp -all -inline -line {^.*(?:not found|matched no|no match).*$} [captured [list read_sdc $sdc]]]
        if {[llength $misses]} {
            lappend findings "sdc: [llength $misses] names match nothing, the first: [lindex $misses 0]"
        }

        # The mean and the reference of each clock as the SDC saw them.
        if {![namespace exists ::clock_arrival]} {
            error "the SDC did not source the clock arrival helper"
        }
        set sdc_latencies [::clock_arrival::latencies]
        set counted 0
        dict for {clock pins} $sdc_latencies {
            foreach pin [dict keys $pins] {
                if {[regexp {^u_quarter[0-3]/} [get_full_name $pin]]} {
                    incr counted
                }
            }
        }
        if {$counted} {
            error "$counted quarter registers were still clocked while the SDC read its mean arrivals"
        }
        set reference_lines {}
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            regexp {^([^,]+),(.+)$} $key -> clock label
            set pin $::clock_arrival::chosen($key)
            if {![dict exists $sdc_latencies $clock $pin]} {
                error "no $clock arrival at the reference $label"
            }
            set arrivals [lmap by_corner [dict values [dict get $sdc_latencies $clock]] {lindex [dict values $by_corner] 0}]
            lappend reference_lines [format "%s %s %s %s" $clock [ns [lindex [dict values [dict get $sdc_latencies $clock $pin]] 0]] \
                [ns [mean $arrivals]] $label]
        }

        unset_case_analysis $quarter_clock_loads
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
        set_operating_conditions -analysis_type on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1

        # ANNOTATION
        # A driver with no load (a tree's dummy load, an unused input) needs no parasitics.
        set report [captured {report_parasitic_annotation -report_unannotated}]
        set section ""
        set expected {}
        set drivers {unannotated {} partial {}}
        foreach line [split [string trimright $report \n] \n] {
            if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count] && $section eq ""} {
                set section unannotated
                dict set expected $section $count
            } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] && $section eq "unannotated"} {
                set section partial
                dict set expected $section $count
            } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
                dict lappend drivers $section $name
            } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
                continue
            } else {
                error "cannot read report_parasitic_annotation at '$line'"
            }
        }
        if {$section ne "partial" || [llength [dict get $drivers unannotated]] != [dict get $expected unannotated]
            || [llength [dict get $drivers partial]] != [dict get $expected partial]} {
            error "report_parasitic_annotation does not add up: $expected"
        }
        set missing [dict get $drivers partial]
        foreach name [dict get $drivers unannotated] {
            if {[drives_load [find_pin $name]]} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            lappend findings "parasitics: [llength $missing] loaded nets without full parasitics, such as [lrange $missing 0 2]"
        }

        # CLOCK OFFSET
        # The mean core_clk arrival at the quarters' registers less that at the top's, which the quarter's port
        # budgets take to be near zero.
        set arrivals {top {} quarter {}}
        dict for {pin by_corner} [dict get [::clock_arrival::latencies] core_clk] {
            set level [expr {[regexp {^u_quarter[0-3]/} [get_full_name $pin]] ? "quarter" : "top"}]
            dict lappend arrivals $level [lindex [dict values $by_corner] 0]
        }
        dict for {level values} $arrivals {
            if {![llength $values]} {
                error "no $level register on core_clk"
            }
        }
        set figures [dict create quarter_offset [ns [expr {[mean [dict get $arrivals quarter]] - [mean [dict get $arrivals top]]}]]]

        # SLACK
        # A boundary path passes a quarter pin, and only flat timing sees it whole.
        set boundary [get_pins [lmap quarter $quarters {string cat $quarter /*}]]
        set paths_report [file join $run_dir paths.rpt]
        close [open $paths_report w]
        foreach {side check} {max setup min hold} {
            set worst [sta::worst_slack_cmd $side]
            if {abs([sta::time_sta_ui $worst]) > 1e6} {
                error "no $check path is timed"
            }
            dict set figures ${check}_wns [ns $worst]
            dict set figures ${check}_tns [ns [sta::total_negative_slack_cmd $side]]
            dict set figures ${check}_ends [sta::endpoint_violation_count $side]

            foreach {kind through} [list $check {} boundary_$check [list -through $boundary]] {
                set path_end [lindex [find_timing_paths -path_delay $side {*}$through -sort_by_slack -group_path_count 1] 0]
                if {$path_end eq ""} {
                    error "no $kind path found"
                }
                set endpoint [get_full_name [[$path_end path] pin]]
                set startpoint [get_full_name [get_property $path_end startpoint]]
                dict set figures ${kind}_slack [ns [$path_end slack]]
                dict set figures ${kind}_path "$startpoint -> $endpoint"

                set channel [open $paths_report a]
                puts $channel "WORST [string toupper [string map {_ " "} $kind]] PATH\n"
                close $channel
                report_checks -path_delay $side {*}$through -to $endpoint -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 3 >> $paths_report
            }
        }

        # RESULT
        set channel [open /proc/self/status r]
        set status [read $channel]
        close $channel
        if {![regexp -line {^VmHWM:\s+(\d+) kB$} $status -> peak_kb]} {
            error "no peak memory in /proc/self/status"
        }
        set channel [open [file join $run_dir result.txt] w]
        dict for {key value} $figures {
            puts $channel "$key $value"
        }
        puts $channel "cells $cell_count"
        puts $channel "unannotated [llength $missing]"
        puts $channel "seconds [expr {[clock seconds] - $started}]"
        puts $channel "peak_mb [expr {$peak_kb / 1024}]"
        foreach line $reference_lines {
            puts $channel "reference $line"
        }
        foreach finding $findings {
            puts $channel "finding $finding"
        }
        puts $channel end
        close $channel
    } message]} {
        puts "Error: $message"
        exit 1
    }
    exit 0
}

# SESSION LAUNCH
proc start_session {run} {
    lassign $run mode corner
    set run_dir [file join $::out_dir $mode $corner]
    file mkdir $run_dir
    file delete [file join $run_dir result.txt]
    set ::env(FLAT_RUN) $run
    set log [open [file join $run_dir sta.log] w]
    if {[catch {open "|timeout $::time_limit sta -no_init -no_splash -threads 1 -exit $::script 2>@1" r} channel]} {
        puts $log "Error: cannot start the session: $channel"
        close $log
        dict set ::exits $run -1
        return
    }
    fconfigure $channel -blocking 0
    fileevent $channel readable [list copy_session $channel $log $run]
    incr ::running
    puts "started $run"
}

proc copy_session {channel log run} {
    puts -nonewline $log [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set code 0
    if {[catch {close $channel}]} {
        set code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
    }
    close $log
    dict set ::exits $run $code
    puts "finished $run, exit $code"
    incr ::running -1
}

# INPUTS
set failures {}
set inputs [list $top_netlist $quarter_netlist $sdc]
foreach corner $corners {
    lappend inputs {*}[libraries $corner] [corner_file $top_spef $corner] [corner_file $quarter_spef $corner]
}
foreach path [lsort -unique $inputs] {
    if {![file readable $path]} {
        lappend failures "input: missing $path"
    }
}

# Outside development both levels need extracted parasitics of their own at each corner. In development the
# top's can be one estimate from placement for every corner.
if {!$development} {
    foreach template [list $top_spef $quarter_spef] {
        if {[string first CORNER $template] < 0} {
            lappend failures "input: $template is the same file at every corner"
        }
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    puts "FAIL  flat timing"
    exit 1
}

if {[catch {
    # SESSIONS
    # Each mode and corner gets a session of its own, as in sign-off, because with several corners loaded a
    # generated clock's latency mixes them. The timer gains little from threads here, so the sessions run side
    # by side on one thread each.
    set parallel [expr {max(1, min([setting FLAT_THREADS 4], [exec nproc]))}]
    set time_limit [setting FLAT_TIMEOUT 3600]
    set script [file normalize [info script]]
    set queue {}
    foreach mode $modes {
        foreach corner $corners {
            lappend queue [list $mode $corner]
        }
    }
    set running 0
    set exits {}

    while {[llength $queue] || $running} {
        while {[llength $queue] && $running < $parallel} {
            start_session [lindex $queue 0]
            set queue [lrange $queue 1 end]
        }
        if {$running} {
            vwait running
        }
    }

    # RESULTS
    set keys {quarter_offset setup_wns setup_tns setup_ends setup_slack setup_path boundary_setup_slack
        boundary_setup_path hold_wns hold_tns hold_ends hold_slack hold_path boundary_hold_slack boundary_hold_path
        cells unannotated seconds peak_mb}
    set rows {}
    foreach mode $modes {
        foreach corner $corners {
            set run "$mode $corner"
            set run_dir [file join $out_dir $mode $corner]
            set code [dict get $exits $run]
            if {$code != 0} {
                set reason [expr {$code == 124 ? "timed out after $time_limit s" : "exit $code"}]
                set channel [open [file join $run_dir sta.log] r]
                set error_line [lindex [regexp -all -inline -line {^Error.*$} [read $channel]] end]
                close $channel
                lappend failures "$run: session failed ($reason) $error_line"
                continue
            }
            set result [file join $run_dir result.txt]
            if {![file readable $result]} {
                lappend failures "$run: no result in $result"
                continue
            }
            set channel [open $result r]
            set lines [split [string trimright [read $channel] \n] \n]
            close $channel
            set figures {}
            set findings {}
            set references {}
            set readable [expr {[lindex $lines end] eq "end"}]
            foreach line [lrange $lines 0 end-1] {
                if {[regexp {^finding (.+)$} $line -> text]} {
                    lappend findings $text
                } elseif {[regexp {^reference (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> clock arrival top_mean label]} {
                    lappend references [list $clock $arrival $top_mean $label]
                } elseif {[regexp {^(\S+) (.+)$} $line -> key value] && $key in $keys} {
                    dict set figures $key $value
                } else {
                    set readable 0
                }
            }
            foreach key $keys {
                if {![dict exists $figures $key] || (![string match *_path $key]
                    && ![string is double -strict [dict get $figures $key]])} {
                    set readable 0
                }
            }
            if {!$readable} {
                lappend failures "$run: cannot read $result"
                continue
            }
            foreach finding $findings {
                lappend failures "$run $finding"
            }
            foreach check {setup hold} {
                if {[dict get $figures ${check}_wns] < 0} {
                    lappend failures [format "%s %s: %s ns at %d endpoints, worst %s" $run $check [dict get $figures ${check}_wns] \
                        [dict get $figures ${check}_ends] [dict get $figures ${check}_path]]
                }
            }
            lappend rows [list $mode $corner $figures $references]
        }
    }

    # TABLE
    set lines {}
    lappend lines "Top $top_netlist with [corner_file $top_spef CORNER]"
    lappend lines "Quarter $quarter_netlist with [corner_file $quarter_spef CORNER] at [join $quarters {, }]"
    if {[llength $rows]} {
        lappend lines "[dict get [lindex $rows 0 2] cells] cells in the flat netlist"
    }
    if {$development} {
        lappend lines "Development run: the top's parasitics need not be its extraction"
    }
    lappend lines ""
    set format "%-6s %-6s %8s %9s %5s %8s %9s %5s %9s %9s %8s %10s %5s %6s"
    lappend lines [format $format Mode Corner Setup "Setup" "" Hold "Hold" "" Boundary Boundary Quarter Without Time Peak]
    lappend lines [format $format "" "" "WNS ns" "TNS ns" Ends "WNS ns" "TNS ns" Ends "setup ns" "hold ns" "clock ns" parasitics s MB]
    foreach row $rows {
        lassign $row mode corner figures
        lappend lines [format $format $mode $corner {*}[lmap key {setup_wns setup_tns setup_ends hold_wns hold_tns
            hold_ends boundary_setup_slack boundary_hold_slack quarter_offset unannotated seconds peak_mb} {
            dict get $figures $key
        }]]
    }
    lappend lines ""
    foreach row $rows {
        lassign $row mode corner figures
        foreach kind {setup hold boundary_setup boundary_hold} {
            lappend lines [format "%-6s %-6s %-15s %8s  %s" $mode $corner [string map {_ " "} $kind] \
                [dict get $figures ${kind}_slack] [dict get $figures ${kind}_path]]
        }
    }

    # PORT REFERENCES
    # The register that the port budgets counted from, its arrival and the mean over the top's registers.
    set references_found 0
    foreach row $rows {
        lassign $row mode corner figures references
        foreach reference $references {
            if {!$references_found} {
                lappend lines "" [format "%-6s %-6s %-9s %8s %8s  %s" Mode Corner Clock "Ref ns" "Mean ns" Reference]
                set references_found 1
            }
            lassign $reference clock arrival top_mean label
            lappend lines [format "%-6s %-6s %-9s %8s %8s  %s" $mode $corner $clock $arrival $top_mean $label]
        }
    }
    file mkdir $out_dir
    set channel [open [file join $out_dir flat_timing.txt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
} message]} {
    puts "FAIL  flat timing: $message"
    exit 1
}

# VERDICT
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    puts "FAIL  flat timing"
    exit 1
}
if {$development} {
    puts "DEVELOPMENT  flat timing: every run met timing, but the top's parasitics were not its extraction"
    exit 0
}
puts "PASS  flat timing"
