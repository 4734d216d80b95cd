# the macros' read data arrive 6.4 ns after their clock, and their inputs need up to 1.05 ns of hold at the
# slow corner, so their clock pins run 0.9 to 1.0 ns ahead of the mean register arrival there
set sram_clock_pin A_CLK
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gate_clock_pin CLK
set gate_output_pin GCLK
set sram_advance_min 0.90
set sram_advance_max 1.00
set sram_advance_aim 0.95
set sram_advance_margin 0.02
set balance_tolerance 0.05
set pad_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set timing_corner slow
# refreshes the wire parasitics after an edit; empty where extracted ones are read and new nets are short
set clock_estimate {estimate_parasitics -placement}

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock trim: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# {pin advance} of every macro clock pin against the mean register arrival
proc sram_advances {{core ""}} {
    global sram_clock_pin timing_corner
    if {$core eq ""} {
        set core [mean_clock_arrival core_clk $timing_corner]
    }
    set advances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [$inst getName]/$sram_clock_pin
            dict set advances $pin [expr {$core - [pin_arrival $pin $timing_corner]}]
        }
    }
    return $advances
}

proc least_advance {} {
    lindex [lsort -real [dict values [sram_advances]]] 0
}

# the tap, its tree and gate copies down to the macros, and every pad
proc clock_trim_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set queue {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(core_clk|ctl_clk|sram_clk)_pad[0-9]} $name]} {
            lappend cells $name [[[$inst findITerm X] getNet] getName]
        } elseif {[regexp {^sram_clk_tap[0-9]*$} $name]} {
            lappend queue $name
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue name]
        lappend cells $name
        foreach output [[$block findInst $name] getITerms] {
            if {![$output isOutputSignal]} {
                continue
            }
            lappend cells [[$output getNet] getName]
            foreach iterm [[$output getNet] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
                    lappend queue [$inst getName]
                }
            }
        }
    }
    return $cells
}

