# Scoring tile (hard macro): limits from the statement of work, at the
# 1.2 GHz speed grade (833 ps in the functional mode)
kind = "block"
kit = "asap7"
cells = 44000                  # twice the 22,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
