set report_file $results/2_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
check_setup -verbose >> $report_file

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [open $results/2_place_summary.txt w]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
close $summary
puts [format "place: wns %.3f ns, tns %.3f ns" $wns $tns]
