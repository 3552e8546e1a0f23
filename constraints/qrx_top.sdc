# Times in ps, capacitances in fF. Modes func and shift; the mode comes from
# SIGNOFF_MODE and is func when that is not set.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
source /opt/signoff/sdc.tcl

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000 : 941}]
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan enable is held low in func and high in shift, because each mode times
# only its own configuration of the scan multiplexers and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE PORTS
set core_outside [at_mean_arrival clk]

# Datagram ingress, west edge
set ingress_budget 376
set ingress_inputs [get_ports {ingress?_tdata* ingress?_tkeep* ingress?_tlast ingress?_tvalid}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget [get_ports ingress?_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress?_tready]

# Payload and descriptor egress, east edge
set egress_budget 376
set egress_outputs [get_ports {egress?_tdata* egress?_tkeep* egress?_tlast egress?_tuser* egress?_tvalid
                               egress?_desc_tdata* egress?_desc_tlast egress?_desc_tvalid}]
set egress_readies [get_ports {egress?_tready egress?_desc_tready}]
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max $egress_budget $egress_readies
set_input_delay {*}$core_outside -min 0 $egress_readies

# Commands, north edge
set command_budget 423
set command_inputs [get_ports {cmd_data* cmd_valid}]
set_input_delay {*}$core_outside -max $command_budget $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max $command_budget [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Misses, north edge
set miss_budget 376
set miss_outputs [get_ports {miss_data* miss_last miss_valid}]
set_output_delay {*}$core_outside -max $miss_budget $miss_outputs
set_output_delay {*}$core_outside -min 0 $miss_outputs
set_input_delay {*}$core_outside -max $miss_budget [get_ports miss_ready]
set_input_delay {*}$core_outside -min 0 [get_ports miss_ready]

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_budget 4000
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 94 shift on clk and chain 95 on ring_clk. A quarter of the
# 10 ns shift period is left outside the block. In func the chains are idle
# and take the core's own port budget, so that no scan path goes untimed.
set ring_chain 95
set scan_budget [expr {$mode eq "shift" ? 2500 : 376}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports [concat $core_scan_inputs scan_en]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat $core_scan_inputs scan_en]]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports scan_in\[$ring_chain\]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in\[$ring_chain\]]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports scan_out\[$ring_chain\]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out\[$ring_chain\]]

# RESETS
# rst_n and ring_rst_n are asynchronous at the pins and enter only the first
# flop of their domain's two-flop synchronizer. Each is given an arrival at
# its own clock's edge only so that the bound below has a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The wire from each reset pin to its synchronizer is held to one core period
# and has no hold check, because the synchronizer, not the arrival time,
# makes the capture safe.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring station and the core meet only at the request and acknowledge
# synchronizers, the core-ready synchronizer and the request and response
# words, which stay stable while the synchronized handshake crosses. Every
# path between the clocks is held to one core period so that a word settles
# before its request is seen, and has no hold check for the same reason.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring to the core, for the request word and the
# request and acknowledge synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
