source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

load_top_stage cts $corner_names
read_constraints 1
forecast_extraction
repair_limits_only
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M7 $top_layer_adjustment

# The router writes a congestion report only where it overflows.
proc overflow_of {report} { expr {[file exists $report] ? [route_overflow $report] : 0} }

# ROUTE
file delete [stage_path grt congestion.first] [stage_path grt congestion]
global_route -allow_congestion -verbose -congestion_report_file [stage_path grt congestion.first]
puts "ROUTE first pass, [overflow_of [stage_path grt congestion.first]] tracks of overflow"

# CLOCK TRIM
# The branches are balanced again on the first global routes, which see the
# layers and detours that the placement estimate does not: the routed pipe
# pins followed the estimate of the global routes within 5 ps, and that of
# the placement within 10 ps. New padding is routed with the rest below.
source flow/qrx_top/balance.tcl
set balance_estimate -global_routing
unset_timing_derate
estimate
trim_clock clk_trim
detailed_placement
read_constraints 1
forecast_extraction
set_propagated_clock [all_clocks]

# REPAIR
# The global routes' wire delays replace the placement estimate, and the
# nets that the repairs touch are routed again. The port-strip fences of
# the placement still hold, so new buffers go to the channels.
# The scan enable is a constant in the constraints, which the repair would
# leave unbuffered, so its case is lifted while the repair runs.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
global_route -allow_congestion -verbose -congestion_report_file [stage_path grt congestion]
set overflow [overflow_of [stage_path grt congestion]]
puts "ROUTE after repair, $overflow tracks of overflow"

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path grt paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path grt hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path grt limits]
report_clock_skew > [stage_path grt skew]
report_design_area
save_stage grt
write_guides [stage_path grt guide]
report_stage grt [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]] \
    overflow_tracks $overflow]
