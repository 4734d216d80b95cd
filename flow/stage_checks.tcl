proc stage_reports {stage} {
    global pnr_dir
    set dir $pnr_dir/reports/$stage
    file delete -force $dir
    file mkdir $dir
    return $dir
}

# corner names as the libraries end, which the sign-off items use
proc corner_label {corner} {
    global libs
    if {![regexp {_((slow|fast|typ)_[^/]+)\.lib$} [lindex $libs($corner) 0] -> label]} {
        error "stage checks: no corner name in [lindex $libs($corner) 0]"
    }
    return $label
}

proc report_footer {file count what} {
    set stream [open $file a]
    puts $stream "checked $count $what"
    close $stream
}

# each file ends on a line 'checked N ...', so that the gate can tell a finished report from a broken one
proc write_stage_checks {dir {routed 0}} {
    global corners
    set block [ord::get_db_block]

    # slack
    set file $dir/slack.rpt
    close [open $file w]
    foreach corner $corners {
        set label [corner_label $corner]
        set stream [open $file a]
        puts $stream "== setup func $label"
        close $stream
        report_check_types -max_delay -recovery -corner $corner -format slack_only -digits 4 >> $file
        set stream [open $file a]
        puts $stream "== hold func $label"
        close $stream
        report_check_types -min_delay -removal -corner $corner -format slack_only -digits 4 >> $file
    }
    report_footer $file [llength $corners] corners

    # constraints
    # an input that drives nothing, and a pin that only a set_max_delay bounds, are no unconstrained
    # endpoint for sign-off, so they are listed apart and not counted
    set file $dir/unconstrained.rpt
    set raw $dir/unconstrained_raw.rpt
    check_setup -unconstrained_endpoints -verbose > $raw
    set kept {}
    set excused {}
    set stream [open $raw]
    foreach line [split [read $stream] \n] {
        if {![string match "  *" $line] || [string trim $line] eq ""} {
            continue
        }
        set name [string trim $line]
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input"
                && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            lappend excused "$name\tinput drives nothing"
            continue
        }
        set pin [get_pins -quiet $name]
        set text ""
        if {$pin ne ""} {
            with_output_to_variable text { report_checks -to $pin -path_delay max -format end }
        }
        if {[string match "*group path delay*" $text]} {
            lappend excused "$name\tbounded by set_max_delay"
            continue
        }
        lappend kept $name
    }
    close $stream
    set stream [open $file w]
    if {[llength $kept] > 0} {
        puts $stream "Warning: There [expr {[llength $kept] == 1 ? "is" : "are"}] [llength $kept] unconstrained endpoint[expr {[llength $kept] == 1 ? "" : "s"}]."
        foreach name $kept {
            puts $stream "  $name"
        }
    }
    foreach item $excused {
        puts $stream "excused\t$item"
    }
    close $stream
    report_footer $file 1 design

    # macros
    set file $dir/macros.rpt
    set stream [open $file w]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            puts $stream "$name\tnot placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts $stream "$name\toutside the die"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            puts $stream "$name\toff the manufacturing grid at $x $y"
        }
        foreach other $macros {
            set next [$other getBBox]
            if {[string compare $name [$other getName]] < 0 && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                    && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                puts $stream "$name\toverlaps [$other getName]"
            }
        }
    }
    close $stream
    report_footer $file [llength $macros] macros

    # supply pins
    set file $dir/supply.rpt
    set stream [open $file w]
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                puts $stream "[$inst getName]/[[$iterm getMTerm] getName]\tunconnected"
            }
        }
    }
    close $stream
    report_footer $file $count "supply pins"

    # signal wires
    if {$routed} {
        set file $dir/wiring.rpt
        set stream [open $file w]
        set count 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            incr count
            if {[$net getWire] eq "NULL"} {
                puts $stream "[$net getName]\tunrouted"
            }
        }
        close $stream
        report_footer $file $count nets
    }
}

# parasitics of the routed wires, one extraction read for both corners
set rcx_rules [setting RCX_RULES [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/rcx_patterns.rules]

proc read_parasitics {spef} {
    global rcx_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
}
