# Trial on a routed ECO database, not part of the flow (runs/eco.rst, eco-14 trials).
# Each late path's load behind a new repair buffer, or behind a pair of new inverters, moves to the net
# ahead of them, then the touched nets are routed again and each corner is timed on the hand-off's extraction.
# Run from the repository's top, with the stage's environment, on a copy of the database named eco_routed.odb:
#   ECO_PNR_DIR=<copy> PNR_DIR=build/pnr LIB_DIR=build/lib TECH_LEF=... SDC_FILE=constraints/pjd_func.sdc \
#   PDK_ROOT=... <router> -exit -no_init -threads 4 eco/trials/bypass.tcl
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
set reports [stage_reports eco]
read_corner_parasitics $eco_dir/eco_routed.odb $eco_dir/eco_routed_corners
set slow [lindex $corners 0]
puts "close: routed timing before"
report_worst_slack -max
report_worst_slack -min
report_tns

set target [setting ECO_CLOSE_TARGET 0.05]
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

# the late paths' repair buffers: a load behind a new buffer, or behind a pair of new inverters, goes to the
# net ahead of them
set moves {}
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target -corner $slow] {
    set pins [lreverse [[$path_end path] pins]]
    puts "close: [get_full_name [lindex $pins end]] [format %.3f [expr {[$path_end slack] * 1e9}]] ns, [llength $pins] pins"
    set iterms [lmap pin $pins { db_iterm $pin }]
    for {set i 1} {$i + 1 < [llength $iterms]} {incr i} {
        set out [lindex $iterms $i]
        if {![$out isOutputSignal]} {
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
        if {$ahead eq "" || [dict exists $seen [$load getId]]} {
            continue
        }
        dict set seen [$load getId] 1
        lappend moves [list $load [$ahead getNet]]
        puts "close:   [[$load getInst] getName]/[[$load getMTerm] getName] from [[$out getNet] getName] to [[$ahead getNet] getName]"
    }
}
puts "close: [llength $moves] loads to move"

# wires of every net that a move touches are removed, and so are buffers left with no load
global_route -start_incremental
set touched {}
foreach move $moves {
    lassign $move load net
    dict set touched [[$load getNet] getName] 1
    dict set touched [$net getName] 1
    $load disconnect
    $load connect $net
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
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -digits 3 -corner $slow -format end
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -digits 3 -corner [lindex $corners 1] -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
