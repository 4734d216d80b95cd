source flow/settings.tcl
file mkdir $pnr_dir
set_thread_count $thread_count

read_views
read_verilog $netlist
link_design $top
read_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
# placement rebuffers from real wires, so the outline is sized on the logic alone
remove_buffers

# macros
set checkpoints {}
set rowbufs {}
set qtabs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $checkpoint_master && [regexp $checkpoint_pattern $name -> index]} {
        dict lappend checkpoints CK$index $inst
    } elseif {$master eq $rowbuf_master && [regexp $rowbuf_pattern $name -> index]} {
        dict lappend rowbufs RB$index $inst
    } elseif {$master eq $qtab_master} {
        lappend qtabs $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro $name ($master) has no place in the shelves"
    }
}
set slots [dict merge $checkpoints $rowbufs]
set expected {}
for {set k 0} {$k < $checkpoint_count} {incr k} {
    lappend expected CK$k
}
for {set j 0} {$j < $rowbuf_count} {incr j} {
    lappend expected RB$j
}
set found [lsort [dict keys $slots]]
if {$found ne [lsort $expected] || [llength [concat {*}[dict values $slots]]] != [llength $expected]
        || [llength $qtabs] != 1} {
    error "floorplan: expected one macro each for [lsort $expected] and one table macro,\
        found [dict map {name insts} $slots {llength $insts}] and [llength $qtabs] table macros"
}

# outline
# the scan swap comes later, so each flop is counted at its scan twin's area already
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
        incr flop_count
    }
}
set scan_area [expr {$flop_count * $scan_flop_extra_um2}]
set core_target [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
# the die is 3:2, so the core follows from (w - 2 mx) (w / r - 2 my) = core area
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-2.0 * ($core_margin_y + $core_margin_x / $aspect_ratio)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height [expr {$die_width / $aspect_ratio - 2 * $core_margin_y}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, scan %.0f um2 (%d flops), macros %.0f um2" \
    $cell_area $scan_area $flop_count $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, %.3f mm2" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
if {$frozen_die ne ""} {
    lassign $frozen_die die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    puts [format "outline: frozen die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
}
if {$die_width * $die_height > $die_area_limit_um2} {
    error "floorplan: the die of [expr {$die_width * $die_height / 1e6}] mm2 is over the limit"
}

set shelf_width [expr {[[[lindex [dict get $slots CK0] 0] getMaster] getWidth] / double($dbu)}]
if {$core_width < 2 * $shelf_width} {
    error "floorplan: a core of $core_width um leaves no room between the shelves"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks
# rows and cell pins sit on 0.48 by 0.42, which the kit's own tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
set macro_height [expr {[[[lindex [dict get $slots CK0] 0] getMaster] getHeight] / double($dbu)}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set east_x [expr {$core_left + floor(($core_width - $shelf_width) / $site_width) * $site_width}]

# a channel lies below every slot whose pins face south, and the slots of a pair abut back to back
set y $core_bottom
set slot_y {}
foreach orient $shelf_orient {
    if {$orient eq "R0" && [llength $slot_y] > 0} {
        set y [expr {ceil(($y + $channel_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
    }
    lappend slot_y $y
    set y [expr {$y + $macro_height}]
}
set shelf_top $y
foreach x [list $core_left $east_x] names [list $west_shelf $east_shelf] {
    foreach name $names orient $shelf_orient y $slot_y {
        set inst [lindex [dict get $slots $name] 0]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}
set qtab [lindex $qtabs 0]
place_macro -macro_name [$qtab getName] -location [list $east_x $shelf_top] -orientation MX -exact
$qtab setPlacementStatus FIRM
set qtab_top [expr {$shelf_top + [[$qtab getMaster] getHeight] / double($dbu)}]
puts [format "shelves: %.2f um wide, top at %.2f um (west) and %.2f um (east), lanes %.2f um wide" \
    $shelf_width $shelf_top $qtab_top [expr {$east_x - $core_left - $shelf_width}]]
if {$qtab_top > $core_bottom + $core_height - 2 * $channel_height} {
    error "floorplan: the east shelf leaves the hubs less than two channels of height"
}

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels and their mouths
# the placer would fill a channel with lane logic, whose wires then cross the mouth beside the SRAMs' own
# lane logic is held thin where a channel opens, so that wires out of the channel find room
set lanes_left [expr {$core_left + $shelf_width}]
set lanes_right $east_x
for {set slot 1} {$slot < [llength $slot_y]} {incr slot 2} {
    set bottom [expr {[lindex $slot_y [expr {$slot - 1}]] + $macro_height + $macro_halo}]
    set channel_top [expr {[lindex $slot_y $slot] - $macro_halo}]
    # the rows next to each SRAM stay open for its read registers and tie cells
    set inner_bottom [expr {$bottom + 5 * $row_height}]
    set inner_top [expr {$channel_top - 5 * $row_height}]
    create_blockage -region [list $core_left $inner_bottom $lanes_left $inner_top] -max_density $channel_density
    create_blockage -region [list $lanes_right $inner_bottom [expr {$core_left + $core_width}] $inner_top] \
        -max_density $channel_density
    create_blockage -region [list $lanes_left $bottom [expr {$lanes_left + $channel_mouth_length}] $channel_top] \
        -max_density $channel_mouth_density
    create_blockage -region [list [expr {$lanes_right - $channel_mouth_length}] $bottom $lanes_right $channel_top] \
        -max_density $channel_mouth_density
}

# pins
if {$frozen_pins ne ""} {
    source $frozen_pins
} else {
    source flow/pins.tcl
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_avoidance
}

report_design_area
save_stage 1_floorplan
write_def $pnr_dir/1_floorplan.def
