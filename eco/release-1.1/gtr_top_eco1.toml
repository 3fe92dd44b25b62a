# Halling-GTR top level of release 1.1: the recovered top with the functional ECO's tile, timed
# with that tile's views; the top's own logic and layout do not change
include = "signoff/gtr_top.limits.toml"
design = "designs/gtr_top_eco1.json"
patience = 4

[files]
synth = "build/gtr_top/1_synth.v"
odb = "build/gtr_top/eco1/6_final.odb"
gds = "build/gtr_top/eco1/6_final.gds"


# The start is the recovered top as its DEF, written by the same final stage as its database. The
# top's own cells and wires do not change, so the ECO top's database is byte for byte the recovered
# one, which sign-off refuses as a start ("frozen.start is the final layout itself"); from the DEF
# it compares every kept item, cells, places and wires, with the ECO top's database.
[frozen]
start = "build/gtr_top/vt/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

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
# The top was placed and routed with the base tile's abstract; the ECO tile keeps its pins and
# outline, and its timing and layout come from its own views and GDS.
lef = "build/gtr_tile/views/gtr_tile.lef"
gds = "build/gtr_tile/eco1/6_final.gds"
lib = { slow = "build/gtr_tile/eco1/views/gtr_tile_SS.lib", typical = "build/gtr_tile/eco1/views/gtr_tile_TT.lib", fast = "build/gtr_tile/eco1/views/gtr_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "gtr_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the chains run through the tiles' scan inputs, which the tiles read only while scan_en is high"

# asynchronous inputs that the specification names
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in their own domain"

# register port: a four-phase handshake, request and acknowledge each through a two-flop
# synchronizer, with the data held still on the sending side while its strobe is up
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg"]
reason = "request and acknowledge of the register port's handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_address[*]_reg", "request_data[*]_reg", "request_write_reg"]
reason = "held by the configuration side from the request's rise until the acknowledge returns; the core takes them only when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["holding_data[*]_reg"]
to = ["cfg_rdata[*]_reg"]
reason = "read data held by the core while the acknowledge is up; the configuration side loads it only when its synchronized acknowledge rises"

# The coefficient table holds the columns of every tap count that the plan accepts, but the tile
# is built with TAPS = 16 alone, so coef() is never called with another count.
[[coverage.exclude]]
module = "gtr_coef_pkg"
text = ["10: coef = COEF_10", "12: coef = COEF_12", "14: coef = COEF_14", "default: coef = 8'sd0"]
reason = "TAPS is 16 in every instance, so no input selects the tables of 10, 12 or 14 taps or the default arm"
