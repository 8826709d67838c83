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
