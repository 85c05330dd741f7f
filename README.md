# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after routing and fill (top-route-7): four tiles north and four south of the SRAM band, the north strip of write-port registers along the top edge, and the write data crossing the north tiles on M7](doc/fre_top_routed.png)

**Release 1.0 gives SIGNOFF PASS at both levels and misses one target of the specification, the top's 54% utilization. The first clean build of the outline that meets it (top-route-8) meets that target but fails the top's sign-off and flat timing, and the fixes for those misses have no clean build yet. The design is therefore not signed off against its whole specification.** In run top-route-7, one uninterrupted `make -k -j3 signoff` of commit 2cfd324 in a clean clone, `signoff run` gives SIGNOFF PASS at `fre_tile` (28 checks passed) and at `fre_top` (30 checks passed), and `signoff run --release` on the same databases passes at both levels too; every own check passes but the top's utilization (51.9% against 54%). In run top-route-8, the same make of commit da00846 with the tiles abutted and a ten-row north strip, the top is placed at 55.3% in a 511.488 x 214.92 um die and `fre_tile` gives SIGNOFF PASS, but `fre_top` gives SIGNOFF FAIL on slew (3 pins up to 337.4 ps against 320 ps), clock-pin slew (70.1 ps at TT against 60 ps on one command register) and the record, and flat timing misses setup by 128.1 ps on a scan path into tile 7 and the row commands' 600 ps budget by 31.1 ps (run record "The eighth clean build, and what it showed").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +12.3 ps; top +52.9 ps; flat through both levels +17.1 ps | top-route-7 |
| Hold at FF, routed, extracted | no negative slack | tile +11.1 ps; top +5.1 ps; flat +5.1 ps | top-route-7 |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 226.2 to 440.5 ps, hold 49.6 to 198.6 ps | top-route-7, flat timing |
| Tile port budgets met in the routed top | every group | every group at SS and FF, row data at 480.1 ps against 650 ps | top-route-7, flat timing |
| Clock insertion through both levels | at most 595 ps | 522.5 ps at SS | top-route-7, flat timing |
| Clock skew through both levels | at most 100 ps | 79.6 ps at SS, 55.7 ps at FF | top-route-7, flat timing |
| Port skew, each level | at most 5% of the period (58.8 ps) | tile 19.7 ps; top 38.0 ps at SS | top-route-7 |
| Clock-pin slew at TT | at most 60 ps | tile 44.6 ps; top 38.7 ps | top-route-7 |
| Slew at SS | at most 320 ps | tile and top pass (top worst 290.8 ps) | top-route-7 |
| Static IR drop | at most 1.5% a level | tile 0.23%; top 1.37% (VDD), 1.31% (VSS) | top-route-7 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; also with `--release` | top-route-7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; also with `--release` | top-route-7 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 (31,507 with one context) | bench `test=workload`, check-contexts |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,734 | top-route-7 |
| Top size | about 19,000 placed cells | 19,729 | top-route-7 |
| All levels | about 243,000 placed cells | 257,601 | top-route-7 |
| Tile utilization | 58% | 58.6% | top-route-7 |
| Top utilization | 54% | 51.9% (open); 55.3% placed, 54.1% at the floorplan with the current flow | top-route-7; trial top-abut-2 |
| SLVT share | at most 25% of cells | tile 10.1%, top 9.6%, all levels 10.1% (routed) | top-route-7 |
| Outline | about 5:2, tile at most 7,800 um2, die at most 113,000 um2 | tile 127.224 x 61.02 um (7,763 um2); die 517.644 x 218.16 um (112,929 um2, 2.37:1); with the current flow 511.488 x 214.92 um (109,929 um2, 2.38:1) | top-route-7; trial top-abut-2 |

Every figure comes from run top-route-7, one `make -k -j3 signoff` in a clean clone of commit 2cfd324, unless another run is named. The runs are listed in the table of runs under `runs/`, and the run record "Leaves beside their registers, and the seventh clean build" gives the before-and-after figures. The integration notes take their clock table from top-route-7 and keep the other figures of top-route-3, which they name. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

## Status

Run top-route-7 built both levels from their sources to GDS, the hand-off views, both levels' `signoff run`, our own checks and their negative tests in one uninterrupted `make -k -j3 signoff` of one commit (2cfd324) in a clean clone, from 20:43 to 23:56 (193 minutes). Both levels give SIGNOFF PASS. The make ends with one failed target, the floorplan check, on the top's utilization alone. Every negative test ran after its database, and each planted fault failed its check.

