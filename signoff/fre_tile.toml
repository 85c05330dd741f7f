# fre_tile: accumulator tile, hardened once and placed eight times
include = "signoff/fre_tile.limits.toml"
design = "designs/fre_tile.json"

[files]
synth = "build/fre_tile/1_synth.v"
odb = "build/fre_tile/6_final.odb"
gds = "build/fre_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by our own odb stage after synthesis"

# The bench runs the tile where it stands in fre_top, whose SRAMs need their model
[[macro]]
name = "fakeram_256x128"
