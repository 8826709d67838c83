set level $::env(LEVEL)
set results $::env(RESULTS)
set stage $::env(STAGE)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$results/$stage.def"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/settings_$level.tcl
source flow/scan_twins.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# design
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
if {$level eq "hcl_top"} {
    read_lef $::env(PART_RESULTS)/hcl_part.lef
    read_liberty $::env(PART_RESULTS)/hcl_part_slow.lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $core_margin margin_x margin_y
set core [odb::Rect]
$core init [expr {[$die xMin] + round($margin_x * $dbu)}] [expr {[$die yMin] + round($margin_y * $dbu)}] \
    [expr {[$die xMax] - round($margin_x * $dbu)}] [expr {[$die yMax] - round($margin_y * $dbu)}]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc area_um2 {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
proc overlap_um2 {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {[um $dx] * [um $dy]}]
}

# constraints: every query of the SDC must find something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set mode func
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename sdc_$command $command
}
if {[llength $unmatched]} {
    fail "sdc: [llength $unmatched] queries match nothing: [join $unmatched {; }]"
} else {
    pass "sdc: every query matches"
}

# unconstrained endpoints
sta::with_output_to_variable setup_text {check_setup -verbose}
if {[string trim $setup_text] ne ""} {
    fail "timing setup:\n$setup_text"
} else {
    pass "timing setup: no unconstrained endpoint, missing delay or loop"
}

# cells and macros
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        # antenna diodes are physical cells, left out of utilization as at the floorplan
        if {[$master getType] ne "CORE_ANTENNACELL"} {
            set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
        }
        lappend cells $inst
    }
}

# macros: placed, legal, unrotated, apart and with a halo
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is placed [$inst getOrient], not R0 or MX"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "macro $name has no halo"
        continue
    }
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    foreach cell $cells {
        if {[overlap_um2 [$cell getBBox] $keep_out] > 0} {
            fail "cell [$cell getName] lies in the keep-out of $name"
            break
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[overlap_um2 [$a getBBox] [$b getBBox]] > 0} {
            fail "macros [$a getName] and [$b getName] overlap"
        }
    }
}
pass "macros: [llength $macros] checked for place, grid, orientation, overlap and halo"

