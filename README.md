# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after routing and fill (top-route-3): four tiles north and four south of the SRAM band, the north strip of write-port registers along the top edge, and the write data crossing the north tiles on M7](doc/fre_top_routed.png)

**Release 1.0 is not signed off.** The tile fails sign-off on three routing markers at one place, and the top's `signoff run` is open on 26 slew misses at the slow corner; every other sign-off check of both levels passes. The open items stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +12.7 ps; top +37.2 ps; flat through both levels +12.2 ps | top-route-3 |
| Hold at FF, routed, extracted | no negative slack | tile +11.1 ps; top +5.4 ps; flat +5.4 ps | top-route-3 |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 260.9 to 468.0 ps, hold 33.2 to 142.5 ps | top-route-3, flat timing |
| Tile port budgets met in the routed top | every group | every group at SS and FF, row data at 489.5 ps against 650 ps | top-route-3, flat timing |
| Clock insertion through both levels | at most 595 ps | 515.8 ps at SS | top-route-3, flat timing |
| Clock skew through both levels | at most 100 ps | 87.5 ps at SS, 59.2 ps at FF | top-route-3, flat timing |
| Clock-pin slew at TT | at most 60 ps | tile 44.6 ps; top 58.5 ps | top-route-3 |
| Slew at SS | at most 320 ps | tile passes; top 26 pins over, worst 379.5 ps (open) | top-route-3 |
| Static IR drop | at most 1.5% a level | tile 0.23%; top 1.28% (VDD), 1.14% (VSS) | top-route-3 |
| Tile sign-off | SIGNOFF PASS | not yet: 3 routing markers at one place (open), 26 other checks pass | top-route-3 |
| Top sign-off | SIGNOFF PASS | not yet: 26 slew misses at SS (open), and the levels check fails with the tile's run; every other check passes | top-route-3 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 (31,507 with one context) | bench `test=workload`, check-contexts |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,734 | top-route-3 |
| Top size | about 19,000 placed cells | 19,733 | top-route-3 |
| All levels | about 243,000 placed cells | 257,605 | top-route-3 |
| Tile utilization | 58% | 58.6% | top-route-3 |
| Top utilization | 54% | 51.9% (open) | top-route-3 |
| SLVT share | at most 25% of cells | tile 10.1%, top 9.4%, all levels 10.1% (routed) | top-route-3 |
| Outline | about 5:2, tile at most 7,800 um2, die at most 113,000 um2 | tile 127.224 x 61.02 um (7,763 um2); die 517.644 x 218.16 um (112,929 um2, 2.37:1) | top-route-3 |

Every figure comes from run top-route-3, one `make -k signoff` in a clean clone of commit 2d45600 (the release commit, see "Release 1.0"), unless another run is named. The runs are listed in the table of runs under `runs/`, and the run record "Outline, write port and clock of the third top" gives the before-and-after figures. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

## Status

Both levels were built from their sources to GDS in one `make -k signoff` in a clean clone (run top-route-3, run record "Outline, write port and clock of the third top"), which also built the hand-off views and ran our own checks and their negative tests. The clone was advanced by one flow fix before the stage that reads it, and the top's `signoff run` was started by hand after the failed tile run held it back, so a single uninterrupted `make signoff` of one commit is still open (`clean_build` in `signoff/pending`).

The third top has a die of 517.644 x 218.16 um within the outline goal, its write-data registers in a strip of rows beside their pins, SRAMs clocked 40 ps ahead of the registers, smaller clock leaves, and a global route that uses M7 over the tiles. Against top-route-2, setup at SS went from -17.3 ps to +37.2 ps, the slew misses from 252 to 26, the clock pins over 60 ps at TT from 3 to none, and flat setup through both levels from -27.4 ps to +12.2 ps. The tile was closed again at port budgets derived from the measured arrivals, and flat timing now checks every budget group.

RTL freeze is declared at commit b1ccfe4. Two RTL changes followed, each for a failing case recorded in `runs/` (run record "RTL changes after the freeze"): the void re-read of design review row DR-11, and one size parameter for every level. Coverage (100% of lines and branches at both levels, no exclusions) runs in CI with the bench and the mutants.

