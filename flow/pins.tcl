set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_width / 2}]

# west edge opens above the west shelf
set west_left {}
set west_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$west_left eq "" || [$box xMin] < $west_left} {
        set west_left [$box xMin]
        set west_top [$box yMax]
    } elseif {[$box xMin] == $west_left} {
        set west_top [expr {max($west_top, [$box yMax])}]
    }
}
set west_top [expr {$west_top / double($dbu) + $macro_halo}]

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

# axi4 masters on the north edge
set_io_pin_constraint -pin_names [ports_like {m_axi_ar* m_axi_r*}] \
    -region top:$pin_corner_avoidance-$middle
set_io_pin_constraint -pin_names [ports_like {m_axi_aw* m_axi_w* m_axi_b*}] \
    -region top:$middle-[expr {$die_width - $pin_corner_avoidance}]

# control side on the west edge
set_io_pin_constraint -pin_names [ports_like {s_axil_* irq ctl_clk ctl_rst_n}] \
    -region left:$west_top-[expr {$die_height - $pin_corner_avoidance}]

# core clock, reset and test ports at the middle of the south edge
set_io_pin_constraint -pin_names [ports_like {core_clk core_rst_n}] \
    -region bottom:[expr {$middle - 15}]-[expr {$middle + 15}]
set_io_pin_constraint -pin_names [ports_like {scan_in* scan_en}] \
    -region bottom:[expr {$middle - $south_pin_span}]-[expr {$middle - 20}]
set_io_pin_constraint -pin_names [ports_like {scan_out* test_mode}] \
    -region bottom:[expr {$middle + 20}]-[expr {$middle + $south_pin_span}]
