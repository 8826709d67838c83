# the fifo's read registers sit in the second row over their srams' data pins, since the srams lie at the strip's
# ends and the read word has a whole cycle from there to the output register
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y
set row_gap [expr {round($halo_y * $dbu)}]

foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$sram getBBox]
    set pins_down [expr {[$sram getOrient] eq "R0"}]

    # rows on the pin side beyond the halo, nearest first
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
            continue
        }
        if {$pins_down && [$row_box yMax] <= [$box yMin] - $row_gap} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $row_gap} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    if {[llength $rows] < 2} {
        error "fifo read registers: no second row along [$sram getName]"
    }
    set row [lindex $rows 1 1]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]

    # each read data pin's register, west to east
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
                lappend registers [list [[$iterm getBBox] xCenter] [$sink getInst]]
            }
        }
    }
    if {[llength $registers] != 32} {
        error "fifo read registers: [llength $registers] found along [$sram getName], expected 32"
    }

    set next_free [$row_box xMin]
    set remaining [llength $registers]
    foreach register [lsort -integer -index 0 $registers] {
        lassign $register pin_x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {[$row_box xMin] + round(($pin_x - $width / 2 - [$row_box xMin]) / double($site_width)) * $site_width}]
        set x [expr {min(max($x, $next_free), [$row_box xMax] - $remaining * $width)}]
        incr remaining -1
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        set next_free [expr {$x + $width}]
    }
    puts [format "fifo read registers: 32 along %s at y %.2f um" [$sram getName] [expr {double([$row_box yMin]) / $dbu}]]
}
