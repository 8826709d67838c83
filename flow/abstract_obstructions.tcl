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

source [file dirname [info script]]/cut_window.tcl

# the partition routes no signal above Metal5, so its upper straps are its supply pins and nothing else; their
# merged obstruction would stop the top's vias onto them, so it is taken out of the abstract.
# Below, each routing layer is obstructed over the whole outline: the abstract's own shapes leave free tracks
# between the partition's wires, where the top's router would run its wires beside metal fill that the
# abstract does not show. Within the metal spacing of a pin no other net of the partition can lie, so the
# obstruction is cut back there, for the top's wire onto the pin.
set outline {}
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set outline [list 0 0 $width $height]
    }
}
if {$outline eq ""} {
    error "abstract: no SIZE in $results/$level.lef"
}
set kept {}
set in_obstruction 0
foreach line $lines {
    set words [string trim $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
        lappend kept $line
        foreach layer $obstruction_layers {
            lappend kept "    LAYER $layer ;"
            set pieces [list $outline]
            if {[dict exists $pin_windows $layer]} {
                foreach window [dict get $pin_windows $layer] {
                    set next {}
                    foreach piece $pieces {
                        lappend next {*}[cut_window $piece $window]
                    }
                    set pieces $next
                }
            }
            foreach piece $pieces {
                lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
            }
        }
        continue
    }
    if {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
    }
    if {!$in_obstruction} {
        lappend kept $line
    }
}
set file [open $results/$level.lef w]
puts -nonewline $file [join $kept \n]
close $file
