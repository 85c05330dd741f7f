# Own checks: four-state reset simulation, scan shift through every chain, cell counts and Vt mix,
# flat timing across both levels, the testbench at the context counts the build does not use,
# and the engine's Liberty against its routed timing

CHECKS_OUT := build/checks
SCAN_TILE_DB := build/fre_tile/6_final.odb
SCAN_TOP_DB := build/fre_top/6_final.odb

.PHONY: checks check-fourstate check-scan-tile check-scan-top check-cells check-flat check-contexts check-liberty
.PHONY: checks-negative check-fourstate-negative check-scan-negative check-cells-negative check-flat-negative
.PHONY: check-contexts-negative check-liberty-negative check-tree-skew check-tree-skew-negative check-bench-negative
.PHONY: check-kit-rules check-kit-rules-negative

checks: check-fourstate check-scan-tile check-scan-top check-cells check-flat check-tree-skew check-contexts check-liberty \
  check-kit-rules

# Placed cells of every level against the plan, and the SLVT share of the routed levels
check-cells: build/fre_tile/3_place.odb build/fre_top/3_place.odb build/fre_tile/6_final.odb build/fre_top/6_final.odb
	openroad -python -exit -no_splash scripts/check_cells.py --judge cells \
	  --tile build/fre_tile/3_place.odb --top build/fre_top/3_place.odb
	openroad -python -exit -no_splash scripts/check_cells.py --judge slvt \
	  --tile build/fre_tile/6_final.odb --top build/fre_top/6_final.odb

check-fourstate:
	python3 checks/fourstate.py --out $(CHECKS_OUT)/fourstate

# Every bench run at CONTEXTS 1 and 3, set in the package and on the fre_top instance
CONTEXTS_THREADS := 4
check-contexts:
	python3 checks/contexts.py --threads $(CONTEXTS_THREADS) --out $(CHECKS_OUT)/contexts

check-scan-tile: $(SCAN_TILE_DB)
	python3 checks/scan_shift.py --level fre_tile --db $(SCAN_TILE_DB) --out $(CHECKS_OUT)/scan_fre_tile

check-scan-top: $(SCAN_TOP_DB) $(SCAN_TILE_DB)
	python3 checks/scan_shift.py --level fre_top --db $(SCAN_TOP_DB) --block fre_tile=$(SCAN_TILE_DB) \
	  --out $(CHECKS_OUT)/scan_fre_top

# Setup, hold, lanes reached by hold_q and the row command, the clock through both levels, and
# the tile's port budgets met by the top
FLAT_TOP_NETLIST := build/fre_top/6_final.v
FLAT_TOP_SPEF := build/fre_top/6_final.spef
FLAT_TILE_NETLIST := build/fre_tile/6_final.v
FLAT_TILE_SPEF := build/fre_tile/6_final.spef
FLAT_TILE_SDC := constraints/fre_tile.sdc
FLAT_THREADS := 4
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)

check-flat: $(FLAT_INPUTS)
	python3 checks/flat_timing.py --threads $(FLAT_THREADS) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --tile-sdc $(FLAT_TILE_SDC) \
	  --out $(CHECKS_OUT)/flat

# The clock through both levels before routing: the top's tree on its placement estimates after
# the tree stage, and on its global routes, with the routed tile linked in
TREE_STAGES := 4_cts 5_1_grt
TREE_INPUTS := $(foreach stage,$(TREE_STAGES),build/fre_top/$(stage).v build/fre_top/$(stage)_estimate_SS.spef) \
  $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
check-tree-skew: $(TREE_INPUTS)
	$(foreach stage,$(TREE_STAGES),python3 checks/flat_timing.py --clock-only --threads $(FLAT_THREADS) \
	  --top-netlist build/fre_top/$(stage).v --top-spef build/fre_top/$(stage)_estimate_SS.spef \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --out $(CHECKS_OUT)/tree_skew/$(stage) &&) true

