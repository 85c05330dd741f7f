# Implementation flow of fre_tile and fre_top up to placement

FLOW_THREADS := 8
FLOW_SCRIPTS := flow/scripts

# The platform overwrites DONT_USE_CELLS, so synthesis gets the list on make's command line.
# DFFHQx4 has no scan twin. Our stages free the scan flops again so the resizer can size them.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# $(call orfs_synth,LEVEL)
define orfs_synth
	rm -rf build/$1/orfs
	mkdir -p build/$1
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/$1/config.mk) \
	  WORK_HOME=$(abspath build/$1/orfs) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(abspath build/$1/orfs)/results/asap7/$1/base/1_2_yosys.v
	cp build/$1/orfs/results/asap7/$1/base/1_2_yosys.v build/$1/1_synth.v
endef

# $(call flow_stage,LEVEL,SCRIPT[,VARIABLES[,LOG SUFFIX]])
flow_stage = $(MAKE) --no-print-directory -f flow/stage.mk \
  DESIGN_CONFIG=$(abspath flow/$1/config.mk) BUILD_DIR=$(abspath build/$1) \
  NUM_CORES=$(FLOW_THREADS) SCRIPT=$(FLOW_SCRIPTS)/$2.tcl LOG=build/$1/logs/$2$4.log $3

FLOW_COMMON := $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/tile_bounds.tcl flow/stage.mk

# Mode and corner of a routed report named MODE_CORNER
report_view = SIGNOFF_MODE=$(word 1,$(subst _, ,$1)) LIB_CORNER=$(call uppercase,$(word 2,$(subst _, ,$1)))
uppercase = $(subst s,S,$(subst f,F,$(subst t,T,$1)))

# $(call stream_gds,LEVEL[,MACRO LEFS[,MACRO GDS[,EMPTY CELLS]]])
# The layer map is the platform's .lyt. KLayout reads every LEF in the DEF's folder besides
# the named ones, and the LEF paths are taken from that folder, so the DEF is streamed from a
# folder of its own with the .lyt beside it (streamed from elsewhere, the GDS loses its vias
# with only a warning). Cells that match EMPTY CELLS may stay empty in the GDS: the kit's
# SRAM abstract has no layout.
ASAP7 := $(FLOW_HOME)/platforms/asap7
define stream_gds
	rm -rf build/$1/stream
	mkdir -p build/$1/stream
	cp build/$1/6_final.def build/$1/stream/
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output build/$1/stream/klayout.lyt --reference-dir build/$1/stream \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $2)
	GDS_ALLOW_EMPTY='$4' klayout -zz -rd design_name=$1 -rd in_def=$(realpath build/$1)/stream/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $3)" -rd seal_file= \
	  -rd out_file=build/$1/6_final.gds -rd tech_file=build/$1/stream/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$1/logs/stream_gds.log 2>&1
endef

# fre_tile
TILE := build/fre_tile
TILE_SETTINGS := flow/fre_tile/config.mk $(FLOW_COMMON)
TILE_TIMING := $(TILE_SETTINGS) constraints/fre_tile.sdc
TILE_RTL := $(addprefix rtl/,$(shell grep -o '[a-z_]*\.sv' flow/fre_tile/synth.mk))

$(TILE)/1_synth.v: $(TILE_RTL) flow/fre_tile/synth.mk
	$(call orfs_synth,fre_tile)

$(TILE)/2_1_scan_swap.odb: $(TILE)/1_synth.v $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_COMMON)
	$(call flow_stage,fre_tile,scan_swap)

$(TILE)/2_2_floorplan.odb: $(TILE)/2_1_scan_swap.odb $(FLOW_SCRIPTS)/fre_tile_floorplan.tcl $(TILE_SETTINGS)
	$(call flow_stage,fre_tile,fre_tile_floorplan)

$(TILE)/2_3_tapcell.odb: $(TILE)/2_2_floorplan.odb $(FLOW_SCRIPTS)/tapcell.tcl $(TILE_SETTINGS)
	$(call flow_stage,fre_tile,tapcell)

$(TILE)/2_4_pdn.odb: $(TILE)/2_3_tapcell.odb $(FLOW_SCRIPTS)/fre_tile_pdn.tcl $(FLOW_SCRIPTS)/supply_pads.tcl $(TILE_SETTINGS)
	$(call flow_stage,fre_tile,fre_tile_pdn)

