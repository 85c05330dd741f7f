# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after routing and fill (top-route-6): four tiles north and four south of the SRAM band, the north strip of write-port registers along the top edge, and the write data crossing the north tiles on M7](doc/fre_top_routed.png)

**Release 1.0 is not signed off.** In run top-route-6, one uninterrupted `make -k -j3 signoff` of commit b9183f1 in a clean clone, the tile's `signoff run` gives SIGNOFF PASS, and so does `signoff run --release` on the same tile. The top's run passes 29 checks, routing, DRC, LVS, slack, slew, IR drop and the record among them, and fails one: clocks, where 13 register clock pins of the APB status snapshot read up to 63.9 ps of slew at TT against 60 ps. Their clock leaves stand across an SRAM from them. Our own flat timing check passes in every view, with a clock skew of 81.0 ps at SS against 100 ps. The open items stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +12.3 ps; top +52.7 ps; flat through both levels +17.1 ps | top-route-6 |
| Hold at FF, routed, extracted | no negative slack | tile +11.1 ps; top +5.9 ps; flat +5.9 ps | top-route-6 |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 205.1 to 436.2 ps, hold 52.2 to 200.1 ps | top-route-6, flat timing |
| Tile port budgets met in the routed top | every group | every group at SS and FF, row data at 481.8 ps against 650 ps | top-route-6, flat timing |
| Clock insertion through both levels | at most 595 ps | 517.5 ps at SS | top-route-6, flat timing |
| Clock skew through both levels | at most 100 ps | 81.0 ps at SS, 57.3 ps at FF | top-route-6, flat timing |
| Port skew, each level | at most 5% of the period (58.8 ps) | tile 19.7 ps; top 45.6 ps at SS | top-route-6 |
| Clock-pin slew at TT | at most 60 ps | tile 44.6 ps; top 63.9 ps on 13 snapshot registers (open) | top-route-6 |
| Slew at SS | at most 320 ps | tile and top pass (top worst 285.9 ps) | top-route-6 |
| Static IR drop | at most 1.5% a level | tile 0.23%; top 1.38% (VDD), 1.32% (VSS) | top-route-6 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; also with `--release` | top-route-6 |
| Top sign-off | SIGNOFF PASS | not yet: clocks (clock-pin slew at TT) fails; 29 other checks pass | top-route-6 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 (31,507 with one context) | bench `test=workload`, check-contexts |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,734 | top-route-6 |
| Top size | about 19,000 placed cells | 19,729 | top-route-6 |
| All levels | about 243,000 placed cells | 257,601 | top-route-6 |
| Tile utilization | 58% | 58.6% | top-route-6 |
| Top utilization | 54% | 51.9% (open) | top-route-6 |
| SLVT share | at most 25% of cells | tile 10.1%, top 9.5%, all levels 10.1% (routed) | top-route-6 |
| Outline | about 5:2, tile at most 7,800 um2, die at most 113,000 um2 | tile 127.224 x 61.02 um (7,763 um2); die 517.644 x 218.16 um (112,929 um2, 2.37:1) | top-route-6 |

Every figure comes from run top-route-6, one `make -k -j3 signoff` in a clean clone of commit b9183f1, unless another run is named. The runs are listed in the table of runs under `runs/`, and the run record "Late leaves and the sixth clean build" gives the before-and-after figures. The integration notes keep the figures of top-route-3, which they name. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

## Status

Run top-route-6 built both levels from their sources to GDS, the hand-off views, both levels' `signoff run`, our own checks and their negative tests in one uninterrupted `make -k -j3 signoff` of one commit (b9183f1) in a clean clone, from 15:14 to 18:40 (206 minutes). Every negative test ran after its database, and each planted fault failed its check.

Against top-route-5, both misses of the register tree's west leaves are gone. Those leaves, the status counters' at the band's west end, had hung on one repeater at the end of 90 to 130 um of clock wire. The top's clock plan now gives the register branch's leaves that arrive more than 30 ps after the mean buffers of their own, fed from an earlier net of the branch, and the repair after the tree reads the constraints again from the final tree, since the register that the port budgets count from had drifted 37 ps from the mean (run record "Late leaves of the top's register tree"). The flat clock skew fell from 109.5 to 81.0 ps at SS and the top's port skew from 74.0 to 45.6 ps. The ECO's port-register step found no register over its 45 ps and moved none. The new miss is the clock-pin slew at TT on the APB snapshot registers, which passed by 0.3 ps in top-route-5 (59.7 ps) and fails by 3.9 ps here: both status snapshot gates' leaves stand in the channel between column 0's SRAMs, 26 to 47 um from their registers across bank A.

