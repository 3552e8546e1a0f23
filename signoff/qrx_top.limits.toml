# QRX top, ASAP7. The specification's limits.
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the top's own 13,000-cell estimate

[limits]
ir_drop_pct = 1.6                  # the top's share of the 2% static drop per rail

# Power and IR drop at the slow corner, like every target
[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional: 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Register ring clock, 100 MHz in both modes
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Drivers and loads at every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Datagram ingress, ready included
[[timing.port]]
name = ["ingress*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Payload and descriptor egress, ready included
[[timing.port]]
name = ["egress*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Misses, ready included
[[timing.port]]
name = ["miss_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Commands, ready included
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained throughput per pipe, from the workload run
[[goal]]
figure = "bench_ingress_beats_per_cycle"
min = 0.999

[[goal]]
figure = "bench_ingress_datagrams_per_cycle"
min = 0.499

# Fixed datagram latency, port to port, without contention
[[goal]]
figure = "bench_datagram_latency_cycles"
max = 16

[[goal]]
figure = "bench_datagram_latency_spread_cycles"
max = 0

# Outline at RTL freeze: eight partitions of the 53% outline stacked with
# their channels and the north and south strips (215.5 x 1,003.3 um)
[[goal]]
figure = "die_area_um2"
min = 214000
max = 218400
