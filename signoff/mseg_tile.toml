# Scoring tile, hardened once and placed eight times in the top
include = "signoff/mseg_tile.limits.toml"
design = "designs/mseg_tile.json"

[files]
synth = "build/mseg_tile/1_synth.v"
def = "build/mseg_tile/6_final.def"
gds = "build/mseg_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mseg_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mseg_tile/shift.sdc"]

# Macros of the top around the tile in the top-level testbench
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { west_scan_en = 0 }
ports = ["west_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The tile alone: rounding ties, saturation edges, threshold bits, commit marks and resets
[[extra_bench]]
top = "mseg_tile_tb"
files = ["tb/mseg_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=directed", "+test=traffic"]

# Neighbour tiles on both sides, as the tile constraints budget them
[[timing.port]]
name = ["*"]
input_ns = [-0.095, 0.37]
output_ns = [0.095, 0.583]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the tile through a negative-level lockup latch, so shift into the next tile holds across the abutment skew"

[[allow]]
what = "unread_input"
names = ["west_inlier[7]"]
reason = "the inlier vector moves up one place in every tile, so its top bit leaves the chain here; the pin stays so that east and west pins pair up for abutment"

# Goal of the 1.2 GHz speed grade: energy per cycle at most 15% above release
# 2.0's (commit 0d77a52) at TT on the workload, 2.314 mW at 1,000 ps:
# 2.314 x 1.2 x 1.15 = 3.19 mW at 833 ps.
[[goal]]
figure = "power_mw"
max = 3.19

# Outline at RTL freeze of the 1.2 GHz speed grade: the tile's RTL is release
# 2.0's, synthesized for 833 ps, and its cells with every flop counted as its
# scan twin take 1,600.88 um2. At the specified 58% starting utilization and
# 1.6:1, on the site and track grids, that is 41.472 x 66.960 um (2,776.97 um2).
[[goal]]
figure = "die_area_um2"
max = 2777