$(TILE)/3_1_global_place.odb: $(TILE)/2_4_pdn.odb $(FLOW_SCRIPTS)/global_place.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,global_place)

$(TILE)/3_2_scan_stitch.odb: $(TILE)/3_1_global_place.odb $(FLOW_SCRIPTS)/scan_stitch.tcl \
  $(FLOW_SCRIPTS)/scan_procs.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,scan_stitch)

$(TILE)/3_3_repair.odb: $(TILE)/3_2_scan_stitch.odb $(FLOW_SCRIPTS)/repair.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,repair)

$(TILE)/3_place.odb: $(TILE)/3_3_repair.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/spares.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,detail_place)

$(TILE)/reports/place_%.rpt: $(TILE)/3_place.odb $(FLOW_SCRIPTS)/report.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,report,SIGNOFF_MODE=$*,_$*)

# Views of the placed tile: the slow model is the black box of the top's synthesis, and the
# LEF with the models serves the checks of the top's synthesized netlist in CI.
$(TILE)/fre_tile_place_ss.lib $(TILE)/fre_tile_place.lef &: $(TILE)/3_place.odb $(FLOW_SCRIPTS)/abstract.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,abstract,ABSTRACT_SOURCE=place LIB_CORNER=SS,_place_ss)

$(TILE)/fre_tile_place_%.lib: $(TILE)/3_place.odb $(FLOW_SCRIPTS)/abstract.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,abstract,ABSTRACT_SOURCE=place LIB_CORNER=$(call uppercase,$*),_place_$*)

$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/cts_repair.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,cts,LIB_CORNERS='SS FF')

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,global_route,LIB_CORNERS='SS FF')

$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb $(FLOW_SCRIPTS)/detail_route.tcl $(TILE_SETTINGS)
	$(call flow_stage,fre_tile,detail_route)

# Up to three sessions: each reads the nets that the ones before named for pins without access points.
$(TILE)/5_3_route.odb: $(TILE)/5_2_route.odb $(FLOW_SCRIPTS)/route_recheck.tcl $(TILE_SETTINGS)
	rm -f $(TILE)/reports/recheck_access_nets.txt
	$(call flow_stage,fre_tile,route_recheck) || $(call flow_stage,fre_tile,route_recheck,,_2) || \
	  $(call flow_stage,fre_tile,route_recheck,,_3)

$(TILE)/6_1_fill.odb: $(TILE)/5_3_route.odb $(FLOW_SCRIPTS)/fill.tcl $(TILE_SETTINGS)
	$(call flow_stage,fre_tile,fill)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/6_1_fill.odb \
  $(FLOW_SCRIPTS)/final.tcl $(TILE_SETTINGS)
	$(call flow_stage,fre_tile,final)

$(TILE)/6_final.gds: $(TILE)/6_final.def
	$(call stream_gds,fre_tile)

$(TILE)/reports/final_%.rpt: $(TILE)/6_final.odb $(TILE)/6_final.spef $(FLOW_SCRIPTS)/final_report.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,final_report,$(call report_view,$*),_$*)

# Views of the routed tile, which the top is placed, timed and routed against: one corner a session
$(TILE)/fre_tile_ss.lib $(TILE)/fre_tile.lef &: $(TILE)/6_final.odb $(TILE)/6_final.spef $(FLOW_SCRIPTS)/abstract.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,abstract,LIB_CORNER=SS,_ss)

$(TILE)/fre_tile_tt.lib: $(TILE)/6_final.odb $(TILE)/6_final.spef $(FLOW_SCRIPTS)/abstract.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,abstract,LIB_CORNER=TT,_tt)

$(TILE)/fre_tile_ff.lib: $(TILE)/6_final.odb $(TILE)/6_final.spef $(FLOW_SCRIPTS)/abstract.tcl $(TILE_TIMING)
	$(call flow_stage,fre_tile,abstract,LIB_CORNER=FF,_ff)

.PHONY: tile-synth tile-place tile-report tile-abstract tile-place-abstract ci-tile-place
.PHONY: tile-cts tile-groute tile-route tile-final tile-final-report
tile-synth: $(TILE)/1_synth.v
tile-place: $(TILE)/3_place.odb
tile-report: $(TILE)/reports/place_func.rpt $(TILE)/reports/place_shift.rpt
tile-abstract: $(TILE)/fre_tile.lef $(TILE)/fre_tile_ss.lib $(TILE)/fre_tile_tt.lib $(TILE)/fre_tile_ff.lib
tile-place-abstract: $(TILE)/fre_tile_place.lef $(TILE)/fre_tile_place_ss.lib $(TILE)/fre_tile_place_tt.lib $(TILE)/fre_tile_place_ff.lib
tile-cts: $(TILE)/4_cts.odb
tile-groute: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_route.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds
tile-final-report: $(addprefix $(TILE)/reports/final_,func_ss.rpt func_ff.rpt shift_ss.rpt shift_ff.rpt)

