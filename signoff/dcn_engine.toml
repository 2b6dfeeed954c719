include = "signoff/dcn_engine.limits.toml"
design = "design.json"
patience = 3

# The power of another test of the bench: -D power_test=NAME (the run's name, such as
# stalls,seed=3) with -D tile_report naming the tile's run of that test.
[vars]
power_test = "workload"
tile_report = "build/signoff/mac_tile/report.json"

# release 2.0: the engine's power on the workload at 90% of release 1.4's 111.666 mW
[[goal]]
figure = "power_mw"
max = 100.49

[[mode]]
name = "func"
sdc = ["constraints/dcn_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcn_engine/shift.sdc"]

[files]
synth = "build/dcn_engine/1_synth.v"
def = "build/dcn_engine/results/9_final.def"
gds = "build/dcn_engine/dcn_engine.gds"

[[macro]]
name = "mac_tile"
report = "$tile_report"
lef = "build/mac_tile/mac_tile.antenna.lef"
gds = "build/mac_tile/mac_tile.gds"
lib = { slow = "build/mac_tile/mac_tile_ss.lib", typical = "build/mac_tile/mac_tile_tt.lib", fast = "build/mac_tile/mac_tile_ff.lib" }

# chains are stitched by location after placement; the RTL declares the ports with tied outputs
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# the register block answers every access with OKAY and has word-aligned registers
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every access to the register block completes with OKAY, so both responses are constant by design"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and data bits 15:12 and 31:28 of SHAPE are reserved"

