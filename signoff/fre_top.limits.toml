# fre_top: the reduction engine with its SRAMs and eight fre_tile instances
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0 }

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Functional port budgets

[[timing.port]]
name = ["wr_valid", "wr_last", "wr_data*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["wr_ready"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["hold", "res_ready"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_valid", "res_data*", "res_tag*", "res_flags*"]
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift budgets

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput of back-to-back 8,192-element reductions: 27 G elements/s at 850 MHz
[[goal]]
figure = "bench_elements_per_kcycle"
min = 31765

# Cycles from the last row's SRAM read to a valid result
[[goal]]
figure = "bench_latency_cycles"
max = 21

# Outline at the 54% starting utilization: eight tiles of 7,763 um2, the top's cells and
# SRAMs (24,988 um2 at synthesis) over 46,274 um2, and a 3 um edge at 5:2
[[goal]]
figure = "die_area_um2"
max = 113000
