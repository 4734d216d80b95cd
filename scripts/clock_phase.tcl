source flow/settings.tcl

# one corner a session, as sign-off times them
set corner [setting CORNER slow]
set corners [list $corner]
set ::clock_tree_built 1
set_thread_count $thread_count
read_db [setting CLOCK_DB $pnr_dir/8_eco.odb]
read_views
read_timing
set spef [setting SPEF ""]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set report [open [setting PHASE_REPORT /dev/stdout] w]
puts $report "phase between ctl_clk and core_clk at $corner, [file tail $sdc_file], [expr {$spef eq "" ? "estimated" : "extracted"}] wires"

# worst slack of the register paths from one clock to the other
proc crossing {from to delay} {
    set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [get_clocks $to] \
        -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "clock phase: no path from $from to $to"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc crossings {} {
    set slacks {}
    foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
        foreach {delay check} {max setup min hold} {
            dict set slacks $from,$check [crossing $from $to $delay]
        }
    }
    return $slacks
}

set slacks [crossings]
foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
    foreach check {setup hold} {
        lassign [dict get $slacks $from,$check] slack start end
        puts $report [format "%-8s to %-8s %-5s %+8.3f ns  %s -> %s" $from $to $check $slack $start $end]
    }
}

# a late ctl_clk delays the capture of core_clk data and the launch of ctl_clk data
set late [expr {min([lindex [dict get $slacks core_clk,hold] 0], [lindex [dict get $slacks ctl_clk,setup] 0])}]
set early [expr {min([lindex [dict get $slacks core_clk,setup] 0], [lindex [dict get $slacks ctl_clk,hold] 0])}]
puts $report [format "ctl_clk may arrive %.3f ns late or %.3f ns early against core_clk" $late $early]

# cross-check with ctl_clk moved by each bound, where the limiting slack must come to zero
foreach shift [list $late [expr {-$early}]] {
    set_clock_latency -source $shift [get_clocks ctl_clk]
    set moved [crossings]
    set worst [tcl::mathfunc::min {*}[lmap key [dict keys $moved] { lindex [dict get $moved $key] 0 }]]
    set worst [expr {round($worst * 1e6) / 1e6}]
    puts $report [format "ctl_clk moved by %+.3f ns: worst crossing slack %+.3f ns" $shift $worst]
}
set_clock_latency -source 0 [get_clocks ctl_clk]

close $report
