# Shrew-GCD

Shrew-GCD is the hard-decision decoder of a generalized concatenated BCH/Reed-Solomon code for 2 KB flash sectors, in sky130hd at 83.3 MHz. A sector is 128 rows of 152 bits. Each row is a shortened binary BCH word over GF(2^8), corrected at t = 2 while the sector streams in, and three Reed-Solomon outer codes on the rows' higher syndromes let failed rows be decoded again at t = 3, 4 and 5. The block takes one 32-bit word per `ch_clk` cycle (50 MHz) from the channel data path and hands the corrected payload and a status word to the host DMA on `core_clk` (83.3 MHz). It holds six 512 x 32 sector-buffer SRAMs and two 1024 x 8 syndrome-store SRAMs, and has one row engine.

<img src="doc/layout-routed.png" alt="Routed layout of run R41" width="480">

Routed layout of run R41 (revision A), drawn from its GDS by `make layout-picture` (met2 red, met3 green, met4 blue, met5 straps dark grey). The sector-buffer banks stand in a north and a south row and the syndrome stores in the central band. The keep-out is the empty square at the northwest corner. The wiring is densest over the east half, where the RS decoder is placed.

## Status

Neither revision is signed off, and release 1.0 is not tagged.

Revision A's latest sign-off is run R41: the RTL of commit `5c8ec4b` laid out from synthesis with the flow of commit `c4dbd99` and judged by `signoff run --record` of commit `de03482`, whose flow is the same. It passed 25 checks, the rtl check, DRC, LVS, routing, clocks, IR drop, and setup and hold in both modes at every corner among them, and no antenna net is left. Two nets stay over their limits, and they are the only open items of the run: an SRAM read data pin, `u_bank1/u_sram/dout0[9]`, carries 51.45 fF against 27.56 fF, and the net of `u_stage_sequencer/_5233_/Y` carries 158 fF against 154.7 fF with a slew of 1.522 ns against 1.5 ns at ss. The run's verdict was FAIL because its rtl and antenna pending rows no longer had a miss under them; a keyed run (`--only electrical,antenna`) on the same layout gave antenna PASS and electrical OPEN under rows that named the two nets. R43's layout of revision A clears both nets, and `signoff/pending` is now empty. `runs/r41-rtl-pins-diodes.rst` holds the detail and `runs/signoff.csv` its figures.

The rtl check of R40 failed because synthesis had merged the fold feeder's folded row with the row bits of its read address, which hold the same value. The folded row is now taken from the read address (commit `5c8ec4b`), and the check proves the final layout. The SRAM address pin drivers are placed anew (commits `75c2630` and `c4dbd99`), and every address pin is within its 0.04 ns slew limit. The diode stage holds earlier diodes in its later rounds (commit `78c29cd`) and ended at zero antenna nets on R41.

