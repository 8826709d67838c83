# timing and limit repair on extracted wires after detailed routing; the router reroutes and extracts again each
# round, and drops a round that makes things worse
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -output_drc $results/5_route_drc.rpt -droute_end_iter 64]
