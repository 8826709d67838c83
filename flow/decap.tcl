# the cells' areas stand in for their capacitance, so the target is a share of the row area
set row_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set decap_weights {}
foreach cell $decap_cells {
    set master [[ord::get_db] findMaster $cell]
    lappend decap_weights $cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $row_area}] -cells $decap_weights -net VDD
global_connect
