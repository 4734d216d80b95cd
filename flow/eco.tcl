source flow/settings.tcl
source flow/stage_checks.tcl
source flow/clock_trim.tcl
set ::clock_tree_built 1
open_stage [setting ECO_FROM final]
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set reports [stage_reports 8_eco]

# parasitics
# the hand-off's extraction when it is given, one file a corner, else the flow's
set spef_slow [setting SPEF_SLOW ""]
set spef_fast [setting SPEF_FAST ""]
if {$spef_slow ne "" && $spef_fast ne ""} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
} else {
    read_parasitics $pnr_dir/final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# cells and nets as they stand
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set wired {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set wired [$net getName] [net_pins $net]
    }
}

# repair
global_route -start_incremental
# the round times on the hand-off's extraction, and the nets that it changes are routed again after it
set setup_margin [setting ECO_SETUP_MARGIN 0.10]
set hold_margin [setting ECO_HOLD_MARGIN $hold_margin]
# sign-off extracts with 12% more capacitance at the slow corner than the flow's rules, so slew and load
# keep a fifth of their limits in hand here
repair_design -slew_margin 20 -cap_margin 20
repair_setup_hold

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the changed nets
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ![dict exists $wired $name]} {
        continue
    }
    set changed [expr {[net_pins $net] ne [dict get $wired $name]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set before [expr {[dict exists $placed [$inst getName]] ? [dict get $placed [$inst getName]] : ""}]
        if {$before ne "" && $before ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: wires of $touched changed nets removed"
global_route -end_incremental

# detailed route
set route_threads 8
set route_seed 7
set diode sg13g2_antennanp
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
# rerouted long nets can break the antenna rules again; sign-off adds the lower layers' area to a layer's
# cumulative ratio where the router does not (230 against the router's 185 on an SRAM address net in
# so-23), so the margin is kept whether or not the router sees a violation
if {[repair_antennas $diode -ratio_margin 30] > 0} {
    detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
}
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
}
report_footer $reports/drc.rpt 1 route
check_antennas -report_file $reports/antenna.rpt
report_footer $reports/antenna.rpt 1 route

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_eco
write_def $pnr_dir/8_eco.def
write_verilog -remove_cells $fill_cells $pnr_dir/8_eco.v
read_parasitics $pnr_dir/8_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage_checks $reports 1
