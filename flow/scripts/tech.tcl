set platform $::env(PLATFORM_DIR)
set out $::env(TECH_DIR)
file mkdir $out

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_lines {path lines} {
    set channel [open $path w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    puts "wrote $path ([llength $lines] lines)"
}

# LIBERTY ATTRIBUTES
set liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty $liberty

# OpenSTA gives the function class but not the footprint or the gating attributes, so those are read from the text.
array set footprint {}
array set scan_pin {}
set kit_dont_use {}
set clock_gates {}
set cell ""
set pin ""
foreach line [split [read_text $liberty] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*signal_type\s*:\s*"?test_scan_(in|enable|out)"?} $line -> role]} {
        set scan_pin($cell,$role) $pin
    }
    if {[regexp {^\s*cell_footprint\s*:\s*"?([A-Za-z0-9_]+)"?} $line -> name]} {
        set footprint($cell) $name
    }
    if {[regexp {^\s*dont_use\s*:\s*true} $line]} {
        lappend kit_dont_use $cell
    }
    if {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?([a-z_]+)"?} $line -> style]} {
        lappend clock_gates [list $cell $style]
    }
}

# PLATFORM DONT-USE LIST
set config [read_text [file join $platform config.mk]]
if {![regexp {export DONT_USE_CELLS \+= \\\n((?:[^\n]*\\\n)*[^\n]*)} $config -> block]} {
    error "DONT_USE_CELLS not found in [file join $platform config.mk]"
}
set platform_dont_use [regexp -all -inline {sg13g2_[A-Za-z0-9_]+} $block]

# BUFFER AND INVERTER FAMILIES
array set family {}
set delay_cells {}
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {$name in $kit_dont_use} {
        continue
    }
    if {[$lib_cell is_buffer]} {
        set kind buffer
    } elseif {[$lib_cell is_inverter]} {
        set kind inverter
    } else {
        continue
    }
    if {![info exists footprint($name)]} {
        error "$name has no cell_footprint"
    }

    # The kit's delay cells are buffers with footprints of their own (DLY1, DLY2, DLY4).
    if {[string match DLY* $footprint($name)]} {
        lappend delay_cells $name
        continue
    }
    lappend family($kind,$footprint($name)) [list $name [get_property $lib_cell area]]
}
if {![llength $delay_cells]} {
    error "no delay cells found in $liberty"
}

set weakest {}
set clock_cells {}
foreach key [lsort [array names family]] {
    set members [lsort -real -index 1 $family($key)]
    if {[llength $members] < 2} {
        error "family $key has a single drive: [lindex $members 0 0]"
    }
    lappend weakest [lindex $members 0 0]
    foreach member [lrange $members 1 end] {
        lappend clock_cells [lindex $member 0]
    }
}

# CLOCK GATE
# The test-enabled gate is the one that the RTL instantiates and that scan needs open.
set clock_gate ""
foreach entry $clock_gates {
    lassign $entry name style
    if {$style eq "latch_posedge_precontrol"} {
        set clock_gate $name
    }
}
if {$clock_gate eq ""} {
    error "no latch_posedge_precontrol clock gate in $liberty"
}
lappend clock_cells $clock_gate

# LAYER RC
# Resistance comes from the platform's setRC.tcl for Metal1 to Metal5, from the kit's extraction rules for
# TopMetal1, which the platform leaves out, and from the technology LEF for the vias. The wire capacitances
# are replaced by the values fitted on a routed quarter (flow/layer_rc_fit.tcl, written by make quarter-rc-fit).
set rc_lines {}
foreach line [split [read_text [file join $platform setRC.tcl]] "\n"] {
    if {[regexp {^\s*set_(layer|wire)_rc } $line]} {
        lappend rc_lines [string trim $line]
    }
}

set rules [split [read_text [file join $platform IHP_rcx_patterns.rules]] "\n"]
set start [lsearch -exact $rules "Metal 6 RESOVER 0"]
if {$start < 0} {
    error "no table 'Metal 6 RESOVER 0' in the extraction rules"
}
set resistance [lindex [lindex $rules [expr {$start + 2}]] 3]
if {![string is double -strict $resistance]} {
    error "TopMetal1 resistance not found in the extraction rules"
}