# Synthesis through global placement and scan stitching, held to the constraints and the floorplan targets
ci-tile-place: $(TILE)/3_2_scan_stitch.odb
	$(call flow_stage,fre_tile,ci_checks,CHECK_DB=$(abspath $<))
	openroad -python -exit -no_splash scripts/check_floorplan.py --db $< \
	  --config flow/fre_tile/config.mk --limits signoff/fre_tile.limits.toml

# fre_top
TOP := build/fre_top
TOP_SETTINGS := flow/fre_top/config.mk $(FLOW_COMMON)
TOP_TIMING := $(TOP_SETTINGS) constraints/fre_top.sdc $(TILE)/fre_tile_ss.lib $(TILE)/fre_tile_ff.lib

TOP_RTL := $(addprefix rtl/,$(shell grep -o '[a-z_]*\.sv' flow/fre_top/synth.mk))

$(TOP)/1_synth.v: $(TOP_RTL) flow/fre_top/synth.mk $(TILE)/fre_tile_place_ss.lib
	$(call orfs_synth,fre_top)

$(TOP)/2_1_scan_swap.odb: $(TOP)/1_synth.v $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_COMMON) $(TILE)/fre_tile.lef
	$(call flow_stage,fre_top,scan_swap)

$(TOP)/2_2_floorplan.odb: $(TOP)/2_1_scan_swap.odb $(FLOW_SCRIPTS)/fre_top_floorplan.tcl $(TOP_SETTINGS)
	$(call flow_stage,fre_top,fre_top_floorplan)

$(TOP)/2_3_tapcell.odb: $(TOP)/2_2_floorplan.odb $(FLOW_SCRIPTS)/tapcell.tcl $(TOP_SETTINGS)
	$(call flow_stage,fre_top,tapcell)

$(TOP)/2_4_pdn.odb: $(TOP)/2_3_tapcell.odb $(FLOW_SCRIPTS)/fre_top_pdn.tcl $(FLOW_SCRIPTS)/supply_pads.tcl $(TOP_SETTINGS)
	$(call flow_stage,fre_top,fre_top_pdn)

$(TOP)/3_1_global_place.odb: $(TOP)/2_4_pdn.odb $(FLOW_SCRIPTS)/fre_top_global_place.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,fre_top_global_place)

$(TOP)/3_2_scan_stitch.odb: $(TOP)/3_1_global_place.odb $(FLOW_SCRIPTS)/fre_top_scan_stitch.tcl \
  $(FLOW_SCRIPTS)/scan_procs.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,fre_top_scan_stitch)

$(TOP)/3_3_repair.odb: $(TOP)/3_2_scan_stitch.odb $(FLOW_SCRIPTS)/repair.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,repair)

$(TOP)/3_place.odb: $(TOP)/3_3_repair.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/spares.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,detail_place)

$(TOP)/reports/place_%.rpt: $(TOP)/3_place.odb $(FLOW_SCRIPTS)/report.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,report,SIGNOFF_MODE=$*,_$*)

.PHONY: top-synth top-place top-report check-floorplan
top-synth: $(TOP)/1_synth.v
top-place: $(TOP)/3_place.odb
top-report: $(TOP)/reports/place_func.rpt $(TOP)/reports/place_shift.rpt

# The top from placement to GDS, against the routed tile's views
TOP_MACRO_LEFS := $(ASAP7)/lef/fakeram_256x128.lef $(TILE)/fre_tile.lef

$(TOP)/4_1_tree.odb: $(TOP)/3_place.odb $(FLOW_SCRIPTS)/cts.tcl \
  $(FLOW_SCRIPTS)/fre_top_clock.tcl $(FLOW_SCRIPTS)/clock_corrections.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,cts,LIB_CORNERS='SS FF')

$(TOP)/4_cts.odb $(TOP)/4_cts.v $(TOP)/4_cts_estimate_SS.spef &: $(TOP)/4_1_tree.odb $(FLOW_SCRIPTS)/cts_repair.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,cts_repair,LIB_CORNERS='SS FF')

