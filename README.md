# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after routing and fill (top-route-5): four tiles north and four south of the SRAM band, the north strip of write-port registers along the top edge, and the write data crossing the north tiles on M7](doc/fre_top_routed.png)

**Release 1.0 is not signed off.** In run top-route-5, one uninterrupted `make -k -j3 signoff` of commit 7ab424d in a clean clone, the tile's `signoff run` gives SIGNOFF PASS, and so does `signoff run --release` on the same tile. The top's run passes 28 checks, routing, DRC, slack, slew, IR drop and LVS among them, and fails two: clocks, where one port register (`u_clk_reset_sync.q`) arrives 74.0 ps from the mean clock arrival at SS against 58.8 ps, and the record, whose figures had moved for the better and are renewed from this build. Our own flat timing check fails on the same cause: the register tree's west leaves arrive up to 75 ps after the mean, which takes the clock skew through both levels to 109.5 ps at SS against 100 ps. The open items stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +12.3 ps; top +67.9 ps; flat through both levels +17.1 ps | top-route-5 |
| Hold at FF, routed, extracted | no negative slack | tile +11.1 ps; top +5.8 ps; flat +5.8 ps | top-route-5 |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 263.5 to 450.9 ps, hold 47.3 to 192.2 ps | top-route-5, flat timing |
| Tile port budgets met in the routed top | every group | every group at SS and FF, row data at 505.3 ps against 650 ps | top-route-5, flat timing |
| Clock insertion through both levels | at most 595 ps | 545.5 ps at SS | top-route-5, flat timing |
| Clock skew through both levels | at most 100 ps | 109.5 ps at SS (open), 85.4 ps at FF | top-route-5, flat timing |
| Port skew, each level | at most 5% of the period (58.8 ps) | tile 19.7 ps; top 74.0 ps at SS on one register (open) | top-route-5 |
| Clock-pin slew at TT | at most 60 ps | tile 44.6 ps; top 59.7 ps | top-route-5 |
| Slew at SS | at most 320 ps | tile and top pass (top worst 292.6 ps) | top-route-5 |
| Static IR drop | at most 1.5% a level | tile 0.23%; top 1.48% (VDD), 1.40% (VSS) | top-route-5 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; also with `--release` | top-route-5 |
| Top sign-off | SIGNOFF PASS | not yet: clocks (port skew) fails; the record failed on better figures and is renewed; 28 other checks pass | top-route-5 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 (31,507 with one context) | bench `test=workload`, check-contexts |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,734 | top-route-5 |
| Top size | about 19,000 placed cells | 19,729 | top-route-5 |
| All levels | about 243,000 placed cells | 257,601 | top-route-5 |
| Tile utilization | 58% | 58.6% | top-route-5 |
| Top utilization | 54% | 51.9% (open) | top-route-5 |
| SLVT share | at most 25% of cells | tile 10.1%, top 9.7%, all levels 10.1% (routed) | top-route-5 |
| Outline | about 5:2, tile at most 7,800 um2, die at most 113,000 um2 | tile 127.224 x 61.02 um (7,763 um2); die 517.644 x 218.16 um (112,929 um2, 2.37:1) | top-route-5 |

Every figure comes from run top-route-5, one `make -k -j3 signoff` in a clean clone of commit 7ab424d, unless another run is named. The runs are listed in the table of runs under `runs/`, and the run record "Flat input budgets and the fifth clean build" gives the before-and-after figures. The integration notes keep the figures of top-route-3, which they name. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

## Status

Run top-route-5 built both levels from their sources to GDS, the hand-off views, both levels' `signoff run`, our own checks and their negative tests in one uninterrupted `make -k -j3 signoff` of one commit (7ab424d) in a clean clone, from 09:36 to 13:16 (220 minutes). Every negative test ran after its database, and each planted fault failed its check.

Against top-route-4, the top's routing and DRC pass: the ECO now extracts its new route in a session of its own, so the detailed router's patches stay in the database. The flat setup miss is gone (-1.4 to +17.1 ps): flat timing counts the port budgets from the mean arrival over every register, the tiles' included, which lies about 21 ps after the top's own, so the top's flow now closes its main-clock inputs 30 ps inside their budgets while sign-off keeps them as specified. The new misses come from the register tree's west leaves, which hang on one buffer 90 to 130 um away: in this build the reset synchronizer's output stage hung on one of them, 45 um away, and the flat clock skew rose from 77.8 to 109.5 ps. The ECO stage now moves a port register that lies more than 45 ps from the mean to the nearest timely leaf of its branch: tried on a copy of this build's routed top, it moved only `u_clk_reset_sync.q`, and sign-off's clocks check passed there (port skew 39.3 ps at SS); the flat clock skew stayed at 111.2 ps, since the west leaves are as late as before (run record "Port registers on a timely leaf"). No clean build has used that step yet.

