source flow/settings.tcl

# one corner a session, as sign-off times them
set corner [setting CORNER slow]
set corners [list $corner]
set ::clock_tree_built 1
set_thread_count $thread_count
read_db [setting CLOCK_DB $pnr_dir/final.odb]
read_views
read_timing
set spef [setting SPEF ""]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# limits
array set sram_advance {slow {0.90 1.00} fast {0.31 1.00}}
set clock_balance 0.10
set sram_clock_pin A_CLK

set report [open [setting CLOCK_REPORT /dev/stdout] w]
set failed 0
proc judge {name value low high} {
    global report failed
    set ok [expr {$value >= $low && $value <= $high}]
    if {!$ok} {
        incr failed
    }
    puts $report [format "%-5s %-36s %8.3f ns  (%s to %s)" [expr {$ok ? "pass" : "FAIL"}] $name $value $low $high]
}

proc midpoint {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

puts $report "clocks at $corner, [expr {$spef eq "" ? "estimated" : "extracted"}] wires"

# register trees
foreach clock {core_clk ctl_clk} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] ni $macro_masters} {
            lappend times [midpoint $pin]
        }
    }
    if {![llength $times]} {
        error "clock report: $clock reaches no register"
    }
    set mean($clock) [mean_clock_arrival $clock]
    set times [lsort -real $times]
    puts $report [format "%-8s %6d registers, insertion %.3f ns (%.3f to %.3f), spread %.3f ns" $clock [llength $times] \
        $mean($clock) [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
judge "ctl_clk against core_clk" [expr {$mean(ctl_clk) - $mean(core_clk)}] -$clock_balance $clock_balance

# sram branch
set advances {}
foreach pin [get_pins -hierarchical */$sram_clock_pin] {
    if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
        set advance [expr {$mean(core_clk) - [midpoint $pin]}]
        lappend advances $advance
        judge "[get_full_name $pin] advance" $advance {*}$sram_advance($corner)
    }
}
if {![llength $advances]} {
    error "clock report: no macro clock pin $sram_clock_pin found"
}
set advances [lsort -real $advances]
puts $report [format "sram     %6d macros, advance %.3f to %.3f ns" [llength $advances] [lindex $advances 0] [lindex $advances end]]

report_clock_skew -corner $corner
close $report
if {$failed} {
    error "clock report: $failed limits missed at $corner"
}
