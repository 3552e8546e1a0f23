# laypnr's own forms of the procedures in flow/lib/flow.tcl

# Without a bound the tree builder spends skew on timing.
proc build_clock_tree {root buffers skew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $skew
}

# Estimates foretell the extraction from its rules, in place of the wire
# values set before.
proc forecast_extraction {} {
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# The extraction goes to the timer directly, without a SPEF file.
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

# The repairs would also buffer nets against switching neighbours, which no
# limit of the design asks for: at the top that took some 47,000 buffers on
# the wires over the partitions and overflowed global routing.
proc repair_limits_only {} {
    set_signoff_parts -noise_cures 0
}

# The router repairs on its own extraction in rounds, routes each round and
# undoes a round that made timing worse. Its slew repair keeps the block's
# slew margin, where the block sets one, since sign-off's extraction reads
# long wires slower than the router's.
proc repair_after_route {setup_margin hold_margin} {
    set design {}
    if {[info exists ::slew_margin]} { set design [list -slew_margin $::slew_margin] }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -design_args $design \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}
