source flow/settings.tcl
source flow/stage_checks.tcl

set corner [setting CORNER slow]
set corners [list $corner]
set label [corner_label $corner]
set job [setting HANDOFF_JOB block]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set figures [setting FIGURES /dev/stdout]
set database [setting HANDOFF_DB $pnr_dir/8_eco.odb]
set spef [setting SPEF $handoff_dir/pjd_$label.spef]
set_thread_count $thread_count

# an unconstrained port reads as none
proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e30} {
        return none
    }
    format %.4f $value
}

proc write_figures {file instances} {
    set stream [open $file w]
    puts $stream "setup\t[number [worst_slack -max]]"
    puts $stream "hold\t[number [worst_slack -min]]"
    puts $stream "endpoints\t[sta::endpoint_count]"
    puts $stream "setup_violations\t[sta::endpoint_violation_count max]"
    puts $stream "hold_violations\t[sta::endpoint_violation_count min]"
    puts $stream "instances\t$instances"
    # an input that drives nothing counts as an endpoint only while its delay refers to a pin inside the block
    set inputs {}
    foreach vertex [sta::endpoints] {
        set pin [$vertex pin]
        if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
            lappend inputs [get_full_name $pin]
        }
    }
    puts $stream "input_endpoints\t[join [lsort $inputs] { }]"
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts $stream [join [list port [get_full_name $port] [get_property $port direction] \
            [number [get_property $port slack_max]] [number [get_property $port slack_min]]] \t]
    }
    close $stream
}

if {$job eq "block"} {
    # the routed block, with a mode's own or delivered constraints
    if {[setting CONSTRAINTS original] eq "delivered"} {
        set sdc_file $handoff_dir/pjd_[setting MODE func]_$label.sdc
    }
    set ::clock_tree_built 1
    read_db $database
    read_views
    read_spef $spef
    read_timing
    set fill 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr fill [string match "sg13g2_fill_*" [[$inst getMaster] getName]]
    }
    write_figures $figures [expr {[llength [get_cells *]] - $fill}]
} elseif {$job eq "netlist"} {
    # the delivered netlist and parasitics, linked against the restricted library and the macros
    read_views
    read_verilog $handoff_dir/pjd.v
    link_design pjd
    read_spef $spef
    read_sdc $handoff_dir/pjd_func_$label.sdc
    write_figures $figures [llength [get_cells *]]
} elseif {$job eq "model"} {
    # the block as a black box of its Liberty and abstract, in a wrapper with the same ports
    set stream [open $handoff_dir/pjd.v]
    set header [read $stream 200000]
    close $stream
    if {![regexp {module pjd \(([^;]*)\);(.*?)\n\s*(wire|sg13g2_|RM_)} $header -> ports declarations]} {
        error "handoff timing: no module pjd header in $handoff_dir/pjd.v"
    }
    set names [lmap name [split $ports ,] { string trim $name }]
    set connections [join [lmap name $names { string cat "    ." $name "(" $name ")" }] ",\n"]
    set wrapper [file dirname $figures]/pjd_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module pjd_wrapper ([join $names {, }]);[string trimright $declarations]\n"
    puts $stream "  pjd u_pjd (\n$connections\n  );\nendmodule"
    close $stream

    define_corners $corner
    read_liberty -corner $corner [lindex $libs($corner) 0]
    read_liberty -corner $corner $handoff_dir/pjd_$label.lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $handoff_dir/pjd.lef
    read_verilog $wrapper
    link_design pjd_wrapper
    read_sdc $handoff_dir/pjd_func_$label.sdc
    write_figures $figures [llength [get_cells *]]
} elseif {$job eq "drivers"} {
    # a model written with the driving cells of the delivered constraints, to show what leaving them out changes
    read_db $database
    read_views
    read_spef $spef
    read_sdc $handoff_dir/pjd_func_$label.sdc
    write_timing_model -library_name pjd_$label [file rootname $figures].lib
} elseif {$job eq "clocks"} {
    # earliest and latest clock pin of each clock as the model counts them, from an ideal edge at the port
    # without derates, and again with the drivers and derates of the delivered constraints, midway between
    # early and late as the clock report counts them
    read_db $database
    read_views
    read_spef $spef
    read_sdc $handoff_dir/work/pjd_func_${label}_model.sdc
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set stream [open $figures w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock $name -clock_pins]
        set early [lsort -real -index 0 [lmap pin $pins { list [get_property $pin arrival_min_rise] [get_full_name $pin] }]]
        set late [lsort -real -index 0 [lmap pin $pins { list [get_property $pin arrival_max_rise] [get_full_name $pin] }]]
        puts $stream [join [list clock $name earliest [format %.4f [lindex $early 0 0]] [lindex $early 0 1]] \t]
        puts $stream [join [list clock $name latest [format %.4f [lindex $late end 0]] [lindex $late end 1]] \t]
    }

    set constraints [open $handoff_dir/pjd_func_$label.sdc]
    foreach line [split [read $constraints] \n] {
        if {[regexp {^(set_driving_cell|set_timing_derate) } $line]} {
            eval $line
        }
    }
    close $constraints
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock $name -clock_pins]
        set middle [lsort -real -index 0 [lmap pin $pins {
            list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] [get_full_name $pin]
        }]]
        puts $stream [join [list clock $name driven_earliest [format %.4f [lindex $middle 0 0]] [lindex $middle 0 1]] \t]
        puts $stream [join [list clock $name driven_latest [format %.4f [lindex $middle end 0]] [lindex $middle end 1]] \t]
    }
    close $stream
} else {
    error "handoff timing: unknown job $job"
}