# the outline, macro places and pin places are fixed figures of the settings
set outline_misses {}
lassign $die_size die_width die_height
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != round($die_width * $dbu) || [$die yMax] != round($die_height * $dbu)} {
    lappend outline_misses [format "die %.2f x %.2f um, not %.2f x %.2f" [um [$die xMax]] [um [$die yMax]] $die_width $die_height]
}
set rows_box [$block getCoreArea]
if {[$rows_box xMin] != [$core xMin] || [$rows_box yMin] != [$core yMin] || [$rows_box xMax] != [$core xMax] || [$rows_box yMax] != [$core yMax]} {
    lappend outline_misses "core area differs from the die less the core margin"
}
set fixed_places {}
if {$level eq "hcl_part"} {
    foreach place $sram_places {
        lassign $place region x y orientation
        foreach inst $macros {
            if {[regexp $region_pattern [$inst getName] -> owner] && $owner == $region} {
                lappend fixed_places $inst $x $y $orientation
            }
        }
    }
} else {
    foreach place $macro_places {
        lassign $place kind index x y orientation
        if {$kind eq "part"} {
            set pattern "^u_part${index}\$"
        } else {
            set pattern [format {g_sram\\?\[%d\\?\]} $index]
        }
        foreach inst $macros {
            if {[regexp $pattern [$inst getName]]} {
                lappend fixed_places $inst $x $y $orientation
            }
        }
    }
}
if {[llength $fixed_places] != 4 * [llength $macros]} {
    lappend outline_misses "[expr {[llength $fixed_places] / 4}] macro places for [llength $macros] macros"
}
foreach {inst x y orientation} $fixed_places {
    set origin [$inst getLocation]
    set want_orient [dict get {R0 R0 N R0 MX MX FS MX} $orientation]
    if {[lindex $origin 0] != round($x * $dbu) || [lindex $origin 1] != round($y * $dbu) || [$inst getOrient] ne $want_orient} {
        lappend outline_misses [format "%s at (%.2f, %.2f) %s, not (%.2f, %.2f) %s" [$inst getName] \
            [um [lindex $origin 0]] [um [lindex $origin 1]] [$inst getOrient] $x $y $want_orient]
    }
}
# the pin table, and the place_pin lines that the level's pin script adds after it
set pin_table [open flow/pin_places_$level.tcl]
set pin_lines [split [read $pin_table] \n]
close $pin_table
set pin_script [open flow/pins_$level.tcl]
foreach line [split [read $pin_script] \n] {
    if {[string match "place_pin *" [string trim $line]]} {
        lappend pin_lines [string trim $line]
    }
}
close $pin_script
set pins_held 0
foreach line $pin_lines {
    if {![regexp {^place_pin -pin_name \{(.+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
            $line -> name layer x y width height]} {
        if {$line ne "" && ![string match #* $line]} {
            lappend outline_misses "unread line of the pin table: $line"
        }
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend outline_misses "pin $name is missing"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set want [list [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
        [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want || [[$box getTechLayer] getName] ne $layer} {
        lappend outline_misses "pin $name moved from its fixed place"
        continue
    }
    incr pins_held
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$pins_held != $signal_pins} {
    lappend outline_misses "$pins_held of $signal_pins signal pins held by the pin table"
}
if {[llength $outline_misses]} {
    fail "fixed figures: [join [lrange $outline_misses 0 9] {, }][expr {[llength $outline_misses] > 10 ? " and [expr {[llength $outline_misses] - 10}] more" : ""}]"
} else {
    pass "fixed figures: die, core, [llength $macros] macro places and $pins_held pin places as set"
}

# rows beside macros: none, or at least the least row width
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    if {$width < $min_row_width} {
        fail "row [$row getName] is [format %.2f $width] um wide, under $min_row_width um"
    }
}

# utilization by the plan: cells over the placeable area less the srams
set sram_area 0.0
set part_bottom [$core yMax]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        set sram_area [expr {$sram_area + [area_um2 [$inst getBBox]]}]
    } elseif {$level eq "hcl_top" && $master eq $part_master} {
        set part_bottom [expr {min($part_bottom, [[$inst getBBox] yMin])}]
    }
}
if {$level eq "hcl_part"} {
    set free_area [expr {[area_um2 $core] - $sram_area}]
} else {
    set free_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {$part_bottom - [$core yMin]}]] - $sram_area}]
}

# the floorplan must sit within two points of the target, placement may add up to ten points of repair buffers
# and sizing to the floorplan's own figure, and the tree, the hold repair and the repairs on the routes up to ten
# more; the floorplan's cell area is summed from its def by master
set lowest [expr {$utilization - 0.02}]
if {[string match 1_* $stage]} {
    set highest [expr {$utilization + 0.02}]
} else {
    set floorplan_def $results/1_floorplan.def
    if {![file exists $floorplan_def]} {
        fail "utilization: $floorplan_def is missing, so the growth since the floorplan can't be judged"
        set floorplan_area $cell_area
    } else {
        set floorplan_area 0.0
        set file [open $floorplan_def]
        set in_components 0
        while {[gets $file line] >= 0} {
            if {[regexp {^COMPONENTS } $line]} {
                set in_components 1
            } elseif {[regexp {^END COMPONENTS} $line]} {
                break
            } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
                set master [[ord::get_db] findMaster $master_name]
                if {$master eq "NULL"} {
                    fail "utilization: master $master_name of the floorplan is unknown"
                } elseif {![$master isBlock] && ![$master isFiller] \
                        && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                    set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
                }
            }
        }
        close $file
    }
    set growth [expr {[string match 2_* $stage] ? 0.10 : 0.20}]
    set highest [expr {$floorplan_area / $free_area + $growth}]
}
set achieved [expr {$cell_area / $free_area}]
set message [format "utilization %.1f%%, allowed %.0f%% to %.0f%%: %.0f um2 of cells over %.0f um2" \
    [expr {100 * $achieved}] [expr {100 * $lowest}] [expr {100 * $highest}] $cell_area $free_area]

