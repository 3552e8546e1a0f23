source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

# One corner a session. With several corners loaded, every view takes the
# slow clock to output, which hides hold at the chip.
set corner $::env(VIEW_CORNER)
# The ECO revision reads its own folder, constraints and partition views.
if {[info exists ::env(VIEW_BUILD)]} { set build_dir $::env(VIEW_BUILD) }
if {[info exists ::env(VIEW_SDC)]} { set sdc_file $::env(VIEW_SDC) }
if {[info exists ::env(VIEW_PARTITION_DIR)]} {
    set partition_dir $::env(VIEW_PARTITION_DIR)
    set partition_lef $partition_dir/$partition.lef
}
load_top_stage final $corner

# PARASITICS
# The final stage's SPEF from the open extractor, read before the
# constraints because their port budgets count from the clock arrival.
read_spef [stage_path final spef]

# CONSTRAINTS
# The model would count the clock port's driving cell into every arc, so
# set_driving_cell does nothing while the constraints are read. A stripped
# copy would not do, because the ECO's constraints source the base's file.
rename set_driving_cell driving_cell_of_constraints
proc set_driving_cell {args} {}
read_constraints 1
rename set_driving_cell {}
rename driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${block}_$corner $build_dir/${block}_$corner.lib
if {$corner eq [lindex $corner_names 0]} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
}
puts "VIEWS $corner of [file tail $build_dir] with [file tail $sdc_file] and [file tail $partition_dir]"
