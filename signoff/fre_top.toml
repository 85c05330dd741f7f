# fre_top: the reduction engine with its SRAMs and eight fre_tile instances
include = "signoff/fre_top.limits.toml"
design = "design.json"

[files]
synth = "build/fre_top/1_synth.v"
odb = "build/fre_top/6_final.odb"
gds = "build/fre_top/6_final.gds"

# The kit's width rules of M4 to M7 and the gaps at short edges of M1 to M3, M8 and M9, measured
# over the whole die (the kit's deck runs on windows of a large die, and passes some gaps at
# short edges): checks/kit_rules.drc
[decks]
own = ["checks/kit_rules.drc"]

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

# Unread APB inputs

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot[0]", "pprot[1]", "pprot[2]", "pstrb[1]", "pstrb[2]", "pstrb[3]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned and the only writable bit is the clear bit, bit 0 of CONTROL, so the low address bits, the upper write strobes and data bits and PPROT are not read"

# Crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clear_request", "u_apb_regs.snapshot_request", "u_status.clear_acknowledge", "u_status.snapshot_acknowledge"]
reason = "request and acknowledge levels of the snapshot and clear handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.q"]
reason = "the clk domain's synchronized reset, passed to pclk through a two-flop synchronizer to cancel pending requests"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_apb_regs.snapshot_q"]
reason = "the snapshot is held while its acknowledge is high, and pclk copies it through a clock gate enabled by the synchronized acknowledge"

# Committed hand-off views against the ones built from this layout

[[rebuilt]]
committed = "views/fre_top.lef"
built = "build/views/fre_top.lef"

[[rebuilt]]
committed = "views/fre_top_*.lib"
built = "build/views/fre_top_*.lib"

[[rebuilt]]
committed = "views/fre_top_*.sdc"
built = "build/views/fre_top_*.sdc"