# at the top each fifo sram keeps its pin-side band, and where the band and the target can't both hold, the band
# wins: a low utilization then passes only with the strip at the least height that gives the band
if {$level eq "hcl_top"} {
    set row_height 0.0
    set least_band ""
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set box [$inst getBBox]
        set pins_down [expr {[$inst getOrient] eq "R0"}]
        if {$pins_down} {
            set gap [um [expr {$part_bottom - [$box yMax]}]]
        } else {
            set gap [um [expr {[$box yMin] - [$core yMin]}]]
        }
        if {$gap < $sram_gap - 0.005} {
            fail [format "gap: [$inst getName] has %.2f um on its far side, under %.2f um" $gap $sram_gap]
        }

        # the band is the height of the rows on the pin side that run along the sram
        set row_tops {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
                continue
            }
            if {($pins_down && [$row_box yMax] <= [$box yMin]) || (!$pins_down && [$row_box yMin] >= [$box yMax] \
                    && [$row_box yMax] <= $part_bottom)} {
                dict set row_tops [$row_box yMax] [$row_box dy]
                set row_height [um [$row_box dy]]
            }
        }
        set band [um [tcl::mathop::+ 0 {*}[dict values $row_tops]]]
        if {$least_band eq "" || $band < $least_band} {
            set least_band $band
        }
        if {$band < $fifo_band - 0.005} {
            fail [format "band: [$inst getName] has %.2f um of rows on its pin side, under %.0f um" $band $fifo_band]
        } else {
            pass [format "band: [$inst getName] has %.2f um of rows on its pin side" $band]
        }
    }

    # the strip is at its least height where one row less would leave a band under its height
    set strip [um [expr {$part_bottom - [$core yMin]}]]
    set spare_rows [expr {int(floor(($least_band - $fifo_band) / $row_height + 1e-6))}]
    set min_strip [expr {$strip - $spare_rows * $row_height}]
    if {$achieved < $lowest && $strip <= $min_strip + 0.005} {
        pass [format "utilization %.1f%%, below %.0f%% because the strip is at its minimum of %.2f um: shortfall of %.1f points recorded" \
            [expr {100 * $achieved}] [expr {100 * $utilization}] $min_strip [expr {100 * ($utilization - $achieved)}]]
    } elseif {$achieved < $lowest} {
        fail [format "utilization %.1f%%, below %.0f%%, with the strip at %.2f um, above its minimum of %.2f um" \
            [expr {100 * $achieved}] [expr {100 * $lowest}] $strip $min_strip]
    } elseif {$achieved > $highest} {
        fail $message
    } else {
        pass $message
    }
} elseif {$achieved < $lowest || $achieved > $highest} {
    fail $message
} else {
    pass $message
}

# every output's driver near its pin, since with ring_out's buffer 172 um away the top's views read its clock to
# output 0.12 ns earlier than the layout's own timing (run 018); a group of pins as dense as ser_data (64 in
# 61 um) puts its buffers up to about 60 um from their pins
if {[string match 6_* $stage]} {
    set output_reach 100.0
    set far {}
    set outputs 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND} || [$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
            continue
        }
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set box [[$iterm getInst] getBBox]
                set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distance [um [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]]
                if {$distance > $output_reach} {
                    lappend far [format "%s %.1f um" [$port getName] $distance]
                }
            }
        }
    }
    if {[llength $far] > 0} {
        fail "outputs: [llength $far] of $outputs drivers over $output_reach um from their pins, first [lindex $far 0]"
    } else {
        pass "outputs: $outputs drivers within $output_reach um of their pins"
    }
}

# the bist stages' registers sit in the strip, under the partitions they serve
if {$level eq "hcl_top"} {
    set stray {}
    set stage_registers 0
    set flop_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
    foreach inst $cells {
        if {[regexp {^(g_bist_stage|u_bist_stage_fifo)} [$inst getName]] && [[$inst getMaster] getName] in $flop_masters} {
            incr stage_registers
            if {[[$inst getBBox] yMax] > $part_bottom} {
                lappend stray [$inst getName]
            }
        }
    }
    if {$stage_registers == 0} {
        fail "bist stages: no registers found"
    } elseif {[llength $stray] > 0} {
        fail "bist stages: [llength $stray] of $stage_registers registers above the strip, first [lindex $stray 0]"
    } else {
        pass "bist stages: $stage_registers registers in the strip"
    }
}

