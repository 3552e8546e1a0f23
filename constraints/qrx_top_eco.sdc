# Times in ps. The ECO revision's constraints: the base revision's, then the
# chip's later budgets for the datagram and command ports, which replace the
# base ones on the same ports.
source [file join [file dirname [file normalize [info script]]] qrx_top.sdc]

# Datagram ingress, west edge
set ingress_budget 470
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget [get_ports ingress?_tready]

# Payload and descriptor egress, east edge
set egress_budget 489
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_input_delay {*}$core_outside -max $egress_budget $egress_readies

# Commands, south edge
set command_budget 518
set_input_delay {*}$core_outside -max $command_budget $command_inputs
set_output_delay {*}$core_outside -max $command_budget [get_ports cmd_ready]
