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
