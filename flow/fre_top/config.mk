# fre_top: ORFS synthesis and the settings of our own stages

export DESIGN_NAME = fre_top
export PLATFORM = asap7
FRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FRE_TILE := $(FRE_ROOT)/build/fre_tile
KIT := $(FLOW_HOME)/platforms/asap7

include $(dir $(DESIGN_CONFIG))synth.mk

# Macros
export MACRO_LEFS = $(KIT)/lef/fakeram_256x128.lef $(FRE_TILE)/fre_tile.lef
export MACRO_LIBS_SS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(FRE_TILE)/fre_tile_ss.lib
export MACRO_LIBS_FF = $(KIT)/lib/NLDM/fakeram_256x128.lib $(FRE_TILE)/fre_tile_ff.lib
export FOOTPRINT_MACROS = fre_tile
export MACRO_HALO = 2

# Floorplan
# The outline is the tiles, the band and the north strip inside a thin edge, and must stay
# within the 113,000 um2 that the specification derives (Floorplan), at the 54% starting
# utilization outside the tiles. The band alone, 88 um over four tile widths, takes 44,800 of
# the 46,274 um2 that 54% leaves, so the tiles abut (no channel) and the strip is thin.
export CORE_UTILIZATION = 54
export TOP_ASPECT = 2.5
export TOP_EDGE = 1.08
# Rows between the north tiles and the die edge, for the write port's pin buffers and its data
# registers (fre_top_global_place.tcl), um: 10 rows. The strip's cells took 538 um2 at placement
# and 857 um2 routed in the 14-row strip of top-route-7, 62% of these rows.
export TOP_NORTH_STRIP = 2.7
# Halo of the north tiles on their north edge, um. That edge faces the strip and has no pins,
# and the tile keeps its cells 1.08 um inside its outline (its CORE_MARGIN), so the strip's rows
# abut it. Every other tile edge and every SRAM edge keeps MACRO_HALO.
export TILE_NORTH_HALO = 0
# The floorplan cuts the rows with the halos by edge, so tapcell cuts none again (tapcell.tcl).
export TAPCELL_HALO = 0
# Tiles abut, but for two sites that let place_macro put their pins on the M5 tracks: channels
# of 2.16 um held no rows, only wires, which now cross the tiles on M7.
export TOP_CHANNEL = 0.108
export MAX_CHANNEL = 12
export TOP_BAND = 88
export FEEDER_CHANNEL = 10
export SRAM_END_GAP = 12
# Soft placement blockage at each end of a feeder channel, um
export FEEDER_MOUTH = 4
export MACRO_ORIENT = g_tile[0].u_tile:R0 g_tile[1].u_tile:R0 g_tile[2].u_tile:MY g_tile[3].u_tile:MY \
  g_tile[4].u_tile:MX g_tile[5].u_tile:MX g_tile[6].u_tile:R180 g_tile[7].u_tile:R180 \
  *u_bank_a_sram*:MY *u_bank_b_sram*:R0

# Pins
export PIN_LAYER_HORIZONTAL = M4 M6
export PIN_LAYER_VERTICAL = M7
export CLOCK_PIN_LAYER = M7
export PIN_SIDES = southwest:clk north:wr_* north:cmd_* south:res_* south:hold west:*
export PIN_CORNER_UM = 10
# Command pins span the T1-T2 channel and the tiles' edges beside it, um either side of the centre
export COMMAND_PIN_HALF_SPAN = 7

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# An empty layer above M7 for the global router, so that M7 over the tiles keeps its capacity
# (global_route.tcl)
export GRT_CEILING_LAYER = M8
export MAX_SUPPLY_LAYER = M9
# As in the tile, M2 and M3 give up capacity so that long nets move up; over the tiles only M7
# is free, and the trial route with the flat 0.25 used M7 at 4% only.
export GRT_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.2 M5 0.1 M6 0.1 M7 0.1

