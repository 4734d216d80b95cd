source flow/settings.tcl
source flow/stage_checks.tcl
source flow/clock_trim.tcl
source eco/corner_parasitics.tcl
set ::clock_tree_built 1

# release database in, own folder out
set release_dir [setting RELEASE_DIR build/pnr]
set eco_dir [setting ECO_PNR_DIR build/eco/pnr]
set pnr_dir $release_dir
open_stage 8_eco
set pnr_dir $eco_dir
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_corner_parasitics $release_dir/8_eco.odb $eco_dir/release_corners
puts "eco: release timing"
report_worst_slack -max
report_worst_slack -min
report_tns

source [setting ECO_EDITS $eco_dir/edits.tcl]

# names in the database escape the brackets of flattened names
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [escaped $pin]]
    }
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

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

global_route -start_incremental

# new nets, registers and gates
set created {}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach entry $eco_registers {
    lassign $entry name master q_net
    set inst [odb::dbInst_create $block [find_master $master] [escaped $name]]
    [find_iterm $inst Q] connect [find_net $q_net]
    lappend created $inst
}
set new_registers [lmap entry $eco_registers { find_inst [lindex $entry 0] }]
foreach entry $eco_cells {
    lassign $entry name master
    lappend created [odb::dbInst_create $block [find_master $master] $name]
}
foreach entry $eco_connections {
    lassign $entry name pin net
    [find_iterm [find_inst $name] $pin] connect [find_net $net]
}

# changed register inputs onto the new cones
set cut_nets {}
foreach entry $eco_rewires {
    lassign $entry name pin net
    set iterm [find_iterm [find_inst $name] $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend cut_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [find_net $net]
}

# gates left driving nothing, each checked to drive only others of the list
set doomed {}
foreach name $eco_removed {
    dict set doomed [find_inst $name] 1
}
# a removed scan flop leaves its chain closed around it: what its output fed, directly or through a
# buffer of the link, takes its scan input instead
foreach inst [dict keys $doomed] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set link [$scan_in getNet]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [dict exists $doomed $load] || ![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD" || [regexp {sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
            $iterm disconnect
            $iterm connect $link
            puts "eco: chain closed around [$inst getName] at [$load getName]"
        }
    }
}
set removed 0
foreach inst [dict keys $doomed] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [$other isInputSignal] && ![dict exists $doomed [$other getInst]]} {
                    error "eco: $name still drives [[$other getInst] getName]"
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                error "eco: $name still drives a port"
            }
        }
    }
}
foreach inst [dict keys $doomed] {
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0
                && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
puts "eco: [llength $created] cells created, $removed removed"

# first places, at the mean of the placed cells that each new cell connects to
proc connected_location {inst placed_set} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET SCAN}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [dict exists $placed_set $cell]} {
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed_set {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed_set $inst 1
    }
}
set pending $created
for {set round 0} {$round < 50 && [llength $pending] > 0} {incr round} {
    set next {}
    foreach inst $pending {
        set location [connected_location $inst $placed_set]
        if {$location eq {}} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed_set $inst 1
    }
    set pending $next
}
if {[llength $pending] > 0} {
    error "eco: [llength $pending] new cells connect to no placed cell"
}

