source flow/read_top_view.tcl

# a few ports of every interface, each input timed from an input delay of zero at its own clock, as a timing
# model sees it
set inputs {mx_valid[0] clk mx_hit[23] clk mx_valid[15] clk ser_ready clk ring_in ring_clk}
set outputs {mx_ready[0] clk mx_ready[15] clk ser_valid clk ser_data[63] clk ring_out ring_clk}
foreach {port clock} $inputs {
    unset_input_delay [get_ports $port]
    set_input_delay 0.0 -clock $clock [get_ports $port]
}
# a timing model leaves the clock uncertainty to the design that reads it
set_clock_uncertainty 0.0 [all_clocks]

set report [open $::env(REPORT) w]
puts $report "corner\tport\tfigure\tclock\tvalue_ns\tload_pf"
foreach {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    set setup [expr {$period - [get_property [get_ports $port] slack_max]}]
    set hold [expr {-[get_property [get_ports $port] slack_min]}]
    puts $report [format "%s\t%s\tsetup\t%s\t%.5f\t" $corners $port $clock $setup]
    puts $report [format "%s\t%s\thold\t%s\t%.5f\t" $corners $port $clock $hold]
    report_checks -from [get_ports $port] -path_delay min_max -digits 4
}

# the model's delay arcs are nominal, since the design that reads them derates them itself, while its setup and
# hold already carry the derate
unset_timing_derate
# outputs are timed unloaded, next to the model's first load point, since its load axis is too coarse to read
# 10 fF from within the tolerance
set_load 0.0 [get_ports [dict keys $outputs]]
foreach {port clock} $outputs {
    set object [get_ports $port]
    set latest [expr {max([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}]
    set earliest [expr {min([get_property $object arrival_min_rise], [get_property $object arrival_min_fall])}]
    puts $report [format "%s\t%s\tclock_to_output_max\t%s\t%.5f\t0" $corners $port $clock $latest]
    puts $report [format "%s\t%s\tclock_to_output_min\t%s\t%.5f\t0" $corners $port $clock $earliest]
    report_checks -to $object -path_delay min_max -digits 4
}
close $report
puts "port timing: [expr {[llength $inputs] / 2}] inputs and [expr {[llength $outputs] / 2}] outputs at $corners"