# The supplies are fed where the package's bumps will sit, not over every M9
# strap, because a grid fed everywhere hides the drop along the straps. The
# NPU's bump plan lies outside this block, so a 40 um array of 16 um bumps,
# centred on the block with VDD and VSS alternating in both directions, stands
# for it. Each bump feeds four points along every M9 strap of its supply under
# it, because M9 is thin and a single point would count the bump's own
# spreading as drop.
[power]
workload = "test=$power_test"
# supply feed points, written by flow/engine/bumps.py from the layout; do not edit by hand
# source: build/dcn_engine/results/2_power.def
sources.VDD = [["M9", 28.702, 9.85], ["M9", 28.702, 13.85], ["M9", 28.702, 17.85], ["M9", 28.702, 21.85], ["M9", 34.858, 9.85], ["M9", 34.858, 13.85], ["M9", 34.858, 17.85], ["M9", 34.858, 21.85], ["M9", 41.014, 9.85], ["M9", 41.014, 13.85], ["M9", 41.014, 17.85], ["M9", 41.014, 21.85], ["M9", 108.73, 9.85], ["M9", 108.73, 13.85], ["M9", 108.73, 17.85], ["M9", 108.73, 21.85], ["M9", 114.886, 9.85], ["M9", 114.886, 13.85], ["M9", 114.886, 17.85], ["M9", 114.886, 21.85], ["M9", 121.042, 9.85], ["M9", 121.042, 13.85], ["M9", 121.042, 17.85], ["M9", 121.042, 21.85], ["M9", 188.758, 9.85], ["M9", 188.758, 13.85], ["M9", 188.758, 17.85], ["M9", 188.758, 21.85], ["M9", 194.914, 9.85], ["M9", 194.914, 13.85], ["M9", 194.914, 17.85], ["M9", 194.914, 21.85], ["M9", 201.07, 9.85], ["M9", 201.07, 13.85], ["M9", 201.07, 17.85], ["M9", 201.07, 21.85], ["M9", 268.786, 9.85], ["M9", 268.786, 13.85], ["M9", 268.786, 17.85], ["M9", 268.786, 21.85], ["M9", 274.942, 9.85], ["M9", 274.942, 13.85], ["M9", 274.942, 17.85], ["M9", 274.942, 21.85], ["M9", 281.098, 9.85], ["M9", 281.098, 13.85], ["M9", 281.098, 17.85], ["M9", 281.098, 21.85], ["M9", 348.814, 9.85], ["M9", 348.814, 13.85], ["M9", 348.814, 17.85], ["M9", 348.814, 21.85], ["M9", 354.97, 9.85], ["M9", 354.97, 13.85], ["M9", 354.97, 17.85], ["M9", 354.97, 21.85], ["M9", 361.126, 9.85], ["M9", 361.126, 13.85], ["M9", 361.126, 17.85], ["M9", 361.126, 21.85], ["M9", 71.794, 49.85], ["M9", 71.794, 53.85], ["M9", 71.794, 57.85], ["M9", 71.794, 61.85], ["M9", 77.95, 49.85], ["M9", 77.95, 53.85], ["M9", 77.95, 57.85], ["M9", 77.95, 61.85], ["M9", 84.106, 49.85], ["M9", 84.106, 53.85], ["M9", 84.106, 57.85], ["M9", 84.106, 61.85], ["M9", 151.822, 49.85], ["M9", 151.822, 53.85], ["M9", 151.822, 57.85], ["M9", 151.822, 61.85], ["M9", 157.978, 49.85], ["M9", 157.978, 53.85], ["M9", 157.978, 57.85], ["M9", 157.978, 61.85], ["M9", 164.134, 49.85], ["M9", 164.134, 53.85], ["M9", 164.134, 57.85], ["M9", 164.134, 61.85], ["M9", 231.85, 49.85], ["M9", 231.85, 53.85], ["M9", 231.85, 57.85], ["M9", 231.85, 61.85], ["M9", 238.006, 49.85], ["M9", 238.006, 53.85], ["M9", 238.006, 57.85], ["M9", 238.006, 61.85], ["M9", 244.162, 49.85], ["M9", 244.162, 53.85], ["M9", 244.162, 57.85], ["M9", 244.162, 61.85], ["M9", 311.878, 49.85], ["M9", 311.878, 53.85], ["M9", 311.878, 57.85], ["M9", 311.878, 61.85], ["M9", 318.034, 49.85], ["M9", 318.034, 53.85], ["M9", 318.034, 57.85], ["M9", 318.034, 61.85], ["M9", 324.19, 49.85], ["M9", 324.19, 53.85], ["M9", 324.19, 57.85], ["M9", 324.19, 61.85], ["M9", 28.702, 89.85], ["M9", 28.702, 93.85], ["M9", 28.702, 97.85], ["M9", 28.702, 101.85], ["M9", 34.858, 89.85], ["M9", 34.858, 93.85], ["M9", 34.858, 97.85], ["M9", 34.858, 101.85], ["M9", 41.014, 89.85], ["M9", 41.014, 93.85], ["M9", 41.014, 97.85], ["M9", 41.014, 101.85], ["M9", 108.73, 89.85], ["M9", 108.73, 93.85], ["M9", 108.73, 97.85], ["M9", 108.73, 101.85], ["M9", 114.886, 89.85], ["M9", 114.886, 93.85], ["M9", 114.886, 97.85], ["M9", 114.886, 101.85], ["M9", 121.042, 89.85], ["M9", 121.042, 93.85], ["M9", 121.042, 97.85], ["M9", 121.042, 101.85], ["M9", 188.758, 89.85], ["M9", 188.758, 93.85], ["M9", 188.758, 97.85], ["M9", 188.758, 101.85], ["M9", 194.914, 89.85], ["M9", 194.914, 93.85], ["M9", 194.914, 97.85], ["M9", 194.914, 101.85], ["M9", 201.07, 89.85], ["M9", 201.07, 93.85], ["M9", 201.07, 97.85], ["M9", 201.07, 101.85], ["M9", 268.786, 89.85], ["M9", 268.786, 93.85], ["M9", 268.786, 97.85], ["M9", 268.786, 101.85], ["M9", 274.942, 89.85], ["M9", 274.942, 93.85], ["M9", 274.942, 97.85], ["M9", 274.942, 101.85], ["M9", 281.098, 89.85], ["M9", 281.098, 93.85], ["M9", 281.098, 97.85], ["M9", 281.098, 101.85], ["M9", 348.814, 89.85], ["M9", 348.814, 93.85], ["M9", 348.814, 97.85], ["M9", 348.814, 101.85], ["M9", 354.97, 89.85], ["M9", 354.97, 93.85], ["M9", 354.97, 97.85], ["M9", 354.97, 101.85], ["M9", 361.126, 89.85], ["M9", 361.126, 93.85], ["M9", 361.126, 97.85], ["M9", 361.126, 101.85], ["M9", 71.794, 129.85], ["M9", 71.794, 133.85], ["M9", 71.794, 137.85], ["M9", 71.794, 141.85], ["M9", 77.95, 129.85], ["M9", 77.95, 133.85], ["M9", 77.95, 137.85], ["M9", 77.95, 141.85], ["M9", 84.106, 129.85], ["M9", 84.106, 133.85], ["M9", 84.106, 137.85], ["M9", 84.106, 141.85], ["M9", 151.822, 129.85], ["M9", 151.822, 133.85], ["M9", 151.822, 137.85], ["M9", 151.822, 141.85], ["M9", 157.978, 129.85], ["M9", 157.978, 133.85], ["M9", 157.978, 137.85], ["M9", 157.978, 141.85], ["M9", 164.134, 129.85], ["M9", 164.134, 133.85], ["M9", 164.134, 137.85], ["M9", 164.134, 141.85], ["M9", 231.85, 129.85], ["M9", 231.85, 133.85], ["M9", 231.85, 137.85], ["M9", 231.85, 141.85], ["M9", 238.006, 129.85], ["M9", 238.006, 133.85], ["M9", 238.006, 137.85], ["M9", 238.006, 141.85], ["M9", 244.162, 129.85], ["M9", 244.162, 133.85], ["M9", 244.162, 137.85], ["M9", 244.162, 141.85], ["M9", 311.878, 129.85], ["M9", 311.878, 133.85], ["M9", 311.878, 137.85], ["M9", 311.878, 141.85], ["M9", 318.034, 129.85], ["M9", 318.034, 133.85], ["M9", 318.034, 137.85], ["M9", 318.034, 141.85], ["M9", 324.19, 129.85], ["M9", 324.19, 133.85], ["M9", 324.19, 137.85], ["M9", 324.19, 141.85], ["M9", 28.702, 169.85], ["M9", 28.702, 173.85], ["M9", 28.702, 177.85], ["M9", 28.702, 181.85], ["M9", 34.858, 169.85], ["M9", 34.858, 173.85], ["M9", 34.858, 177.85], ["M9", 34.858, 181.85], ["M9", 41.014, 169.85], ["M9", 41.014, 173.85], ["M9", 41.014, 177.85], ["M9", 41.014, 181.85], ["M9", 108.73, 169.85], ["M9", 108.73, 173.85], ["M9", 108.73, 177.85], ["M9", 108.73, 181.85], ["M9", 114.886, 169.85], ["M9", 114.886, 173.85], ["M9", 114.886, 177.85], ["M9", 114.886, 181.85], ["M9", 121.042, 169.85], ["M9", 121.042, 173.85], ["M9", 121.042, 177.85], ["M9", 121.042, 181.85], ["M9", 188.758, 169.85], ["M9", 188.758, 173.85], ["M9", 188.758, 177.85], ["M9", 188.758, 181.85], ["M9", 194.914, 169.85], ["M9", 194.914, 173.85], ["M9", 194.914, 177.85], ["M9", 194.914, 181.85], ["M9", 201.07, 169.85], ["M9", 201.07, 173.85], ["M9", 201.07, 177.85], ["M9", 201.07, 181.85], ["M9", 268.786, 169.85], ["M9", 268.786, 173.85], ["M9", 268.786, 177.85], ["M9", 268.786, 181.85], ["M9", 274.942, 169.85], ["M9", 274.942, 173.85], ["M9", 274.942, 177.85], ["M9", 274.942, 181.85], ["M9", 281.098, 169.85], ["M9", 281.098, 173.85], ["M9", 281.098, 177.85], ["M9", 281.098, 181.85], ["M9", 348.814, 169.85], ["M9", 348.814, 173.85], ["M9", 348.814, 177.85], ["M9", 348.814, 181.85], ["M9", 354.97, 169.85], ["M9", 354.97, 173.85], ["M9", 354.97, 177.85], ["M9", 354.97, 181.85], ["M9", 361.126, 169.85], ["M9", 361.126, 173.85], ["M9", 361.126, 177.85], ["M9", 361.126, 181.85]]
sources.VSS = [["M9", 68.716, 9.85], ["M9", 68.716, 13.85], ["M9", 68.716, 17.85], ["M9", 68.716, 21.85], ["M9", 74.872, 9.85], ["M9", 74.872, 13.85], ["M9", 74.872, 17.85], ["M9", 74.872, 21.85], ["M9", 81.028, 9.85], ["M9", 81.028, 13.85], ["M9", 81.028, 17.85], ["M9", 81.028, 21.85], ["M9", 148.744, 9.85], ["M9", 148.744, 13.85], ["M9", 148.744, 17.85], ["M9", 148.744, 21.85], ["M9", 154.9, 9.85], ["M9", 154.9, 13.85], ["M9", 154.9, 17.85], ["M9", 154.9, 21.85], ["M9", 161.056, 9.85], ["M9", 161.056, 13.85], ["M9", 161.056, 17.85], ["M9", 161.056, 21.85], ["M9", 228.772, 9.85], ["M9", 228.772, 13.85], ["M9", 228.772, 17.85], ["M9", 228.772, 21.85], ["M9", 234.928, 9.85], ["M9", 234.928, 13.85], ["M9", 234.928, 17.85], ["M9", 234.928, 21.85], ["M9", 241.084, 9.85], ["M9", 241.084, 13.85], ["M9", 241.084, 17.85], ["M9", 241.084, 21.85], ["M9", 308.8, 9.85], ["M9", 308.8, 13.85], ["M9", 308.8, 17.85], ["M9", 308.8, 21.85], ["M9", 314.956, 9.85], ["M9", 314.956, 13.85], ["M9", 314.956, 17.85], ["M9", 314.956, 21.85], ["M9", 321.112, 9.85], ["M9", 321.112, 13.85], ["M9", 321.112, 17.85], ["M9", 321.112, 21.85], ["M9", 31.78, 49.85], ["M9", 31.78, 53.85], ["M9", 31.78, 57.85], ["M9", 31.78, 61.85], ["M9", 37.936, 49.85], ["M9", 37.936, 53.85], ["M9", 37.936, 57.85], ["M9", 37.936, 61.85], ["M9", 44.092, 49.85], ["M9", 44.092, 53.85], ["M9", 44.092, 57.85], ["M9", 44.092, 61.85], ["M9", 111.808, 49.85], ["M9", 111.808, 53.85], ["M9", 111.808, 57.85], ["M9", 111.808, 61.85], ["M9", 117.964, 49.85], ["M9", 117.964, 53.85], ["M9", 117.964, 57.85], ["M9", 117.964, 61.85], ["M9", 124.12, 49.85], ["M9", 124.12, 53.85], ["M9", 124.12, 57.85], ["M9", 124.12, 61.85], ["M9", 191.836, 49.85], ["M9", 191.836, 53.85], ["M9", 191.836, 57.85], ["M9", 191.836, 61.85], ["M9", 197.992, 49.85], ["M9", 197.992, 53.85], ["M9", 197.992, 57.85], ["M9", 197.992, 61.85], ["M9", 204.148, 49.85], ["M9", 204.148, 53.85], ["M9", 204.148, 57.85], ["M9", 204.148, 61.85], ["M9", 271.864, 49.85], ["M9", 271.864, 53.85], ["M9", 271.864, 57.85], ["M9", 271.864, 61.85], ["M9", 278.02, 49.85], ["M9", 278.02, 53.85], ["M9", 278.02, 57.85], ["M9", 278.02, 61.85], ["M9", 284.176, 49.85], ["M9", 284.176, 53.85], ["M9", 284.176, 57.85], ["M9", 284.176, 61.85], ["M9", 351.892, 49.85], ["M9", 351.892, 53.85], ["M9", 351.892, 57.85], ["M9", 351.892, 61.85], ["M9", 358.048, 49.85], ["M9", 358.048, 53.85], ["M9", 358.048, 57.85], ["M9", 358.048, 61.85], ["M9", 364.204, 49.85], ["M9", 364.204, 53.85], ["M9", 364.204, 57.85], ["M9", 364.204, 61.85], ["M9", 68.716, 89.85], ["M9", 68.716, 93.85], ["M9", 68.716, 97.85], ["M9", 68.716, 101.85], ["M9", 74.872, 89.85], ["M9", 74.872, 93.85], ["M9", 74.872, 97.85], ["M9", 74.872, 101.85], ["M9", 81.028, 89.85], ["M9", 81.028, 93.85], ["M9", 81.028, 97.85], ["M9", 81.028, 101.85], ["M9", 148.744, 89.85], ["M9", 148.744, 93.85], ["M9", 148.744, 97.85], ["M9", 148.744, 101.85], ["M9", 154.9, 89.85], ["M9", 154.9, 93.85], ["M9", 154.9, 97.85], ["M9", 154.9, 101.85], ["M9", 161.056, 89.85], ["M9", 161.056, 93.85], ["M9", 161.056, 97.85], ["M9", 161.056, 101.85], ["M9", 228.772, 89.85], ["M9", 228.772, 93.85], ["M9", 228.772, 97.85], ["M9", 228.772, 101.85], ["M9", 234.928, 89.85], ["M9", 234.928, 93.85], ["M9", 234.928, 97.85], ["M9", 234.928, 101.85], ["M9", 241.084, 89.85], ["M9", 241.084, 93.85], ["M9", 241.084, 97.85], ["M9", 241.084, 101.85], ["M9", 308.8, 89.85], ["M9", 308.8, 93.85], ["M9", 308.8, 97.85], ["M9", 308.8, 101.85], ["M9", 314.956, 89.85], ["M9", 314.956, 93.85], ["M9", 314.956, 97.85], ["M9", 314.956, 101.85], ["M9", 321.112, 89.85], ["M9", 321.112, 93.85], ["M9", 321.112, 97.85], ["M9", 321.112, 101.85], ["M9", 31.78, 129.85], ["M9", 31.78, 133.85], ["M9", 31.78, 137.85], ["M9", 31.78, 141.85], ["M9", 37.936, 129.85], ["M9", 37.936, 133.85], ["M9", 37.936, 137.85], ["M9", 37.936, 141.85], ["M9", 44.092, 129.85], ["M9", 44.092, 133.85], ["M9", 44.092, 137.85], ["M9", 44.092, 141.85], ["M9", 111.808, 129.85], ["M9", 111.808, 133.85], ["M9", 111.808, 137.85], ["M9", 111.808, 141.85], ["M9", 117.964, 129.85], ["M9", 117.964, 133.85], ["M9", 117.964, 137.85], ["M9", 117.964, 141.85], ["M9", 124.12, 129.85], ["M9", 124.12, 133.85], ["M9", 124.12, 137.85], ["M9", 124.12, 141.85], ["M9", 191.836, 129.85], ["M9", 191.836, 133.85], ["M9", 191.836, 137.85], ["M9", 191.836, 141.85], ["M9", 197.992, 129.85], ["M9", 197.992, 133.85], ["M9", 197.992, 137.85], ["M9", 197.992, 141.85], ["M9", 204.148, 129.85], ["M9", 204.148, 133.85], ["M9", 204.148, 137.85], ["M9", 204.148, 141.85], ["M9", 271.864, 129.85], ["M9", 271.864, 133.85], ["M9", 271.864, 137.85], ["M9", 271.864, 141.85], ["M9", 278.02, 129.85], ["M9", 278.02, 133.85], ["M9", 278.02, 137.85], ["M9", 278.02, 141.85], ["M9", 284.176, 129.85], ["M9", 284.176, 133.85], ["M9", 284.176, 137.85], ["M9", 284.176, 141.85], ["M9", 351.892, 129.85], ["M9", 351.892, 133.85], ["M9", 351.892, 137.85], ["M9", 351.892, 141.85], ["M9", 358.048, 129.85], ["M9", 358.048, 133.85], ["M9", 358.048, 137.85], ["M9", 358.048, 141.85], ["M9", 364.204, 129.85], ["M9", 364.204, 133.85], ["M9", 364.204, 137.85], ["M9", 364.204, 141.85], ["M9", 68.716, 169.85], ["M9", 68.716, 173.85], ["M9", 68.716, 177.85], ["M9", 68.716, 181.85], ["M9", 74.872, 169.85], ["M9", 74.872, 173.85], ["M9", 74.872, 177.85], ["M9", 74.872, 181.85], ["M9", 81.028, 169.85], ["M9", 81.028, 173.85], ["M9", 81.028, 177.85], ["M9", 81.028, 181.85], ["M9", 148.744, 169.85], ["M9", 148.744, 173.85], ["M9", 148.744, 177.85], ["M9", 148.744, 181.85], ["M9", 154.9, 169.85], ["M9", 154.9, 173.85], ["M9", 154.9, 177.85], ["M9", 154.9, 181.85], ["M9", 161.056, 169.85], ["M9", 161.056, 173.85], ["M9", 161.056, 177.85], ["M9", 161.056, 181.85], ["M9", 228.772, 169.85], ["M9", 228.772, 173.85], ["M9", 228.772, 177.85], ["M9", 228.772, 181.85], ["M9", 234.928, 169.85], ["M9", 234.928, 173.85], ["M9", 234.928, 177.85], ["M9", 234.928, 181.85], ["M9", 241.084, 169.85], ["M9", 241.084, 173.85], ["M9", 241.084, 177.85], ["M9", 241.084, 181.85], ["M9", 308.8, 169.85], ["M9", 308.8, 173.85], ["M9", 308.8, 177.85], ["M9", 308.8, 181.85], ["M9", 314.956, 169.85], ["M9", 314.956, 173.85], ["M9", 314.956, 177.85], ["M9", 314.956, 181.85], ["M9", 321.112, 169.85], ["M9", 321.112, 173.85], ["M9", 321.112, 177.85], ["M9", 321.112, 181.85]]
# end of supply feed points