$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.v $(TOP)/5_1_grt_estimate_SS.spef &: $(TOP)/4_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,global_route,LIB_CORNERS='SS FF')

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(FLOW_SCRIPTS)/detail_route.tcl $(TOP_SETTINGS)
	$(call flow_stage,fre_top,detail_route)

# ECO on the routed top: clock leaves, slew, hold and setup on extracted parasitics, then the
# guides of the changed nets again and a new detailed route; the stage places the fillers too.
$(TOP)/5_3_eco.odb $(TOP)/6_1_fill.odb &: $(TOP)/5_2_route.odb $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl \
  $(FLOW_SCRIPTS)/clock_corrections.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,eco,LIB_CORNERS='SS FF')

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/6_1_fill.odb \
  $(FLOW_SCRIPTS)/final.tcl $(TOP_SETTINGS)
	$(call flow_stage,fre_top,final)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds
	$(call stream_gds,fre_top,$(TOP_MACRO_LEFS),$(TILE)/6_final.gds,fakeram_256x128)

$(TOP)/reports/final_%.rpt: $(TOP)/6_final.odb $(TOP)/6_final.spef $(FLOW_SCRIPTS)/final_report.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,final_report,$(call report_view,$*),_$*)

# Views of the routed engine for core integration, one corner a session
# The engine's model carries the derates of its own SDC (ABSTRACT_DERATE), so that an integrator
# derates only its own side. The tile's model stays underated because the top's SDC derates it.
ENGINE_MODEL := $(FLOW_SCRIPTS)/abstract.tcl scripts/port_arcs.tcl scripts/liberty_derate.py $(TOP_TIMING)
derate_engine_model = python3 scripts/liberty_derate.py --liberty $(TOP)/fre_top_$1_underated.lib \
  --arcs $(TOP)/fre_top_$1_arcs.txt --out $(TOP)/fre_top_$1.lib

$(TOP)/fre_top_ss.lib $(TOP)/fre_top.lef &: $(TOP)/6_final.odb $(TOP)/6_final.spef $(ENGINE_MODEL)
	$(call flow_stage,fre_top,abstract,LIB_CORNER=SS ABSTRACT_DERATE=1,_ss)
	$(call derate_engine_model,ss)

$(TOP)/fre_top_ff.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef $(ENGINE_MODEL)
	$(call flow_stage,fre_top,abstract,LIB_CORNER=FF ABSTRACT_DERATE=1,_ff)
	$(call derate_engine_model,ff)

.PHONY: top-cts top-groute-final top-route top-eco top-final top-final-report
top-cts: $(TOP)/4_cts.odb
top-groute-final: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds
top-final-report: $(addprefix $(TOP)/reports/final_,func_ss.rpt func_ff.rpt shift_ss.rpt shift_ff.rpt)

# Floorplan and scan targets of both placed levels
check-floorplan: $(TILE)/3_place.odb $(TOP)/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py --db $(TILE)/3_place.odb \
	  --config flow/fre_tile/config.mk --limits signoff/fre_tile.limits.toml
	openroad -python -exit -no_splash scripts/check_floorplan.py --db $(TOP)/3_place.odb \
	  --config flow/fre_top/config.mk --limits signoff/fre_top.limits.toml

# Both levels placed, with reports; the top is placed against the routed tile's views
.PHONY: flow-place
flow-place: tile-report top-report

# Trial global route of the top over the band, with its congestion map
$(TOP)/4_groute_trial.odb: $(TOP)/3_place.odb $(FLOW_SCRIPTS)/global_route_trial.tcl $(TOP_TIMING)
	$(call flow_stage,fre_top,global_route_trial)
	python3 scripts/congestion_map.py --usage $(TOP)/reports/groute_usage.csv --out $(TOP)/reports/groute_congestion.png

.PHONY: top-groute
top-groute: $(TOP)/4_groute_trial.odb

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF of each corner and SDC of each mode
VIEWS := build/views
VIEW_FILES := $(foreach level,fre_tile fre_top,$(addprefix $(VIEWS)/$(level), \
  .gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc)) $(VIEWS)/fre_tile_tt.lib

