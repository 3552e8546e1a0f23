source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl
source flow/qrx_pipe/scan.tcl

load_stage floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# High-fanout nets (scan_en, reset leaves, pipe enables) are buffered into
# trees by the repair below.
set_max_fanout 24 [current_design]

# The clock is ideal until the tree is built. Its slew is set to what the tree
# will give, since the port's driving cell alone cannot drive every flop.
set_clock_transition 20 [all_clocks]

# GLOBAL PLACEMENT
# The first pass places the flops for the chain order; the second starts from
# it with the chains joined.
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_columns

# The pin strips steer global placement only. Legalization and the placement
# check take a partial blockage for a full one, and the strips hold taps.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
report_stage global_place

# REPAIR
# Every input port drives a buffer first, as sign-off asks of a port. The
# timer gives no slew to the nets that case analysis holds, so the
# electrical repair runs with scan_en free, as in shift.
estimate_parasitics -placement
buffer_ports -inputs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path place paths]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path place limits]
report_design_area
save_stage place

# CONGESTION
# A trial global route, for its overflow only; the database is already saved.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file [stage_path place congestion]
report_stage place [list overflow_tracks [route_overflow [stage_path place congestion]]]