Run R43 laid out both revisions from an empty build folder, with the flow of commit `5539fb3` from the ECO stage on, and judged each final layout by a keyed sign-off (`--only`, which leaves the other checks out; both verdicts were FAIL, on antenna). Revision B (3% narrower) passed every check it ran but antenna: size, structure, crossings, equiv, rtl, placement, macros, grid, routing, power, IR drop, LVS, DRC (the kit's deck, no marker), corners, parasitics, slack (setup +0.119 ns at ss, hold +0.051 ns at ss), clocks, electrical, sdc, constrained and exceptions. Three nets break the antenna rule. Revision A's new layout passed routing, electrical, parasitics, clocks and slack (setup +0.141 ns at ss, hold +0.056 ns at ff), so the `make limits` stage cleared the net that R41 left over its limits, and two nets break the antenna rule. Neither R43 layout has had a full sign-off. `runs/r43-incremental-route.rst` holds the detail.

## Targets

Revision A's figures are those of run R41's sign-off (`signoff run signoff/shrew_gcd.toml -j 14 --record`, commit `de03482`) unless a row names another run. Revision B's come from run R43's keyed sign-off of its final layout (`signoff run signoff/shrew_gcd_revb.toml --only ...`, commit `5539fb3`) unless a row names another run. `runs/runs.rst` holds the table of runs, and the run records hold the detail.

| Target | Revision A | Revision B | Met |
|---|---|---|---|
| `core_clk` 83.3 MHz, setup at ss, 1.60 V, 100 C, with OCV | +0.130 ns in func | +0.119 ns in func | yes |
| `ch_clk` 50 MHz | met in both modes | met in both modes | yes |
| SRAM arcs at twice typical on top of the 10% derate | met (`make sram-paths` on the final layout): read setup +0.769 ns and write setup +8.360 ns at ss, read hold +6.165 ns and write hold +0.189 ns at ff | not measured | A yes |
| hold in both modes at every corner | met, +0.051 ns at ff | met, +0.051 ns at ss | yes |
| slew and capacitance | every SRAM address pin within 0.04 ns; 2 pins over their capacitance limit, `u_bank1/u_sram/dout0[9]` at 51.45 fF against 27.56 fF and `u_stage_sequencer/_5233_/Y` at 158 fF against 154.7 fF, whose net's 5 pins are at 1.522 ns against 1.5 ns at ss | electrical check passed, every SRAM address pin within 0.04 ns | A no on R41 (R43's new layout of A passed electrical), B yes |
| clocks: port register skew, clock slew | clocks check passed: `core_clk` port registers within 0.150 ns of the mean at ss, clock slew 119 ps at tt | clocks check passed: `core_clk` port registers within 0.315 ns of the mean at ss, clock slew 115 ps at tt | yes |
| outline 1.5:1 at 42% starting utilization | 3,329.48 x 2,219.52 um, 41.97% (R36) | 3,229.20 x 2,219.52 um, 43.30% (R38) | yes |
| keep-out, pin edges, pin tables | floorplan check passed (R36) | floorplan check against revision A's pin table passed (R38) | yes |
| full scan with clock gates | 8 chains of 641 and 7 x 1,857 flops, shift simulation of the final netlist with no mismatch (7,812 bits a chain) | 8 chains stitched on its own placement, traced by the floorplan check (R38), not shifted | A yes |
| signals on met1 to met4, grid on met4 and met5 | routing and grid checks passed | routing and grid checks passed | yes |
| clean route | 0 router violations, no open or short | 0 router violations, no open or short | yes |
| antennas | none on R41; 2 nets on R43's new layout of A | 3 nets break the rule (`u_bank_switch/net5271`, `net5288` and `net5291` on met3) | A yes on R41, no on R43; B no |
| LVS | clean | clean | yes |
| DRC | clean: 236 rules of the kit's KLayout deck, no marker (SRAMs as black boxes, density not checked) | clean, no marker | yes |
| static IR drop at most 3% per rail | 0.63% on `vccd1`, 0.59% on `vssd1` | 0.61% on `vccd1`, 0.57% on `vssd1` | yes |
| equivalence with the RTL | equiv (final against synthesized netlist) and rtl passed; 23 of 41,756 compare points rest on the rtl check's random runs | equiv and rtl passed; 19 of 41,756 compare points rest on the random runs | yes |
| testbench, coverage and mutants | bench, coverage and mutants passed on the current RTL: 12 runs, 99.58% of lines and 99.24% of branches, 27 of 30 mutants and 15 of 20 control mutants caught; `make bench-engines` passes | same RTL | yes |
| one input word per `ch_clk` cycle | 1.0 | same RTL | yes |
| stage 1 within 1,920 cycles | 664, an upper bound from the ports | same RTL | yes |
| later stage with up to 48 failed rows within 1,000 cycles | 665 | same RTL | yes |
| cut-through start within 12 cycles | 10 | same RTL | yes |
| cut-through pause after at most 20 rows | 15 rows at most in the bench's runs | same RTL | yes |
| about 36,000 cells (size check: at most 108,000, buffers and ties aside) | 75,664 after synthesis | same RTL | size check yes, plan no |
| sign-off record | `runs/signoff.csv` written by R41 (`--record`) | none | A yes |

The stage goals are for one row engine. The specification states 960 and 500 cycles for two engines and scales them with the engine count, so the limits set 1,920 and 1,000 cycles. One engine came nearest the planned size at the first synthesis (about 65,200 cells, against 73,500 with two and 81,800 with three, run R1).