# The engine's SS and FF Liberty against the routed top's own timing at every port group
LIBERTY_INPUTS := build/fre_top/fre_top_ss.lib build/fre_top/fre_top_ff.lib build/fre_top/6_final.v \
  build/fre_top/6_final.spef build/fre_tile/fre_tile_ss.lib build/fre_tile/fre_tile_ff.lib
LIBERTY_THREADS := 3

check-liberty: $(LIBERTY_INPUTS)
	python3 checks/liberty_compare.py --threads $(LIBERTY_THREADS) --out $(CHECKS_OUT)/liberty

# The kit's width rules of M4 to M7 and the gaps at short edges of M1 to M3, M8 and M9, over the
# whole die of each level (sign-off runs the same deck through decks.own, on one thread)
KIT_RULES_THREADS := 4
check-kit-rules: build/fre_tile/6_final.gds build/fre_top/6_final.gds
	python3 checks/kit_rules.py --gds build/fre_tile/6_final.gds --top fre_tile --threads $(KIT_RULES_THREADS) \
	  --out $(CHECKS_OUT)/kit_rules/fre_tile
	python3 checks/kit_rules.py --gds build/fre_top/6_final.gds --top fre_top --threads $(KIT_RULES_THREADS) \
	  --out $(CHECKS_OUT)/kit_rules/fre_top

# Negative tests
# Each runs a check on a broken copy in build/ and passes only when the check fails as expected.
checks-negative: check-fourstate-negative check-scan-negative check-cells-negative check-flat-negative \
  check-contexts-negative check-liberty-negative check-tree-skew-negative check-bench-negative \
  check-kit-rules-negative

# res_valid loses the reset of its output register.
FOURSTATE_BAD := $(CHECKS_OUT)/fourstate_negative
check-fourstate-negative:
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)
	cp -r rtl design.json $(FOURSTATE_BAD)/
	sed -i '/if (rst) begin/{n;s/^\( *\)valid_q <= 1.b0;/\1valid_q <= valid_q;/}' $(FOURSTATE_BAD)/rtl/fre_result_queue.sv
	! diff -q rtl/fre_result_queue.sv $(FOURSTATE_BAD)/rtl/fre_result_queue.sv >/dev/null
	! python3 checks/fourstate.py --root $(FOURSTATE_BAD) --out $(FOURSTATE_BAD)/run > $(FOURSTATE_BAD)/run.log 2>&1
	grep -m1 'FOURSTATE FAIL: res_valid is x' $(FOURSTATE_BAD)/run.log

# Chain 0 crossed onto scan_in[1], chain 1 listed one flop short, and no chain list at all
SCAN_BAD := $(CHECKS_OUT)/scan_negative
check-scan-negative: build/fre_tile/3_2_scan_stitch.odb
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)/crossed $(SCAN_BAD)/short $(SCAN_BAD)/missing
	CHECK_DB=build/fre_tile/3_2_scan_stitch.odb CHECK_COPY=$(SCAN_BAD)/crossed/3_2_scan_stitch.odb \
	  openroad -exit -no_init -no_splash -threads 1 -log $(SCAN_BAD)/crossed/patch.log checks/scan_negative.tcl
	cp build/fre_tile/scan_chains.txt $(SCAN_BAD)/crossed/
	! python3 checks/scan_shift.py --level fre_tile --db $(SCAN_BAD)/crossed/3_2_scan_stitch.odb \
	  --out $(SCAN_BAD)/crossed/run > $(SCAN_BAD)/crossed.log 2>&1
	grep 'SCAN FAIL: chain 0: .* pattern bits wrong' $(SCAN_BAD)/crossed.log
	sed '$$d' build/fre_tile/scan_chains.txt > $(SCAN_BAD)/short/scan_chains.txt
	! python3 checks/scan_shift.py --level fre_tile --db build/fre_tile/3_2_scan_stitch.odb \
	  --chains $(SCAN_BAD)/short/scan_chains.txt --out $(SCAN_BAD)/short/run > $(SCAN_BAD)/short.log 2>&1
	grep 'SCAN FAIL: chain 1: output known after' $(SCAN_BAD)/short.log
	! python3 checks/scan_shift.py --level fre_tile --db build/fre_tile/3_2_scan_stitch.odb \
	  --chains $(SCAN_BAD)/missing/scan_chains.txt --out $(SCAN_BAD)/missing/run > $(SCAN_BAD)/missing.log 2>&1
	grep 'SCAN FAIL: no chain list' $(SCAN_BAD)/missing.log

