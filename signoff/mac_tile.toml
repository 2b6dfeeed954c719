include = "signoff/mac_tile.limits.toml"
design = "designs/mac_tile.json"

# the power of another test of the bench: -D power_test=NAME, the run's name such as
# stalls,seed=3
[vars]
power_test = "workload"

# release 2.0: the tile's power on the workload at 90% of release 1.4's 6.28778 mW
[[goal]]
figure = "power_mw"
max = 5.659

[[mode]]
name = "func"
sdc = ["constraints/mac_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile/shift.sdc"]

[files]
synth = "build/mac_tile/1_synth.v"
def = "build/mac_tile/9_final.def"
gds = "build/mac_tile/mac_tile.gds"

# chains are stitched by location after placement; the RTL declares the ports with tied outputs
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=$power_test"

# tile boundary: the engine's spine stages take 60% of the cycle on each side of the tile's pins
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