# Tile budgets in the repairs (flow/scripts/tile_bounds.tcl)
# The tiles' row data budget is 650 ps and their commands' 600 ps. STA adds the tile view's
# setup at the pin to such a bound, and the flow's constraints add a 30 ps input margin, so a
# bound is the budget, less 30 ps, plus the view's least setup at those pins: -59 ps on row data,
# -58 on row_mask, -55 on row_first and row_last, -50 on row_valid, -34 on row_context, +56 on rst
# and +213 on hold (the enables of about 60 clock gates), each rounded down a few ps. The commands
# reached tile 7 at 631.1 ps in top-route-8, unbound.
# Tile inputs that go to every tile and get a driver of their own in each column of tiles
# (repair.tcl)
export TILE_COLUMN_DRIVERS = row_valid row_first row_last row_mask[*] row_context[*] hold rst
export TILE_COLUMN_BUFFER = BUFx4f_ASAP7_75t_R

export TILE_INPUT_BOUNDS = g_tile*/row_data[*] 554 \
  g_tile*/row_valid 510 g_tile*/row_first 510 g_tile*/row_last 510 g_tile*/row_mask[*] 506 \
  g_tile*/row_context[*] 530 g_tile*/rst 620 g_tile*/hold 776

# Scan
export SCAN_CHAINS = 17
export SYNC_FIRST_STAGE = *.meta_q*

# Placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 0
export MAX_PLACED_UTILIZATION = 62

# Spare cells (spares.tcl), one flop a group. The top's registers lie in long thin areas (the
# north strip, the feeder columns), so the same reach takes 42 groups and about 2% of its cells.
export SPARE_REACH_UM = 17
export SPARE_PITCH_UM = 10
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CELLS = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L \
  AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
# Repair buffers on the write port's nets may be placed far from the nearest free row, beyond
# the 27 um that the repair commands' own legalization reaches (repair_with_reach in load.tcl).
export MAX_DISPLACEMENT = 1000 400
# Nets that cross a tile (the north tiles are 61 um tall) or run along the band: their
# drivers take three times the unit drive before the repair (repair.tcl)
export CROSSING_SPAN_UM = 60
export CROSSING_DRIVE = 3
# No electrical repair on the global routes (see global_route.tcl)
export GRT_REPAIR_DESIGN = 0

# Clock tree
# Our own trunk and tile branch, and the branch balance (fre_top_clock.tcl). The tree builder
# makes the register branch, the SRAMs' clocks and the pclk tree.
export CLOCK_PLAN = fre_top_clock.tcl
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 70
export CLOCK_BALANCE_PS = 10
export CLOCK_GATE_LIFT_PS = 25
# A gate on the register branch's root whose registers arrive more than this after the
# registers' mean at the tree stage takes its clock from above the root (fre_top_clock.tcl).
export CLOCK_GATE_ROOT_LATE_PS = 25
# Column 3's write gate takes its enable from wr_valid, 530 ps into the cycle. Left low, its
# 128 registers arrive 130 ps late, and hold repair on the write port then breaks setup at SS,
# so its enable is allowed to read negative until the repair after global route.
export CLOCK_GATE_ENABLE_PS = -200
export CLOCK_SRAM_BUFFER = BUFx8_ASAP7_75t_L
# SRAMs are clocked this far ahead of the registers' mean: their inputs need 50 ps of hold, and
# their read data must not reach the tiles' row registers before those registers' hold.
export CLOCK_SRAM_LEAD_PS = 40
# Leaves of the register branch whose registers arrive more than this after the registers' mean
# get a buffer of their own, fed from an earlier net of the branch (fre_top_clock.tcl).
export CLOCK_LEAF_LATE_PS = 30
# A subtree whose registers all arrive more than this before the registers' mean on the tree's
# placement estimates gets measured delay buffers at the tree stage, as in the ECO (cts.tcl).
export CLOCK_TREE_EARLY_PS = 25
# A leaf further than this, in um, from the centre of its registers moves to that centre.
export CLOCK_LEAF_REACH = 15
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
# A clock pin may take 60 ps of slew at the typical corner. Leaves of 30 sinks over 50 um left
# three pins of the second top at 63.5 ps there, so leaves are kept smaller.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_MACRO_CLUSTER_SIZE = 4
export CTS_MACRO_CLUSTER_DIAMETER = 50
# Hold is repaired with the same margin as inside the tile, since flat timing reads hold a
# few ps worse than a level alone.
export HOLD_MARGIN = 15
# The write port feeds registers behind clock gates, which arrive late, so its hold takes
# more delay than a tile's. The kit's hold cells (HB*, barred with every other *xp* cell) give
# it in fewer cells: with buffers alone, one trial took 9,600.
export HOLD_DELAY_CELLS = HB*
export HOLD_MAX_BUFFER_PERCENT = 40