# Every tile cell swapped to SLVT, and a tile counted with its clock tree and hold buffers
CELLS_BAD := $(CHECKS_OUT)/cells_negative
check-cells-negative: build/fre_tile/6_final.odb build/fre_top/6_final.odb
	rm -rf $(CELLS_BAD)
	mkdir -p $(CELLS_BAD)
	openroad -python -exit -no_splash checks/slvt_negative.py build/fre_tile/6_final.odb $(CELLS_BAD)/slvt.odb
	! openroad -python -exit -no_splash scripts/check_cells.py --judge slvt \
	  --tile $(CELLS_BAD)/slvt.odb --top build/fre_top/6_final.odb > $(CELLS_BAD)/slvt.log 2>&1
	grep 'check_cells: FAIL SLVT fre_tile' $(CELLS_BAD)/slvt.log
	! openroad -python -exit -no_splash scripts/check_cells.py --judge cells \
	  --tile build/fre_tile/6_final.odb --top build/fre_tile/6_final.odb > $(CELLS_BAD)/cells.log 2>&1
	grep 'check_cells: FAIL, the check could not run' $(CELLS_BAD)/cells.log
	openroad -python -exit -no_splash checks/spares_negative.py strip build/fre_tile/6_final.odb $(CELLS_BAD)/spares.odb
	! openroad -python -exit -no_splash scripts/check_cells.py --judge cells \
	  --tile $(CELLS_BAD)/spares.odb --top build/fre_top/6_final.odb > $(CELLS_BAD)/spares.log 2>&1
	grep 'check_cells: FAIL spares fre_tile' $(CELLS_BAD)/spares.log

