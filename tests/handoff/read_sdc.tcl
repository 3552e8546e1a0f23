# A level's hand-off netlist and one mode's SDC read into the timer alone at
# one corner, without parasitics, to show that every object of the SDC is found
source flow/lib/asap7.tcl
foreach lib [liberty_files $::env(CORNER)] { read_liberty $lib }
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
puts "READ [llength [all_clocks]] clocks, [llength [all_inputs]] inputs"
report_checks -path_delay max -digits 1 -format end
report_tns -digits 1
