# fre_tile: accumulator tile, hardened once and placed eight times
include = "signoff/fre_tile.limits.toml"
design = "designs/fre_tile.json"

[files]
synth = "build/fre_tile/1_synth.v"
odb = "build/fre_tile/6_final.odb"
gds = "build/fre_tile/6_final.gds"

# The kit's width rules of M4 to M7 and the gaps at short edges of M1 to M3, M8 and M9, measured
# over the whole die (the kit's deck runs on windows of a large die, and passes some gaps at
# short edges): checks/kit_rules.drc
[decks]
own = ["checks/kit_rules.drc"]

[[mode]]
name = "func"
sdc = ["constraints/fre_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_tile.sdc"]

# Port budgets of the tile, derived in the specification from the boundary budget

[[timing.port]]
name = ["row_data*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["row_valid", "row_mask*", "row_first", "row_last", "row_context*", "hold", "rst"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["part_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by our own odb stage after synthesis"

# The bench runs the tile where it stands in fre_top, whose SRAMs need their model
[[macro]]
name = "fakeram_256x128"
