# Halling-GTR tile: the specification's limits for one hardened tile.
# Port budgets of the tile are the team's and stand in signoff/gtr_tile.toml.

kind = "block"
kit = "asap7"

# planned size: twice the tile estimate of 23,000 cells, as a ceiling
cells = 46000

[limits]
# the 2.5% static drop per rail is shared: 0.5% inside a tile, 2.0% above it
ir_drop_pct = 0.5

[routing]
# tiles route on M1 to M6 and put their supply pins on M6
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional: 1.0625 GHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze: 61.236 x 61.290 um, the 62% starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 3753.5
