source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl

# The ECO revision of the partition starts from the base revision's routed
# and filled partition, and is timed to the ECO's constraints from the start.
set base_dir $build_dir
set build_dir build/qrx_pipe_eco
set sdc_file constraints/qrx_pipe_eco.sdc
file mkdir $build_dir

read_libraries $corner_names
read_db $base_dir/final.odb
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_limits_only
extract_for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path base paths]
report_stage base [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]]]

# CLOCK TREE
# The tree is held as built, every clock gate included.
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match ICG* $master]} {
        lappend tree_cells [get_cells [$inst getName]]
    }
}
set_dont_touch $tree_cells
puts "ECO [llength $tree_cells] clock tree cells held"

# REPAIR ON THE ROUTES
# The fillers go first, so that resized and new cells find room.
remove_fillers
repair_eco $setup_margin $hold_margin
save_stage eco

# FILL
filler_placement $fill_masters
global_connect
check_placement
save_stage final

# REPORTS
extract_for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path final paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path final hold]
report_stage final [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]]]
