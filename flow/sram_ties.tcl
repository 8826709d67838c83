# constant pins of the fifo srams: one tie cell serves each run of neighbouring pins of one value and sits in the
# row next to the pins, so that the constants use the band's upright tracks and only a short strap along the edge
set tie_row_gap [expr {round($halo_y * $dbu)}]
set tie_count 0
set run_count 0
foreach sram [dict values [dict get $macros sram]] {
    set box [$sram getBBox]
    set pins_down [expr {[$sram getOrient] eq "R0"}]

    # signal pins along the edge, west to east, each with its tie value where a tie cell drives it
    set pins {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set value ""
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                regexp {^sg13g2_tie(lo|hi)$} [[$driver getMaster] getName] -> value
            }
        }
        lappend pins [list [[$iterm getBBox] xCenter] $iterm $value $driver]
    }
    set pins [lsort -integer -index 0 $pins]

    # runs of one value, broken by any other pin and held to the fanout limit
    set runs {}
    set run {}
    foreach pin $pins {
        set value [lindex $pin 2]
        if {$value ne "" && [llength $run] > 0 && [lindex $run 0 2] eq $value && [llength $run] < $tie_fanout} {
            lappend run $pin
            continue
        }
        if {[llength $run] > 0} {
            lappend runs $run
        }
        set run [expr {$value eq "" ? {} : [list $pin]}]
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }

    # the row next to the pin edge, beyond the halo
    set edge_row ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
            continue
        }
        if {$pins_down && [$row_box yMax] <= [$box yMin] - $tie_row_gap} {
            if {$edge_row eq "" || [$row_box yMin] > [[$edge_row getBBox] yMin]} {
                set edge_row $row
            }
        } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $tie_row_gap} {
            if {$edge_row eq "" || [$row_box yMin] < [[$edge_row getBBox] yMin]} {
                set edge_row $row
            }
        }
    }
    if {$edge_row eq ""} {
        error "no row along the pin edge of [$sram getName]"
    }
    set row_box [$edge_row getBBox]
    set site_width [[$edge_row getSite] getWidth]

    # one tie cell a run, the others go
    set next_free [$row_box xMin]
    foreach run $runs {
        set keeper [lindex $run 0 3]
        set net [[lindex $run 0 1] getNet]
        set moving [lrange $run 1 end]
        # a tie cell that synthesis shared with a run already placed gives way to a new one
        if {[$keeper getPlacementStatus] eq "FIRM"} {
            set keeper [odb::dbInst_create $block [$keeper getMaster] sram_tie_$run_count]
            set net [odb::dbNet_create $block sram_tie_$run_count]
            foreach iterm [$keeper getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            set moving $run
        }
        foreach pin $moving {
            lassign $pin x iterm value driver
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            if {[llength [$old_net getITerms]] == 1 && $driver ne $keeper} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
            }
        }
        set centre [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
        set width [[$keeper getMaster] getWidth]
        set x [expr {[$row_box xMin] + round(($centre - $width / 2 - [$row_box xMin]) / double($site_width)) * $site_width}]
        if {$x < $next_free} {
            set x $next_free
        }
        $keeper setOrient [$edge_row getOrient]
        $keeper setLocation $x [$row_box yMin]
        $keeper setPlacementStatus FIRM
        set next_free [expr {$x + $width}]
        incr run_count
        incr tie_count [llength $run]
    }
}
puts "sram ties: $tie_count pins on $run_count tie cells"
