# clocks
# both ports carry the tester clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# while shifting, scan multiplexers select the chain, clock gates are open and reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# reset inputs
# the tester holds both resets inactive while it shifts, so the bypassed resets are static here
set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n}]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# axi4 read and write masters, 30% of the period like every port
set core_outside [at_mean_arrival core_clk]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 12.0 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 12.0 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# axi4-lite slave and interrupt
set ctl_outside [at_mean_arrival ctl_clk]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$ctl_outside -max 12.0 $axil_inputs
set_input_delay {*}$ctl_outside -min 0.0 $axil_inputs
set_output_delay {*}$ctl_outside -max 12.0 $axil_outputs
set_output_delay {*}$ctl_outside -min 0.0 $axil_outputs

# scan chains
# chain 0 starts on the ctl_clk registers, so scan_in[0] belongs to ctl_clk
set_input_delay {*}$ctl_outside -max 12.0 [get_ports {scan_in[0]}]
set_input_delay {*}$ctl_outside -min 0.0 [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 12.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