Closed:
- the specification and the design review table (DR-1 to DR-17), the reference model and its vectors
- the RTL, frozen at commit `99fa601` and changed since only by the stage sequencer's mends of commit `140f6a8` and the fold feeder's folded row of commit `5c8ec4b`, with the testbench, mutant check and coverage above
- the stage sequencer's mends, each with a test that fails on the RTL before it: a cut-through drain waits after 20 rows while its checks are unknown (`cutthrough` run), stage-1 rows are decoded in arrival order (input rate in the `workload` run, 12-cycle start in the `cutthrough` run), and a loading sector's stage-1 fold yields the store's read port to the older sector's later stage (`make bench-engines`, two engines)
- the rtl check, which proves R41's final netlist against the RTL since the folded row no longer has a register of its own (R41 record)
- the SRAM address pin slew: the last inverter of each pin's driver chain is placed on the nearest free site and held there, and no address pin is over 0.04 ns on R41
- antennas: the diode stage's later rounds hold the earlier diodes, and R41 ended with none
- the SRAM budget of the plan in the constraints that the flow and sign-off read, met on R41's final layout, and `make sram-paths`, seen to fail with an inflated derate
- the clock-tree stage on the calibrated wire model of `flow/layer_rc.tcl`
- pending rows keyed to the items that they name, so that any other failure of the same check fails the run
- the input FIFO's reset handshake (DR-16) with its unit test and the reset-domain check, and the parser's start handshake proved with sby
- the four-state reset simulation and the scan shift simulation, each seen to fail on a broken input (run R14), both passed on R41
- floorplans, power grids, pin tables and floorplan records of both revisions, with the floorplan check of each (runs R38 and R41)
- revision A's layout of the current RTL (R41): setup and hold met in both modes at every corner, rtl, DRC, LVS, routing, antennas, clocks and IR drop passed, and the sign-off record written
- the hand-off view target (`make views`), built on R41's layout, and the integration notes (`doc/integration.rst`)
- slew and capacitance: the `make limits` stage buffered the one net that R43's layout of revision A had left over its limits after the final ECO, and the electrical check passed on both R43 layouts, so `signoff/pending` has no row
- routes after an ECO: the ECO and limits stages' incremental global route runs the router's default congestion iterations, and revision B's ECO route ended with no violation in R43
- `make signoff` signs off each revision whose layout stands, and fails if any layout stage or sign-off fails

Open:
- Antennas after the final ECO: its reroutes leave a few nets over the antenna rule that the diode stage had cleared or not reached. R43's layout of revision A has 2 (`u_bank_switch/g_bank[0].access_data[5]` and `u_bank_switch/net5098`, met3, ratios 3,337 and 3,432 against 2,778 and 2,774), and revision B's has 3 (`u_bank_switch/net5271`, `net5288` and `net5291`, met3, up to 6,974 against 4,199). No pending row covers them, so a full sign-off of either layout fails on antenna.
- A full `make signoff` of both revisions from a clean clone, and release 1.0. R43 ran the stages in another order and judged the layouts by keyed runs; `make signoff` itself has not run to its end on the current flow.
- Revision B's scan shift simulation, SRAM path report and frozen check on its final layout have not run.
- `runs/signoff.csv` holds R41's figures, and the record check compares a run with them, so the next full sign-off of revision A's new layout must write it again (`SIGNOFF_FLAGS=--record`).
- Size: the design is about twice the planned 36,000 cells, mostly in the RS decoder (about 39,300 cells in run R12).
- `make rc-correlation` fails on R40's routes: the global-route estimate's wire capacitance is 10.9% high at ss in total and 5.2% at the median net of 10 fF or more, against the 5% aim, because the global route is 31% longer than the detailed route on met1 and met2. The slow corner's worst setup slack agrees within 0.035 ns (-0.050 against -0.015 ns); the fast corner's differs by 0.55 ns on a path with 3.7 ns of slack. The wire model is unchanged.
- Mutant survivors: five control mutants and three others survive, within the bars. Two are in the stage sequencer's arrival-order logic (`syn_waits` with its row or clean-row term stuck at 1). They send stage-1 rows through the store when the queue has room, still in arrival order, and in the bench's runs this moves a stage end by at most 31 cycles, far inside the interface's limits. The 12-cycle start depends only on the last input word and the drain keeps its 20-row cap by itself, so no check that the specification supports can see them.
- The diode stage can still end above zero, since each round's routing breaks a few nets that had passed: revision B's went from 39 to 17, 1 and 2 nets in R43, and revision A's ended at zero.
- The rtl check could not pair the merged registers of R40's netlist although its notes say that it handles merged registers. The cause inside the check is not known; the RTL change removed the merge.

