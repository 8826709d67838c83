set level $::env(LEVEL)
set results $::env(RESULTS)
set database $results/6_final.odb
source flow/settings_$level.tcl

if {![file readable $database]} {
    puts "utilization: FAIL, $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc area_um2 {box} {
    global dbu
    return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# physical-only cells are left out, as at the floorplan
set cell_area 0.0
set sram_area 0.0
set srams 0
set part_bottom [$core yMax]
set parts 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        set sram_area [expr {$sram_area + [area_um2 [$inst getBBox]]}]
        incr srams
    } elseif {$master eq "hcl_part"} {
        set part_bottom [expr {min($part_bottom, [[$inst getBBox] yMin])}]
        incr parts
    } elseif {![regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
    }
}

# a partition offers its core less the srams, the top its strip below the partitions less the fifo srams
if {$level eq "hcl_part"} {
    set expected {4 0}
    set placeable [expr {[area_um2 $core] - $sram_area}]
} else {
    set expected {2 4}
    set placeable [expr {double([$core dx]) * ($part_bottom - [$core yMin]) / $dbu / $dbu - $sram_area}]
}
if {[list $srams $parts] ne $expected} {
    puts "utilization: FAIL, $level holds $srams srams and $parts partitions, expected [join $expected { and }]"
    exit 1
}
puts [format "utilization: %s %.1f%% at the final layout, %.0f um2 of cells over %.0f um2 (floorplan target %.0f%%)" \
    $level [expr {100 * $cell_area / $placeable}] $cell_area $placeable [expr {100 * $utilization}]]