# Flat timing at func and SS only, which the check itself also reports as incomplete.
# cut: lane 1 of every tile loses hold at its input gate, and tile 3 loses hold at its port.
# slow: the top's clock net into tile 5 and hold net into tile 6 get 10,000 times their resistance.
# Column 1's clock net feeds tiles 1 and 5 alike, so the latest register may be in either, and
# the hold net of tile 6 also feeds tile 7, which may read the later arrival.
# budget: a copy of the tile SDC gives row_data no delays and the row command 300 ps, not 600 ps.
FLAT_BAD := $(CHECKS_OUT)/flat_negative
check-flat-negative: $(FLAT_INPUTS)
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/cut $(FLAT_BAD)/slow $(FLAT_BAD)/budget
	python3 checks/flat_negative.py tie --netlist $(FLAT_TILE_NETLIST) \
	  --instance 'lanes[1].lane_unit.aligner.input_gate.gate' --pin ENA --out $(FLAT_BAD)/cut/fre_tile.v
	python3 checks/flat_negative.py tie --netlist $(FLAT_TOP_NETLIST) \
	  --instance 'g_tile[3].u_tile' --pin hold --value "1'b0" --out $(FLAT_BAD)/cut/fre_top.v
	! python3 checks/flat_timing.py --threads $(FLAT_THREADS) --views func_ss --top-netlist $(FLAT_BAD)/cut/fre_top.v --top-spef $(FLAT_TOP_SPEF) \
	  --tile-netlist $(FLAT_BAD)/cut/fre_tile.v --tile-spef $(FLAT_TILE_SPEF) --out $(FLAT_BAD)/cut/run \
	  > $(FLAT_BAD)/cut.log 2>&1
	grep 'FLAT FAIL lane g_tile\[0\]\.u_tile/1: .*hold_q reaches 12 of 13 clock gates' $(FLAT_BAD)/cut.log
	grep 'FLAT FAIL lane g_tile\[3\]\.u_tile/0: .*hold_q reaches 0 of 13 clock gates' $(FLAT_BAD)/cut.log
	python3 checks/flat_negative.py scale --netlist $(FLAT_TOP_NETLIST) --spef $(FLAT_TOP_SPEF) \
	  --instance 'g_tile[5].u_tile' --pin clk --factor 10000 --out $(FLAT_BAD)/slow/clock.spef
	python3 checks/flat_negative.py scale --netlist $(FLAT_TOP_NETLIST) --spef $(FLAT_BAD)/slow/clock.spef \
	  --instance 'g_tile[6].u_tile' --pin hold --factor 10000 --out $(FLAT_BAD)/slow/fre_top.spef
	! python3 checks/flat_timing.py --threads $(FLAT_THREADS) --views func_ss --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_BAD)/slow/fre_top.spef \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --out $(FLAT_BAD)/slow/run \
	  > $(FLAT_BAD)/slow.log 2>&1
	grep -E 'FLAT FAIL clock func_ss: .*latest g_tile\[[15]\]\.u_tile/' $(FLAT_BAD)/slow.log
	grep -E 'FLAT FAIL lane g_tile\[6\]\.u_tile/0: setup -[0-9]{4,}' $(FLAT_BAD)/slow.log
	grep -E 'FLAT BUDGET commands func SS: arrival [0-9]{4,}\.[0-9] ps, budget 600\.0 ps, FAIL, worst g_tile\[[67]\]\.u_tile/hold,' \
	  $(FLAT_BAD)/slow.log
	sed -e '/row_data/d' -e 's/-max 600 \$$commands/-max 300 $$commands/' $(FLAT_TILE_SDC) > $(FLAT_BAD)/budget/fre_tile.sdc
	grep -c -- '-max 300 $$commands' $(FLAT_BAD)/budget/fre_tile.sdc
	! grep row_data $(FLAT_BAD)/budget/fre_tile.sdc
	! python3 checks/flat_timing.py --threads $(FLAT_THREADS) --views func_ss --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --tile-sdc $(FLAT_BAD)/budget/fre_tile.sdc \
	  --out $(FLAT_BAD)/budget/run > $(FLAT_BAD)/budget.log 2>&1
	grep 'FLAT FAIL budget row_data func_ss: no -max delay in the tile SDC' $(FLAT_BAD)/budget.log
	grep -E 'FLAT BUDGET commands func SS: arrival [0-9.]+ ps, budget 300\.0 ps, FAIL,' $(FLAT_BAD)/budget.log

# The tree stage's clock net into tile 5 gets 10,000 times its resistance.
TREE_BAD := $(CHECKS_OUT)/tree_skew_negative
check-tree-skew-negative: $(TREE_INPUTS)
	rm -rf $(TREE_BAD)
	mkdir -p $(TREE_BAD)
	python3 checks/flat_negative.py scale --netlist build/fre_top/4_cts.v --spef build/fre_top/4_cts_estimate_SS.spef \
	  --instance 'g_tile[5].u_tile' --pin clk --factor 10000 --out $(TREE_BAD)/4_cts.spef
	! python3 checks/flat_timing.py --clock-only --threads $(FLAT_THREADS) --top-netlist build/fre_top/4_cts.v \
	  --top-spef $(TREE_BAD)/4_cts.spef --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
	  --out $(TREE_BAD)/run > $(TREE_BAD)/run.log 2>&1
	grep -E 'FLAT FAIL clock func_ss: .*latest g_tile\[[15]\]\.u_tile/' $(TREE_BAD)/run.log

