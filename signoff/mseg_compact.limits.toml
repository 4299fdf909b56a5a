# Segmenter top level, compact derivative: the same function, tile and
# limits as the top at the 1.2 GHz speed grade (833 ps in the functional
# mode, stream budgets 450 ps and 400 ps), in an outline of at most
# 85,000 um2
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_2048x39 = 6.0, fakeram7_256x32 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West stream, from the feature tracker
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# East stream, to the object tracker
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one scoring pass over 2,048 points
[[goal]]
figure = "bench_max_pass_cycles"
max = 2200

[[goal]]
figure = "bench_max_pass_points"
min = 2048

# Outline of the derivative: at most 54% of the top's 156,860 um2, with the
# 2048x39 macro's 166.6 um height still setting the die's height
[[goal]]
figure = "die_area_um2"
max = 85000
