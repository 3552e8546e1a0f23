# Arguments: top, output folder, constraints, then the RTL files in order
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform asap7
source flow/lib/$platform.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
foreach lib [liberty_files SS] { read_liberty $lib }
set_dont_use $dont_use_cells
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# RULES
# Registers keep their RTL names and polarity, so that the equivalence check
# and the sign-off RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# Modules named in SYNTH_BLACKBOXES stay instances, for partitions that are
# built on their own.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_design_area
report_cell_usage -flat
report_wns -max
report_tns -max
report_checks -path_count 5
