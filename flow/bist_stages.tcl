# the bist stages' registers are placed together where their paths end: each partition's stage under the middle
# of that partition's bist pins, or beside the fifo sram that lies there, and the fifo's stage between the srams
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y

set srams {}
set parts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        lappend srams [$inst getBBox]
    } elseif {$master eq $part_master && [regexp {^u_part(\d+)$} [$inst getName] -> index]} {
        dict set parts $index $inst
    }
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]

# targets: mean x of each partition's bist pins, out of the srams' spans
set targets {}
dict for {index part} $parts {
    set sum 0.0
    set count 0
    foreach iterm [$part getITerms] {
        if {[string match bist_* [[$iterm getMTerm] getName]]} {
            set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
            incr count
        }
    }
    set x [expr {round($sum / $count)}]
    foreach box $srams {
        set west [expr {[$box xMin] - round($halo_x * $dbu)}]
        set east [expr {[$box xMax] + round($halo_x * $dbu)}]
        if {$x > $west && $x < $east} {
            set x [expr {$x - $west < $east - $x ? $west : $east}]
        }
    }
    dict set targets $index [list $x [[$part getBBox] yMin]]
}
set between [expr {([[lindex $srams 0] xMax] + [[lindex $srams 1] xMin]) / 2}]
dict set targets fifo [list $between [[[dict get $parts 0] getBBox] yMin]]

# each stage's registers in rows of at most this width, from the highest row under the partitions down
set block_width [expr {round($bist_stage_width * $dbu)}]
foreach {key pattern} {0 {^g_bist_stage\\?\[0\\?\]\.u_stage\.} 1 {^g_bist_stage\\?\[1\\?\]\.u_stage\.} \
        2 {^g_bist_stage\\?\[2\\?\]\.u_stage\.} 3 {^g_bist_stage\\?\[3\\?\]\.u_stage\.} fifo {^u_bist_stage_fifo\.}} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "bist stage $key: no registers found"
    }
    lassign [dict get $targets $key] x_target y_top
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_top && [$box xMax] - [$box xMin] >= $block_width \
                && [$box xMin] <= $x_target + $block_width && [$box xMax] >= $x_target - $block_width} {
            lappend rows $row
        }
    }
    set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $rows]
    set row_index -1
    set x 0
    set x_end 0
    foreach inst $registers {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x_end} {
            incr row_index
            set row [lindex $rows $row_index]
            if {$row eq ""} {
                error "bist stage $key: no room under its target"
            }
            # the block keeps to its row piece, where the target lies at the piece's end beside an sram
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set start [expr {max([$box xMin], min($x_target - $block_width / 2, [$box xMax] - $block_width))}]
            set x [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
            set x_end [expr {$x + $block_width}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
    puts [format "bist stage %s: %d registers at x %.1f um, %d rows" $key [llength $registers] \
        [expr {double($x_target) / $dbu}] [expr {$row_index + 1}]]
}

if {[info exists fifo_read_registers]} {
    source [file dirname [info script]]/fifo_read_registers.tcl
}