# only new cells move
proc place_new_cells {} {
    global placed
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
place_new_cells

# clock, reset and scan enable of the new registers
# the leaves of the clock, reset and scan-enable trees are full at the library's fanout limit of
# eight, so the new registers take each of these pins in groups of at most eight from a new leaf
# driver, a copy of the nearest leaf driver of a register that shares the pin in the patched
# netlist, on that driver's own input net where the net has room for one more load
set fanout_limit 8
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return {}
}
proc nearest {x y candidates accept} {
    set best {}
    set best_distance {}
    foreach other $candidates {
        lassign [$other getLocation] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {($best_distance eq {} || $distance < $best_distance) && [{*}$accept $other]} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "eco: no register can lend its pins at ($x $y)"
    }
    return $best
}
proc leaf_with_room {pin other} {
    global fanout_limit
    set leaf [[$other findITerm $pin] getNet]
    if {$leaf eq "NULL"} {
        return 0
    }
    set driver [driver_of $leaf]
    if {$driver eq {} || ![regexp {sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set parent [input_net [$driver getInst]]
    return [expr {$parent ne {} && [sinks $parent] < $fanout_limit}]
}
set groups {}
foreach {number names} $eco_sibling_groups {
    dict set groups $number [lmap name $names { find_inst $name }]
}
# new registers in groups by the registers that share each pin; scan enable comes from the same tree
# for every scan flop, so a register's clock group serves for it
set pin_members {}
foreach entry $eco_siblings {
    lassign $entry name pin group
    dict lappend pin_members [list $pin $group] [find_inst $name]
    if {$pin eq "CLK"} {
        dict lappend pin_members [list SCE $group] [find_inst $name]
    }
}
set leaf_drivers 0
dict for {key members} $pin_members {
    lassign $key pin group
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout_limit} {
        set cluster [lrange $members $first [expr {$first + $fanout_limit - 1}]]
        set xs [lmap inst $cluster { lindex [$inst getLocation] 0 }]
        set ys [lmap inst $cluster { lindex [$inst getLocation] 1 }]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set other [nearest $x $y [dict get $groups $group] [list leaf_with_room $pin]]
        set model [[driver_of [[$other findITerm $pin] getNet]] getInst]
        incr leaf_drivers
        set driver [odb::dbInst_create $block [$model getMaster] eco_leaf_driver_$leaf_drivers]
        set net [odb::dbNet_create $block eco_leaf_net_$leaf_drivers]
        $net setSigType [[[$other findITerm $pin] getNet] getSigType]
        foreach iterm [$model getITerms] {
            set term [$driver findITerm [[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                $term connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                $term connect $net
            }
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend created $driver
        foreach inst $cluster {
            [find_iterm $inst $pin] connect $net
        }
        puts "eco: $pin of [llength $cluster] new registers from [$driver getName], a copy of [$model getName]"
    }
}
place_new_cells

# scan: each new register goes in front of a nearby core_clk register of a chain whose length stays
# within a few flops of the shortest
set scan_masters [dict values $scan_swap]
set chain_of {}
set chain_length {}
# the scan input that a net reaches, directly or through the buffers and inverters of a link
proc next_scan_input {net scan_masters} {
    set front [list $net]
    for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
        set further {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[lsearch -exact $scan_masters $master] >= 0 && [[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[regexp {sg13g2_(buf|inv)_} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        set front $further
    }
    return {}
}
for {set k 0} {$k < $scan_chains} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    while {[set inst [next_scan_input $net $scan_masters]] ne {}} {
        dict set chain_of $inst $k
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    dict set chain_length $k $length
}
puts "eco: chain lengths before [dict values $chain_length]"
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] {
    dict set core_registers [sta::sta_to_db_inst $cell] 1
}
set chain_slack 3
proc chain_room {other} {
    global chain_of chain_length chain_slack core_registers
    if {![dict exists $chain_of $other] || ![dict exists $core_registers $other]} {
        return 0
    }
    set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
    return [expr {[dict get $chain_length [dict get $chain_of $other]] <= $shortest + $chain_slack}]
}
proc scan_driver_is_core {iterm} {
    global core_registers
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [dict exists $core_registers [$driver getInst]]
        }
    }
    return 0
}
set chained [dict keys $chain_of]
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set next [nearest $x $y $chained chain_room]
    set scan_in [$next findITerm SCD]
    while {![scan_driver_is_core $scan_in]} {
        set chained [lsearch -all -inline -not -exact $chained $next]
        set next [nearest $x $y $chained chain_room]
        set scan_in [$next findITerm SCD]
    }
    set net [$scan_in getNet]
    $scan_in disconnect
    [find_iterm $inst SCD] connect $net
    $scan_in connect [[$inst findITerm Q] getNet]
    set k [dict get $chain_of $next]
    dict set chain_of $inst $k
    dict incr chain_length $k
    puts "eco: [$inst getName] on chain $k in front of [$next getName]"
}
dict for {k length} $chain_length {
    puts "scan chains: chain $k has $length flops"
}

# wires of the changed nets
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
puts "eco: wires of [destroy_changed_wires] changed nets removed"
global_route -end_incremental

# the edited database, before routing and repair
save_stage eco_edit
write_def $eco_dir/eco_edit.def
