# QRX receive pipe (partition), ASAP7. The specification's limits.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 0.4                  # the partition's share of the 2% static drop per rail

# Power and IR drop at the slow corner, like every target
[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: the core that 53% utilization of the first full
# pass's final area gives (194.4 x 108.0 um), with its margins
[[goal]]
figure = "die_area_um2"
min = 21100
max = 21540
