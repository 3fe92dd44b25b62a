# Halling-GTR top level: the specification's limits.
# The eight tiles are hardened blocks with limits of their own.

kind = "block"
kit = "asap7"

# planned size: twice the top's own estimate of 16,000 cells, as a ceiling
cells = 32000

[limits]
# the 2.5% static drop per rail is shared: 2.0% at the top, 0.5% inside a tile
ir_drop_pct = 2.0

[routing]
# the top routes on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# IR drop assumes 5 mW for each SRAM
fakeram_256x64 = 5.0

# core clock, functional: 1.0625 GHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# configuration clock, functional: 125 MHz, asynchronous to clk
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# sample streams, west edge
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 0.425]

# detector streams, east edge; ready is held to the same 470 ps
[[timing.port]]
name = ["det*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register port, south edge: half the configuration period
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# any other port in functional mode: half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift: every port at half the 100 MHz period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput: eight streams of one sample per core cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 7.98

# outline fixed at RTL freeze: 180.522 x 283.230 um, two columns of four tiles with 8 um channels
[[goal]]
figure = "die_area_um2"
max = 51130.0
