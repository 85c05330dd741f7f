# Own checks: four-state reset simulation and scan shift through every chain

CHECKS_OUT := build/checks
SCAN_TILE_DB := build/fre_tile/3_place.odb

.PHONY: checks check-fourstate check-scan-tile check-scan-top
.PHONY: checks-negative check-fourstate-negative check-scan-negative

checks: check-fourstate check-scan-tile check-scan-top

check-fourstate:
	python3 checks/fourstate.py --out $(CHECKS_OUT)/fourstate

check-scan-tile:
	python3 checks/scan_shift.py --level fre_tile --out $(CHECKS_OUT)/scan_fre_tile

check-scan-top:
	python3 checks/scan_shift.py --level fre_top --block fre_tile=$(SCAN_TILE_DB) --out $(CHECKS_OUT)/scan_fre_top

# Negative tests
# Each runs a check on a broken copy in build/ and passes only when the check fails as expected.
checks-negative: check-fourstate-negative check-scan-negative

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
check-scan-negative:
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
