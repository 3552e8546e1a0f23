# Times in ps, capacitances in fF. SIGNOFF_MODE names the mode (func or
# shift), and func is taken when it is not set.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
source /opt/signoff/sdc.tcl

# CLOCK
set period [expr {$mode eq "shift" ? 10000 : 941}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in func and high in shift, because each mode times
# only its own configuration of the scan multiplexers and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models exist at a typical point only, so the SRAMs take 10%.
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# PORT ELECTRICALS
# The top drives every partition pin from a port buffer or a slice register
# and loads every output with a buffer input and a short wire. Outputs keep a
# sharp edge for those loads.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 75 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, at both levels.
# The top's registers hang on leaves matched to the partitions' insertion, so
# a top budget reaches the partition pin shifted only by the route between
# the top port and the pin (R). R is the outside BUFx4 driver into the top's
# port buffer, or that buffer into the 4 fF load (45 ps at SS), plus a 10 um
# wire in the port strip (under 1 ps). The port buffer that drives a partition
# input is the driving cell above and is timed here.
# Minimum delays are 0, the least that the top's budgets allow.
set route 45
set outside [at_mean_arrival clk]

# Datagram ingress on the west edge, from the top's ECO budget of 470 ps
set ingress_budget [expr {470 + $route}]
set ingress_inputs [get_ports {in_tdata* in_tkeep* in_tlast in_tvalid}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# Payload and descriptor egress on the east edge, from the top's ECO budget
# of 489 ps
set egress_budget [expr {489 + $route}]
set egress_outputs [get_ports {out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid desc_tdata* desc_tlast desc_tvalid}]
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $egress_budget [get_ports {out_tready desc_tready}]
set_input_delay {*}$outside -min 0 [get_ports {out_tready desc_tready}]

# Slice ports, north edge. Both ends are registers on matched leaves. The
# slice side needs its clock to output (65 ps at SS) and up to 90 um of
# channel wire with one repeater (55 ps), or that wire and its setup (85 ps),
# and gets 300 ps of the cycle in either direction. The reset comes from the
# last register of the top's distribution, in the same channel.
set slice_budget 300
set slice_inputs [get_ports {cmd_valid cmd_opcode* cmd_data* reg_valid reg_write reg_addr* reg_wdata* rst_n}]
set slice_outputs [get_ports {cmd_credit miss_valid miss_data* reg_rvalid reg_rdata* evt_*}]
set_input_delay {*}$outside -max $slice_budget $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max $slice_budget $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Scan ports, north edge. In shift they pass the top from its west-edge scan
# ports over about 200 um, and a quarter of the 10 ns shift period is kept for
# that. In func they take the slice budget.
set scan_budget [expr {$mode eq "shift" ? 2500 : $slice_budget}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
