source flow/settings.tcl
source flow/stage_checks.tcl
source flow/clock_trim.tcl
open_stage 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_case_analysis [get_ports {scan_en test_mode}]

# sram clock pins
# the macros come off their clock net here, so that the register tree is built and balanced without them,
# and a macro behind a clock gate gets a copy of that gate of its own, which the early branch then clocks
set sram_source [[$block findBTerm core_clk] getNet]
set sram_source_name [$sram_source getName]
set sram_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq $sram_source} {
        lappend sram_sinks $iterm
        $iterm disconnect
        continue
    }
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ni $clock_gate_cells
            || [[$gate findITerm $gate_clock_pin] getNet] ne $sram_source} {
        error "cts: [$inst getName]/$sram_clock_pin is neither on $sram_source_name nor behind a clock gate on it"
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_sram]
    foreach other [$gate getITerms] {
        set term [[$other getMTerm] getName]
        if {[$other isInputSignal] && $term ne $gate_clock_pin} {
            [$copy findITerm $term] connect [$other getNet]
        }
    }
    $iterm disconnect
    set gated [odb::dbNet_create $block [$copy getName]_clk]
    [$copy findITerm $gate_output_pin] connect $gated
    $iterm connect $gated
    lassign [$iterm getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend sram_sinks [$copy findITerm $gate_clock_pin]
    puts "cts: [$inst getName] clocked by [$copy getName], a copy of [$gate getName]"
}
set sram_pins [lmap iterm $sram_sinks { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
global_connect
detailed_placement
puts "cts: [llength $sram_pins] macro clock sinks taken off $sram_source_name"

# register trees
# clusters of 8 hold the kit's fanout limit at the leaves, and the builder keeps it at the root too; a
# buffer distance of 160 um made the tree 26 levels deep instead of 9, so none is given
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set cluster_size 8
# a cluster may span at most 100 um: without a bound one leaf of four registers reached 420 um from its
# buffer in rt-12 (329 ps of clock slew at the typical corner, 0.78 ns of skew at a port register)
set cluster_diameter 100
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# sram branch
# one tap on the clock source feeds a tree of its own for the macros
set sram_source [$block findNet $sram_source_name]
set root [[lindex [$sram_source getITerms] 0] getInst]
set tap_location [lmap value [$root getLocation] { expr {double($value) / $dbu} }]
foreach iterm $sram_sinks {
    $iterm connect $sram_source
}
set tap [insert_buffer -buffer_cell $root_buffer -load_pins [get_pins $sram_pins] \
    -buffer_name sram_clk_tap -net_name sram_clk -location $tap_location]
set tap_name [get_full_name $tap]
set sram_net [[[$block findInst $tap_name] findITerm X] getNet]
clock_tree_synthesis -clk_nets [$sram_net getName] -buf_list $tree_buffers -root_buf $root_buffer \
    -sink_clustering_size $cluster_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# advances and balance
trim_clocks

# port budgets against the built tree
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast

# timing repair at both corners
repair_design
repair_setup_hold

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_cts
write_stage_checks [stage_reports 5_cts]
