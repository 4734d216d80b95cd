source flow/settings.tcl
source flow/stage_checks.tcl

# one corner a session, since every reference pin has its own latency at each corner
set corner [setting CORNER slow]
set corners [list $corner]
set label [corner_label $corner]
set mode [setting MODE func]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set work_dir $handoff_dir/work
file mkdir $work_dir
set ::clock_tree_built 1
set_thread_count $thread_count
read_db $pnr_dir/8_eco.odb
read_views
# wires ahead of the constraints, so that the port budgets follow the extracted tree
read_spef $pnr_dir/8_eco.spef
read_timing
report_worst_slack -max
report_worst_slack -min

set raw $work_dir/pjd_${mode}_$label.raw.sdc
write_sdc -digits 6 $raw
set stream [open $raw]
set lines [split [read $stream] \n]
close $stream

# clock edges
set edges {}
foreach line $lines {
    if {[regexp {^create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})?} $line -> name period rise fall]} {
        if {$rise eq ""} {
            set rise 0.0
            set fall [expr {$period / 2.0}]
        }
        dict set edges $name [list $rise $fall]
    }
}

# port delays from the clock arrival at their reference pin
# an input's -max and an output's -min count from the late arrival and the others from the early one,
# which is how the timer takes a reference pin
set resolved {}
set references {}
foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line \
            -> command delay before pin_name after]} {
        if {[string match "*-reference_pin*" $line]} {
            error "handoff sdc: reference pin in a line that is not read: $line"
        }
        lappend resolved $line
        continue
    }
    set options "$before $after"
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
        error "handoff sdc: no clock in $line"
    }
    set side [expr {[string match "* -max *" " $options "] ? "max" : [string match "* -min *" " $options "] ? "min" : ""}]
    if {$side eq ""} {
        error "handoff sdc: neither -min nor -max in $line"
    }
    set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
    set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_[expr {$late ? "max" : "min"}]_$edge]
    set latency [expr {$arrival - [lindex [dict get $edges $clock] [expr {$edge eq "fall"}]]}]
    set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    dict set references [list $clock $pin_name] \
        [list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]]
    lappend resolved [format "%s %.6f %s%s" $command $value [string trimright $before] $after]
}
if {![dict size $references]} {
    error "handoff sdc: no port delay with a reference pin in $sdc_file"
}

set delivered $handoff_dir/pjd_${mode}_$label.sdc
set stream [open $delivered w]
puts $stream "# $mode mode at $label, from $sdc_file on the routed block with propagated clocks"
dict for {reference times} $references {
    lassign $reference clock pin_name
    lassign $times early late
    puts $stream [format "# %s budgets count from %s, %.4f ns early and %.4f ns late" $clock $pin_name $early $late]
}
puts $stream [join $resolved \n]
close $stream
puts "handoff sdc: [llength [lsearch -all -regexp $resolved {^set_(input|output)_delay}]] port delays written to $delivered"
