# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after placement: four tiles north and four south of the SRAM band](doc/fre_top_placed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, placed, OCV and uncertainty in | 1,176 ps, WNS no worse than -59 ps at this stage | tile -0.2 ps, top +81.2 ps | tile-place-2, top-place-2 |
| Tile routed, extracted, SS setup and FF hold | no negative slack | +13.8 ps, +6.5 ps | tile-route-1 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (not yet from a clean build) | tile-route-1 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 | bench `test=workload` |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,542 | tile-place-2 |
| Top size | about 19,000 placed cells | 18,658 | top-place-2 |
| All levels | about 243,000 placed cells | 254,994 | tile-place-2, top-place-2 |
| Tile utilization | 58% | 58.4% | tile-place-2 |
| Top utilization | 54% | 51.2% (pending) | top-place-2 |
| SLVT share | at most 25% of cells | tile 10.3%, top 11.1% | tile-place-2, top-place-2 |
| Outline | about 5:2 | 539.03 x 216.54 um, 2.49:1 | top-place-2 |

Figures come from commit b1ccfe4 (RTL) with the flow of commit 3afbf20, and for the routed tile the flow of commit 5a353be; the runs are listed in the table of runs under `runs/`. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

## Status

The tile's first routed layout (run tile-route-1) gives SIGNOFF PASS in a whole `signoff run` of `fre_tile`, with its figures recorded in `runs/signoff.csv`. That layout was built stage by stage while the stages were written, so the tile is not yet signed off from a clean build, and the top is not signed off. Both levels are placed at full size with scan flops, clock gates and 5% OCV in the timing, and both pass `signoff run --only lock,design,bench,coverage,mutants` (coverage 100% of lines and branches at both levels) and `signoff run --early`.

Closed:
- specification, interface specification, design review table and integration notes (`doc/`);
- reference model with its generated cases, and the self-checking top testbench with twelve runs (`model/`, `tests/cases/`, `tb/`);
- RTL of every unit at full size, `CONTEXTS` = 2 (`rtl/`);
- constraints by mode and the flow through placement at both levels, with placed timing inside 5% of the period;
- the top's trial global route over the SRAM band (review finding DR-6), and the floorplan check's utilization and channel report (DR-7);
- own checks: four-state reset simulation and scan shift through every chain, each with a negative test.

Open:
- top utilization is 51.2% against the specification's 54%, which the 5:2 outline, the band and 58% tiles rule out together (run record "Top floorplan and placement", listed in `signoff/pending`);
- the trial global route has 34 overflowing gcells at the north-edge `wr_data` pins and at one feeder channel mouth (run record "Top trial global route");
- the top's clock tree, routing, GDS and sign-off, the hand-off views, `make signoff` from a clean build and flat timing are not done yet;
- the tile's clock insertion is 210 ps against its planned share of about 150 ps (run record "Tile clock tree and routing"), and its views for the top are still written from the placed database;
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
| `checks/` | four-state and scan shift checks |
| `scripts/` | floorplan check, layout pictures and the congestion map |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for pictures only), Python 3.11 and the machine's `signoff` command, which is the project's sign-off.

## Building

    make flow-place        # both levels through placement, with reports and the tile's views
    make tile-final-report # the tile from placement through clock tree, routing and fill to GDS, with SS and FF reports
    make top-groute        # the top's trial global route and congestion map
    make check-floorplan   # floorplan and scan targets of both placed levels
    make checks            # four-state and scan shift checks
    make checks-negative   # the same checks on planted faults, which must fail
    make pictures          # layout pictures under doc/

Build outputs go to `build/`.

## Test

    bash .ci/run

runs `make ci`: the model's own test and the check of its generated cases, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement and scan stitching with its constraint and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist.
