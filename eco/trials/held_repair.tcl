# Trial on a routed ECO database, not part of the flow (runs/eco.rst, eco-14 trials).
# Setup repair on each corner's extraction with the release's cells free to be buffered, pin-swapped and
# unbuffered but locked in place and limited to their own footprint, so that none changes size.
# CLOSE_AREA_PER_PERIOD sets the repair's price of area (30 as in the stage, up to 100).
# Run as eco/trials/bypass.tcl is; it reports the repair and the count of resized release cells and stops.
source flow/settings.tcl
source flow/stage_checks.tcl
source eco/corner_parasitics.tcl
set ::clock_tree_built 1
set eco_dir [setting ECO_PNR_DIR build/eco/pnr]
set release_dir build/pnr
set pnr_dir $eco_dir
open_stage eco_routed
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set reports [stage_reports eco]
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
read_corner_parasitics $eco_dir/eco_routed.odb $eco_dir/eco_routed_corners
puts "close: routed timing before"
report_worst_slack -max
report_worst_slack -min
report_tns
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

set release_places {}
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
        dict set release_places $inst [$inst getLocation]
    }
}



# release cells keep their place and their master; their pins may be swapped and their loads buffered
proc lock_release {on} {
    global release
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $release [$inst getName]] && ![[$inst getMaster] isBlock]} {
            if {$on && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            } elseif {!$on && [$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}
remove_fillers
record_layout
lock_release 1
global_route -start_incremental
set_opt_config -area_per_period [setting CLOSE_AREA_PER_PERIOD 30]
repair_timing -setup -setup_margin [setting CLOSE_MARGIN 0.1] -match_cell_footprint -skip_remap -skip_cell_moves -skip_placing_again -copy_registers off -verbose
report_worst_slack -max
report_worst_slack -min
set resized 0
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && [dict get $release [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
        puts "close: release cell [$inst getName] resized"
    }
}
puts "close: $resized release cells resized"
puts "close: trial ends after the repair; nothing is routed"
