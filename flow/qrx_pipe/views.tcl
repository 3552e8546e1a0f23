source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl

# One corner a session. With several corners loaded, every view takes the
# slow clock to output, which hides hold at the top.
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
# The ECO revision's partition is read and written in a folder of its own.
if {[info exists ::env(VIEW_BUILD)]} { set build_dir $::env(VIEW_BUILD) }
load_stage $stage $corner

# CONSTRAINTS
# The model would count the input ports' driving cell into every arc, so the
# views are timed from a copy of the constraints without it.
set file [open $sdc_file]
set lines [split [read $file] \n]
close $file
set view_sdc [stage_path views $corner.sdc]
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $file

set tree_built [expr {$stage ni {floorplan place}}]
set sdc_file $view_sdc
read_constraints $tree_built
if {$tree_built} { set_propagated_clock [all_clocks] }

# PARASITICS
if {$stage in {route final}} {
    extract_for_timing
} else {
    estimate_parasitics -placement
}

# CLOCK ARRIVAL
# The top aims its own registers at the mean clock arrival of the
# partition's registers, which the timing view does not carry.
set file [open $build_dir/${block}_$corner.clock w]
puts $file [format "mean_register_clock_ps %.1f" [mean_clock_arrival clk]]
close $file

# VIEWS
write_timing_model -library_name ${block}_$corner $build_dir/${block}_$corner.lib
if {$corner eq [lindex $corner_names 0]} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
}
puts "VIEWS $corner from $stage, clock tree [expr {$tree_built ? "built" : "ideal"}]"
