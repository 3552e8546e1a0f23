source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl
source flow/flat/revision.tcl

set stage $::env(FLAT_TOP_STAGE)
set spef $::env(FLAT_TOP_SPEF)
load_top_stage $stage [lindex $corner_names 0]

# A routed top is extracted like the partition. Before routing its wires are
# estimated from placement with the flow's wire values.
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "SPEF top from $stage, wires extracted"
} else {
    set tree_built [expr {$stage ne "place"}]
    read_constraints $tree_built
    if {$tree_built} { set_propagated_clock [all_clocks] }
    # The estimate leaves out nets held constant, so the scan enable's case
    # analysis is lifted first and its buffer tree gets wires too.
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement -spef_file $spef
    puts "SPEF top from $stage, wires estimated from placement"
}
