# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name ctl_clk -period 16.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# held low in this mode and high in shift mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# axi4 read and write masters
set core_outside [at_mean_arrival core_clk]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 4.0 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 4.0 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# axi4-lite slave and interrupt
set ctl_outside [at_mean_arrival ctl_clk]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$ctl_outside -max 6.4 $axil_inputs
set_input_delay {*}$ctl_outside -min 0.0 $axil_inputs
set_output_delay {*}$ctl_outside -max 6.4 $axil_outputs
set_output_delay {*}$ctl_outside -min 0.0 $axil_outputs
set_output_delay {*}$ctl_outside -max 3.2 [get_ports irq]
set_output_delay {*}$ctl_outside -min 0.0 [get_ports irq]

# scan ports, 30% of the period
# chain 0 starts on the ctl_clk registers, so scan_in[0] belongs to ctl_clk
set_input_delay {*}$ctl_outside -max 4.8 [get_ports {scan_in[0]}]
set_input_delay {*}$ctl_outside -min 0.0 [get_ports {scan_in[0]}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 2.4 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 2.4 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# reset inputs
set resets [get_ports {core_rst_n ctl_rst_n}]
# both resets are asynchronous and, with test_mode low, reach only the first stage of their own
# synchronizer, so the path from the pin is bounded to one core_clk period without clock latency
set_max_delay -ignore_clock_latency 8.0 -from $resets
# the pins change at any time, and a change inside the hold window is resolved by the synchronizer
# a cycle later, so hold is not checked
set_false_path -hold -from $resets
