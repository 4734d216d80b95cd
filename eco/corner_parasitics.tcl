# each corner on the hand-off's extraction, maximum RC at slow and minimum RC at fast
# the hand-off's own script extracts in a session of its own, because the cut resistances that it sets on the
# technology would otherwise stay in this database and in the flow's extraction; the capacitance factors are
# read from the hand-off's makefile, so that the two cannot drift apart
proc read_corner_parasitics {database dir} {
    global corners thread_count
    set stream [open flow/flow_back.mk]
    set text [read $stream]
    close $stream
    if {![regexp -line {^HANDOFF_CAP_SCALE\s*:?=\s*(.+)$} $text -> factors]} {
        error "eco: no HANDOFF_CAP_SCALE in flow/flow_back.mk"
    }
    file mkdir $dir
    set command [list env HANDOFF_DB=$database HANDOFF_DIR=$dir CAP_SCALE=[string map {= " "} [string trim $factors]] \
        [info nameofexecutable] -exit -no_init -threads $thread_count -log $dir/spef.log flow/handoff_spef.tcl]
    if {[catch {exec {*}$command >& /dev/null}]} {
        error "eco: extraction of $database for the corners failed, see $dir/spef.log"
    }
    file delete -force $dir/work
    foreach corner $corners {
        set spef $dir/pjd_[corner_label $corner].spef
        read_spef -corner $corner $spef
        puts "eco: $corner corner on $spef"
    }
}
