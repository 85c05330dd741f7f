# fre_tile: ORFS synthesis and the settings of our own stages

export DESIGN_NAME = fre_tile
export PLATFORM = asap7
FRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

include $(dir $(DESIGN_CONFIG))synth.mk

# Floorplan
# The outline comes from a first top floorplan: an edge of 3 um, 8 um channels and an 88 um SRAM
# band in a 5:2 die. The top now has narrower channels and edges around the same tile.
export CORE_UTILIZATION = 58
export CORE_MARGIN = 1.08
export TOP_ASPECT = 2.5
export TOP_EDGE = 3
export TOP_CHANNEL = 8
export TOP_BAND = 88

# Pins
export PIN_LAYER = M5
export PIN_SIDES = south:*
export PIN_END = east:part_*

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export MAX_SUPPLY_LAYER = M6
# At the platform's flat 0.25, M2 and M3 took three quarters of the global route and M5
# and M6 under 4%, so the lower layers give up capacity and long nets move up.
export GRT_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.2 M5 0.1 M6 0.1

# Scan
export SCAN_CHAINS = 2

# Placement
export PLACE_DENSITY = 0.66
export SETUP_MARGIN = 0
export MAX_PLACED_UTILIZATION = 70

# Spare cells (spares.tcl)
# A group within 15 um of every register leaves a fix about 20 um of wire once legalization
# has moved the group. Two flops a group, of the scan chains' SDFHx1.
export SPARE_REACH_UM = 15
export SPARE_PITCH_UM = 10
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CELLS = NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
  OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L

# Clock tree
# The tile's share of the clock budget is about 150 ps of insertion. Buffers are LVT.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, and the first routed
# tile (tile-route-1) kept only 6.5 ps at FF with a margin of 10.
export HOLD_MARGIN = 15
export HOLD_MAX_BUFFER_PERCENT = 20
