# FRE, the ordered FP32 reduction engine

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, exactly in 320-bit fixed point, and rounds the sum once to FP32 with round-to-nearest-even, so the result is bit-identical whatever the lane count or order. It is built in ASAP7 at 850 MHz as eight hardened `fre_tile` accumulator tiles of four lanes each under `fre_top`, which holds sixteen 256x128 SRAMs in two ping-pong banks, the feeder, the segment merge, normalize and round, the result queue and the APB registers.

![fre_top after routing and fill (top-route-10): four tiles north and four south of the SRAM band, abutted, the north strip of write-port registers along the top edge, and the write data crossing the north tiles on M7](doc/fre_top_routed.png)

**Release 1.2 (clean build top-route-10, commit 00ceb72) passed sign-off: both levels give SIGNOFF PASS there, every own check passes, and `signoff run --release` passes at both levels. Its layout breaks two of the kit's design rules that sign-off did not show: its `clk` pin is 0.064 um wide on M7, against rule M7.W.3, and its supply via stacks leave 90 x 34 nm pads on M3, beside whose short sides the same flow's tile route of top-route-16 had 1,063 signal wires closer than the 25 nm of rule M3.S.2 (not counted on release 1.2's own layout, whose build is not kept; run record "The kit's rules over the whole die, and the sixteenth clean build"). It is therefore not fit for hand-off as it stands (`signoff/pending`, row `release12_layout`). Its feeder also has the old pairing count, so it keeps the pairing fault that release 1.3 mends (run record "RTL changes after the freeze").**

**Release 1.3 is not yet signed off as a release.** Its clean build top-route-17, one uninterrupted `make -k -j3 FLOW_THREADS=14 views` of commit 1ff9d8f from an empty folder, holds the pairing fix, the one-track `clk` pin and the grown supply pads. On that build's databases the tile gives SIGNOFF PASS, the top's sign-off run gives SIGNOFF PASS, and every own check passes, our deck of the kit's rules over the whole die of each level and the flat timing through both levels among them; `signoff run --release` has not yet run on it. The items open are in `signoff/pending` (see Status). The first table gives release 1.2's figures, the second those of top-route-17.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +6.8 ps; top +48.6 ps; flat through both levels +6.8 ps | top-route-10 |
| Hold at FF, routed, extracted | no negative slack | tile +11.7 ps; top +2.0 ps; flat +2.0 ps | top-route-10 |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 190.0 to 434.6 ps, hold 56.5 to 166.2 ps | top-route-10, flat timing |
| Tile port budgets met in the routed top | every group | every group at SS and FF; row data 530.5 ps against 650 ps, commands 473.1 ps against 600 ps, partials 736.3 ps against 760 ps | top-route-10, flat timing |
| Clock insertion through both levels | at most 595 ps | 515.7 ps at SS | top-route-10, flat timing |
| Clock skew through both levels | at most 100 ps | 76.0 ps at SS, 56.7 ps at FF | top-route-10, flat timing |
| Port skew, each level | at most 5% of the period (58.8 ps) | tile 20.9 ps; top 39.3 ps at SS | top-route-10 |
| Clock-pin slew at TT | at most 60 ps | tile 41.9 ps; top 36.3 ps | top-route-10 |
| Slew at SS | at most 320 ps at every pin | tile and top pass, the tiles' pins included (top worst 304.1 ps) | top-route-10 |
| Static IR drop | at most 1.5% a level | tile 0.23%; top 1.08% (VDD), 1.33% (VSS) | top-route-10 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | top-route-10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | top-route-10 |
| Throughput, back-to-back 8,192-element vectors | at least 31,765 elements per 1,000 cycles | 32,000 (31,507 with one context) | bench `test=workload`, check-contexts |
| Latency, last row's SRAM read to `res_valid` | at most 21 cycles | 16 | bench `test=workload` |
| Tile size | about 28,000 placed cells | 29,734 | top-route-10 |
| Top size | about 19,000 placed cells | 18,774 | top-route-10 |
| All levels | about 243,000 placed cells | 256,646 | top-route-10 |
| Tile utilization | 58% | 58.6% | top-route-10 |
| Top utilization | 54% | 55.1% placed | top-route-10 |
| SLVT share | at most 25% of cells | tile 10.0%, top 9.9%, all levels 10.0% (routed) | top-route-10 |
| Outline | about 5:2, tile at most 7,800 um2, die at most 113,000 um2 | tile 127.224 x 61.02 um (7,763 um2); die 511.488 x 214.92 um (109,929 um2, 2.38:1) | top-route-10 |

Every figure comes from run top-route-10, one `make -k -j3 signoff` in a clean clone of commit 00ceb72 and the build of release 1.2, unless another run is named. The runs are listed in the table of runs under `runs/`, and the run record "Early branches, split leaves, and the tenth clean build" gives the before-and-after figures. SRAM-based figures rest on the `fakeram_256x128` abstract and its typical-only Liberty model and are estimates.

Release 1.3's clean build top-route-17 (commit 1ff9d8f; run record "The seventeenth clean build"), with the sign-off runs of each level at commit 38fcd73, which holds that build's views, and the own checks on the same databases:

| Target | Specification | Measured |
|---|---|---|
| Main clock at SS, routed, extracted, OCV and uncertainty in | no negative slack | tile +10.5 ps; top +66.1 ps; flat through both levels +13.5 ps |
| Hold at FF, routed, extracted | no negative slack | tile +10.7 ps; top +12.9 ps; flat +10.6 ps |
| `hold_q` and row command reach every lane in the next cycle, SS and FF | all 32 lanes | all 32 lanes, setup 260.6 to 535.0 ps, hold 53.0 to 152.9 ps (flat timing) |
| Tile port budgets met in the routed top | every group | every group at SS and FF; row data 519.1 ps against 650 ps, commands 403.9 ps against 600 ps, partials 727.9 ps against 760 ps (flat timing) |
| Clock insertion through both levels | at most 595 ps | 521.2 ps at SS (flat timing) |
| Clock skew through both levels | at most 100 ps | 71.8 ps at SS, 51.4 ps at FF (flat timing) |
| Port skew, each level | at most 5% of the period (58.8 ps) | tile 19.9 ps; top 40.9 ps at SS |
| Clock-pin slew at TT | at most 60 ps | tile 43.0 ps; top 42.2 ps |
| Slew at SS | at most 320 ps at every pin | tile 241.4 ps; top 306.5 ps (`u_control.row_mask[1]/SE`) |
| Static IR drop | at most 1.5% a level | tile 0.23% (VDD), 0.21% (VSS); top 0.83% (VDD), 1.34% (VSS) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, the locked limits compared |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, the locked limits compared |
| The kit's width rules and gaps at short edges over the whole die (our deck) | no marker | no marker at either level |
| Skew through both levels before routing | at most 100 ps at SS, with margin | 70.3 ps at SS at the tree stage, 67.8 ps after global route (estimates) |
| Spare cells | about 1% of each level's cell area, every register within about 20 um of a group | tile 25 groups, 375 cells, 48.5 um2; top 42 groups, 504 cells, 58.8 um2 |
| Placed cells | tile about 28,000, top about 19,000, all levels about 243,000 | tile 29,734, top 18,650, all levels 256,522 |
| Top utilization | 54% | 55.2% placed |
| SLVT share | at most 25% of cells | tile 10.2%, top 9.6%, all levels 10.1% (routed) |
| Outline | about 5:2, tile at most 7,800 um2, die at most 113,000 um2 | as release 1.2 |

## Status

This commit holds release 1.3's RTL and flow. Release 1.3 adds to release 1.2 the RTL fix of the pairing limit (a first row 1,024 vectors ahead of the writer is paired with no written vector, and the feeder's count and the bank pointer stay in step), spare cells at both levels, an engine Liberty that carries the engine's own derates, the engine's views committed under `views/` and judged by sign-off's `rebuilt` check, a top clock tree held to the skew through both levels at the tree stage, a top ECO that gives the worst paths SLVT cells after its new route, grows the buffers that its slew repair puts on long nets, and routes again, up to three times, where hold or slew stays short, the `clk` pin one M7 track wide (0.032 x 0.4 um) and each supply via stack's M3 pad grown to at least 37 nm on each side.

