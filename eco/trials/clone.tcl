# Trial on a routed ECO database, not part of the flow (runs/eco.rst, eco-16 trials).
# On each late path, a release load behind a new repair buffer, or behind a pair of new inverters, is fed
# instead by a new copy of the release gate ahead of them, one size up where the cell list has one, so that
# the release gate keeps its other loads and neither it nor any other release cell is moved or resized.
# The touched nets are routed again and each corner is timed on the hand-off's extraction.
# Run from the repository's top, with the stage's environment, on a copy of the database named eco_routed.odb:
#   ECO_PNR_DIR=<copy> PNR_DIR=build/pnr LIB_DIR=build/lib TECH_LEF=... SDC_FILE=constraints/pjd_func.sdc \
#   PDK_ROOT=... <router> -exit -no_init -threads 4 eco/trials/clone.tcl
# It writes eco.odb and eco_corners/ into the copy.
source flow/settings.tcl
source flow/stage_checks.tcl
source eco/corner_parasitics.tcl
set ::clock_tree_built 1

set eco_dir [setting ECO_PNR_DIR build/eco/pnr]
set pnr_dir $eco_dir
open_stage eco_routed
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set db [ord::get_db]
set reports [stage_reports eco]
read_corner_parasitics $eco_dir/eco_routed.odb $eco_dir/eco_routed_corners
set slow [lindex $corners 0]
puts "close: routed timing before"
report_worst_slack -max
report_worst_slack -min
report_tns

set target [setting ECO_CLOSE_TARGET 0.02]
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set approved {}
set stream [open build/lib/approved.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set approved $name 1
}
close $stream
proc new_cell {inst} {
    return [string match eco_* [$inst getName]]
}
proc master_of {inst} {
    return [[$inst getMaster] getName]
}
proc db_iterm {pin} {
    return [sta::sta_to_db_pin $pin]
}
# the next size up on the cell list, or the same cell
proc copy_master {name} {
    global approved
    if {[regexp {^(.*)_(\d+)$} $name -> stem size]} {
        foreach larger {2 4 8} {
            if {$larger > $size && [dict exists $approved ${stem}_$larger]} {
                return ${stem}_$larger
            }
        }
    }
    return $name
}

# the late paths' loads behind repair buffers, each with the release gate ahead of the buffers
set moves {}
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target -corner $slow] {
    set pins [lreverse [[$path_end path] pins]]
    puts "close: [get_full_name [lindex $pins end]] [format %.3f [expr {[$path_end slack] * 1e9}]] ns, [llength $pins] pins"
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
        # the gate that drives the net ahead of the buffers, a release gate that is not a register
        set driver ""
        foreach iterm [[$ahead getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [new_cell [$driver getInst]] || [[[$driver getInst] getMaster] isSequential]} {
            continue
        }
        dict set seen [$load getId] 1
        lappend moves [list $load $driver]
        puts "close:   [[$load getInst] getName]/[[$load getMTerm] getName] from [[$out getNet] getName] to a copy of [[$driver getInst] getName]"
    }
}
puts "close: [llength $moves] loads to feed from copies"

# a copy's input on a register's output takes the same signal from a buffer that the register already
# drives, where there is one, so that the register's own load stays as it is
proc buffered {net} {
    global buffers
    set from_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            set from_register 1
        }
    }
    if {!$from_register} {
        return $net
    }
    set best $net
    set fewest 1000
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffers} {
            set out [[$inst findITerm X] getNet]
            set count [llength [$out getITerms]]
            if {$count < $fewest} {
                set best $out
                set fewest $count
            }
        }
    }
    return $best
}

# copies, one a release gate, placed beside that gate
remove_fillers
global_route -start_incremental
set touched {}
set copies {}
set created {}
foreach move $moves {
    lassign $move load driver
    set gate [$driver getInst]
    if {![dict exists $copies [$gate getName]]} {
        set number [expr {[dict size $copies] + 1}]
        set copy [odb::dbInst_create $block [$db findMaster [copy_master [master_of $gate]]] eco_close_$number]
        set net [odb::dbNet_create $block eco_close_net_$number]
        foreach iterm [$gate getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set term [$copy findITerm [[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                $term connect $net
            } else {
                set source [buffered [$iterm getNet]]
                $term connect $source
                dict set touched [$source getName] 1
            }
        }
        # beside the gate that it copies, so that the new loads on the gate's input nets stay short
        lassign [$gate getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set copies [$gate getName] $net
        lappend created $copy
        puts "close: [$copy getName] ([master_of $copy]) a copy of [$gate getName] ([master_of $gate])"
    }
    dict set touched [[$load getNet] getName] 1
    $load disconnect
    $load connect [dict get $copies [$gate getName]]
}
# buffers left with no load go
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
puts "close: [llength $created] copies, $removed buffers and inverters removed"
# only the copies move, into free sites
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "close: wires of [dict size $touched] nets removed"
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $reports/close_drc.rpt -or_seed 7 -droute_end_iter 64 -verbose 1
set_thread_count $thread_count
puts "close: antennas [check_antennas]"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage eco
read_corner_parasitics $eco_dir/eco.odb $eco_dir/eco_corners
puts "close: routed timing after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -digits 3 -corner $slow -format end
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -digits 3 -corner [lindex $corners 1] -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
