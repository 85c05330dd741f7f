# fre_tile: the accumulator tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at the 58% starting utilization: 4,270 um2 of placed cells, with the tile's edge
[[goal]]
figure = "die_area_um2"
max = 7800
