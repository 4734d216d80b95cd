source flow/settings.tcl
source flow/stage_checks.tcl
source flow/clock_trim.tcl
source eco/corner_parasitics.tcl
set ::clock_tree_built 1

# a session of its own on the edited database, so that timing sees the edits as a fresh read
set release_dir [setting RELEASE_DIR build/pnr]
set eco_dir [setting ECO_PNR_DIR build/eco/pnr]
set pnr_dir $eco_dir
open_stage eco_edit
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set reports [stage_reports eco]

# the release's cells, by name, from its DEF's component list
set release {}
set stream [open $release_dir/8_eco.def]
set in_components 0
while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set release $name $master
    }
}
close $stream
puts "eco: [dict size $release] cells in the release"

# global routes for the nets whose wires the edits removed, and timing on them
# global-route estimates read the deep new paths faster than the slow corner's extraction does, so the
# first round's setup is judged again on extracted wires
set route_threads 8
set route_seed 7
set diode sg13g2_antennanp
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: timing at global route before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair with the release's cells held, so that repair sizes and rebuilds only new cells and otherwise
# adds buffers, and no cell of the release moves or changes size
set placed {}
proc record_layout {} {
    global placed wired
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match *fill* [[$inst getMaster] getName]]} {
            dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    set wired {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            dict set wired [$net getName] [net_pins $net]
        }
    }
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
# held cells are also locked in place, since repair legalizes the cells it adds and would push
# neighbours aside
proc hold_release {on} {
    global release
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $release [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch $on
            if {$on && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            } elseif {!$on && [$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}

# only cells that are not yet placed where they were move
proc place_changed_cells {} {
    global placed
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# wires of the nets whose pins changed or whose cells moved
proc destroy_changed_wires {} {
    global placed wired
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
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
    return $touched
}

# release cells that left their place, checked after every step that places cells
set release_places {}
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
        dict set release_places $inst [$inst getLocation]
    }
}
proc count_moved {step} {
    global release_places
    set moved 0
    dict for {inst place} $release_places {
        if {[$inst getLocation] ne $place} {
            incr moved
        }
    }
    puts "eco: $moved release cells away from their places after $step"
    return $moved
}

set setup_margin [setting ECO_SETUP_MARGIN $setup_margin]
set hold_margin [setting ECO_HOLD_MARGIN $hold_margin]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst getName]/$sram_clock_pin
    }
}

# first round: setup of the new paths on global routes, where the release's routed nets read no better
# than the new ones; hold and design rules wait for extracted wires, since global-route estimates of the
# release's routed nets would call for buffers on paths that meet hold
# global-route estimates read the new paths about 1.0 ns faster at the slow corner than the maximum-RC
# extraction of their final wires (eco-7, eco-8), because the new nets are routed last, around the
# release's wires; so the first round aims that much further at every register that a new cell feeds,
# through extra setup uncertainty on its clock pin over the constraints' 0.25 ns
set estimate_gap [setting ECO_ESTIMATE_GAP 1.0]
set fed {}
set front {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [string match *u_fetch.left_q* [$inst getName]]} {
        lappend front $inst
    }
}
set seen {}
while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK RESET SCAN}} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || [dict exists $seen $cell]} {
                    continue
                }
                dict set seen $cell 1
                if {[[$cell getMaster] isSequential]} {
                    if {[$cell findITerm CLK] ne "NULL"} {
                        lappend fed [$cell getName]/CLK
                    }
                } elseif {![[$cell getMaster] isBlock] && [string match eco_* [$cell getName]]} {
                    lappend next $cell
                }
            }
        }
    }
    set front $next
}
puts "eco: [llength $fed] registers fed by new cells, aimed $estimate_gap ns further in the first round"

set_opt_config -area_per_period 30
record_layout
hold_release 1
global_route -start_incremental
set_clock_uncertainty -setup [expr {0.25 + $estimate_gap}] [get_pins $fed]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves -skip_placing_again
unset_clock_uncertainty -setup [get_pins $fed]
count_moved "setup repair"
hold_release 0
place_changed_cells
count_moved "placement"
puts "eco: wires of [destroy_changed_wires] changed nets removed"
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
set_thread_count $thread_count
save_stage eco_route
read_corner_parasitics $eco_dir/eco_route.odb $eco_dir/eco_route_corners
puts "eco: routed timing after the first round"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# second round: design rules, setup and hold on each corner's extracted wires
record_layout
hold_release 1
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
# on extracted wires, setup repair changes a few cells at a time and takes back each step that would size a
# held release cell, so a late path that starts at a release register gains little here
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves -skip_placing_again
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins $sram_pins]
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp -skip_cell_moves -skip_placing_again
unset_clock_uncertainty -hold [get_pins $sram_pins]
count_moved "repair on extracted wires"
hold_release 0
place_changed_cells
count_moved "placement"
puts "eco: wires of [destroy_changed_wires] changed nets removed"
global_route -end_incremental

# new cells carry the ECO's prefix, so that the frozen check can tell them from the release's; the new
# registers keep the names of the patched netlist (ECO_ADDED in eco/eco.mk), which the equivalence checks
# pair them by
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release $name] && ![string match eco_* $name] && ![string match *u_fetch.left_q* $name]
            && ![string match *u_decode.extra_q* $name] && ![[$inst getMaster] isBlock]} {
        $inst rename eco_$name
        incr renamed
    }
}
puts "eco: $renamed repair cells renamed"

# detailed route, antennas, fill
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
# diodes go into free sites, with every placed cell locked, since the legalizer would otherwise move
# release cells aside for them
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_route -output_drc $reports/drc.rpt -or_seed $route_seed -droute_end_iter 64 -verbose 1
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
count_moved "antenna repair"

# closing step on the routed wires, each corner on the hand-off's extraction (eco/close.tcl)
source eco/close.tcl
set close_target [setting ECO_CLOSE_TARGET 0.02]
set close_rounds [setting ECO_CLOSE_ROUNDS 4]
puts "eco: closing step moved [close_late_paths $close_target $close_rounds] loads"
count_moved "closing step"
report_footer $reports/drc.rpt 1 route
check_antennas -report_file $reports/antenna.rpt
report_footer $reports/antenna.rpt 1 route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $thread_count
if {[count_moved "fill"] > 0} {
    error "eco: release cells moved"
}

# views
save_stage eco
write_def $eco_dir/eco.def
write_verilog -remove_cells $fill_cells $eco_dir/eco.v
# the flow's extraction stays the stage's SPEF, on which the own checks judge the clock tree
read_parasitics $eco_dir/eco.spef
read_corner_parasitics $eco_dir/eco.odb $eco_dir/eco_corners
puts "eco: routed timing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage_checks $reports 1
