set level $::env(CORR_LEVEL)
source flow/$level/setup.tcl
source flow/lib/flow.tcl

if {$level eq "qrx_top"} {
    load_top_stage final [lindex $corner_names 0]
} else {
    load_stage final [lindex $corner_names 0]
}
read_constraints 1
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ESTIMATE
# The routed placement is routed globally again, as the global-route stage
# does, and its wires are estimated with the flow's wire values.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {$level eq "qrx_top"} { set_global_routing_layer_adjustment M7 $top_layer_adjustment }
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(CORR_SPEF)
puts "CORRELATION estimate of $level written to $::env(CORR_SPEF)"
