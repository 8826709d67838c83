set level $::env(LEVEL)
set results $::env(RESULTS)
set stage $::env(STAGE)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$results/$stage.def"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/settings_$level.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
if {$level eq "hcl_top"} {
    read_lef $::env(PART_RESULTS)/hcl_part.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# rows: decap share and every site taken
set row_area 0.0
set decap_area 0.0
set open_sites 0
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set spans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set site [expr {round(0.48 * $dbu)}]
dict for {y pieces} $rows_by_y {
    set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
    foreach piece $pieces {
        lassign $piece x0 x1
        set reach $x0
        foreach span $taken {
            lassign $span left right
            if {$right <= $reach || $left >= $x1} {
                continue
            }
            if {$left > $reach} {
                incr open_sites [expr {($left - $reach) / $site}]
            }
            set reach [expr {max($reach, $right)}]
        }
        if {$reach < $x1} {
            incr open_sites [expr {($x1 - $reach) / $site}]
        }
    }
}
set decap_share [expr {$decap_area / $row_area}]
set message [format "decap %.0f um2, %.2f%% of %.0f um2 of rows, at least %.0f%%" \
    $decap_area [expr {100 * $decap_share}] $row_area [expr {100 * $decap_floor}]]
if {$decap_share < $decap_floor} {
    fail $message
} else {
    pass $message
}
if {$open_sites} {
    fail "fill: $open_sites sites in the rows are empty"
} else {
    pass "fill: every site in the rows is taken"
}

# spare groups: complete, tied, on a grid and near every cell
set roles {
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 mux0 sg13g2_mux2_1
}
set groups {}
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(spare_\d+)_([a-z]+\d)$} $name -> group role]} {
        dict set groups $group $role $inst
        continue
    }
    if {![[$inst getMaster] isBlock] && ![regexp {^sg13g2_(fill|decap|antennanp|tie)} $master]
            && ![string match spare_* $name]} {
        lappend cells $inst
    }
}
set broken {}
set centres {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach {role master} $roles {
        if {![dict exists $members $role]} {
            lappend broken "$group lacks $role"
            continue
        }
        set inst [dict get $members $role]
        if {[[$inst getMaster] getName] ne $master} {
            lappend broken "$group $role is [[$inst getMaster] getName]"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[[$other getInst] getMaster] getName]
                    }
                }
                if {[llength [$net getBTerms]]} {
                    set driver port
                }
            }
            set pin [[$iterm getMTerm] getName]
            set tied [regexp {^sg13g2_tie(lo|hi)$} $driver]
            # the flops' clock pins hang on the clock tree, every other input on a tie cell
            if {$pin eq "CLK" && ($driver eq "" || $tied)} {
                lappend broken "[$inst getName]/CLK is not clocked"
            } elseif {$pin ne "CLK" && !$tied} {
                lappend broken "[$inst getName]/$pin is not tied"
            }
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    lappend centres [list [expr {$sum_x / 9}] [expr {$sum_y / 9}]]
}
if {![dict size $groups]} {
    fail "spares: no spare groups"
} elseif {[llength $broken]} {
    fail "spares: [llength $broken] faults, first [join [lrange $broken 0 4] {; }]"
} else {
    pass "spares: [dict size $groups] complete groups, inputs tied and flops clocked"
}

# grid pitch as the widest gap from a group to its nearest neighbour
set widest 0.0
foreach centre $centres {
    lassign $centre x y
    set nearest Inf
    foreach other $centres {
        lassign $other u v
        if {$u == $x && $v == $y} {
            continue
        }
        set nearest [expr {min($nearest, max(abs($u - $x), abs($v - $y)))}]
    }
    set widest [expr {max($widest, $nearest)}]
}
set farthest 0.0
set far_cell ""
foreach inst $cells {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest Inf
    foreach centre $centres {
        lassign $centre u v
        set nearest [expr {min($nearest, hypot($u - $x, $v - $y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set far_cell [$inst getName]
    }
}
set message [format "spares: grid pitch %.1f um (limit %.0f), farthest cell %.1f um from a group (limit %.0f, %s)" \
    $widest $spare_pitch_limit $farthest $spare_reach $far_cell]
if {$widest > $spare_pitch_limit || $farthest > $spare_reach} {
    fail $message
} else {
    pass $message
}

if {$failures} {
    puts "check_layout: $failures failures"
    exit 1
}
puts "check_layout: all passed"