Against top-route-6, the one miss of sign-off is gone: the clock-pin slew at TT on the APB snapshot registers, 63.9 ps there, is 38.7 ps here against 60 ps. Those registers' leaves had stood in the channel between column 0's SRAMs, 26 to 47 um from them across bank A; the top's clock plan now first moves every leaf that stands more than 15 um from the centre of its registers to that centre (run record "Leaves beside their registers"). The other figures moved by a few ps (run record "Leaves beside their registers, and the seventh clean build").

After release 1.0 the top's outline was derived again so that the top meets its 54% utilization (run record "The top's outline at 54%"). The band alone takes 44,793 of the 46,274 um2 that 54% leaves outside the tiles, so the tiles now abut, with two sites between them for their pin tracks, the north strip is ten rows right above the north tiles, and each tile's write-data pins spread over their SRAM pair's width. In trial top-abut-2 the top's whole `signoff run` passes there. In top-abut-2 tile 0's row data reached its pins at 683.8 ps against the tile's 650 ps budget, since the tile's timing view does not carry the tile's budgets; the top's repairs now bound every path into the row data pins (commit da00846), which brought it to 508.3 ps in top-abut-4 and 562.7 ps in the clean build.

Run top-route-8 is the first clean build of that outline: one uninterrupted `make -k -j3 signoff` of commit da00846 in a clean clone, from 07:04 to 10:49 (224 minutes), with trials running beside it. Our floorplan check passes the top at 55.3% placed, the tile gives SIGNOFF PASS again (setup +6.8 ps, hold +11.7 ps), and the top's checks of routing, DRC, LVS, equivalence, setup (+48.2 ps), hold (+3.9 ps), IR drop (0.80% VDD, 1.30% VSS) and power (177.4 mW) pass. It showed four new misses, each with its cause in the run record "The eighth clean build, and what it showed":
- slew at a tile's pins: the tile's view carries no slew limit, so nothing judged it, and `scan_in[14]` reached tile 7's pin at 1,060 ps over 450 um without a repeater; the tile's first cell then took far longer than its view says, and flat timing missed setup by 128.1 ps;
- the row commands, which were not bound, reached tile 7 at 631.1 ps against their 600 ps budget;
- after the ECO's new route, a hold cell that could not grow and a BUFx24 drove nets to 337.4 and 335.2 ps at SS;
- global placement left the command register `u_control.row_mask[10]` over a north tile, legalization took it into the north strip, and the tree hung it on an upper net (70.1 ps at TT).

The flow after top-route-8 sets the 320 ps slew limit on every pin of the top, so that the repairs and sign-off judge the tiles' pins too, bounds the row commands in the repairs as well, each pin group by its budget and the least setup that the tile's view asks there, lets the ECO's electrical repair buffer every net within 20% of the slew limit, and moves every register but the write port's that global placement leaves above the band to the nearest row of the band (same record). These changes are in commit 99a2208. In trials from top-route-8's own databases, the repairs met every bound after the global route (top-fix-2, +14.4 ps), and no register but the write port's stood in the strip after placement (top-fix-4); top-fix-2, routed and through its ECO, passes flat timing (setup +6.8 ps, hold +4.4 ps, the row commands at 549.7 ps), with no standard cell over the slew limit, but the limit at the tiles' pins now shows `row_valid` reaching the east tiles 3 and 7 over the SRAM band at 352.5 and 420.9 ps, which is open in it (run record, "Routed trials"). They have no clean build yet (`clean_build`).

RTL freeze is declared at commit b1ccfe4. Two RTL changes followed, each for a failing case recorded in `runs/` (run record "RTL changes after the freeze"): the void re-read of design review row DR-11, and one size parameter for every level. Coverage (100% of lines and branches at both levels, no exclusions) runs in CI with the bench and the mutants.

