# fre_top: synthesis settings, kept apart so that a change to a later stage's settings does not
# synthesize again

# Synthesis
# The tile comes in as a black box from its placed block's slow timing model, so its RTL stays
# out. Placement and every later stage take the views of the routed tile instead.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(FRE_ROOT)/rtl/,fre_pkg.sv fre_sync.sv fre_clock_gate.sv fre_sram.sv \
  fre_seed_align.sv fre_merge.sv fre_round.sv fre_feeder.sv fre_control.sv fre_result_queue.sv \
  fre_status.sv fre_apb_regs.sv fre_top.sv)
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(FRE_TILE)/fre_tile_place_ss.lib
export SDC_FILE = $(FRE_ROOT)/constraints/fre_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
