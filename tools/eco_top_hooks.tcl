# laypnr's options for the top ECO's repairs

# Repairs move no cell that they do not change and place nothing again,
# because every moved cell counts against the ECO's change limit.
proc eco_repair_options {} {
    return {-skip_cell_moves -skip_placing_again}
}

proc repair_eco_top {setup_margin hold_margin} {
    set design {}
    if {[info exists ::slew_margin]} { set design [list -slew_margin $::slew_margin] }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -rounds 8 \
        -design_args $design -repair_args [eco_repair_options] -hold_args [list -setup_margin $setup_margin] \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}
