# Static drop of the partition grid at SS before routing, fed over its M6
# supply pins as the top feeds them. Cells draw their Liberty power at the
# default activity and each SRAM the total that the specification gives.
source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl

load_stage place
read_constraints
estimate_parasitics -placement

set sram_power {fakeram_256x128 0.004 fakeram_256x64 0.0025 fakeregfile_128x64 0.002}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
    }
}
report_power

foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -voltage_file [stage_path place $net.ir.csv]
}
