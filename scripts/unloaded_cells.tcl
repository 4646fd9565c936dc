# Cells whose outputs reach no port, flop, latch or block, on a start database and on the database made from
# it. A gate that drives only such cells is counted too. Fill, taps and antenna diodes have no outputs.
proc dead_cells {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]

    # SINKS
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }

    # BACKWARD THROUGH GATES
    set live [dict create]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $live [$inst getName]]} continue
            dict set live [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }

    set names [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        if {[dict exists $live [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set names [$inst getName] [[$inst getMaster] getName]
                break
            }
        }
    }
    return $names
}

set start [dead_cells $::env(START_DB)]
set checked [dead_cells $::env(CHECK_DB)]
puts "unloaded cells: [dict size $start] in $::env(START_DB), [dict size $checked] in $::env(CHECK_DB)"

set added 0
dict for {name master} $checked {
    if {![dict exists $start $name]} {
        puts "FAIL  $name ($master) reaches no port, flop or block"
        incr added
    }
}
if {$added || [dict size $checked] > [dict size $start]} {
    puts "FAIL  unloaded cells: $added added"
    exit 1
}
puts "PASS  unloaded cells: none added"
