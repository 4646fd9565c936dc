proc scan_cell_pins {} {
    set pins {}
    foreach line [read_lines [file join $::env(TECH_DIR) scan_cells.txt]] {
        lassign $line cell scan_in scan_enable scan_out
        dict set pins $cell [list $scan_in $scan_out]
    }
    return $pins
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The two halves of a list, split at the median of one index.
proc split_by {items index} {
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A buffer between a port and its net, placed at the port, for a port that gained its first load.
proc buffer_port {block bterm master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set name [$bterm getName]
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block "${name}_scan_buffer_net"]
    set buffer [odb::dbInst_create $block $master "${name}_scan_buffer"]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        $input connect $outer
        $output connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        $output connect $inner
        $input connect $outer
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin] - 20000, 0)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Cells left driving nothing once the scan outputs leave their tie cells.
proc remove_dead_drivers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    incr loaded
                }
            }
            if {$outputs && !$loaded && ![[$inst getMaster] isSequential]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}

# SCAN CHAINS
# The spine is cut at the median x into one half per chain, and each half again into two columns. A chain
# runs south through its west column and back north through its east column, so both its ends lie at the
# north edge with the scan ports.
proc stitch_scan_chains {chain_count buffer_master} {
    if {$chain_count != 2} {
        error "stitching is written for two chains"
    }
    set block [ord::get_db_block]
    set pins [scan_cell_pins]
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $pins $master]} {
            lappend flops [list $inst {*}[inst_center $inst]]
        }
    }

    set chains {}
    foreach half [split_by $flops 1] {
        lassign [split_by $half 1] down up
        lappend chains [concat [lsort -integer -decreasing -index 2 $down] [lsort -integer -index 2 $up]]
    }

    set index 0
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "ports scan_in\[$index\] and scan_out\[$index\] are needed"
        }

        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $previous
        }
        foreach entry $chain {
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
        }
        $scan_out disconnect
        $scan_out connect $previous
        puts "chain $index: [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"

        buffer_port $block $scan_in $buffer_master
        buffer_port $block $scan_out $buffer_master
        incr index
    }
    remove_dead_drivers $block
}
