# fre_tile: synthesis settings, kept apart so that a change to a later stage's settings does not
# synthesize again

# Synthesis
# ABC maps for delay at the slow corner with the stock adder map left out, so that
# Yosys builds the adders from gates that ABC can size.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(FRE_ROOT)/rtl/,fre_pkg.sv fre_clock_gate.sv \
  fre_lane_aligner.sv fre_lane_accumulator.sv fre_lane.sv fre_tile_drain.sv fre_tile.sv)
export SDC_FILE = $(FRE_ROOT)/constraints/fre_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
