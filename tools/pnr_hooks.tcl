# laypnr's own forms of the procedures in flow/lib/flow.tcl

# Without a bound the tree builder spends skew on timing.
proc build_clock_tree {root buffers skew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $skew
}

# The extraction goes to the timer directly, without a SPEF file.
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}
