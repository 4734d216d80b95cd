# the read registers and tie cells of every SRAM stand in the rows beside its pin edge, each as near
# its pin as the rows allow: the SRAM's clock-to-output leaves no room for wire before a read register,
# and a tie cell that strays out of the channel takes a horizontal track out of it
set block [ord::get_db_block]
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set pin_rows 4

proc row_span {y x} {
    foreach row $::rows {
        lassign $row row_y row_x1 row_x2 orient
        if {$row_y == $y && $row_x1 <= $x && $row_x2 > $x} {
            return [list $row_x1 $row_x2 $orient]
        }
    }
    return {}
}

set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    # pins face south in R0 and north in MX
    if {[$macro getOrient] eq "R0"} {
        set first [expr {[$core yMin] + ([$box yMin] - $halo_dbu - [$core yMin]) / $row_dbu * $row_dbu - $row_dbu}]
        set step [expr {-$row_dbu}]
    } else {
        set first [expr {[$core yMin] + (([$box yMax] + $halo_dbu - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
        set step $row_dbu
    }

    # cells that belong beside a pin, by pin position
    set cells {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        set read [regexp {^A_DOUT\[} [[$iterm getMTerm] getName]]
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $macro} {
                continue
            }
            set master [$cell getMaster]
            if {($read && [$master isSequential]) || [string match "*tie*" [$master getName]]} {
                lappend cells [list $pin_x $cell]
            }
        }
    }

    # greedy packing, nearest row first, never left of the previous cell in a row
    set cursor {}
    for {set r 0} {$r < $pin_rows} {incr r} {
        lappend cursor [$core xMin]
    }
    foreach item [lsort -integer -index 0 $cells] {
        lassign $item pin_x cell
        set width [[$cell getMaster] getWidth]
        set want [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_dbu) * $site_dbu}]
        set best -1
        for {set r 0} {$r < $pin_rows} {incr r} {
            set x [expr {max($want, [lindex $cursor $r])}]
            set span [row_span [expr {$first + $r * $step}] $x]
            if {$span eq "" || $x + $width > [lindex $span 1]} {
                continue
            }
            if {$best < 0 || abs($x - $want) < $best_cost} {
                set best $r
                set best_x $x
                set best_cost [expr {abs($x - $want)}]
                set best_orient [lindex $span 2]
            }
        }
        if {$best < 0} {
            error "sram pin cells: no room beside [$macro getName] for [$cell getName]"
        }
        $cell setOrient $best_orient
        $cell setLocation $best_x [expr {$first + $best * $step}]
        $cell setPlacementStatus FIRM
        lset cursor $best [expr {$best_x + $width}]
        incr placed
    }
}
puts "sram pin cells: $placed read registers and tie cells placed beside their pins"
