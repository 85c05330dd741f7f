# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after routing and fill: four tiles north and four south of the SRAM band](doc/fre_top_routed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +12.5 ps; top -0.3 ps (1 endpoint); flat through both levels -40.7 ps (15 write-port inputs) | tile-route-2, top-route-1 |
| Hold at FF, routed, extracted | no negative slack | tile +11.2 ps; top -14.4 ps (16 endpoints); flat -14.4 ps | tile-route-2, top-route-1 |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 149 to 441 ps, hold 52 to 184 ps | top-route-1, flat timing |
| Clock insertion through both levels | at most 595 ps | 542.6 ps at SS | top-route-1, flat timing |
| Clock skew through both levels | at most 100 ps | 103.5 ps at SS, 90.6 ps at FF | top-route-1, flat timing |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (not yet from a clean build) | tile-route-2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, misses in `signoff/pending` | top-route-1 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 | bench `test=workload` |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,542 | tile-place-2 |
| Top size | about 19,000 placed cells | 18,648 | top-route-1 |
| All levels | about 243,000 placed cells | 254,984 | tile-place-2, top-route-1 |
| Tile utilization | 58% | 58.4% | tile-place-2 |
| Top utilization | 54% | 51.2% (pending) | top-place-2 |
| SLVT share | at most 25% of cells | tile 10.0%, top 9.9%, all levels 10.0% (routed) | tile-route-2, top-route-1 |
| Outline | about 5:2 | 539.03 x 216.54 um, 2.49:1 | top-place-2 |

Figures come from commit b1ccfe4 (RTL) with the flow of commit 3afbf20 for placement, and with the flow of commit 22ae7e3 for the routed tile and of commit 7359c97 for the routed top; the runs are listed in the table of runs under `runs/`. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

## Status

Both levels now reach routed GDS. The tile's second routed layout (run tile-route-2) gives SIGNOFF PASS in a whole `signoff run` of `fre_tile`, with its figures recorded in `runs/signoff.csv`, and the top's views of it are written from the routed database. The top is routed against those views with its own clock structure (run record "Top clock tree"), and its first whole `signoff run` (SIGNOFF FAIL, 21 checks passed, DRC and LVS among them) is recorded in run record "Top routing and sign-off" with every failing check listed in `signoff/pending`. Both levels were built stage by stage while the stages were written. A `make -k signoff` from a clean checkout was started on commit f3fd0e1 and had reached the tile's detailed route after 16 minutes when it was stopped for lack of time, so no level is yet signed off from a clean build.

RTL freeze is declared at commit b1ccfe4, the last commit that changed `rtl/`. From here, an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. Coverage (100% of lines and branches at both levels, no exclusions) runs in CI with the bench and the mutants.

Closed:
- specification, interface specification, design review table and integration notes (`doc/`);
- reference model with its generated cases, and the self-checking top testbench with twelve runs (`model/`, `tests/cases/`, `tb/`);
- RTL of every unit at full size, `CONTEXTS` = 2 (`rtl/`), frozen at b1ccfe4;
- constraints by mode, and our own flow stages from synthesis to GDS at both levels, with the hand-off views (`make views`);
- the tile: routed, extracted, SIGNOFF PASS (tile-route-2);
- the top's global route with no overflow, after the write-data pins were spread over each tile's width and the feeder channel mouths kept free (DR-6, DR-7);
- own checks, each with a negative test in `make checks-negative`: four-state reset simulation, scan shift through every chain on the routed databases (all 17 chains of the top and both of the tile pass), flat timing across both levels, placed cells against the plan and the SLVT share.

Open:
- the top's sign-off misses listed in `signoff/pending` (run record "Top routing and sign-off");
- the clock through both levels: insertion and skew against 595 ps and 100 ps (flat timing in run record "Top routing and sign-off");
- `make signoff` from a clean checkout has not been run to the end;
- top utilization is 51.2% against the specification's 54%, which the 5:2 outline, the band and 58% tiles rule out together (listed in `signoff/pending`);
- the tile's clock insertion is about 211 ps against its planned share of about 150 ps;
- column 3's write gate takes its enable from `wr_valid`, whose 530 ps input budget leaves the gate too little time to be clocked early, so its 128 registers are clocked late (run record "Top clock tree");
- a command under `hold` right after a bank switch can fail the next vector as `early` (the interface specification, section "Broken rules");
- the testbench cannot vary `CONTEXTS`, so only the built value of 2 is simulated.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, with the mode taken from `SIGNOFF_MODE` |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `checks/` | four-state, scan shift and flat timing checks |
| `scripts/` | floorplan and cell count checks, layout pictures and the congestion map |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for pictures only), Python 3.11 and the machine's `signoff` command, which is the project's sign-off.

## Building

    make flow-place        # both levels through placement, with reports
    make tile-final-report # the tile from placement through clock tree, routing and fill to GDS, with SS and FF reports
    make top-final-report  # the same for the top, against the routed tile's views
    make views             # GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels in build/views
    make -k signoff        # both levels from a clean checkout to GDS, signoff at each level, and our own checks
    make checks            # four-state, scan shift, flat timing and cell count checks
    make checks-negative   # the same checks on planted faults, which must fail
    make pictures          # layout pictures under doc/

Build outputs go to `build/`.

## Test

    bash .ci/run

runs `make ci`: the model's own test and the check of its generated cases, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement and scan stitching with its constraint and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist.
