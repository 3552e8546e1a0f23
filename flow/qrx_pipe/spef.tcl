source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl

# The ECO revision's partition is read and written in a folder of its own.
if {[info exists ::env(VIEW_BUILD)]} { set build_dir $::env(VIEW_BUILD) }

# One file serves every corner, because the kit's extraction rules hold a
# single process model.
load_stage final [lindex $corner_names 0]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/$block.spef
write_spef $spef
puts "SPEF [file tail $spef] from final, [llength [[ord::get_db_block] getNets]] nets"