# the partition's region band
if {$level eq "hcl_part"} {
    set row_height 3.78
    set band_height [expr {round([um [expr {[$core yMax] - [$core yMin]}]] * $band_share / $row_height) * $row_height}]
    set band [odb::Rect]
    $band init [$core xMin] [expr {[$core yMax] - round($band_height * $dbu)}] [$core xMax] [$core yMax]
    set band_cells 0.0
    foreach cell $cells {
        set band_cells [expr {$band_cells + [overlap_um2 [$cell getBBox] $band]}]
    }
    set band_share [expr {$band_cells / [area_um2 $band]}]
    set band_limit 0.70
    set message [format "region band utilization %.1f%%, limit %.0f%%" [expr {100 * $band_share}] [expr {100 * $band_limit}]]
    if {$band_share > $band_limit} {
        fail $message
    } else {
        pass $message
    }
}

# pin sides
proc side_of {box} {
    global die
    set gaps [list \
        [expr {[$box yMin] - [$die yMin]}] south \
        [expr {[$die yMax] - [$box yMax]}] north \
        [expr {[$box xMin] - [$die xMin]}] west \
        [expr {[$die xMax] - [$box xMax]}] east]
    set best [lindex $gaps 0]
    set side [lindex $gaps 1]
    foreach {gap name} $gaps {
        if {$gap < $best} {
            set best $gap
            set side $name
        }
    }
    return $side
}
if {$level eq "hcl_part"} {
    set sides {
        mx_* north edge_w_* south edge_e_* south ring_in west ring_out east
        rec_* south bist_* south scan_* south clk south rst_n south part_id* south
    }
} else {
    set sides {
        mx_* north ser_* south clk south rst_n south scan_* south test_mode south
        ring_clk west ring_rst_n west ring_in west ring_out east
    }
}
set misplaced {}
set half_width [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set side [side_of $box]
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            if {$side ne $wanted} {
                lappend misplaced "$name on $side"
            }
            break
        }
    }
    if {$level eq "hcl_part" && [regexp {^mx_(valid|ready)\[(\d+)\]$|^mx_hit\[(\d+)\]$} $name -> kind region bit]} {
        if {$bit ne ""} {
            set region [expr {$bit / 24}]
        }
        set slice [expr {[um [expr {[$core xMax] - [$core xMin]}]] / 4}]
        set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - [um [$core xMin]]}]
        if {$x < $region * $slice || $x > ($region + 1) * $slice} {
            lappend misplaced "$name outside region slice $region"
        }
    }
    if {[string match edge_w_* $name] && ([$box xMin] + [$box xMax]) / 2 > $half_width} {
        lappend misplaced "$name not at the south-west corner"
    }
    if {[string match edge_e_* $name] && ([$box xMin] + [$box xMax]) / 2 < $half_width} {
        lappend misplaced "$name not at the south-east corner"
    }
    foreach pin $pins {
        foreach pin_box [$pin getBoxes] {
            if {$level eq "hcl_part" && [[$pin_box getTechLayer] getRoutingLevel] > 6} {
                lappend misplaced "$name on [[$pin_box getTechLayer] getName]"
            }
        }
    }
}
if {[llength $misplaced]} {
    fail "pins: [join $misplaced {, }]"
} else {
    pass "pins: every signal pin on its side"
}

# supply pins
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        fail "supply: no $net_name pin"
        continue
    }
    set taps {}
    set inside {}
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            lappend taps [list [[$pin_box getTechLayer] getName] [side_of $pin_box]]
            if {[$pin_box xMin] > [$die xMin] && [$pin_box yMin] > [$die yMin] && [$pin_box xMax] < [$die xMax] \
                    && [$pin_box yMax] < [$die yMax]} {
                lappend inside [format "(%.2f %.2f)" [expr {double([$pin_box xMin]) / $dbu}] \
                    [expr {double([$pin_box yMin]) / $dbu}]]
            }
        }
    }
    if {$level eq "hcl_top"} {
        if {$inside ne ""} {
            fail "supply: $net_name taps short of the die edge at [join $inside {, }]"
        } else {
            pass "supply: every $net_name tap reaches the die edge"
        }
        set counts [dict create south 0 west 0 east 0 north 0]
        foreach tap $taps {
            lassign $tap layer side
            if {$layer ne $top_strap_layer} {
                fail "supply: $net_name tap on $layer"
            }
            dict incr counts $side
        }
        if {[dict get $counts south] != 3 || [dict get $counts west] != 1 || [dict get $counts east] != 1 || [llength $taps] != 5} {
            fail "supply: $net_name taps by side $counts, expected 3 south, 1 west, 1 east"
        } else {
            pass "supply: $net_name has five taps on $top_strap_layer"
        }
    } else {
        set layers [lsort -unique [lmap tap $taps {lindex $tap 0}]]
        if {$layers ne [list $pin_strap_layer]} {
            fail "supply: $net_name pins on $layers, expected $pin_strap_layer"
        } else {
            pass "supply: $net_name pins on $pin_strap_layer"
        }
    }
}

