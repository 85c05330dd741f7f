# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after routing and fill (top-route-2): four tiles north and four south of the SRAM band, the strip of port buffers along the north edge](doc/fre_top_routed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +12.5 ps; top -17.3 ps (3 write-port inputs); flat through both levels -27.4 ps (5 write-port inputs) | tile-route-2, top-route-2 |
| Hold at FF, routed, extracted | no negative slack | tile +11.2 ps; top +2.3 ps; flat +2.3 ps | tile-route-2, top-route-2 |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 203 to 411 ps, hold 57 to 167 ps | top-route-2, flat timing |
| Clock insertion through both levels | at most 595 ps | 529.0 ps at SS | top-route-2, flat timing |
| Clock skew through both levels | at most 100 ps | 59.9 ps at SS, 50.0 ps at FF | top-route-2, flat timing |
| Static IR drop at the top | at most 1.5% (the top's share of 3%) | 1.17% | top-route-2 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, also in a clean clone of 4f1d2b1 | tile-route-2, top-route-2 |
| Top sign-off | SIGNOFF PASS | not yet: slack, clocks and electrical open in `signoff/pending`, 26 checks passed | top-route-2 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 | bench `test=workload` |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,542 | tile-place-2 |
| Top size | about 19,000 placed cells | 19,034 | top-route-2 |
| All levels | about 243,000 placed cells | 255,370 | tile-place-2, top-route-2 |
| Tile utilization | 58% | 58.4% | tile-place-2 |
| Top utilization | 54% | 48.5% (pending) | top-route-2 |
| SLVT share | at most 25% of cells | tile 10.0%, top 9.4%, all levels 9.9% (routed) | tile-route-2, top-route-2 |
| Outline | about 5:2 | 539.03 x 221.94 um, 2.43:1 | top-route-2 |

Figures come from commit b1ccfe4 (RTL) with the flow of commit 3afbf20 for the tile's placement, of commit 22ae7e3 for the routed tile, and of commit 6ce815f for the routed top, which was built in a clean clone together with the tile (run top-route-2); the runs are listed in the table of runs under `runs/`. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

## Status

Both levels reach routed GDS, and both were built in a clean clone of the repository (run record "Second routed top and the clean build"). The tile gives SIGNOFF PASS in a whole `signoff run`, from tile-route-2 and again from the clean clone of commit 4f1d2b1, with its figures recorded in `runs/signoff.csv`. The second routed top (top-route-2) has a north strip of rows for the write port's buffers, a denser power grid, tiles at the head of their scan chains, repeaters to lifted clock gates and an ECO stage on the routed database. Its whole `signoff run` with `--record` passed 26 checks, among them DRC, LVS, equivalence with the netlist and the RTL, IR drop, the crossings, the levels and the goals, and wrote the top's figures to `runs/signoff.csv`; setup at SS (-17.3 ps on 3 write-port inputs), clock-pin slew at TT (63.5 ps on 3 pins) and 252 slew misses stay open in `signoff/pending`. The top's half of the clean-build run was brought up to later commits and resumed at its ECO stage, so a single uninterrupted `make signoff` from a clean checkout is still open.

RTL freeze is declared at commit b1ccfe4. From here, an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. The one change since is the void re-read of design review row DR-11 in the feeder and the row command path, and the routed databases and their figures predate it. Coverage (100% of lines and branches at both levels, no exclusions) runs in CI with the bench and the mutants.

Closed:
- specification, interface specification, design review table and integration notes (`doc/`);
- reference model with its generated cases, and the self-checking top testbench with twelve runs (`model/`, `tests/cases/`, `tb/`);
- RTL of every unit at full size, `CONTEXTS` = 2 (`rtl/`), frozen at b1ccfe4;
- constraints by mode, and our own flow stages from synthesis to GDS at both levels, with the top's ECO stage and the hand-off views (`make views`);
- the tile: routed, extracted, SIGNOFF PASS (tile-route-2, and again in the clean clone);
- the top's global route with no overflow, after the write-data pins were spread over each tile's width and the feeder channel mouths kept free (DR-6, DR-7);
- at the top: hold at every corner, IR drop, equivalence with the netlist and the RTL, the port skew, DRC and LVS, and its figures in `runs/signoff.csv` (top-route-2);
- through both levels: hold, clock insertion and skew, and every lane's next-cycle paths (flat timing, top-route-2);
- own checks, each with a negative test in `make checks-negative`: four-state reset simulation, scan shift through every chain on the routed databases (all 17 chains of the top and both of the tile pass), flat timing across both levels, placed cells against the plan and the SLVT share, and the twelve bench runs at `CONTEXTS` 1 and 3, which all pass with the size set in the package (the specification, section "Verification").

Open:
- the top's sign-off misses listed in `signoff/pending`: setup on 3 write-port inputs, 3 clock pins over 60 ps of slew at TT, and 252 slew misses on nets from the north strip (run record "Second routed top and the clean build");
- setup through both levels on 5 write-port inputs (flat timing);
- the engine's Liberty models are written without on-chip variation, so every setup, hold and clock-to-output arc is 13 to 51 ps optimistic at SS and 7 to 32 ps at FF against the routed timing, and `make check-liberty` fails in every port group (run record "Engine Liberty against its routed timing", listed in `signoff/pending`);
- a single uninterrupted `make signoff` from a clean checkout;
- top utilization is 48.5% against the specification's 54%, which the 5:2 outline, the band, 58% tiles and the north strip rule out together (listed in `signoff/pending`);
- the tile's clock insertion is about 211 ps against its planned share of about 150 ps;
- column 3's write gate takes its enable from `wr_valid`, whose 530 ps input budget leaves the gate too little time to be clocked early (run record "Top clock tree");

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, with the mode taken from `SIGNOFF_MODE` |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `checks/` | four-state, scan shift, flat timing, context count and Liberty checks |
| `scripts/` | floorplan and cell count checks, layout pictures and the congestion map |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for pictures only), Python 3.11 and the machine's `signoff` command, which is the project's sign-off.

## Building

    make flow-place        # both levels through placement, with reports
    make tile-final-report # the tile from placement through clock tree, routing and fill to GDS, with SS and FF reports
    make top-final-report  # the same for the top, against the routed tile's views, with the ECO stage after routing
    make views             # GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of each mode, both levels, in build/views
    make -k signoff        # both levels from a clean checkout to GDS, signoff at each level, and our own checks
    make checks            # four-state, scan shift, flat timing, cell count and Liberty checks
    make checks-negative   # the same checks on planted faults, which must fail
    make pictures          # layout pictures of the placed levels under doc/
    make picture-routed    # the routed top's picture under doc/

Build outputs go to `build/`.

## Test

    bash .ci/run

runs `make ci`: the model's own test and the check of its generated cases, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement and scan stitching with its constraint and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist.
