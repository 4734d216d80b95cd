# design
set top pjd
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set pnr_dir [setting PNR_DIR build/pnr]
set netlist [setting NETLIST build/synth/pjd.v]
set sdc_file [setting SDC_FILE constraints/pjd_func.sdc]

# views
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set lib_dir [setting LIB_DIR build/lib]
set tech_lef [setting TECH_LEF [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set cell_lef $lib_dir/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]
set corners {slow fast}
set libs(slow) [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
set libs(fast) [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend libs(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend libs(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set dont_use_file $lib_dir/dont_use.txt

# floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_utilization [setting CORE_UTILIZATION 0.66]
set aspect_ratio 1.5
set scan_flop_extra_um2 15.0
# die margins, whole numbers of sites and rows, so that tracks and rows stay in step
set core_margin_x 3.84
set core_margin_y 3.78
set die_area_limit_um2 6.95e6
# the outline of release 1.0 stays, so that the block keeps its place and its pins in the chip; the
# floorplan check still holds the utilization within one point of the target
set frozen_die {3225.12 2154.60}
# and so do its signal pins, written from its placed DEF; empty to place them by connectivity
set frozen_pins [setting FROZEN_PINS flow/frozen_pins.tcl]

# macro shelves
set checkpoint_master RM_IHPSG13_1P_512x64_c2_bm_bist
set checkpoint_pattern {lane[^0-9]*([0-9]+).*ckpt}
set lanes [setting N_LANES 4]
set checkpoint_count $lanes
set rowbuf_master RM_IHPSG13_1P_512x64_c2_bm_bist
set rowbuf_pattern {rowbuf[^0-9]*([0-9]+)}
set rowbuf_count 4
set qtab_master RM_IHPSG13_1P_64x64_c2_bm_bist
# slots from the south edge up, pin edges turned toward the channels
# the west shelf holds the first half of the chain, top down, and the east shelf the second half, bottom up
set west_shelf {}
set east_shelf {}
for {set k [expr {$lanes / 2 - 1}]} {$k >= 0} {incr k -1} {
    lappend west_shelf CK$k
}
for {set k [expr {$lanes / 2}]} {$k < $lanes} {incr k} {
    lappend east_shelf CK$k
}
lappend west_shelf RB1 RB0
lappend east_shelf RB2 RB3
set shelf_orient {}
foreach slot $west_shelf {
    lappend shelf_orient [expr {[llength $shelf_orient] % 2 ? "R0" : "MX"}]
}
set channel_height 110.0
# cell density inside a channel, beyond the rows of read registers and tie cells beside the SRAMs
set channel_density 0
set macro_halo 10.0
set channel_mouth_length 100.0
set channel_mouth_density 40

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_corner_avoidance 20.0
set south_pin_span 200.0

# tracks and routing
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set routing_adjustment 0.3

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 3.0
set macro_strap_pitch 15.0
set macro_strap_offset 4.0
set macro_grid_halo 2.0

# scan
set scan_chains 8
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_band_height 20.0

# placement
set place_density 0.72
set thread_count 4

# wire parasitics of the kit's flow, per micron
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc {2.48603e-03 1.44812e-04}

# session set-up, repeated by every stage
proc read_views {} {
    global corners libs tech_lef cell_lef macro_lefs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    if {[ord::get_db_block] eq "NULL"} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
    }
}

proc read_timing {} {
    global sdc_file layer_rc signal_wire_rc clock_wire_rc dont_use_file
    read_sdc $sdc_file
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
    set stream [open $dont_use_file]
    set_dont_use [split [string trim [read $stream]] \n]
    close $stream
}

proc open_stage {name} {
    global pnr_dir thread_count
    set_thread_count $thread_count
    read_db $pnr_dir/$name.odb
    read_views
    read_timing
}

proc save_stage {name} {
    global pnr_dir
    write_db $pnr_dir/$name.odb
}