# supply connections
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 5} {
                fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} result] || $result == 0} {
        fail "supply: $net_name grid has parts cut off ($result)"
    }
}
if {!$open_pins} {
    pass "supply: every supply pin is connected"
}

# routing layers
set top_layer [lindex [split $signal_layers -] 1]
if {$level eq "hcl_part" && [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel] > 6} {
    fail "routing: signal layers reach $top_layer, above Metal5"
}
# signal wiring above Metal5, read from the DEF's NETS section
set high_wires 0
set def_channel [open $def_file]
set in_nets 0
while {[gets $def_channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        incr high_wires [regexp -all {\m(TopMetal1|TopMetal2)\M} $line]
    }
}
close $def_channel
if {$level eq "hcl_part" && $high_wires} {
    fail "routing: $high_wires signal wires above Metal5"
} else {
    pass "routing: signal layers $signal_layers"
}

# scan chains
# synchronizer first stages, by the paths that synthesis wrote
set first_stages {}
set sync_file [open $results/synchronizers.txt]
foreach path [split [string trim [read $sync_file]] \n] {
    if {$path ne ""} {
        lappend first_stages "$path.stage1"
    }
}
close $sync_file
set scan_masters [dict values $scan_twins]

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    if {[$driver findITerm $pin] ne "NULL"} {
                        set next [[$driver findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# the scan flop whose SCD a net reaches through buffers and inverters, or the scan output port
proc scan_successor {net} {
    global scan_masters
    set pending [list $net]
    for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
        set next_nets {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD" && $master in $scan_masters} {
                    return [list flop $inst]
                }
                if {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set pending $next_nets
    }
    return {}
}

set scan_flops 0
foreach inst $cells {
    # spare flops stay out of the chains until an ECO uses them
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_flops
    } elseif {[[$inst getMaster] getName] in [dict keys $scan_twins]} {
        fail "scan: [$inst getName] is no scan flop"
    }
}
set chained 0
dict for {domain chains} $scan_chains {
    foreach chain $chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        set length 0
        set last ""
        set ends ""
        set domains {}
        while {$net ne "NULL" && $length <= 4 * $scan_max_length} {
            set next [scan_successor $net]
            if {![llength $next]} {
                break
            }
            lassign $next kind object
            if {$kind eq "port"} {
                set ends $object
                break
            }
            incr length
            set last $object
            lappend domains [clock_port [[$object findITerm CLK] getNet]]
            set net [[$object findITerm Q] getNet]
        }
        incr chained $length
        set domains [lsort -unique $domains]
        if {$ends ne "scan_out\[$chain\]"} {
            fail "scan: chain $chain from scan_in\[$chain\] ends at '$ends' after $length flops"
            continue
        }
        if {$length > $scan_max_length} {
            fail "scan: chain $chain has $length flops, over $scan_max_length"
        }
        if {$domains ne [list $domain]} {
            fail "scan: chain $chain is clocked by $domains, not $domain alone"
        }
        foreach prefix $first_stages {
            if {[string first $prefix [string map {\\ ""} [$last getName]]] == 0} {
                fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
        puts "     chain $chain on $domain: $length flops"
    }
}
if {$chained != $scan_flops} {
    fail "scan: $chained flops in chains, $scan_flops scan flops in the design"
} else {
    pass "scan: $scan_flops flops in [llength [concat {*}[dict values $scan_chains]]] chains"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
