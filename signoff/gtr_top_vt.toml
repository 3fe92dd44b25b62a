# Halling-GTR top level after the Vt-recovery ECO: the base configuration with the ECO's database,
# built on the base tile
include = "signoff/gtr_top.limits.toml"
design = "designs/gtr_top.json"
patience = 4

[files]
synth = "build/gtr_top/1_synth.v"
odb = "build/gtr_top/vt/6_final.odb"
gds = "build/gtr_top/vt/6_final.gds"


# the ECO only swaps LVT cells for their RVT twins, in place and with the same pins
[frozen]
start = "build/gtr_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/gtr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtr_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "gtr_tile"
lef = "build/gtr_tile/views/gtr_tile.lef"
gds = "build/gtr_tile/6_final.gds"
lib = { slow = "build/gtr_tile/views/gtr_tile_SS.lib", typical = "build/gtr_tile/views/gtr_tile_TT.lib", fast = "build/gtr_tile/views/gtr_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# asynchronous inputs that the specification names
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in their own domain"
