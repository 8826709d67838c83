set design_db $::env(RESULTS)/5_route.odb
source [file dirname [info script]]/settings_$::env(LEVEL).tcl
set corners [expr {[info exists routed_corners] ? $routed_corners : {slow fast}}]
set ::clock_tree_built 1
source [file dirname [info script]]/read.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repair on extracted wires, where a level asks for it; it runs in this fresh session, since in the routing
# session its legalization failed (DPL-0002), and the decap cells make way for it and come back after it,
# with a detailed route that clears what they meet
if {[info exists routed_repair_rounds]} {
    source [file dirname [info script]]/constraints_after_tree.tcl
    remove_fillers
    detailed_placement
    source [file dirname [info script]]/cut_resistance.tcl
    source [file dirname [info script]]/scaled_spef.tcl
    if {[info exists part_clock]} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $results/5_route.spef
        read_scaled_spef $results/5_route.spef $corners
        # the top tree's routed wires differ from every estimate before routing, so the rest of the gap is
        # read here on the extracted routed design, and the buffers are routed by the repair that follows
        set align_offset 0.0
        source [file dirname [info script]]/align_partition_clocks.tcl
        detailed_placement
    }
    source tools/hooks/route_repair.tcl
    # each round's rerouting moves wires that the round did not judge, so the next round reads them again
    if {[info exists eco_setup_margin]} {
        for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
            source [file dirname [info script]]/eco.tcl
        }
    }
    source [file dirname [info script]]/decap.tcl
    detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

set antenna_count [check_antennas -report_file $results/6_final_antennas.rpt]

# an inner net may keep the name of a port that scan stitching moved to another net, or share its name with an
# instance (the fifo srams' tie cells and their nets); a netlist joins the first two by name and can't declare
# the second, so such nets are renamed
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "[$net getName]_inner"
    } elseif {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v

# extracted timing against the sdc alone, without the repair margins; the rules hold one model, so both
# corners read the same wires
source [file dirname [info script]]/cut_resistance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
set stage 6_final
source [file dirname [info script]]/report_timing.tcl

# spare map from where the groups were legalized
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_[a-z]+\d$} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set map [open $results/spares.txt w]
puts $map "# group centre_x_um centre_y_um cell:master@x,y ..."
dict for {group insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set cells {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend cells [format "%s:%s@%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
    }
    puts $map [format "%s %.2f %.2f %s" $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $cells]
}
close $map

# figures
set cells 0
set cell_area 0.0
set decap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set figures [open $results/6_final_figures.txt w]
puts $figures [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization_pct %.1f\nrow_utilization_pct %.1f\ndecap_pct_of_rows %.2f\nrouter_violations %d\nantenna_violations %d" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / $row_area}] [expr {100 * $decap_area / $row_area}] \
    [llength [regexp -all -inline -line {^violation type} [exec cat $results/5_route_drc.rpt]]] $antenna_count]
close $figures
puts "6_final: [string map {\n ", "} [exec cat $results/6_final_figures.txt]]"

# supply feed points for sign-off, where each tap meets the die edge, 1 um inside it
if {$level eq "hcl_top"} {
    set die [$block getDieArea]
    set inset [expr {round(1.0 * $dbu)}]
    set sources [open $results/power_sources.toml w]
    puts $sources "\[power\]"
    foreach net_name {VDD VSS} {
        set points {}
        foreach pin [[$block findBTerm $net_name] getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box yMin] == [$die yMin]} {
                    set y [expr {[$box yMin] + $inset}]
                } elseif {[$box xMin] == [$die xMin]} {
                    set x [expr {[$box xMin] + $inset}]
                } elseif {[$box xMax] == [$die xMax]} {
                    set x [expr {[$box xMax] - $inset}]
                }
                lappend points [format {["%s", %.2f, %.2f]} [[$box getTechLayer] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
        puts $sources "sources.$net_name = \[[join $points {, }]\]"
    }
    close $sources
}
