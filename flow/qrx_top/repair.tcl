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

# CLOCK TRIM
# The clock is trimmed once more on the extracted routes. Each pipe's own
# driver and padding take the sizes that bring its routed pin nearest the
# pipes' mean, and each register branch's those that bring its registers
# nearest that mean plus the partition's insertion. Each is judged on the
# placement estimate less what the routes showed it to be off by, since the
# estimates of the global routes still left the two southern pipes 5 ps
# faster than the others, and the register branches 5 to 27 ps faster.
source flow/qrx_top/balance.tcl
unset_timing_derate
extract_for_timing
set branches {}
for {set pipe 0} {$pipe < $partition_count} {incr pipe} {
    dict set branches u_pipe$pipe [list clk_pipe_$pipe u_pipe$pipe/clk]
}
for {set pipe 0} {$pipe < $partition_count} {incr pipe} {
    dict set branches leaves_$pipe [list clk_leaf_$pipe [branch_registers $pipe]]
}
dict set branches leaves_middle [list clk_leaf_middle [branch_registers middle]]
set routed {}
dict for {branch item} $branches { dict set routed $branch [arrival [lindex $item 1]] }
set total 0.0
for {set pipe 0} {$pipe < $partition_count} {incr pipe} { set total [expr {$total + [dict get $routed u_pipe$pipe]}] }
set pipe_mean [expr {$total / $partition_count}]
set register_mean [expr {$pipe_mean + [partition_insertion]}]

forecast_extraction
estimate
set places [cell_places]
global_route -start_incremental
dict for {branch item} $branches {
    lassign $item name pins
    set target [expr {[string match u_pipe* $branch] ? $pipe_mean : $register_mean}]
    set off [expr {[dict get $routed $branch] - [arrival $pins]}]
    set driver [[ord::get_db_block] findInst $name]
    size_branch $pins $name/A $driver [expr {$target - $off}]
    puts [format "CLOCK route %-13s %.1f ps routed, %.1f ps aimed for %.1f" $branch [dict get $routed $branch] \
        [expr {[arrival $pins] + $off}] $target]
}
detailed_placement
set touched [unroute_changed $places]
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
puts "CLOCK route trim rerouted the nets of $touched cells"

# The port budgets count from a register that the constraints pick at the
# mean clock arrival when they are read, so they are read again on the
# extracted routes: read on the estimate, they counted 15 ps late and the
# repair left an egress ready 4 ps short.
extract_for_timing
read_constraints 1
set_propagated_clock [all_clocks]
set_max_transition $route_max_slew [current_design]

# REPAIR
# The last setup and hold misses are mended on the extracted routes, and
# each round of repairs is routed again.
repair_after_route $setup_margin $route_hold_margin

# LAST ROUND
# One more round of repairs on the open extractor's reading of the routes,
# which sign-off shares, with the constraints read after it.
extract_as_signoff repair $partition_lef
read_constraints 1
set_propagated_clock [all_clocks]
set_max_transition $route_max_slew [current_design]
set places [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
puts "REPAIR last round on the sign-off extraction changed [unroute_changed $places] cells"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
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
