source flow/settings.tcl
source flow/stage_checks.tcl
# one corner a session, since a timing model written with several corners loaded takes the slow delays
set corner [setting CORNER slow]
set corners [list $corner]
set label [corner_label $corner]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set_thread_count $thread_count
read_db [setting HANDOFF_DB $pnr_dir/8_eco.odb]
read_views
read_spef [setting SPEF $handoff_dir/pjd_$label.spef]

# model constraints
# the delivered constraints without their driving cells, so that every arc counts from the pin, where the
# chip's own driver takes over
set stream [open $handoff_dir/pjd_func_$label.sdc]
set lines [split [read $stream] \n]
close $stream
set model_sdc $handoff_dir/work/pjd_func_${label}_model.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $stream
read_sdc $model_sdc

write_timing_model -library_name pjd_$label $handoff_dir/pjd_$label.lib

# abstract
# every layer that the block uses is blocked over the whole die, so the chip crosses it on TopMetal2 only
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/pjd.lef
}
