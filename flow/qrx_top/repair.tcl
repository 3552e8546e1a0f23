source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

load_top_stage route $corner_names
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_limits_only

# The kit's slew limit is 320 ps, and sign-off's extraction reads long wires
# slower than the router's, so the repair on the routes aims lower.
set_max_transition $route_max_slew [current_design]

# REPAIR
# The last setup and hold misses are mended on the extracted routes, and
# each round of repairs is routed again.
repair_after_route $setup_margin $route_hold_margin
set antennas [check_antennas -report_file [stage_path repair antenna]]
save_stage repair

# REPORTS
extract_for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path repair paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path repair hold]
report_clock_skew > [stage_path repair skew]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path repair limits]
report_stage repair [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]] antennas $antennas]
