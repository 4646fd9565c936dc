source [file join [file dirname [info script]] scan_chains.tcl]

# The clock port behind a clock pin, through the clock gates and any buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set next [$candidate getNet]
            }
        }
        set net $next
    }
    return ""
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Up the west half of a group and down its east half, so that the chain ends at the south of the band,
# over its quarter's scan pins.
proc serpentine {flops} {
    if {[llength $flops] < 2} {
        return $flops
    }
    lassign [split_by $flops 1] west east
    return [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
}

# A synchronizer's second stage follows its first, so that the first stage feeds nothing but the next flop
# and never ends a chain.
proc keep_synchronizers_together {order} {
    set seconds {}
    foreach entry $order {
        set name [[lindex $entry 0] getName]
        if {[string match *first_stage* $name]} {
            lappend seconds [string map {first_stage second_stage} $name]
        }
    }
    set held {}
    set rest {}
    foreach entry $order {
        set name [[lindex $entry 0] getName]
        if {$name in $seconds} {
            dict set held $name $entry
        } else {
            lappend rest $entry
        }
    }
    set result {}
    foreach entry $rest {
        lappend result $entry
        set name [[lindex $entry 0] getName]
        if {[string match *first_stage* $name]} {
            set partner [string map {first_stage second_stage} $name]
            if {![dict exists $held $partner]} {
                error "synchronizer stage $name has no $partner in the same chain"
            }
            lappend result [dict get $held $partner]
            dict unset held $partner
        }
    }
    if {[dict size $held]} {
        error "second stages without their first: [dict keys $held]"
    }
    return $result
}

# LOCKUP LATCH
# A latch that opens on the low phase of the launching clock holds the last axi_clk bit for half a cycle,
# so that skew between the two trees cannot race it into the first core_clk flop.
proc lockup_latch {block master_name launch_flop clock_pin index} {
    set master [[ord::get_db] findMaster $master_name]
    set latch [odb::dbInst_create $block $master "scan_lockup_$index"]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_tie_$index"]
    set tie_net [odb::dbNet_create $block "scan_lockup_tie_$index"]
    [single_output $tie] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$launch_flop findITerm $clock_pin] getNet]
    set box [$launch_flop getBBox]
    foreach inst [list $latch $tie] {
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    return $latch
}

# SCAN CHAINS
# The top's flops are cut by x into as many groups as chains, west to east. Chain K runs from scan_in[K]
# through group K and then into scan_in[K mod 2] of quarter K div 2, whose own chain ends at scan_out[K].
# The axi_clk flops of a group come first, then a lockup latch, then its core_clk flops, so that the
# segment hands a core_clk bit to the quarter.
proc stitch_top_chains {chain_count latch_master} {
    set block [ord::get_db_block]
    set pins [scan_cell_pins]
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $pins $master]} {
            lappend flops [list $inst {*}[inst_center $inst]]
        }
    }
    # Second stages are set aside and join the group of their first stage.
    set seconds {}
    foreach entry $flops {
        set name [[lindex $entry 0] getName]
        if {[string match *first_stage* $name]} {
            dict set seconds [string map {first_stage second_stage} $name] ""
        }
    }
    set kept {}
    foreach entry $flops {
        set name [[lindex $entry 0] getName]
        if {[dict exists $seconds $name]} {
            dict set seconds $name $entry
        } else {
            lappend kept $entry
        }
    }
    set flops [lsort -integer -index 1 $kept]
    set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

    set quarters {}
    foreach inst [macro_instances] {
        dict set quarters [quarter_index $inst] $inst
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set group [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        foreach entry $group {
            set partner [string map {first_stage second_stage} [[lindex $entry 0] getName]]
            if {[string match *first_stage* [[lindex $entry 0] getName]]} {
                if {![dict exists $seconds $partner] || [dict get $seconds $partner] eq ""} {
                    error "synchronizer stage [[lindex $entry 0] getName] has no scan flop $partner"
                }
                lappend group [dict get $seconds $partner]
            }
        }
        set by_domain {}
        foreach entry $group {
            set root [clock_root [[lindex $entry 0] findITerm CLK]]
            if {$root ni {clk axi_clk}} {
                error "[[lindex $entry 0] getName] is clocked from '$root', not from clk or axi_clk"
            }
            dict lappend by_domain $root $entry
        }
        set segments {}
        foreach root {axi_clk clk} {
            if {[dict exists $by_domain $root]} {
                lappend segments $root [keep_synchronizers_together [serpentine [dict get $by_domain $root]]]
            }
        }

        set quarter [dict get $quarters [expr {$chain / 2}]]
        set quarter_pin [$quarter findITerm "scan_in\[[expr {$chain % 2}]\]"]
        set previous [$quarter_pin getNet]
        if {$previous eq "NULL"} {
            error "[$quarter getName]/scan_in\[[expr {$chain % 2}]\] has no net from scan_in\[$chain\]"
        }
        $quarter_pin disconnect

        set counts {}
        set last_domain ""
        set last_flop ""
        set latches 0
        foreach {root order} $segments {
            if {$last_domain ne "" && $root ne $last_domain} {
                set latch [lockup_latch $block $latch_master $last_flop CLK $chain]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $previous
                incr latches
            }
            foreach entry $order {
                set inst [lindex $entry 0]
                lassign [dict get $pins [[$inst getMaster] getName]] scan_in_pin scan_out_pin
                set input [$inst findITerm $scan_in_pin]
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect $previous
                set output [$inst findITerm $scan_out_pin]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
                    $output connect $previous
                }
                set last_flop $inst
            }
            lappend counts "[llength $order] $root"
            set last_domain $root
        }
        if {$last_domain ne "clk"} {
            error "chain $chain would hand an $last_domain bit to the quarter"
        }
        $quarter_pin connect $previous
        puts "chain $chain: [join $counts { + }] flops, $latches lockup latch, into [$quarter getName]/scan_in\[[expr {$chain % 2}]\]"
    }
}
