set file [open $results/$level.lef]
set lines [split [read $file] \n]
close $file

# pin shapes by layer, widened by the metal spacing
set pin_windows {}
set in_pin 0
foreach line $lines {
    set words [string trim $line]
    switch -- [lindex $words 0] {
        PIN {
            set in_pin 1
        }
        OBS {
            set in_pin 0
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$in_pin} {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                dict lappend pin_windows $layer [list [expr {$x0 - $pin_spacing}] [expr {$y0 - $pin_spacing}] \
                    [expr {$x1 + $pin_spacing}] [expr {$y1 + $pin_spacing}]]
            }
        }
    }
}

# an obstruction rectangle less one window, as up to four rectangles
proc cut_window {rect window} {
    lassign $rect x0 y0 x1 y1
    lassign $window u0 v0 u1 v1
    if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$x0 < $u0} {
        lappend pieces [list $x0 $y0 $u0 $y1]
    }
    if {$u1 < $x1} {
        lappend pieces [list $u1 $y0 $x1 $y1]
    }
    set left [expr {max($x0, $u0)}]
    set right [expr {min($x1, $u1)}]
    if {$y0 < $v0} {
        lappend pieces [list $left $y0 $right $v0]
    }
    if {$v1 < $y1} {
        lappend pieces [list $left $v1 $right $y1]
    }
    return $pieces
}

# the partition routes no signal above Metal5, so its upper straps are its supply pins and nothing else; their
# merged obstruction would stop the top's vias onto them, so it is taken out of the abstract.
# The merged obstruction also runs up to the pins on their own layer, where it is the pin's own wire, and the
# top's router then marks its wire onto the pin as too close: within the metal spacing of a pin no other net
# can lie, so the obstruction is cut back there.
set kept {}
set in_obstruction 0
set layer ""
foreach line $lines {
    set words [string trim $line]
    switch -- [lindex $words 0] {
        OBS {
            set in_obstruction 1
            set layer ""
            lappend kept $line
            continue
        }
        END {
            set in_obstruction 0
        }
        LAYER {
            set layer [lindex $words 1]
        }
    }
    if {!$in_obstruction} {
        lappend kept $line
        continue
    }
    if {$layer eq $pin_strap_layer} {
        continue
    }
    if {[lindex $words 0] ne "RECT" || ![dict exists $pin_windows $layer]} {
        lappend kept $line
        continue
    }
    set pieces [list [lrange $words 1 4]]
    foreach window [dict get $pin_windows $layer] {
        set next {}
        foreach piece $pieces {
            lappend next {*}[cut_window $piece $window]
        }
        set pieces $next
    }
    foreach piece $pieces {
        lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
    }
}
set file [open $results/$level.lef w]
puts -nonewline $file [join $kept \n]
close $file
