# the core reset synchronizer's registers are the root of the reset tree, whose sinks run the whole strip, so
# they stand at the strip's middle, in the highest free rows under the partitions: the tree then reaches each
# end over half the strip instead of from wherever the placer leaves them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set part_bottom [[$block getCoreArea] yMax]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
        set part_bottom [expr {min($part_bottom, [[$inst getBBox] yMin])}]
    }
}
set x_target [expr {([$core xMin] + [$core xMax]) / 2}]

set root_registers {}
foreach inst [$block getInsts] {
    if {[regexp $reset_root_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend root_registers $inst
    }
}
if {[llength $root_registers] == 0} {
    error "reset root: no registers match $reset_root_pattern"
}
set root_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_registers]
set width 0
foreach inst $root_registers {
    incr width [[$inst getMaster] getWidth]
}

# the cells already held in place, which the root must not overlap
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend held [$inst getBBox]
    }
}
proc reset_root_free {held x_min y_min x_max y_max} {
    foreach box $held {
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            return 0
        }
    }
    return 1
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $part_bottom && [$box xMin] <= $x_target && [$box xMax] >= $x_target + $width} {
        lappend rows $row
    }
}
set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $rows]
set placed 0
foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x_target - [$box xMin]) / $site) * $site}]
    if {[reset_root_free $held $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        foreach inst $root_registers {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        set placed 1
        puts [format "reset root: %d registers at (%.1f, %.1f) um" [llength $root_registers] \
            [expr {double($x_target) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        break
    }
}
if {!$placed} {
    error "reset root: no free row piece at the strip's middle"
}