source [file join [file dirname [info script]] .. layer_rc_fit.tcl]
if {![dict exists $fitted_capacitance TopMetal1]} {
    error "flow/layer_rc_fit.tcl has no TopMetal1 capacitance"
}
lappend rc_lines [format "set_layer_rc -layer TopMetal1 -resistance %.5E -capacitance 0" $resistance]
set fitted_lines {}
foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) } $line -> layer] && [dict exists $fitted_capacitance $layer]} {
        regsub {(-capacitance )\S+} $line "\\1[format %.5E [dict get $fitted_capacitance $layer]]" line
        dict unset fitted_capacitance $layer
    } elseif {[regexp {^set_wire_rc -(signal|clock) } $line -> kind]} {
        regsub {(-capacitance )\S+} $line "\\1[format %.5E [dict get $fitted_wire_capacitance $kind]]" line
    }
    lappend fitted_lines $line
}
if {[dict size $fitted_capacitance]} {
    error "fitted layers without a resistance: [dict keys $fitted_capacitance]"
}
set rc_lines $fitted_lines

# The platform gives every via 2 ohm, and the technology LEF, which the extractor and sign-off read, gives
# 20 ohm a cut from Via1 to Via4. The estimates take the LEF's value for each cut layer.
read_lef $::env(TECH_LEF)
set via_lines {}
foreach line $rc_lines {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via platform_value]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL" || [$layer getResistance] <= 0} {
            error "no cut resistance for $via in $::env(TECH_LEF)"
        }
        set line [format "set_layer_rc -via %s -resistance %.5E" $via [expr {[$layer getResistance] / 1000.0}]]
    }
    lappend via_lines $line
}
set rc_lines $via_lines

# SCAN CELLS
# The test_cell groups name each scan flop's scan input, enable and output.
set scan_cells {}
foreach key [lsort [array names scan_pin *,in]] {
    set name [lindex [split $key ,] 0]
    if {$name in $kit_dont_use || ![info exists scan_pin($name,enable)] || ![info exists scan_pin($name,out)]} {
        continue
    }
    lappend scan_cells "$name $scan_pin($name,in) $scan_pin($name,enable) $scan_pin($name,out)"
}
if {![llength $scan_cells]} {
    error "no scan flops found in $liberty"
}

# MACRO VIEWS
# A macro output whose max_capacitance lies below the input of the smallest buffer can't be met by any
# cell and stops repair (the 1024x64 SRAM gives A_DOUT 6.4e-14 pF). The flow reads a copy of the view
# without that limit, and the SDC holds the pins to a limit of its own.
set smallest_input ""
foreach key [array names family buffer,*] {
    foreach member $family($key) {
        foreach pin [get_lib_pins -of_objects [get_lib_cells */[lindex $member 0]]] {
            if {[get_property $pin direction] ne "input"} continue
            set capacitance [get_property $pin capacitance]
            if {$smallest_input eq "" || $capacitance < $smallest_input} {
                set smallest_input $capacitance
            }
        }
    }
}
file mkdir [file join $out lib]
foreach macro $::env(MACROS) {
    set views [glob -nocomplain [file join $platform lib ${macro}_*.lib]]
    if {![llength $views]} {
        error "no Liberty views of $macro"
    }
    foreach view $views {
        set kept {}
        foreach line [split [read_text $view] "\n"] {
            if {[regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)"?} $line -> limit] && $limit < $smallest_input} {
                puts "[file tail $view]: removed max_capacitance $limit"
                continue
            }
            lappend kept $line
        }
        write_lines [file join $out lib [file tail $view]] $kept
    }
}

# LENGTH FACTORS
# The factors of the global-route estimate by class of net and pin span, fitted on a routed quarter.
source [file join [file dirname [info script]] .. length_factors.tcl]
set factor_lines {}
foreach class {signal clock spaced_clock} {
    if {![dict exists $length_factors $class]} {
        error "flow/length_factors.tcl has no $class factors"
    }
    set bins [dict get $length_factors $class]
    if {($class eq "signal") == ([lindex $bins end-1] eq "inf")} {
        error "the $class factors of flow/length_factors.tcl must end with an open bin for clocks alone"
    }
    foreach {upper factor} $bins {
        if {![string is double -strict $factor] || $factor <= 0.2 || $factor > 1.2} {
            error "$class factor $factor below $upper um is out of range"
        }
    }
    lappend factor_lines "    $class {$bins}"
}

# OUTPUTS
set dont_use [lsort -unique [concat $platform_dont_use $weakest $delay_cells]]
write_lines [file join $out dont_use.txt] $dont_use
write_lines [file join $out hold_cells.txt] [lsort $delay_cells]
write_lines [file join $out clock_cells.txt] $clock_cells
write_lines [file join $out layer_rc.tcl] $rc_lines
write_lines [file join $out length_factors.tcl] [concat [list "set length_factors \{"] $factor_lines [list "\}"]]
write_lines [file join $out scan_cells.txt] $scan_cells

puts "weakest drives removed: [lsort $weakest]"
puts "delay cells kept for hold repair: [lsort $delay_cells]"
puts "clock cells: $clock_cells"
