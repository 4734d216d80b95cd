# Closing step of the ECO stage on its routed database, sourced by eco/route.tcl (runs/eco.rst, eco-16).
# Repair on global routes leaves some of the release's loads behind new repair buffers, among the new loads
# that the buffers were put in for; on a late path such a buffer, or a pair of new inverters, lengthens a release
# path that met in release 1.0. In rounds, each late path's release load behind a new buffer or inverter pair
# moves back to the net ahead of them, a new buffer so left behind a release gate is sized down to the smallest
# buffer so that it loads that gate least, a new buffer left driving nothing goes, the touched nets are routed
# again, and each corner is timed again on the hand-off's extraction. No release cell moves or changes size.
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
proc new_cell {inst} {
    return [string match eco_* [$inst getName]]
}
proc master_of {inst} {
    return [[$inst getMaster] getName]
}
proc db_iterm {pin} {
    return [sta::sta_to_db_pin $pin]
}

proc late_moves {target} {
    global corners buffers inverters
    set slow [lindex $corners 0]
    set moves {}
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target -corner $slow] {
        set pins [lreverse [[$path_end path] pins]]
        puts "close: [get_full_name [lindex $pins end]] [format %.3f [expr {[$path_end slack] * 1e9}]] ns"
        set iterms [lmap pin $pins { db_iterm $pin }]
        for {set i 1} {$i + 1 < [llength $iterms]} {incr i} {
            set out [lindex $iterms $i]
            if {$out eq "NULL" || ![$out isOutputSignal]} {
                continue
            }
            set inst [$out getInst]
            set load [lindex $iterms [expr {$i + 1}]]
            set ahead ""
            if {[new_cell $inst] && [master_of $inst] in $buffers} {
                set ahead [lindex $iterms [expr {$i - 1}]]
            } elseif {[new_cell $inst] && [master_of $inst] in $inverters && $i >= 3} {
                set first [[lindex $iterms [expr {$i - 2}]] getInst]
                if {[new_cell $first] && [master_of $first] in $inverters} {
                    set ahead [lindex $iterms [expr {$i - 3}]]
                }
            }
            if {$ahead eq "" || $ahead eq "NULL" || [new_cell [$load getInst]] || [dict exists $seen [$load getId]]} {
                continue
            }
            dict set seen [$load getId] 1
            lappend moves [list $load [$ahead getNet] $inst]
            puts "close:   [[$load getInst] getName]/[[$load getMTerm] getName] from [[$out getNet] getName] to [[$ahead getNet] getName]"
        }
    }
    return $moves
}


# the rounds, on a database saved as the stage's eco_routed; returns the number of loads moved
proc close_late_paths {target rounds} {
    global eco_dir reports route_seed route_threads thread_count buffers inverters
    set block [ord::get_db_block]
    set smallest [[ord::get_db] findMaster sg13g2_buf_2]
    set moved 0
    save_stage eco_routed
    read_corner_parasitics $eco_dir/eco_routed.odb $eco_dir/eco_routed_corners
    puts "close: routed timing before the closing step"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    for {set round 1} {$round <= $rounds} {incr round} {
        set moves [late_moves $target]
        puts "close: round $round, [llength $moves] loads to move"
        incr moved [llength $moves]
        if {[llength $moves] == 0} {
            break
        }
        remove_fillers
        global_route -start_incremental
        set touched {}
        foreach move $moves {
            lassign $move load net buffer
            dict set touched [[$load getNet] getName] 1
            dict set touched [$net getName] 1
            $load disconnect
            $load connect $net
            # a new buffer behind a release gate is sized down, so that it loads the gate least
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne "" && ![new_cell $driver] && [master_of $buffer] in $buffers && [master_of $buffer] ne "sg13g2_buf_2"} {
                puts "close:   [$buffer getName] [master_of $buffer] to sg13g2_buf_2"
                $buffer swapMaster $smallest
                foreach iterm [$buffer getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        dict set touched [[$iterm getNet] getName] 1
                    }
                }
            }
        }
        set removed 0
        set again 1
        while {$again} {
            set again 0
            foreach inst [$block getInsts] {
                if {![new_cell $inst] || [master_of $inst] ni [concat $buffers $inverters]} {
                    continue
                }
                set out [$inst findITerm [expr {[master_of $inst] in $buffers ? "X" : "Y"}]]
                set net [$out getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    set in [$inst findITerm A]
                    dict set touched [[$in getNet] getName] 1
                    dict unset touched [$net getName]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    incr removed
                    set again 1
                }
            }
        }
        puts "close: $removed buffers and inverters removed"
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "close: wires of [dict size $touched] nets removed"
        global_route -end_incremental
        set_thread_count $route_threads
        detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
        set_thread_count $thread_count
        save_stage eco_close_$round
        read_corner_parasitics $eco_dir/eco_close_$round.odb $eco_dir/eco_close_${round}_corners
        puts "close: routed timing after round $round"
        report_worst_slack -max
        report_worst_slack -min
        report_tns
    }
    return $moved
}
