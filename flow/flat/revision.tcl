# The ECO revision reads its own databases and constraints
set partition_sdc constraints/$partition.sdc
if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) eq "eco"} {
    set build_dir [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/qrx_top_eco"}]
    set partition_dir build/${partition}_eco
    set partition_lef $partition_dir/$partition.lef
    set sdc_file constraints/qrx_top_eco.sdc
    set partition_sdc constraints/${partition}_eco.sdc
}
