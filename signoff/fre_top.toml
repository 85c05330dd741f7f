# fre_top: the reduction engine with its SRAMs and eight fre_tile instances
include = "signoff/fre_top.limits.toml"
design = "design.json"

[files]
synth = "build/fre_top/1_synth.v"
odb = "build/fre_top/6_final.odb"
gds = "build/fre_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fre_tile"
lef = "build/fre_tile/fre_tile.lef"
gds = "build/fre_tile/6_final.gds"
lib = { slow = "build/fre_tile/fre_tile_ss.lib", typical = "build/fre_tile/fre_tile_tt.lib", fast = "build/fre_tile/fre_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by our own odb stage after synthesis"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops in its own domain"
