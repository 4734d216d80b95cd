source flow/settings.tcl
source flow/stage_checks.tcl
source flow/clock_trim.tcl
set ::clock_tree_built 1
open_stage 5_cts
unset_case_analysis [get_ports {scan_en test_mode}]
set reports [stage_reports 6_route]

# global route
# Metal2 and Metal3 carry most of the pin access, so they keep more room in reserve
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# every SRAM signal leaves its channel sideways on Metal3 and Metal5, so the channels and their
# mouths keep most of their horizontal capacity
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set die_center [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / 2.0}]
foreach lower $macro_boxes {
    foreach upper $macro_boxes {
        lassign $lower x1 y1 x2 y2
        lassign $upper u1 v1 u2 v2
        if {$u1 != $x1 || $v1 <= $y2 || $v1 - $y2 > 2 * $channel_height} {
            continue
        }
        if {$x1 < $die_center} {
            set region [list $x1 $y2 [expr {$x2 + $channel_mouth_length}] $v1]
        } else {
            set region [list [expr {$x1 - $channel_mouth_length}] $y2 $x2 $v1]
        }
        set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.15
        set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.05
    }
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
set diode sg13g2_antennanp
repair_antennas $diode -ratio_margin 30
check_placement -verbose

# detailed route
set route_threads 8
set route_seed 7
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
save_stage 6_route
write_def $pnr_dir/6_route.def

# clock trim and repair on extracted wires
# estimates put the register tree about 0.1 ns later than the routed wires, so the advances and the balance
# are set again here, with pads beside their loads and resized cells, which the extraction still describes
read_parasitics $pnr_dir/6_route.spef
set clock_estimate {}
set block [ord::get_db_block]
for {set round 0} {$round < 2} {incr round} {
    set cells [lmap inst [$block getInsts] { string cat [$inst getName] [[$inst getMaster] getName] }]
    global_route -start_incremental
    set trimmed [trim_clocks]
    repair_setup_hold
    if {$trimmed == 0 && [lmap inst [$block getInsts] { string cat [$inst getName] [[$inst getMaster] getName] }] eq $cells} {
        global_route -end_incremental
        break
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
    save_stage 6_route
    write_def $pnr_dir/6_route.def
    read_parasitics $pnr_dir/6_route.spef
}

# checks
report_footer $reports/drc.rpt 1 route
check_antennas -report_file $reports/antenna.rpt
report_footer $reports/antenna.rpt 1 route
report_worst_slack -max
report_worst_slack -min
write_stage_checks $reports 1
