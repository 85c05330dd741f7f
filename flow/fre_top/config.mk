# fre_top: ORFS synthesis and the settings of our own stages

export DESIGN_NAME = fre_top
export PLATFORM = asap7
FRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FRE_TILE := $(FRE_ROOT)/build/fre_tile
KIT := $(FLOW_HOME)/platforms/asap7

# Synthesis
# The tile comes in as the placed block's timing model, so its RTL stays out.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(FRE_ROOT)/rtl/,fre_pkg.sv fre_sync.sv fre_clock_gate.sv fre_sram.sv \
  fre_seed_align.sv fre_merge.sv fre_round.sv fre_feeder.sv fre_control.sv fre_result_queue.sv \
  fre_status.sv fre_apb_regs.sv fre_top.sv)
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(FRE_TILE)/fre_tile_ss.lib
export SDC_FILE = $(FRE_ROOT)/constraints/fre_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Macros
export MACRO_LEFS = $(KIT)/lef/fakeram_256x128.lef $(FRE_TILE)/fre_tile.lef
export MACRO_LIBS_SS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(FRE_TILE)/fre_tile_ss.lib
export MACRO_LIBS_FF = $(KIT)/lib/NLDM/fakeram_256x128.lib $(FRE_TILE)/fre_tile_ff.lib
export FOOTPRINT_MACROS = fre_tile
export MACRO_HALO = 2

# Floorplan
# The outline is set by the tiles, the channels and the band, as in the tile's settings.
export CORE_UTILIZATION = 54
export TOP_ASPECT = 2.5
export TOP_EDGE = 3
export TOP_CHANNEL = 8
export MAX_CHANNEL = 12
export TOP_BAND = 88
export FEEDER_CHANNEL = 10
export SRAM_END_GAP = 12
export MACRO_ORIENT = g_tile[0].u_tile:R0 g_tile[1].u_tile:R0 g_tile[2].u_tile:MY g_tile[3].u_tile:MY \
  g_tile[4].u_tile:MX g_tile[5].u_tile:MX g_tile[6].u_tile:R180 g_tile[7].u_tile:R180 \
  *u_bank_a_sram*:MY *u_bank_b_sram*:R0

# Pins
export PIN_LAYER_HORIZONTAL = M4 M6
export PIN_LAYER_VERTICAL = M7
export CLOCK_PIN_LAYER = M7
export PIN_SIDES = southwest:clk north:wr_* north:cmd_* south:res_* south:hold west:*
export PIN_CORNER_UM = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export MAX_SUPPLY_LAYER = M9

# Scan
export SCAN_CHAINS = 17
export SYNC_FIRST_STAGE = *.meta_q*

# Placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 0
export MAX_PLACED_UTILIZATION = 62
