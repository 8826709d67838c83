name,figure,value
hcl_part,bench_clustered_hits_per_cycle,1.084
hcl_part,bench_hits_per_cycle,2
hcl_part,bench_records_per_cycle,2
hcl_part,cell_area_um2,808315
hcl_part,core_area_um2,1.90067e+06
hcl_part,die_area_um2,1.92441e+06
hcl_part,excepted_endpoints,3646
hcl_part,exceptions,10
hcl_part,hold_slack_ns,0.040814
hcl_part,max_delays_ns,47.5
hcl_part,period_ns,7.5
hcl_part,power_mw,32.1127
hcl_part,setup_slack_ns,0.189546
hcl_part,synth_cells,38206
hcl_part,timed_endpoints,29618
hcl_part,wire_length_um,2.78537e+06
hcl_top,bench_clustered_hits_per_cycle,1.084
hcl_top,bench_hits_per_cycle,2
hcl_top,bench_records_per_cycle,2
hcl_top,cell_area_um2,623967
hcl_top,core_area_um2,8.95102e+06
hcl_top,die_area_um2,9.00895e+06
hcl_top,excepted_endpoints,2092
hcl_top,exceptions,8
hcl_top,hold_slack_ns,0.118228
hcl_top,max_delays_ns,47.5
hcl_top,period_ns,7.5
hcl_top,power_mw,168.626
hcl_top,setup_slack_ns,0.31542
hcl_top,synth_cells,20429
hcl_top,timed_endpoints,24602
hcl_top,wire_length_um,2.98714e+06
