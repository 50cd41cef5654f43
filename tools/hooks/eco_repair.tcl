# The router's own repair on a routed design: it extracts, repairs, routes the
# touched nets again and undoes any round that loses. Near a narrow miss it may
# also shorten late nets that go round and move the clocks of late registers.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::rcx_rules] \
    -design_args [list -cap_margin $::cap_margin] \
    -route_args [list -output_drc $::report_dir/eco_drc.rpt -droute_end_iter $::route_iterations] \
    -more_rounds -all_gains
