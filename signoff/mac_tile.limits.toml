# MAC tile, hardened once and placed sixteen times in the engine
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail; the engine grid takes 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline frozen with the RTL, sized for 60% placed utilization
[[goal]]
figure = "die_area_um2"
max = 3964.1
