source flow/settings.tcl
source flow/stage_checks.tcl
set ::clock_tree_built 1
open_stage 6_route
unset_case_analysis [get_ports {scan_en test_mode}]
set reports [stage_reports 7_final]

# fill
# plain fill cells only, since the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# antennas
check_antennas -report_file $reports/antenna.rpt
report_footer $reports/antenna.rpt 1 design

# final views
save_stage final
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v

# routed timing
read_parasitics $pnr_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage_checks $reports 1
