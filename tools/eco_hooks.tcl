# laypnr's own forms of the procedures in flow/lib/eco.tcl

proc eco_begin {} {
    follow_edits
}

proc eco_route_globally {} {
    follow_edits
}

proc eco_route {} {
    follow_edits -detailed
}

# The router's repair takes every gain here: with its usual bar, rounds that
# would close most of a miss of the size that the ECO's budgets open are not
# tried at all, since no single wire pays. The slew margin of the block holds.
proc repair_eco {setup_margin hold_margin} {
    set design {}
    if {[info exists ::slew_margin]} { set design [list -slew_margin $::slew_margin] }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -rounds 8 \
        -design_args $design -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}
