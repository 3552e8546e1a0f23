source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

load_top_stage repair $corner_names
read_constraints 1
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_masters
global_connect
check_placement
save_stage final

# REPORTS
# The reports read the routes as sign-off's extractor does.
extract_as_signoff final $partition_lef
read_constraints 1
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path final paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path final hold]
report_stage final [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]]]
