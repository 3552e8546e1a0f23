# Times in ps. The ECO revision's constraints of the partition: the base
# revision's, with the readies of payload and descriptor egress due 100 ps
# earlier. At the top, timed on the base partition's views, the readies
# missed setup by 78 ps at the partition pins under the ECO's budgets, where
# the partition alone met its own budget by 39 ps. The top's port side is
# only a port buffer and a gate, so the partition takes the difference, and
# 22 ps beyond it, inside.
source [file join [file dirname [file normalize [info script]]] qrx_pipe.sdc]

# Payload and descriptor egress readies, east edge
set ready_budget [expr {$egress_budget + 100}]
set_input_delay {*}$outside -max $ready_budget [get_ports {out_tready desc_tready}]
