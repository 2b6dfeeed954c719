# DCN engine: sixteen MAC tiles under the top level
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top level alone

[limits]
ir_drop_pct = 2.0              # the engine grid's share of the 3% per rail; each tile takes 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# divided clock for the register block
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]
optional = true                # test mode bypasses the divider

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# operand chain and hold, abutting the neighbor engines
[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# gather and offset ports
[[timing.port]]
name = "gather_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "offset_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# partial sums and weight load
[[timing.port]]
name = "psum_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "weight_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# divided-clock phase, a core-clock output
[[timing.port]]
name = "axi_clk_phase"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite, against axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# reset, scan and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload, batches of eight pixels with the reload between them
[[goal]]
figure = "bench_cycles_per_pixel_tap"
max = 16.0

# outline frozen with the RTL: 393.2 x 191.7 um, sixteen tiles at 60% and channels under 12 um
[[goal]]
figure = "die_area_um2"
max = 75382.0
