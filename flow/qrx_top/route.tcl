source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

load_top_stage grt $corner_names
read_guides [stage_path grt guide]
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
# The partitions' abstracts block M1 to M6 over their outlines, so the
# router reaches them only through their pins and crosses them on M7.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [stage_path route drc] -verbose 1 -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set antennas [check_antennas -report_file [stage_path route antenna]]
save_stage route

# REPORTS
# Extraction comes after the database is saved, because it drops the
# router's patches.
extract_for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path route paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path route hold]
report_clock_skew > [stage_path route skew]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path route limits]
report_stage route [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]] \
    router_violations [router_violations [stage_path route drc]] antennas $antennas]
