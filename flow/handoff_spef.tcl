source flow/settings.tcl
source flow/stage_checks.tcl
set handoff_dir [setting HANDOFF_DIR build/handoff]
set database [setting HANDOFF_DB $pnr_dir/8_eco.odb]
set rules [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cap_scale [setting CAP_SCALE ""]
set_thread_count $thread_count
file mkdir $handoff_dir/work

# extraction with sign-off's rules and cut resistances
read_db $database
set tech [ord::get_db_tech]
foreach {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "handoff spef: no layer $name in $database"
    }
    $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $handoff_dir/work/pjd_nominal.spef
write_spef $nominal

# one file a corner, the nominal one with its capacitance unit scaled
foreach corner $corners {
    if {![dict exists $cap_scale $corner]} {
        error "handoff spef: no capacitance factor for the $corner corner in CAP_SCALE"
    }
    set spef $handoff_dir/pjd_[corner_label $corner].spef
    set source [open $nominal]
    set target [open $spef w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    set unit ""
    while {[gets $source line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
            set value [format %g [expr {$value * [dict get $cap_scale $corner]}]]
            puts $target "*C_UNIT $value $unit"
            break
        }
        puts $target $line
    }
    if {$unit eq ""} {
        error "handoff spef: no C_UNIT in the header of $nominal"
    }
    fcopy $source $target
    close $source
    close $target
    puts "handoff spef: $spef written with C_UNIT $value $unit"
}
