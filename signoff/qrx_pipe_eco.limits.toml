# QRX receive pipe (partition), ECO revision. The readies of payload and
# descriptor egress are due 100 ps earlier than the base revision's budget,
# the share that the top's clock and its view of the partition take from
# them (the specification, section ECO revision).
[[timing.port]]
name = ["out_tready", "desc_tready"]
input_ns = [0.0, 0.634]
