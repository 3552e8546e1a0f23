# QRX top, ECO revision. The chip's later timing roll-up: datagram ingress
# and payload and descriptor egress get more of the cycle outside the block,
# and the command bus moves to the south edge with a longer route.

# Datagram ingress, ready included
[[timing.port]]
name = ["ingress*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Payload and descriptor egress, ready included
[[timing.port]]
name = ["egress*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

# Commands, ready included
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
