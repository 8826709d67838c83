if {![info exists stage]} {
    set stage 2_place
}
set report_file $results/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
check_setup -verbose >> $report_file

# setup at the slow corner, hold at the fast one where both are loaded
set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
set scene_setup [expr {[llength $corners] > 1 ? [list -corner $setup_corner] : {}}]
set scene_hold [expr {[llength $corners] > 1 ? [list -corner $hold_corner] : {}}]
set summary [open $results/${stage}_summary.txt w]
set line [format "wns_ns %.3f\ntns_ns %.3f" [sta::worst_slack {*}$scene_setup -max] [sta::total_negative_slack {*}$scene_setup -max]]
if {[info exists ::clock_tree_built]} {
    append line [format "\nhold_wns_ns %.3f\nhold_tns_ns %.3f" [sta::worst_slack {*}$scene_hold -min] [sta::total_negative_slack {*}$scene_hold -min]]
    if {[llength $corners] > 1} {
        append line [format "\nhold_wns_${setup_corner}_ns %.3f" [sta::worst_slack {*}$scene_setup -min]]
    }
    foreach corner $corners {
        report_clock_skew -corner $corner -digits 3 >> $report_file
        report_clock_latency -corner $corner -digits 3 >> $report_file
    }
}

# hold against the delivered constraints alone, without the repair targets; the stage's session ends here
if {[info exists ::clock_tree_built]} {
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
    append line [format "\nhold_sdc_wns_ns %.3f" [sta::worst_slack {*}$scene_hold -min]]
}
puts $summary $line
close $summary
puts "$stage: [string map {\n ", "} $line]"
