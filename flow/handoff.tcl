source flow/settings.tcl
source flow/stage_checks.tcl
# one corner a session, since a timing model written with several corners loaded takes the slow delays
set corners [list [setting CORNER slow]]
set corner [lindex $corners 0]
set handoff_dir [setting HANDOFF_DIR build/handoff]
file mkdir $handoff_dir
set_thread_count $thread_count
read_db $pnr_dir/8_eco.odb
read_views
set ::clock_tree_built 1
read_timing
read_spef $pnr_dir/8_eco.spef

write_timing_model -library_name pjd_[corner_label $corner] $handoff_dir/pjd_[corner_label $corner].lib
if {$corner eq "slow"} {
    write_abstract_lef $handoff_dir/pjd.lef
}