# a buffer beside the first of the loads, sized to bring the measure nearest to zero, or none where no
# size does better, which gives 0
proc pad_clock {loads name measure} {
    global pad_buffers clock_estimate
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    regexp {^(.*)/([^/]+)$} [lindex $loads 0] -> first pin
    lassign [[[$block findInst $first] findITerm $pin] getAvgXY] found x y
    set before [expr {abs([uplevel #0 $measure])}]
    set inst [insert_buffer -buffer_cell [lindex $pad_buffers 0] -load_pins [get_pins $loads] \
        -buffer_name $name -net_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set inst_name [get_full_name $inst]
    set best ""
    foreach cell $pad_buffers {
        replace_cell $inst $cell
        {*}$clock_estimate
        set error [expr {abs([uplevel #0 $measure])}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $cell $error]
        }
    }
    if {[lindex $best 1] >= $before} {
        set pad [get_cells $inst_name]
        if {[llength $pad] != 1} {
            error "clock trim: pad $inst_name not found"
        }
        remove_buffers $pad
        {*}$clock_estimate
        puts "clock trim: no pad ahead of [lindex $loads 0] does better"
        return 0
    }
    replace_cell $inst [lindex $best 0]
    {*}$clock_estimate
    puts "clock trim: $inst_name ([lindex $best 0]) ahead of [llength $loads] pins"
    return 1
}

# loads on a clock port's net, apart from the macro branch or with it alone
proc root_loads {port {branch 0}} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
        if {[regexp {^sram_clk_(tap|pad)[0-9]*/} [get_full_name $pin]] == $branch} {
            lappend loads [get_full_name $pin]
        }
    }
    return $loads
}

# buffers of the macro branch from the pin back to its tap, which itself stays as the tree built it,
# through gate copies
proc branch_path {pin} {
    global clock_gate_cells gate_clock_pin
    set block [ord::get_db_block]
    regexp {^(.*)/([^/]+)$} $pin -> name term
    set iterm [[$block findInst $name] findITerm $term]
    set path {}
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [llength $path] > 20} {
            error "clock trim: no way from $pin back to the tap"
        }
        set name [$driver getName]
        if {[regexp {^sram_clk_tap[0-9]*$} $name]} {
            break
        }
        if {[[$driver getMaster] getName] in $clock_gate_cells} {
            set iterm [$driver findITerm $gate_clock_pin]
            continue
        }
        lappend path $name
        foreach other [$driver getITerms] {
            if {[$other isInputSignal]} {
                set iterm $other
            }
        }
    }
    return $path
}

proc worst_advance_error {core} {
    global sram_advance_aim
    set worst {0.0 ""}
    dict for {pin advance} [sram_advances $core] {
        if {abs($advance - $sram_advance_aim) > [lindex $worst 0]} {
            set worst [list [expr {abs($advance - $sram_advance_aim)}] $pin]
        }
    }
    return $worst
}

# buffers of the macro branch resized, one at a time, while the worst macro comes nearer to the aim
proc size_branch {} {
    global tree_sizes sram_advance_margin timing_corner clock_estimate
    set core [mean_clock_arrival core_clk $timing_corner]
    set changes 0
    for {set step 0} {$step < 20} {incr step} {
        lassign [worst_advance_error $core] error pin
        if {$error <= $sram_advance_margin} {
            break
        }
        set best [list $error "" ""]
        foreach name [branch_path $pin] {
            set inst [get_cells $name]
            set master [get_property $inst ref_name]
            foreach cell $tree_sizes {
                if {$cell eq $master} {
                    continue
                }
                replace_cell $inst $cell
                {*}$clock_estimate
                set trial [lindex [worst_advance_error $core] 0]
                if {$trial < [lindex $best 0]} {
                    set best [list $trial $name $cell]
                }
            }
            replace_cell $inst $master
            {*}$clock_estimate
        }
        lassign $best trial name cell
        if {$name eq ""} {
            break
        }
        replace_cell [get_cells $name] $cell
        {*}$clock_estimate
        puts [format "clock trim: %s to %s, worst macro %.3f ns off the aim" $name $cell $trial]
        incr changes
    }
    return $changes
}

proc core_means {} {
    set means {}
    foreach corner $::corners {
        dict set means $corner [mean_clock_arrival core_clk $corner]
    }
    return $means
}

# ctl_clk against core_clk, averaged over the corners, since the pads scale with their cells alone and
# the register trees with their wires too
proc clock_offset {core} {
    set total 0.0
    dict for {corner mean} $core {
        set total [expr {$total + [mean_clock_arrival ctl_clk $corner] - $mean}]
    }
    expr {$total / [dict size $core]}
}

# pads at the roots, then the macro branch sized; gives the count of changes
proc trim_clocks {} {
    global timing_corner sram_advance_min sram_advance_max sram_advance_margin balance_tolerance
    set cells [clock_trim_cells]
    if {[llength $cells]} {
        unset_dont_touch $cells
    }
    set changes 0
    for {set step 0} {$step < 40} {incr step} {
        set core [core_means]
        set offset [clock_offset $core]
        set advances [lsort -real [dict values [sram_advances [dict get $core $timing_corner]]]]
        set least [lindex $advances 0]
        set most [lindex $advances end]
        puts [format "clock trim: core_clk %.3f ns, ctl_clk %+.3f ns from it, sram advance %.3f to %.3f ns at %s" \
            [dict get $core $timing_corner] $offset $least $most $timing_corner]
        # pads at the roots move every macro alike, so they are left out where the macros spread over more
        # than twice the window, since the branch itself is then at fault and pads would only delay the registers
        set spread_fits [expr {$most - $least < 2 * ($sram_advance_max - $sram_advance_min)}]
        if {!$spread_fits && $step == 0} {
            puts [format "clock trim: the macros spread over %.3f ns, no pads for them" [expr {$most - $least}]]
        }
        if {$spread_fits && $least < $sram_advance_min + $sram_advance_margin} {
            set aim [expr {$sram_advance_min + 2 * $sram_advance_margin}]
            set added [pad_clock [root_loads core_clk] core_clk_pad "expr {\[least_advance\] - $aim}"]
        } elseif {$spread_fits && $least > $sram_advance_max - $sram_advance_margin} {
            set aim [expr {$sram_advance_max - 2 * $sram_advance_margin}]
            set added [pad_clock [root_loads core_clk 1] sram_clk_pad "expr {\[least_advance\] - $aim}"]
        } elseif {$offset < -$balance_tolerance} {
            set added [pad_clock [root_loads ctl_clk] ctl_clk_pad [list clock_offset $core]]
        } elseif {$offset > $balance_tolerance} {
            set added [pad_clock [root_loads core_clk] core_clk_pad {clock_offset [core_means]}]
        } else {
            break
        }
        if {!$added} {
            break
        }
        incr changes
    }
    incr changes [size_branch]
    set_dont_touch [clock_trim_cells]
    return $changes
}

# the macros' inputs get 0.1 ns more hold margin than the rest, as a clock uncertainty on their clock
# pins while hold is repaired, on top of the constraints' own 0.05 ns
set setup_margin 0.0
set hold_margin 0.03
set sram_hold_margin 0.10
proc repair_setup_hold {} {
    global setup_margin hold_margin sram_hold_margin sram_clock_pin
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst getName]/$sram_clock_pin
        }
    }
    repair_timing -setup -setup_margin $setup_margin
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins $pins]
    repair_timing -hold -hold_margin $hold_margin
    unset_clock_uncertainty -hold [get_pins $pins]
}
