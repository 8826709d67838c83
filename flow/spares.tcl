set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_group {
    flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1
    nand0 sg13g2_nand2_1
    nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1
    nor1 sg13g2_nor2_1
    inv0 sg13g2_inv_1
    inv1 sg13g2_inv_1
    mux0 sg13g2_mux2_1
}
set tie_master [$db findMaster sg13g2_tielo]
# spare flops hang on the core clock, so that the tree balances them and no register is left unclocked
set spare_clock_net [[$block findBTerm $spare_clock] getNet]

# group centres on a grid over each band of rows that touch, each cell's inputs on a tie cell of its own
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set bands {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1 x0 x1
    if {[llength $bands] && $y0 <= [lindex $bands end 1]} {
        lassign [lindex $bands end] band_y0 band_y1 band_x0 band_x1
        lset bands end [list $band_y0 [expr {max($band_y1, $y1)}] [expr {min($band_x0, $x0)}] [expr {max($band_x1, $x1)}]]
    } else {
        lappend bands $span
    }
}
set spare_gates {}
set group_count 0
foreach band $bands {
    lassign [lmap value $band {expr {double($value) / $dbu}}] y0 y1 x0 x1
    set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round(($x0 + ($column + 0.5) * $step_x) * $dbu)}]
            set y [expr {round(($y0 + ($row + 0.5) * $step_y) * $dbu)}]
            set group "spare_$group_count"
            set offset 0
            foreach {role master_name} $spare_group {
                set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_$role]
                set tie [odb::dbInst_create $block $tie_master ${group}_${role}_tie]
                set net [odb::dbNet_create $block ${group}_${role}_low]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                        $iterm connect $spare_clock_net
                    } elseif {[$mterm getSigType] eq "SIGNAL"} {
                        $iterm connect $net
                    }
                }
                [$tie findITerm L_LO] connect $net
                foreach cell [list $inst $tie] {
                    $cell setLocation [expr {$x + $offset}] $y
                    $cell setPlacementStatus PLACED
                    incr offset [[$cell getMaster] getWidth]
                }
                if {![string match flop* $role]} {
                    lappend spare_gates ${group}_$role
                }
                lappend spare_gates ${group}_${role}_tie
            }
            incr group_count
        }
    }
    puts [format "spares: band %.1f to %.1f um, pitch %.1f x %.1f um" $y0 $y1 $step_x $step_y]
}
global_connect

# the spare flops stay free, since the tree builder stops on a dont_touch flop
set_dont_touch $spare_gates
puts "spares: $group_count groups"