Some things are not checked directly. The stage cycle counts are measured from the ports, as a mean per stage and an upper bound, because stage ends cannot be seen there. The reset simulation covers the RTL only, and the scan shift simulation is two-state and without delays. At a 6:1 clock ratio the FIFO handshake can give one spurious abort during reconnection (9 of 40 seeds, no data lost), which a timing estimate rules out at 20 ns and 12 ns without proof.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `shrew_gcd` |
| `tb/` | self-checking top-level testbench, and the input FIFO's unit testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | test vectors written by the model, and the FIFO test's make file |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) with `common.sdc` for both |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | SRAM view copies, the project's own checks and reports, the scan shift simulation and the pictures |
| `formal/` | proof of the parser's start handshake |
| `signoff/` | sign-off configuration, the specification's limits for both revisions and the open items |
| `doc/` | plan (specification), interface, design review, integration notes, pictures |
| `runs/` | table of runs, history of the open items and the run records |

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` with the sky130hd platform, the sky130A PDK in `$PDK_ROOT` (with `sky130_sram_macros`), OpenROAD, Yosys with `read_slang`, SymbiYosys (`sby`), Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, then side by side the function checks (lock, design record, testbench, mutants and coverage through `signoff`, the two-engine bench run, the FIFO unit test, the handshake proof and the reset simulation) and the flow through global placement with the reset-domain check, the SRAM obstruction check, the floorplan check, the corner report and `signoff run --early` on the global placement (the repair stage and the placed timing report run in `make signoff`) |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` |
| `make bench` | `signoff run signoff/shrew_gcd.toml --only lock,design,bench,mutants,coverage` |
| `make bench-engines` | the testbench with two row engines (a copy of the top with `ENGINES = 2`, in Verilator) on the `stage_priority` case, whose three later stages must average at most 500 cycles, measured as in the later48 run |
| `make fifo-test` | the input FIFO's reset handshake test, at four clock ratios |
| `make place` | synthesis, scan, floorplan, power grid, global placement with no cells in the gcells that an SRAM's north or east edge cuts, scan chains stitched on it, and repair with legalization |
| `make cts` | clock trees for both clocks, with the SRAM clock pins on the register tree's leaves and gated branches balanced against the free tree, then setup and hold repair at ss and ff |
| `make clock-report` | insertion delay and skew of every clock branch at both corners, and each SRAM clock pin |
| `make route` | global routing, which fails on any overflow, repair on its parasitics, a fresh global route with diodes on the guides, then detailed routing on the router's own schedule, which `flow/route_watch.sh` stops (and the stage fails) once the violation count has not fallen by 5% in eight passes |
| `make eco` | extraction of that route with the sign-off's rules for each corner, repair of slew, capacitance, setup and hold at ss and ff on those parasitics with the repaired nets estimated from their Steiner trees, an incremental global route with the router's default congestion iterations, and a second routing pass to zero violations under the same watch. It fails if the repairs leave more drivers without parasitics |
| `make antenna` | one round of `repair_antennas` diodes, routed again, only if the ECO route has no violations |
| `make diodes` | extra diodes on the nets that `make antenna` leaves (its repair skips a net that has a diode), sized from the side-area rule of the technology LEF with 15% margin and placed beside the violating pin, then routed again, in up to five rounds while the count falls; after the first round the earlier diodes stay in place |
| `make eco-final` | the ECO stage again, on the extraction of the route with every diode in place |
| `make limits` | a buffer beside the driver of every net still over its slew or capacitance limit on the final ECO's extraction (11.7 um out from the edge at an SRAM pin), taking all of the net's loads, then those nets routed again and extracted; it fails if a violator remains, the router reports a violation or antenna nets rise |
| `make route-watch-test` | the route watch on a made-up stalled log, which it must stop, and on a converging one, which it must leave running |
| `make final` | filler and decap, the final database, DEF, netlist, a SPEF for each corner and the GDS, which fails if a signal via layer is empty |
| `make views` | the hand-off views of a revision (`REVISION=a` or `b`) in `build/handoff/a/` or `build/handoff/b/`: abstract LEF, Liberty for ss and ff (each from a session with only its corner loaded), netlist, a SPEF for each corner, GDS, and the SDC of both modes |
| `make signoff` | both revisions: the scan netlist, then revision A's detailed route (14 router threads) beside revision B's placement and global route, then both layouts' later stages side by side (B's router on 12 threads), `final` and `views`, and for each revision in turn the floorplan check, the clock tree report, the reset and scan shift simulations and the full `signoff run`. A revision whose layout stage fails is not signed off, and the other revision is still laid out and signed off; the target fails if any layout stage or sign-off fails. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make floorplan-record` | die, core, keep-out, macros, utilization, power grid and feed points of a revision from its power-grid database into `doc/floorplan-a.csv` or `doc/floorplan-b.csv` (`RECORD_RUN` names the run) |
| `make rc-correlation` | the global-route estimate with `flow/layer_rc.tcl` against the extraction of the detailed route, by net, layer and corner, diodes left out of both; it fails if the nets differ, if more than 1% of the other cells moved, if the total or median wire capacitance is more than 5% off, or the worst setup slack more than 0.15 ns |
| `make check-sram-obs` | the flow's SRAM LEF copies against the macros' GDS: no met1 to met4 metal may lie outside their pins and obstructions, and the kit's own LEFs, which leave the pin stubs open, must fail |
| `make sram-edges` | global-route capacity and use by layer along each SRAM face, the cells in the gcells that a north or east edge cuts, and every overflowed gcell, on `build/flow/5_1_grt.odb` or `SRAM_EDGES_DB` |
| `make sram-edges-probe` | the global-route stage's first global route of `build/flow/5_cts.odb` or `SRAM_PROBE_DB`, after adding the SRAM edge blockages and legalizing (`SRAM_PROBE_BLOCKAGES=0` leaves them out), then `make sram-edges` on it |
| `make routed-paths` | the worst setup paths of the bounded route (or of `ROUTED_DB` with `ROUTED_SPEF_PREFIX`) at each corner, and where the cells along the worst one stand |
| `make sram-paths` | read and write path setup slack at ss and hold slack at ff of each SRAM on the final layout's extraction (or `SRAM_PATHS_DB` with `SRAM_PATHS_SPEF_PREFIX`, `global_route` for the global route's estimate, and `SRAM_PATHS_SDC`); it fails on a negative slack |
| `make unit-placement` | where the cells of one unit (`UNIT_PREFIX`) stand against the cells they share nets of up to 16 pins with, on the placed database or `UNIT_DB` |
| `make eco-probe` | the ECO stage's parasitics probe on the flow's small gcd design, which must fail without a parasitics source and pass with the placement source, and the extracted capacitance under each set of rules |
| `make check-resets` | every register is reset only from its own domain's reset pin (synthesized netlist) |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make timing-report` | setup slack by unit, SRAM read paths and SRAM output loads on the placed design |
| `make corner-report` | worst setup and hold slack of both modes at the three corners on the placed design |
| `make formal` | the parser's start handshake, proved with sby, and the same proof on a broken parser, which must fail |
| `make picture` | the placement map `doc/layout.png` |
| `make layout-picture` | the routed layout `doc/layout-routed.png`, drawn from the GDS |
| `make reset-sim` | four-state Icarus simulation of the RTL from reset, in which `in_ready`, `out_valid`, `out_last`, `stat_valid` and `scan_out` must be known at every clock edge after the release, and the same on an output port without a reset on `out_valid`, which must fail |
| `make scan-sim` | scan shift at 20 MHz through every chain of the final netlist (or of `SCAN_DB`) in Verilator, in which each `scan_out` must repeat the shifted-in stream after exactly its chain's length |
| `make scan-sim-broken` | the same shift on a netlist copy with one scan flop's scan enable tied low, which must fail |
