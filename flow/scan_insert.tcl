source flow/settings.tcl
set_thread_count $thread_count
read_db $pnr_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "scan insertion: no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

# flop swap
# the scan twins have two more pins, which swapMaster refuses, so each flop is made anew under its
# own name with the same connections
set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} {
        if {[string match sg13g2_*df* $master_name] && $master_name ni [dict values $scan_swap]} {
            error "scan insertion: no scan twin for [$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $scan_swap $master_name]]
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en_net
    dict incr swapped $master_name
}
# clock gates
# synthesis ties the test enable of the gates it infers low, and shifting needs every gate open
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match *tielo* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        if {$net ne "NULL"} {
            $enable disconnect
        }
        $enable connect $scan_en_net
        incr gates
    }
}
puts "scan insertion: $gates clock gates take their test enable from scan_en"

dict for {master count} $swapped {
    puts "scan insertion: $count $master to [dict get $scan_swap $master]"
}
if {![dict size $swapped]} {
    error "scan insertion: no flop found"
}

save_stage 2_scan
