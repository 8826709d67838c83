# the partition routes no signal above Metal5, so its upper straps are its supply pins and nothing else; their
# merged obstruction would stop the top's vias onto them, so it is taken out of the abstract
set file [open $results/$level.lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
        set in_obstruction 1
    } elseif {$word eq "END" && $in_obstruction} {
        set in_obstruction 0
        set dropping 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
        set dropping [expr {[lindex [string trim $line] 1] eq $pin_strap_layer}]
    }
    if {!$dropping} {
        lappend kept $line
    }
}
set file [open $results/$level.lef w]
puts -nonewline $file [join $kept \n]
close $file
