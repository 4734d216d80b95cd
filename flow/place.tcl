source flow/settings.tcl
open_stage 3_pdn
# test inputs are left free here, so that shift paths are timed and repaired at the functional period
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# tie cells
# every tied SRAM pin gets a tie cell of its own beside it, so that tie nets stay inside the channels
repair_tie_fanout -separation 1.0

# first placement
global_placement -skip_io -density $place_density

# sram read registers and tie cells
source flow/sram_registers.tcl

# pins, placed again by connectivity unless they are frozen
if {$frozen_pins eq ""} {
    source flow/pins.tcl
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_avoidance
}

# scan chains
source flow/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# repair
estimate_parasitics -placement
buffer_ports
repair_design
report_worst_slack -max
report_tns

# legal placement
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_place
write_def $pnr_dir/4_place.def