# The context pointer wraps after context 1 whatever CONTEXTS is, which the built size of 2 cannot show.
CONTEXTS_BAD := $(CHECKS_OUT)/contexts_negative
check-contexts-negative:
	rm -rf $(CONTEXTS_BAD)
	mkdir -p $(CONTEXTS_BAD)
	cp -r rtl tb tests design.json $(CONTEXTS_BAD)/
	sed -i "s/(next_context_q == 2'(CONTEXT_LAST))/(next_context_q == 2'd1)/" $(CONTEXTS_BAD)/rtl/fre_control.sv
	! diff -q rtl/fre_control.sv $(CONTEXTS_BAD)/rtl/fre_control.sv >/dev/null
	! python3 checks/contexts.py --root $(CONTEXTS_BAD) --threads $(CONTEXTS_THREADS) \
	  --out $(CONTEXTS_BAD)/run > $(CONTEXTS_BAD)/run.log 2>&1
	grep 'contexts 1 test=rules: FAIL' $(CONTEXTS_BAD)/run.log
	grep 'contexts 3 test=rules: FAIL' $(CONTEXTS_BAD)/run.log
	grep 'CONTEXTS FAIL: .* runs failed' $(CONTEXTS_BAD)/run.log

# The bench's random traffic without its held closes, at the built size. The three random runs
# must fail for reaching no void re-read, while the rules run, with void re-reads of its own, passes.
BENCH_BAD := $(CHECKS_OUT)/bench_negative
check-bench-negative:
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)
	cp -r rtl tb tests design.json $(BENCH_BAD)/
	sed -i "s/chance(test_random, held_close_rate)/1'b0/" $(BENCH_BAD)/tb/fre_tb.sv
	! diff -q tb/fre_tb.sv $(BENCH_BAD)/tb/fre_tb.sv >/dev/null
	! python3 checks/contexts.py --root $(BENCH_BAD) --contexts 2 --threads $(CONTEXTS_THREADS) \
	  --out $(BENCH_BAD)/run > $(BENCH_BAD)/run.log 2>&1
	grep 'contexts 2 test=random,seed=1: FAIL, .*random traffic: no write went ahead of a void re-read' $(BENCH_BAD)/run.log
	grep 'contexts 2 test=errors,seed=2: FAIL, .*random traffic: no write went ahead of a void re-read' $(BENCH_BAD)/run.log
	grep 'contexts 2 test=stress,seed=3: FAIL, .*random traffic: no write went ahead of a void re-read' $(BENCH_BAD)/run.log
	grep 'contexts 2 test=rules: pass' $(BENCH_BAD)/run.log
	grep 'CONTEXTS FAIL: 3 of 12 runs failed' $(BENCH_BAD)/run.log

# The hold input's setup arc at SS made 50 ps more optimistic in a copy of the Liberty. The
# check must name that arc at least 40 ps optimistic, even while the other arcs fail too.
LIBERTY_BAD := $(CHECKS_OUT)/liberty_negative
check-liberty-negative: $(LIBERTY_INPUTS)
	rm -rf $(LIBERTY_BAD)
	mkdir -p $(LIBERTY_BAD)
	python3 checks/liberty_negative.py --liberty build/fre_top/fre_top_ss.lib --pin hold --arc setup_rising \
	  --shift -50 --out $(LIBERTY_BAD)/fre_top_ss.lib
	! python3 checks/liberty_compare.py --threads $(LIBERTY_THREADS) --liberty-ss $(LIBERTY_BAD)/fre_top_ss.lib \
	  --out $(LIBERTY_BAD)/run > $(LIBERTY_BAD)/run.log 2>&1
	grep -E 'LIBERTY FAIL hold SS: .* worst setup hold rise against clk: .*difference -([4-9][0-9]|[1-9][0-9]{2,})\.' $(LIBERTY_BAD)/run.log

# The kit-rule deck on the drawn cases of tests/cases/kit_rules.txt: each planted fault is found in
# its place and nothing in the clean cases, and the check fails on the cases' layout
KIT_RULES_BAD := $(CHECKS_OUT)/kit_rules_negative
check-kit-rules-negative:
	rm -rf $(KIT_RULES_BAD)
	python3 checks/kit_rules.py --cases tests/cases/kit_rules.txt --out $(KIT_RULES_BAD)
	! python3 checks/kit_rules.py --gds $(KIT_RULES_BAD)/cases.gds --top CASES --out $(KIT_RULES_BAD)/run \
	  > $(KIT_RULES_BAD)/run.log 2>&1
	grep 'KIT RULES FAIL: [0-9]* markers in 12 rules' $(KIT_RULES_BAD)/run.log