$(VIEWS)/%.gds: build/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
# A pattern substitutes only its first %, so each level's LEF has a rule of its own.
$(VIEWS)/fre_tile.lef: $(TILE)/fre_tile.lef
$(VIEWS)/fre_top.lef: $(TOP)/fre_top.lef
$(VIEWS)/fre_tile.lef $(VIEWS)/fre_top.lef:
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/fre_tile_%.lib: $(TILE)/fre_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/fre_top_%.lib: $(TOP)/fre_top_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.v: build/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@
# The kit's extraction rules hold a single corner (model 0 of rcx_patterns.rules), so final.tcl
# extracts once, and the SS and FF views carry the same parasitics under both names.
$(VIEWS)/%_ss.spef $(VIEWS)/%_ff.spef: build/%/6_final.spef
	@mkdir -p $(@D)
	cp $< $(VIEWS)/$*_ss.spef
	cp $< $(VIEWS)/$*_ff.spef
# Each mode in a session of its own at SS, so that the port budgets refer to the register that the
# slow corner measures nearest the mean clock arrival (a session at FF may pick another one).
# The top reads the tile's model.
view_sdc = $(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath flow/$1/config.mk) \
  BUILD_DIR=$(abspath build/$1) NUM_CORES=$(FLOW_THREADS) SCRIPT=scripts/view_sdc.tcl \
  LOG=build/$1/logs/view_sdc_$2.log SIGNOFF_MODE=$2 VIEW_SDC=$(abspath $(VIEWS)/$1_$2.sdc)
$(VIEWS)/%_func.sdc $(VIEWS)/%_shift.sdc: build/%/6_final.odb build/%/6_final.spef constraints/%.sdc flow/%/config.mk \
  scripts/view_sdc.tcl flow/stage.mk $(TILE)/fre_tile_ss.lib
	@mkdir -p $(@D)
	$(call view_sdc,$*,func)
	$(call view_sdc,$*,shift)

.PHONY: views
views: $(VIEW_FILES)

# The engine's views that integration reads, kept in views/ and judged by sign-off against the
# ones built from the layout
COMMITTED_VIEWS := $(addprefix fre_top,.lef _ss.lib _ff.lib _func.sdc _shift.sdc)

.PHONY: views-commit
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# CI holds the top's floorplan to its targets too: the top from its synthesized netlist through
# floorplan, macro placement, power grid, placement, scan stitching and repair, against the views
# of the tile that CI placed (same outline and pins as the routed tile's), in a folder of its own.
# Three planted faults must each fail the same check: tile T0 turned, a die goal of 109,000 um2
# (under the die), and the north tiles' full halo on their north edge, where the strip's rows
# abut them.
CI_TOP := build/ci/fre_top
ci_top_stage = $(MAKE) --no-print-directory -f flow/stage.mk \
  DESIGN_CONFIG=$(abspath flow/fre_top/config.mk) BUILD_DIR=$(abspath $(CI_TOP)) \
  NUM_CORES=$(FLOW_THREADS) SCRIPT=$(FLOW_SCRIPTS)/$1.tcl LOG=$(CI_TOP)/logs/$1.log \
  MACRO_LEFS='$(ASAP7)/lef/fakeram_256x128.lef $(abspath $(TILE))/fre_tile_place.lef' \
  MACRO_LIBS_SS='$(ASAP7)/lib/NLDM/fakeram_256x128.lib $(abspath $(TILE))/fre_tile_place_ss.lib'
CI_TOP_VIEWS := $(TILE)/fre_tile_place.lef $(TILE)/fre_tile_place_ss.lib

$(CI_TOP)/1_synth.v: $(TOP)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(CI_TOP)/2_1_scan_swap.odb: $(CI_TOP)/1_synth.v $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_COMMON) $(CI_TOP_VIEWS)
	$(call ci_top_stage,scan_swap)

$(CI_TOP)/2_2_floorplan.odb: $(CI_TOP)/2_1_scan_swap.odb $(FLOW_SCRIPTS)/fre_top_floorplan.tcl $(TOP_SETTINGS)
	$(call ci_top_stage,fre_top_floorplan)

$(CI_TOP)/2_3_tapcell.odb: $(CI_TOP)/2_2_floorplan.odb $(FLOW_SCRIPTS)/tapcell.tcl $(TOP_SETTINGS)
	$(call ci_top_stage,tapcell)

$(CI_TOP)/2_4_pdn.odb: $(CI_TOP)/2_3_tapcell.odb $(FLOW_SCRIPTS)/fre_top_pdn.tcl $(FLOW_SCRIPTS)/supply_pads.tcl $(TOP_SETTINGS)
	$(call ci_top_stage,fre_top_pdn)