RTL freeze is declared at commit b1ccfe4. Two RTL changes followed, each for a failing case recorded in `runs/` (run record "RTL changes after the freeze"): the void re-read of design review row DR-11, and one size parameter for every level. Coverage (100% of lines and branches at both levels, no exclusions) runs in CI with the bench and the mutants.

Closed:
- specification, interface specification, design review table, integration notes and release notes (`doc/`, this file);
- reference model with its generated cases, and the self-checking top testbench with twelve runs, which also pass at one and three contexts (`model/`, `tests/cases/`, `tb/`, `make check-contexts`);
- RTL of every unit at full size, `CONTEXTS` = 2 (`rtl/`);
- constraints by mode, our own flow stages from synthesis to GDS at both levels with the tile's route recheck and the top's ECO stage, and the hand-off views (`make views`);
- the tile: SIGNOFF PASS from the clean build, and with `--release` (top-route-5);
- at the top: routing and DRC, setup and hold at every corner, slew and capacitance, clock-pin slew, IR drop, equivalence with the netlist and the RTL, LVS, the levels check against the tile and the goals (top-route-5);
- through both levels: setup and hold, clock insertion, every lane's next-cycle paths and every tile port budget (flat timing, top-route-5);
- own checks, each with a negative test in `make checks-negative`: four-state reset simulation, scan shift through every chain of the routed databases, flat timing with the tile's port budgets, placed cells and the SLVT share, the bench at one and three contexts, and the engine's Liberty against its routed timing.

Open, each in `signoff/pending` with its figure:
- the top's port skew on `clk`: 74.0 ps at SS, 65.5 ps at TT and 60.3 ps at FF against 58.8 ps, on `u_clk_reset_sync.q` alone of 1,282 port registers (`fre_top:clocks`);
- the clock skew through both levels, 109.5 ps at SS against 100 ps, on the registers of the register tree's west leaves (`flat_timing`);
- top utilization of 51.9% against 54%, which the 5:2 outline within its goal, the band, 58% tiles and the north strip rule out together; three floorplans missed it (7.99 um channels at 51.2%, top-route-2 at 48.5%, the tighter outline of top-route-3 to top-route-5 at 51.9%) (`top_utilization`);
- a clean build that signs off both levels (`clean_build`).

Weak points that are not misses:
- the engine's Liberty models carry no on-chip variation, as timing models are written; with the engine's 5% derates the routed timing is up to 48.5 ps slower at SS than the bare arcs (top-route-3), and a core's derate on cell delays does not reach the inputs' setup and hold arcs, so the core must keep that margin (run record "Engine Liberty against its routed timing");
- the tile's clock insertion is 165 to 213 ps against its planned share of about 150 ps;
- the bench reaches the void re-read only in its two directed cases;
- the ECO's new detailed route moves every crossing net's detour, so the top's slew at SS depends on the drive margin taken before routing rather than on the ECO's own measure;
- the top's clock-pin slew at TT (59.7 ps) and IR drop on VDD (1.48%) pass with little margin against 60 ps and 1.5%.

## Release 1.0

Release 1.0 is the build of run top-route-5 from commit 7ab424d. Later commits add the ECO's port-register step (tried on a copy of this build's routed top, not rebuilt) and change documents, run records, the recorded sign-off figures and the pending list.

| Level | Verdict | Open |
|---|---|---|
| `fre_tile` | SIGNOFF PASS, and with `--release` | none; 28 checks passed, 6 not applicable |
| `fre_top` | SIGNOFF FAIL | clocks: port skew of one register; the record failed on better figures, renewed since; 28 other checks pass |

The top is not signed off, so `signoff run --release` was not run at the top, and the release goes ahead from these databases.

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
    make -k -j3 signoff    # both levels from a clean checkout to GDS, signoff at each level, and our own checks
    make checks            # four-state, scan shift, flat timing, cell count and Liberty checks
    make checks-negative   # the same checks on planted faults, which must fail
    make pictures          # layout pictures of the placed levels under doc/
    make picture-routed    # the routed top's picture under doc/

Build outputs go to `build/`.

## Test

    bash .ci/run

runs `make ci`: the model's own test and the check of its generated cases, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement and scan stitching with its constraint and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist.