Closed:
- specification, interface specification, design review table, integration notes and release notes (`doc/`, this file);
- reference model with its generated cases, and the self-checking top testbench with twelve runs, which also pass at one and three contexts (`model/`, `tests/cases/`, `tb/`, `make check-contexts`);
- RTL of every unit at full size, `CONTEXTS` = 2 (`rtl/`);
- constraints by mode, our own flow stages from synthesis to GDS at both levels with the top's ECO stage, and the hand-off views (`make views`);
- at the top: setup and hold at every corner, clock-pin slew and port skew, IR drop, equivalence with the netlist and the RTL, DRC, routing and LVS, the outline goal (top-route-3);
- through both levels: setup, hold, clock insertion and skew, every lane's next-cycle paths and every tile port budget (flat timing, top-route-3);
- own checks, each with a negative test in `make checks-negative`: four-state reset simulation, scan shift through every chain of the routed databases, flat timing with the tile's port budgets, placed cells and the SLVT share, the bench at one and three contexts, and the engine's Liberty against its routed timing.

Open, each in `signoff/pending` with its figure:
- the tile's three routing markers at one place, which sign-off's routing check finds and the detailed router's last pass did not (`fre_tile:routing`);
- 26 slew misses at SS at the top, worst 379.5 ps against 320 ps, 13 of them on write-data registers whose SDFH drivers the ECO does not grow (`fre_top:electrical`);
- top utilization of 51.9% against 54%, which the 5:2 outline within its goal, the band, 58% tiles and the north strip rule out together (`top_utilization`);
- the single uninterrupted `make signoff` of one commit (`clean_build`);
- the locked planned cell counts, which are twice the specification's (`planned_cells`).

Weak points that are not misses:
- the engine's Liberty models carry no on-chip variation, as timing models are written; with the engine's 5% derates the routed timing is up to 48.5 ps slower at SS than the bare arcs, and a core's derate on cell delays does not reach the inputs' setup and hold arcs, so the core must keep that margin (run record "Engine Liberty against its routed timing");
- the tile's clock insertion is 165 to 213 ps against its planned share of about 150 ps;
- the bench reaches the void re-read only in its two directed cases.

## Release 1.0

Release 1.0 is the build of run top-route-3 from commit 2d45600. Later commits change only documents, run records, the recorded sign-off figures, the pending list, one line that a negative test expects, and how `make signoff` orders the two sign-off runs.

| Level | Verdict | Open |
|---|---|---|
| `fre_tile` | SIGNOFF FAIL | routing: 3 markers at one place; every other check passes |
| `fre_top` | SIGNOFF FAIL | electrical: 26 slew misses at SS (open); levels: the tile's run failed; every other check passes |

The design is not signed off, so `signoff run --release` was not run, and the release goes ahead from these databases.

`make views` builds the hand-off views in `build/views`:

| View | Files |
|---|---|
| GDS, the top with the tile merged | `fre_tile.gds`, `fre_top.gds` |
| LEF abstracts with pins, obstructions by layer and power pins | `fre_tile.lef`, `fre_top.lef` |
| Netlists with the scan chains, the top with the tile as a cell | `fre_tile.v`, `fre_top.v` |
| Liberty, one corner a session, without the clock port's driving cell | `fre_top_ss.lib`, `fre_top_ff.lib`, `fre_tile_ss.lib`, `fre_tile_tt.lib`, `fre_tile_ff.lib` |
| SPEF at SS and FF (the kit's extraction rules have one corner, so both hold the same parasitics) | `fre_tile_ss.spef`, `fre_tile_ff.spef`, `fre_top_ss.spef`, `fre_top_ff.spef` |
| SDC of each mode | `fre_tile_func.sdc`, `fre_tile_shift.sdc`, `fre_top_func.sdc`, `fre_top_shift.sdc` |

The FRE integration notes give the pins, the clock entry, the power grid, the port budgets by mode, the scan chains, the resets and the halo, and which figures rest on the SRAM's typical-only model.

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
