# Halling-GTR tile of release 1.1: the functional ECO (false-lock indicator) on the recovered tile
include = "signoff/gtr_tile.limits.toml"
design = "designs/gtr_tile_eco1.json"

[files]
synth = "build/eco1/src/build/gtr_tile/1_synth.v"
odb = "build/gtr_tile/eco1/6_final.odb"
gds = "build/gtr_tile/eco1/6_final.gds"

# the ECO adds the indicator's cells in free sites and rewires the flops it patches; no
# existing cell moves, and the tile's outline and pins stay
[frozen]
start = "build/gtr_tile/vt/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/gtr_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtr_tile/shift.sdc"]

# tile port budget: half the period on each side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# the top's SRAM wrapper stands among the bench's files, so the bench builds with the macro's model
[[macro]]
name = "fakeram_256x64"

# The coefficient table holds the columns of every tap count that the plan accepts, but the tile
# is built with TAPS = 16 alone, so coef() is never called with another count.
[[coverage.exclude]]
module = "gtr_coef_pkg"
text = ["10: coef = COEF_10", "12: coef = COEF_12", "14: coef = COEF_14", "default: coef = 8'sd0"]
reason = "TAPS is 16 in every instance, so no input selects the tables of 10, 12 or 14 taps or the default arm"
