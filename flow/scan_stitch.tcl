set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap]

# scan flops by clock
set domain {}
foreach clock {ctl_clk core_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops {ctl_clk {} core_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {![dict exists $domain [$inst getName]]} {
        error "scan chains: [$inst getName] is on neither clock"
    }
    lassign [$inst getLocation] x y
    dict lappend flops [dict get $domain [$inst getName]] [list $inst $x $y]
}
set total [expr {[llength [dict get $flops ctl_clk]] + [llength [dict get $flops core_clk]]}]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
set ctl_count [llength [dict get $flops ctl_clk]]
if {$ctl_count > $length} {
    error "scan chains: $ctl_count ctl_clk flops do not fit into one chain of $length"
}

# order within a strip, band by band
proc serpentine {flops direction band} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach key $order {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set eastward [expr {!$eastward}]
    }
    return $result
}

# chains
set band [expr {round($scan_band_height * $dbu)}]
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set start 0
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set size [expr {$k == 0 ? $length - $ctl_count : $length}]
    set strip [lrange $core_flops $start [expr {$start + $size - 1}]]
    incr start $size
    if {$k == 0} {
        # the ctl_clk flops first, then down the west strip
        set chain [concat [serpentine [dict get $flops ctl_clk] up $band] [serpentine $strip down $band]]
    } else {
        # up the west half and down the east half, so that the chain starts and ends near the south edge
        set half [expr {[llength $strip] / 2}]
        set chain [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] up $band] \
            [serpentine [lrange $strip $half end] down $band]]
    }
    lappend chains [lmap flop $chain { lindex $flop 0 }]
}

# chain ends
# a chain must not end on a synchronizer stage, which a new path to scan_out would turn into a
# crossing, so such a flop is moved back past the nearest one that may end the chain
proc may_end {inst domain} {
    set clock [dict get $domain [$inst getName]]
    set d_net [[$inst findITerm D] getNet]
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$d_net eq "NULL" || [llength [$d_net getBTerms]] > 0 || [$d_net getSigType] in {POWER GROUND}} {
        return 0
    }
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    if {$reset_net ne "NULL" && [llength [$reset_net getBTerms]] > 0} {
        return 0
    }
    set pin [get_pins -of_objects [get_cells [sta::db_to_sta_inst $inst]] -filter "lib_pin_name == D"]
    foreach source [get_fanin -to $pin -startpoints_only -only_cells] {
        set name [[sta::sta_to_db_inst $source] getName]
        if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
            return 0
        }
    }
    return 1
}
set chains [lmap chain $chains {
    set index [expr {[llength $chain] - 1}]
    while {$index >= 0 && ![may_end [lindex $chain $index] $domain]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan chains: no flop may end a chain"
    }
    concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

# stitching
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$iterm getNet]
}
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan chains: no port scan_in\[$k\] or scan_out\[$k\]"
    }
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$k\]"]
    }
    set net [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # the port was tied low or fed through until now, and a cell left driving nothing goes
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[regexp {tielo|tiehi|buf|inv} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan chains: chain $k has [llength $chain] flops, from [[lindex $chain 0] getName]\
        to [[lindex $chain end] getName]"
}
