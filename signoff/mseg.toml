# Segmenter top level
include = "signoff/mseg.limits.toml"
design = "designs/mseg.json"

# The top holds about 170,000 cells with its tiles, so every tool gets twice
# its time.
patience = 2

[files]
synth = "build/mseg/1_synth.v"
def = "build/mseg/6_final.def"
gds = "build/mseg/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mseg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mseg/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters through two two-flop mseg_reset_sync, the central one and the stream output's"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# The scoring tile, hardened once and placed eight times
[[macro]]
name = "mseg_tile"
lef = "build/mseg_tile/mseg_tile.lef"
gds = "build/mseg_tile/6_final.gds"
lib = { slow = "build/mseg_tile/mseg_tile_SS.lib", typical = "build/mseg_tile/mseg_tile_TT.lib", fast = "build/mseg_tile/mseg_tile_FF.lib" }
report = "build/signoff_runs/tile_full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets beyond the specification's functional stream budgets: the scan
# ports, and every port in the shift mode, keep the budget of their edge (450 ps
# west, 400 ps east), as the constraints give them in both modes.
[[timing.port]]
name = ["in_*", "scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each west-bay chain segment enters tile 0 through a negative-level lockup latch, so shift into the tile holds whatever the skew between the top's flops and the tile's"

# Goal of the 1.2 GHz speed grade: energy per cycle at most 15% above release
# 2.0's (commit 0d77a52), at TT on the workload. Release 2.0 drew 48.20 mW at
# 1,000 ps, of which the SRAMs' stated 20 mW is taken as fixed, so the rest
# (28.2 mW) may grow with the clock (x 1.2) and by 15%: 20 + 28.2 x 1.2 x 1.15
# = 58.9 mW. Cells and registers have no goal in this release; the registers
# that the speed grade adds are counted by unit in the specification's Sizes.
[[goal]]
figure = "power_mw"
max = 58.9