Closed:
- specification, interface specification, design review table, integration notes and release notes (`doc/`, this file);
- reference model with its generated cases, and the self-checking top testbench with twelve runs, which also pass at one and three contexts (`model/`, `tests/cases/`, `tb/`, `make check-contexts`);
- RTL of every unit at full size, `CONTEXTS` = 2 (`rtl/`);
- constraints by mode, our own flow stages from synthesis to GDS at both levels with the tile's route recheck and the top's ECO stage, and the hand-off views (`make views`);
- the tile: SIGNOFF PASS from the clean builds top-route-7 (with `--release` too) and top-route-8;
- the top's 54% utilization: 55.3% placed in the clean build top-route-8, with CI's floorplan check on the top judging it too;
- the top, in release 1.0's outline: SIGNOFF PASS from the clean build top-route-7, with routing and DRC, setup and hold at every corner, slew and capacitance, clock-pin slew and port skew, IR drop, equivalence with the netlist and the RTL, LVS, the levels check against the tile, the goals and the record (top-route-7), and with `--release`;
- through both levels, in release 1.0's outline: setup and hold, clock insertion and skew, every lane's next-cycle paths and every tile port budget (flat timing, top-route-7);
- own checks, each with a negative test in `make checks-negative`: four-state reset simulation, scan shift through every chain of the routed databases, flat timing with the tile's port budgets, placed cells and the SLVT share, the bench at one and three contexts, the engine's Liberty against its routed timing, and the floorplan (which CI also runs on the top, placed against the tile's placed views).

Open, in `signoff/pending` with its figure:
- one uninterrupted `make -k -j3 signoff` of the current flow (`clean_build`), alone on the machine;
- the top's sign-off in top-route-8: slew (`fre_top:electrical`, 337.4 ps), clock-pin slew (`fre_top:clocks`, 70.1 ps at TT) and the record (`fre_top:record`, setup +48.2 ps against +86.6 ps recorded from a trial);
- flat timing in top-route-8 (`flat_timing`): setup -128.1 ps on `scan_in[14]` into tile 7, and the row commands at 631.1 ps against 600 ps.

Found by trial top-fix-2 and not yet fixed: with the slew limit on every pin, `row_valid` reaches tiles 7 and 3 at 420.9 and 352.5 ps at SS against 320 ps; the next change gives each east tile's command pins a driver of its own in the band rows beside them.

Weak points that are not misses:
- the engine's Liberty models carry no on-chip variation, as timing models are written; with the engine's 5% derates the routed timing is up to 48.5 ps slower at SS than the bare arcs (top-route-3), and a core's derate on cell delays does not reach the inputs' setup and hold arcs, so the core must keep that margin (run record "Engine Liberty against its routed timing");
- the tile's clock insertion is 165 to 213 ps against its planned share of about 150 ps;
- the bench reaches the void re-read only in its two directed cases;
- the ECO's new detailed route moves every crossing net's detour, so the top's slew at SS depends on the margin taken before routing rather than on the ECO's own measure (top-route-8 landed two nets over the limit);
- the skew through both levels is 92.6 ps at SS in top-route-8 against 100 ps (79.6 ps in top-route-7);
- the clean build and the trials of one flow differ from the global route on, by tens of ps of slack, so a trial's figures do not carry over to a clean build;
- the top's port skew leaves 20.8 ps of margin: column 2's write registers, behind their clock gate, arrive 38.0 ps after the mean at SS;
- the top's static drop on VDD (1.37%) leaves 0.13 points against 1.5%;
- hold at FF passes by 5.1 ps at the top and through both levels, on the scan path from `u_round.magnitude_q[4]` into a column 6 write register.

## Release 1.0

Release 1.0 is the build of run top-route-7 from commit 2cfd324. Of the later commits, c8343f7 changes only documents, run records, the routed picture and the pending list; 52a67de, ee328a7 and 8b277ba change the top's outline, the write-data pins, the floorplan check in CI and the recorded sign-off figures, 4bd7f8b bounded the flow's paths into the tiles' row data pins and 9ed8e59 reverted it. Commit da00846 bounds the row data paths in the top's repairs; its clean build top-route-8 meets the 54% utilization but fails the top's sign-off and flat timing, and the commits after it change the flow for those misses and have no clean build yet. So the release stays at top-route-7's databases.

| Level | Verdict | Open |
|---|---|---|
| `fre_tile` | SIGNOFF PASS, and with `--release` | none; 28 checks passed, 6 not applicable |
| `fre_top` | SIGNOFF PASS, and with `--release` | none in sign-off; 30 checks passed, 4 not applicable. The specification's 54% top utilization is missed (51.9%); top-route-8 meets it but fails the top's sign-off |

`signoff run --release` ran at each level on the databases of top-route-7 after the `make`, each with an output folder of its own (run record "Leaves beside their registers, and the seventh clean build"). Sign-off finds nothing open at either level; the one open target, the top's utilization, is our own floorplan check's, and the flow that meets it and passes sign-off waits for its clean build (`clean_build` in `signoff/pending`), so the design is not signed off against its whole specification, and the release goes ahead from these databases.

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

runs `make ci`: the model's own test and the check of its generated cases, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement and scan stitching with its constraint and floorplan checks, `signoff run --early` on the tile's placed database and the top's synthesized netlist, and the top from its netlist through floorplan, macro placement and placement against the placed tile's views, held to the floorplan check (die area, utilization, keep-outs, channels, pin sides, macro orientation, scan chains, layers) with a turned tile, a die goal under the die and a 2 um halo on the north tiles' north edge planted to fail it.