# ECO on the routed top (eco.tcl). Hold is repaired on the extracted parasitics with the flow's
# margin of 15 ps. Setup on the write port read 25 ps better in the flow than in sign-off on the
# first routed top, so setup is repaired with that margin.
export ECO_HOLD_MARGIN = 15
export ECO_SETUP_MARGIN = 25
# A clock pin may take 60 ps at the typical corner, about 73 ps at the slow one. Slow leaves
# grow from 50 ps, and the tree's largest buffer may take one size more: in the second top,
# the three pins over 60 ps at the typical corner hung on BUFx12f drivers that could not grow.
export ECO_CLOCK_SLEW_PS = 50
export ECO_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# A leaf with a register clock pin over 60 ps at SS after the upsizing (about 53 ps at TT,
# against 60 ps) gets a buffer for each group of its registers that lies more than 20 um from the
# next, but the group nearest the leaf (eco.tcl).
export ECO_LEAF_SPLIT_SLEW_PS = 60
export ECO_LEAF_SPLIT_GAP = 20
# Flat timing holds the skew through both levels to 100 ps at SS, and the tiles' registers
# arrive up to about 55 ps after the top's mean: a subtree of the register tree whose registers
# all arrive more than 25 ps before the mean at SS gets up to four BUFx4 ahead of it (one
# measured 37.8 ps on top-route-9's routed wires; eco.tcl).
export ECO_EARLY_BRANCH_PS = 25
export ECO_EARLY_BRANCH_BUFFER = BUFx4_ASAP7_75t_L
export ECO_EARLY_BRANCH_MAX = 4
# Port skew is held to 5% of the period (58.8 ps) at every corner: a port register more than
# 45 ps from the mean arrival at SS moves to the nearest leaf of its branch whose registers all
# lie within 15 ps of the mean.
export ECO_PORT_SKEW_PS = 45
export ECO_PORT_SKEW_WINDOW_PS = 15
# Drivers whose loads read more than this grow before the repair, against the 320 ps limit.
# Those left over 305 ps on the ECO's new wires take the SLVT twin of their cell, if their
# output has 15 ps of hold slack (the flow's hold margin).
export ECO_SLEW_PS = 290
# repair_design in the ECO buffers every net whose slew comes within 20% of the 320 ps limit
# (256 ps), since the ECO's new route moves the detours: in top-route-8 a hold cell (HB4xp67,
# the largest) and a BUFx24 each drove a net that the new route took to 334 and 337 ps.
export ECO_REPAIR_SLEW_MARGIN = 20
export ECO_ROUTED_SLEW_PS = 305
export ECO_ROUTED_HOLD_PS = 15
# Another hold repair, and route, where the new route leaves less hold slack than this, ps.
# The tile keeps about 10 ps beyond the 8 ps uncertainty at FF, and the top ended at +2.0 ps in
# top-route-10 with this repair held back to 0 ps.
export ECO_ROUTED_HOLD_REPAIR_PS = 10
export ECO_ROUTED_HOLD_MARGIN = 15
# Routes of the ECO at most: the first, and up to two more for hold or for a driver that is
# still slow after its SLVT swap. Each route of every net takes about an hour on 8 threads.
export ECO_ROUTES = 3
# A buffer that repair_design adds in the ECO grows two sizes when its net spans more than this,
# um: in top-route-12 its BUFx2 buffers 100 to 153 um from their loads read 254 to 352 ps on the
# new routes.
export ECO_LONG_WIRE_UM = 90
# Endpoints under this setup slack on the new route, ps, in the flow's terms (the main clock's
# inputs with their 30 ps margin), take SLVT cells on their worst path (eco.tcl). In run
# top-pairing-1, one RVT hold cell on wr_valid's stem left four paths 30.4 ps short after the new
# route; as SLVT it left +29.3 ps with the hold slack unchanged at 14.0 ps.
export ECO_ROUTED_SETUP_PS = 0