The kit's rules are also measured over the whole die by our own deck (`checks/kit_rules.drc`), which sign-off runs at both levels through `decks.own`: the width rule of M4 to M7 (Mn.W.3), which sign-off's deck judges only on its windows of a large die, and the gaps at short edges of M1 to M3 and of M8 and M9 (tip to side and tip to tip), which the kit's deck passes unless both edges are short.

The clean build top-route-17 (run record "The seventeenth clean build") built both levels to GDS and views in 3 hours 50 minutes on 14 threads a stage, the top's ECO routing once. Its tile gives SIGNOFF PASS with 28 checks passed and the locked limits compared; the top's sign-off run at commit 38fcd73, which holds this build's views, gives SIGNOFF PASS, 31 checks passed, the locked limits compared. Every own check passes on the same databases: the four-state reset simulation, the bench at one and three contexts, scan shift through the tile's two chains and the top's 17, the floorplan of both placed levels, the cells, spares and SLVT share, the engine's Liberty against its routed timing, the tree-skew check (70.3 ps at SS at the tree stage, 67.8 ps after global route), our deck over the whole die of each level (no marker), and flat timing through both levels (setup +13.5 ps at SS, hold +10.6 ps at FF, clock skew 71.8 ps at SS against 100 ps, every lane's next-cycle paths and every tile port budget). `signoff run --release` has not run on this build at either level, so release 1.3 is not yet a release.

The last layout that passed sign-off and `--release` from a clean build is release 1.2's, with the faults named above. The committed views in `views/` are top-route-17's.

RTL freeze is declared at commit b1ccfe4. Three RTL changes followed, each for a failing case (run record "RTL changes after the freeze"): the void re-read of design review row DR-11, one size parameter for every level, and the pairing limit. Coverage (100% of lines and branches at both levels, no exclusions) runs in CI with the bench and the mutants.

Every ECO and metal change is a stage of the flow (`flow/scripts/eco.tcl`); no patch outside the flow is needed to build either release.

Closed:
- specification, interface specification, design review table, integration notes and release notes (`doc/`, this file);
- reference model with its generated cases, and the self-checking top testbench with twelve runs, which also pass at one and three contexts (`model/`, `tests/cases/`, `tb/`, `make check-contexts`);
- RTL of every unit at full size, `CONTEXTS` = 2, with the pairing fix (`rtl/`);
- constraints by mode, our own flow stages from synthesis to GDS at both levels with the tile's route recheck and the top's ECO stage, and the hand-off views (`make views`);
- release 1.2: SIGNOFF PASS and `--release` at both levels from the clean build top-route-10, every own check passing, the flat checks through both levels included (its layout breaks M7.W.3 at the `clk` pin and has the supply pads that M3.S.2 catches, neither checked then: open row `release12_layout`);
- release 1.3's clean build top-route-17 (commit 1ff9d8f): SIGNOFF PASS at both levels with the locked limits compared, its views committed, and every own check on the same databases, our deck of the kit's rules over the whole die and the flat timing through both levels among them; the tile of release 1.3 also gave SIGNOFF PASS in the clean builds top-route-11, top-route-12, top-route-15 and top-route-16, and `--release` on top-route-12's tile (run top-route-13);
- own checks, each with a negative test in `make checks-negative`: four-state reset simulation, scan shift through every chain of the routed databases, flat timing with the tile's port budgets, placed cells, spare groups and the SLVT share, the bench at one and three contexts, the engine's Liberty against its routed timing, the tree-skew check, the floorplan (which CI also runs on the top, placed against the tile's placed views), and the kit's width rules and gaps at short edges over the whole die (`make check-kit-rules`, with 23 drawn cases that CI runs).

Open, in `signoff/pending`: the `--release` runs on release 1.3's clean build top-route-17 (`clean_build`), and release 1.2's layout against the kit's rules M7.W.3 and M3.S.2 (`release12_layout`).

Weak points that are not misses:
- our kit-rule deck measures the rules named above and no others; the tip-to-tip and run-length rules of M4 to M7 (Mn.S.3 to Mn.S.5), which the technology LEF does not give the router and which sign-off counts as the kit's own, are measured by no check of ours, and sign-off judges the rest of the kit's deck only on its windows of a large die;
- on M1 our deck judges only gaps that touch M1 drawn beyond the kit's cells and the vias onto their pins, as sign-off counts the cells' own markers as the kit's;
- the top's hold at FF is +2.0 ps in release 1.2 and +12.9 ps in top-route-17: the ECO's first hold repair times the new clock nets on wire-load estimates, and it repairs hold again on a routed level only where the new route leaves less than 10 ps;
- the skew through both levels is 71.8 ps at SS in top-route-17 against 100 ps, but was 100.9 ps in top-route-15, before the early-branch correction: the tile's insertion and the top's tree leave little room, so a single early or late group of top registers decides it;
- the north strip's ten rows hold the write port's 1,024 pin buffers, registers and output buffers and two to three hold cells on every input, since each write-data input needs about 65 ps of hold at SS even where its register arrives at the mean; its rows stand at 85 to 96% over most columns, a write gate that ends late adds about one cell an input for each 30 ps, and the top's global route took 2 extra iterations in top-route-17 (run record "The north strip's overflow, and a write gate above the register root"). The tree stage moves a gate still late on the register root above it, but a gate late below the root is not moved again, since the trial that lifted such gates left the strip's fill unchanged;
- the ECO's hold repair times its new cells on wire-load estimates and its setup step then mends setup on the new route only by SLVT swaps, so a miss that a swap cannot mend would remain for sign-off to find;
- a clean build from an empty folder to both levels' views takes 3 hours 50 minutes on 14 threads a stage when the top's ECO routes once (top-route-17) and 5 hours 8 minutes when it routes three times (top-route-15), and the top's sign-off run about 70 minutes more (top-route-17, DRC most of it);
- the detailed placer's mirroring step in the tile's tree stage is not repeatable from run to run (one instance of 12,539 in top-route-12), so two clean builds of one commit can give layouts that differ a little, and views committed from one build differ from another's by more than the `rebuilt` check's tolerance;
- the top's worst slew at SS is 304.1 ps in release 1.2, at a column driver's input, and 306.5 ps in top-route-17 (`u_control.row_mask[1]/SE`), against 320 ps;
- the ECO measures the delay of its early-branch buffers without the new nets' wires, so a delayed subtree can land some picoseconds from the mean it aims at; the flat check judges the result;
- release 1.2's Liberty models carry no on-chip variation; the flow now adds the engine's derates to them, and that derated model is judged by a check that shares its arc procedure (`scripts/port_arcs.tcl`) with the generator, moves each clock-to-output table by the difference measured at 5 fF only, leaves the `clk` and `pclk` insertion arcs and the `rst_n` and `presetn` bounds as written, and gives the core one clock-to-output arc with the late derate, which is optimistic for the core's hold checks on the engine's outputs;
- the LEF and SDC in `views/` carry no header naming their generator; `views/README.rst` names it;
- the top's spare groups take 2.14% of its cell area in top-route-17, about twice the 1% aimed at, since its registers lie in long thin areas;
- a spare flop has no reset (the scan flop has none), so a fix that needs one builds it from a spare gate on its data input;
- a register that no row site wide enough for a group reaches within the level's reach gets a group at the nearest such site: in CI's top, placed against the tile's placement views, two registers in the band lay 18.7 and 22.7 um from theirs (none in trial top-spare-1's top), and `check_cells` holds the routed levels to 20 um;
- the tile's clock insertion is 165 to 213 ps against its planned share of about 150 ps;
- the bench accepts a register read that matches the `clk` state of up to 16 `pclk` cycles (and four `clk` cycles) before it, and five `pclk` cycles for STATUS.clk_reset, looser than the ten and three cycles that the interface specification now states;
- one mutant of the pairing fix (`paired_open_next` without `pairing_full`) cannot be caught at the ports, since it changes only compares that are all true in that cycle;
- the held closes that take `test=random` and `test=stress` through the void re-read set ERROR.hold (and some ERROR.open) early in each run, so a hold or open bit set wrongly by legal traffic shows there only before the first one, and otherwise in the legal runs such as `test=hold` with its random hold;
- the ECO's new detailed route moves every crossing net's detour, so the top's slew and hold after it depend on the margins taken before it; the ECO may route the level up to three times (`ECO_ROUTES`), each route after the first when hold is under 10 ps or a pin stays over 305 ps after the SLVT swap (top-route-13 routed a third time at +8.9 ps of hold), and what its last route leaves is judged only by sign-off;
- the top's static drop on VSS leaves 0.17 points against 1.5% in release 1.2 (1.33%) and 0.16 points in top-route-17 (1.34%);

## Release 1.2

Release 1.2 is the build of run top-route-10 from commit 00ceb72, which stays as it was and builds as it did. The commits after 0acdc12 belong to release 1.3 and change the flow (spares, the tree stage, the derated Liberty, the route recheck), so they do not build release 1.2's layout.

| Level | Verdict | Open |
|---|---|---|
| `fre_tile` | SIGNOFF PASS, and with `--release` | none; 28 checks passed, 6 not applicable |
| `fre_top` | SIGNOFF PASS, and with `--release` | 30 checks passed, 4 not applicable, and every own check passes; the layout breaks the kit's rule M7.W.3 at the `clk` pin, and has the supply pads beside which the same flow's route breaks M3.S.2 (row `release12_layout`) |

`signoff run --release` ran at each level on the databases of top-route-10 after the `make`, each with an output folder of its own. Sign-off left nothing open at either level, and every target in the table above is met, our own flat timing check included; the kit-rule faults above were found later, and our deck of kit rules did not exist then. SRAM-based figures remain estimates on the `fakeram_256x128` abstract.

Release 1.1 is the build of run top-route-9 from commit 5b5990d, in the same outline with the same pins, grid and scan chains: SIGNOFF PASS and `--release` at both levels, with the clock skew through both levels at 116.8 ps at SS against 100 ps open (run record "Column drivers, a second hold repair, and the ninth clean build"). Release 1.0 is the build of run top-route-7 from commit 2cfd324, in the earlier outline of 517.644 x 218.16 um: SIGNOFF PASS and `--release` at both levels, with the top's utilization at 51.9% against 54% open (run record "Leaves beside their registers, and the seventh clean build"). The integration notes of each are those of its commit.

`make views` builds the hand-off views in `build/views`:

| View | Files |
|---|---|
| GDS, the top with the tile merged | `fre_tile.gds`, `fre_top.gds` |
| LEF abstracts with pins, obstructions by layer and power pins | `fre_tile.lef`, `fre_top.lef` |
| Netlists with the scan chains, the top with the tile as a cell | `fre_tile.v`, `fre_top.v` |
| Liberty, one corner a session, without the clock port's driving cell, the engine's with its own derates (release 1.3 flow) | `fre_top_ss.lib`, `fre_top_ff.lib`, `fre_tile_ss.lib`, `fre_tile_tt.lib`, `fre_tile_ff.lib` |
| SPEF at SS and FF (the kit's extraction rules have one corner, so both hold the same parasitics) | `fre_tile_ss.spef`, `fre_tile_ff.spef`, `fre_top_ss.spef`, `fre_top_ff.spef` |
| SDC of each mode | `fre_tile_func.sdc`, `fre_tile_shift.sdc`, `fre_top_func.sdc`, `fre_top_shift.sdc` |

The engine's LEF, Liberty and SDC are also committed in `views/` (`make views-commit`), and sign-off's `rebuilt` check fails a release whose copies differ from the ones built from its layout. The copies there now are written from the clean build top-route-17 of commit 1ff9d8f; those of release 1.2's layout are at commit 53f9626.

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
| `scripts/` | floorplan and cell count checks, layout pictures, the congestion map, and the port arcs and derates of the engine's model |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | the engine's LEF, SS and FF Liberty and SDC of each mode, as `make views-commit` copies them |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (`klayout`, for our deck of kit rules over the whole die, and its Python module for the deck's drawn cases and, through `$PYTHON_EXE`, for pictures), Python 3.11 and the machine's `signoff` command, which is the project's sign-off.

## Building

    make flow-place        # both levels through placement, with reports
    make tile-final-report # the tile from placement through clock tree, routing and fill to GDS, with SS and FF reports
    make top-final-report  # the same for the top, against the routed tile's views, with the ECO stage after routing
    make views             # GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of each mode, both levels, in build/views
    make -k -j3 signoff    # both levels from a clean checkout to GDS, signoff at each level, and our own checks
    make checks            # four-state, scan shift, flat timing, cell count, Liberty and kit-rule checks
    make check-kit-rules   # the kit's width rules of M4-M7 and gaps at short edges over the whole die of each level
    make checks-negative   # the same checks on planted faults, which must fail
    make pictures          # layout pictures of the placed levels under doc/, spare groups in red
    make picture-routed    # the routed top's picture under doc/

Build outputs go to `build/`.

## Test

    bash .ci/run

runs `make ci`: the model's own test and the check of its generated cases, the four-state check, the kit-rule deck on its 23 drawn cases (`make check-kit-rules-negative`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement and scan stitching with its constraint and floorplan checks, `signoff run --early` on the tile's placed database and the top's synthesized netlist, and the top from its netlist through floorplan, macro placement and placement against the placed tile's views, held to the floorplan check (die area, utilization, keep-outs, channels, pin sides, macro orientation, scan chains, layers) with a turned tile, a die goal under the die and a 2 um halo on the north tiles' north edge planted to fail it.