RTL freeze is declared at commit b1ccfe4. Two RTL changes followed, each for a failing case recorded in `runs/` (run record "RTL changes after the freeze"): the void re-read of design review row DR-11, and one size parameter for every level. Coverage (100% of lines and branches at both levels, no exclusions) runs in CI with the bench and the mutants.

Closed:
- specification, interface specification, design review table, integration notes and release notes (`doc/`, this file);
- reference model with its generated cases, and the self-checking top testbench with twelve runs, which also pass at one and three contexts (`model/`, `tests/cases/`, `tb/`, `make check-contexts`);
- RTL of every unit at full size, `CONTEXTS` = 2 (`rtl/`);
- constraints by mode, our own flow stages from synthesis to GDS at both levels with the tile's route recheck and the top's ECO stage, and the hand-off views (`make views`);
- the tile: SIGNOFF PASS from the clean build, and with `--release` (top-route-6);
- at the top: routing and DRC, setup and hold at every corner, slew and capacitance, port skew, IR drop, equivalence with the netlist and the RTL, LVS, the levels check against the tile, the goals and the record (top-route-6);
- through both levels: setup and hold, clock insertion and skew, every lane's next-cycle paths and every tile port budget (flat timing, top-route-6);
- own checks, each with a negative test in `make checks-negative`: four-state reset simulation, scan shift through every chain of the routed databases, flat timing with the tile's port budgets, placed cells and the SLVT share, the bench at one and three contexts, and the engine's Liberty against its routed timing.

Open, each in `signoff/pending` with its figure:
- the top's clock-pin slew at TT: 63.9 ps against 60 ps on 13 of 3,369 clock pins, all APB snapshot registers (`fre_top:clocks`); a later flow step passed it on a trial, not yet in a clean build (Release 1.0);
- top utilization of 51.9% against 54%, which the 5:2 outline within its goal, the band, 58% tiles and the north strip rule out together; three floorplans missed it (7.99 um channels at 51.2%, top-route-2 at 48.5%, the tighter outline of top-route-3 to top-route-6 at 51.9%) (`top_utilization`);
- a clean build that signs off both levels (`clean_build`).

Weak points that are not misses:
- the engine's Liberty models carry no on-chip variation, as timing models are written; with the engine's 5% derates the routed timing is up to 48.5 ps slower at SS than the bare arcs (top-route-3), and a core's derate on cell delays does not reach the inputs' setup and hold arcs, so the core must keep that margin (run record "Engine Liberty against its routed timing");
- the tile's clock insertion is 165 to 213 ps against its planned share of about 150 ps;
- the bench reaches the void re-read only in its two directed cases;
- the ECO's new detailed route moves every crossing net's detour, so the top's slew at SS depends on the drive margin taken before routing rather than on the ECO's own measure;
- the top's port skew leaves 13.2 ps of margin: column 2's write registers, behind their clock gate, arrive 45.6 ps after the mean at SS;
- the top's static drop on VDD (1.38%) leaves 0.12 points against 1.5%.

## Release 1.0

Release 1.0 is the build of run top-route-6 from commit b9183f1. Later commits change documents, run records and the pending list, and add one step to the top's clock plan: a clock leaf more than 15 um from the centre of its registers moves to that centre. On trial top-leaf-reach, from top-route-6's placed top to its final database, that step took the clock-pin slew at TT from 63.9 to 38.7 ps, and sign-off's clocks, slack, electrical and routing checks passed there; DRC, LVS, IR drop and our own checks were not run on it, and no clean build has used the step yet (run record "Leaves beside their registers").

| Level | Verdict | Open |
|---|---|---|
| `fre_tile` | SIGNOFF PASS, and with `--release` | none; 28 checks passed, 6 not applicable |
| `fre_top` | SIGNOFF FAIL | clocks: clock-pin slew at TT on 13 snapshot registers; 29 other checks pass |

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

runs `make ci`: the model's own test and the check of its generated cases, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement and scan stitching with its constraint and floorplan checks, `signoff run --early` on the tile's placed database and the top's synthesized netlist, and the top from its netlist through floorplan, macro placement and placement against the placed tile's views, held to the floorplan check (die area, keep-outs, channels, pin sides, macro orientation, scan chains, layers) with a turned tile and a smaller die goal planted to fail it. The CI check leaves out the top's utilization, a listed miss that `make check-floorplan` judges on the placed top.