$(CI_TOP)/3_1_global_place.odb: $(CI_TOP)/2_4_pdn.odb $(FLOW_SCRIPTS)/fre_top_global_place.tcl $(TOP_SETTINGS) \
  constraints/fre_top.sdc
	$(call ci_top_stage,fre_top_global_place)

$(CI_TOP)/3_2_scan_stitch.odb: $(CI_TOP)/3_1_global_place.odb $(FLOW_SCRIPTS)/fre_top_scan_stitch.tcl \
  $(FLOW_SCRIPTS)/scan_procs.tcl $(TOP_SETTINGS) constraints/fre_top.sdc
	$(call ci_top_stage,fre_top_scan_stitch)

$(CI_TOP)/3_3_repair.odb: $(CI_TOP)/3_2_scan_stitch.odb $(FLOW_SCRIPTS)/repair.tcl $(TOP_SETTINGS) constraints/fre_top.sdc
	$(call ci_top_stage,repair)

$(CI_TOP)/3_place.odb: $(CI_TOP)/3_3_repair.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/spares.tcl $(TOP_SETTINGS) constraints/fre_top.sdc
	$(call ci_top_stage,detail_place)

.PHONY: ci-top-place
ci-top-place: $(CI_TOP)/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py --db $< \
	  --config flow/fre_top/config.mk --limits signoff/fre_top.limits.toml
	sed -e 's/g_tile\[0\]\.u_tile:R0/g_tile[0].u_tile:MY/' flow/fre_top/config.mk > $(CI_TOP)/turned_tile.mk
	! grep -q 'g_tile\[0\]\.u_tile:R0' $(CI_TOP)/turned_tile.mk
	if openroad -python -exit -no_splash scripts/check_floorplan.py --db $< --config $(CI_TOP)/turned_tile.mk \
	  --limits signoff/fre_top.limits.toml > $(CI_TOP)/turned_tile.log 2>&1; then \
	  echo "check_floorplan passed a turned tile"; exit 1; fi
	grep -q 'FAIL macro orientation' $(CI_TOP)/turned_tile.log
	@echo "check_floorplan failed the turned tile, as it must"
	sed -e 's/^max = 113000$$/max = 109000/' signoff/fre_top.limits.toml > $(CI_TOP)/small_die.toml
	grep -qx 'max = 109000' $(CI_TOP)/small_die.toml
	if openroad -python -exit -no_splash scripts/check_floorplan.py --db $< --config flow/fre_top/config.mk \
	  --limits $(CI_TOP)/small_die.toml > $(CI_TOP)/small_die.log 2>&1; then \
	  echo "check_floorplan passed a die over its goal"; exit 1; fi
	grep -q 'FAIL die area' $(CI_TOP)/small_die.log
	@echo "check_floorplan failed the die over a 109,000 um2 goal, as it must"
	sed -e 's/^export TILE_NORTH_HALO = 0$$/export TILE_NORTH_HALO = 2/' flow/fre_top/config.mk > $(CI_TOP)/north_halo.mk
	grep -qx 'export TILE_NORTH_HALO = 2' $(CI_TOP)/north_halo.mk
	if openroad -python -exit -no_splash scripts/check_floorplan.py --db $< --config $(CI_TOP)/north_halo.mk \
	  --limits signoff/fre_top.limits.toml > $(CI_TOP)/north_halo.log 2>&1; then \
	  echo "check_floorplan passed cells inside a 2 um halo"; exit 1; fi
	grep -q 'FAIL keep-outs: [1-9][0-9]* cells inside' $(CI_TOP)/north_halo.log
	@echo "check_floorplan failed the strip's cells inside a 2 um north halo, as it must"
	openroad -python -exit -no_splash checks/spares_negative.py chain $< $(CI_TOP)/chained_spare.odb
	if openroad -python -exit -no_splash scripts/check_floorplan.py --db $(CI_TOP)/chained_spare.odb \
	  --config flow/fre_top/config.mk --limits signoff/fre_top.limits.toml > $(CI_TOP)/chained_spare.log 2>&1; then \
	  echo "check_floorplan passed a chained spare flop"; exit 1; fi
	grep -q 'spare flop spare_negative is chained' $(CI_TOP)/chained_spare.log
	@echo "check_floorplan failed a spare flop in a chain, as it must"
