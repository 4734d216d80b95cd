# arguments, as key value pairs
foreach {key value} $argv {
    set arg($key) $value
}
foreach key {top out lib_dir tech_lef files threads} {
    if {![info exists arg($key)] || $arg($key) eq ""} {
        error "synth.tcl: no value for $key"
    }
}
foreach key {macro_libs macro_lefs include sdc sdc_dir} {
    if {![info exists arg($key)]} {
        set arg($key) {}
    }
}
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

# libraries
# the first library sets the units, so the macros' views come last
read_liberty $arg(lib_dir)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $arg(macro_libs) {
    read_liberty $lib
}
# without the technology LEF the estimate falls back on the wire-load model
read_lef $arg(tech_lef) $arg(lib_dir)/sg13g2_stdcell.lef {*}$arg(macro_lefs)

set stream [open $arg(lib_dir)/dont_use.txt]
set dont_use [split [string trim [read $stream]] \n]
close $stream
set_dont_use $dont_use
# the clock gates stay barred for the router, but synthesis places them
unset_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}

# sources
set options {}
foreach dir $arg(include) {
    lappend options -include $dir
}
read_rtl -top $arg(top) {*}$options {*}$arg(files)

# registers
# registers keep their rtl names, bits and polarity so that the equivalence
# checks can pair every flip-flop with its source register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gating
set_clock_gating -cells sg13g2_slgcp_1

# constraints
if {[llength $arg(sdc)] == 0} {
    flow_warning "no constraints: the netlist is built for area, without clock gates"
}
foreach sdc $arg(sdc) {
    if {$arg(sdc_dir) ne ""} {
        read_sdc -read_dir $arg(sdc_dir) $sdc
    } else {
        read_sdc $sdc
    }
}

# instantiated clock gates
# an always-enabled gate would otherwise be removed; the query warns (SDC-002)
# that registers have no cell yet, which cannot hide a clock gate
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_*lgcp_1}]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "instantiated clock gates kept: [llength $gates]"

synthesize -stages $out/stages

# reports
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_check_types -violators > $out/checks.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv
write_hints $out/stages

write_netlist $out/$arg(top).v
