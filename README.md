# Shrew-GCD

Shrew-GCD is the hard-decision decoder of a generalized concatenated BCH/Reed-Solomon code for 2 KB flash sectors, in sky130hd at 83.3 MHz. A sector is 128 rows of 152 bits. Each row is a shortened binary BCH word over GF(2^8), corrected at t = 2 while the sector streams in, and three Reed-Solomon outer codes on the rows' higher syndromes let failed rows be decoded again at t = 3, 4 and 5. The block takes one 32-bit word per `ch_clk` cycle (50 MHz) from the channel data path and hands the corrected payload and a status word to the host DMA on `core_clk` (83.3 MHz). It holds six 512 x 32 sector-buffer SRAMs and two 1024 x 8 syndrome-store SRAMs, and has one row engine.

<img src="doc/layout-routed.png" alt="Routed layout of run R24" width="480">

Routed layout of run R24, drawn from its GDS by `make layout-picture` (met2 red, met3 green, met4 blue, met5 straps dark grey). The sector-buffer banks stand in a north and a south row and the syndrome stores in the central band. The keep-out is the empty square at the northwest corner. The wiring is densest over the east half, where the RS decoder is placed.

## Status

Revision A is routed to GDS but not signed off. Its last sign-off, run R24, ended in SIGNOFF FAIL with setup, slew and capacitance, clocks, routing, antennas, LVS and the record among its misses. Its DRC ran on its own afterwards and is open too. Revision B is not routed yet.

The flow has changed since R24 at the causes of those misses, and its rebuilt design (run R36, commit `c631fde`) has reached global route with no overflow, -0.118 ns of setup at ss, hold met and 19 slew and 5 capacitance violators, on wire RC calibrated to the sign-off's extraction. The scan chains are stitched on the full placement, which keeps every unit beside its neighbours (run R27). Estimates use the sign-off rules' resistance and the extraction's capacitance per layer and corner (run R26). No cells stand in the gcells that an SRAM edge cuts (run R28), and the SRAM drivers, ties and capture registers stand at their pins (run R29). The clock tree is built from the floorplan, with 0.33 ns of register skew at ss (runs R31 and R34). The detailed route runs the router's own schedule under a watch that stops a route that no longer converges. R36's detailed route reached zero violations after 21 passes on 6.87 m of wire, against R24's 2,596 after its ECO passes on 13.4 m, and left 610 nets over the antenna ratio, so the stage placed 1,567 diodes and routed again, to zero violations in 17 more passes with 103 antenna nets left. Its extraction with the sign-off's rules reads -0.104 ns of setup at ss, within 14 ps of the global route's estimate. R36 has not yet been through the ECO stage or signed off, so the table below still gives R24's figures.

The figures below are those of run R24: the flow of commit `1c3735b`, rebuilt from synthesis through the ECO route, the final database and the GDS, and its sign-off without DRC, recorded at commit `aeca800`, with the DRC check run alone on the same GDS. A row that names another run takes its figure from that run. The records are in `runs/`, and `runs/runs.rst` holds the table of runs and the history of every open item.

| Target | Measured | Met |
|---|---|---|
| `core_clk` 83.3 MHz, setup at ss, 1.60 V, 100 C, with OCV | worst setup slack -4.085 ns (644 of 36,107 endpoints, 394.2 ns in all) | no |
| `ch_clk` 50 MHz | +8.81 ns after placement (R13) | placed yes |
| hold in both modes at every corner | worst +0.046 ns (ff) | yes |
| placed worst slack within 5% of the period (-0.6 ns) | -0.28 ns after repair and legalization | yes |
| engine loop positive after placement (DR-12) | iBM solver +0.27 ns (R13) | placed yes |
| slew and capacitance | at ss 1,006 pins over the slew limit and 82 over capacitance, at tt 285 and 9, at ff 233 and 3 | no |
| SRAM output loads (DR-13) | up to 97.47 fF at tt against 27.56 fF | no |
| port register skew and clock slew | `core_clk` port registers up to 0.538 ns from their mean at ss (at most 0.5), `ch_clk` 0.253 ns (at most 0.6), one clock pin at 158.97 ps at tt (at most 150) | no |
| outline 1.5:1 at 42% starting utilization | 3,329.48 x 2,219.52 um (7,389,847 um2, inside the limits' die-area goal), 41.97% | yes |
| keep-out, one eighth of the height at the northwest corner | 277.44 um square, floorplan check passed | yes |
| pin edges | floorplan check passed | yes |
| full scan with clock gates on the row engines and the RS decoder | 8 chains, shift simulation of the final netlist with 7,808 bits a chain and no mismatch | yes |
| signals on met1 to met4, grid on met4 and met5 | no signal wire on li1 or met5, grid check passed | yes |
| clean route | 2,596 router violations on the ECO route (sign-off counts 584 shorts between nets) | no |
| antennas | 1,728 nets over the ratio | no |
| LVS | 65 shorts and 4,558 touching shapes at SRAM edges | no |
| DRC | 804 markers of the KLayout deck in nine rules, at the route's open violations | no |
| static IR drop at most 3% per rail | 0.61% on `vccd1` (10.9 mV), 0.57% on `vssd1` (10.3 mV) | yes |
| equivalence with the RTL | rtl check passed, all but 29 of 41,723 compare points proved and those 29 over 20,000 random cycles | yes |
| testbench, coverage and mutants | 12 runs pass on the RTL and both netlists, 99.58% of lines and 99.23% of branches with no exclusion, 27 of 30 mutants caught | yes |
| one input word per `ch_clk` cycle | 1.0 | yes |
| stage 1 within 1,920 cycles | 664, an upper bound from the ports | yes |
| later stage with up to 48 failed rows within 1,000 cycles | 665 | yes |
| cut-through start within 12 cycles | 10 | yes |
| about 36,000 cells (size check: at most 108,000, buffers and ties aside) | 75,237 after synthesis, 69,899 without buffers and ties | size check yes, plan no |
| revision B | not routed | open |

The stage goals are for one row engine. The specification states 960 and 500 cycles for two engines and scales them with the engine count, so the limits set 1,920 and 1,000 cycles. One engine came nearest the planned size at the first synthesis (about 65,200 cells, against 73,500 with two and 81,800 with three, run R1). With that the later stage's 665 cycles meet their goal, and the row for it in `signoff/pending` has been removed.

Closed:
- the specification and the design review table (DR-1 to DR-17), the reference model and its vectors
- the RTL, frozen at commit `99fa601`, with the testbench, mutant check and coverage above (a change after freeze needs a reason from a report, a review or a failing test)
- the input FIFO's reset handshake (DR-16) with its unit test and the reset-domain check, and the parser's start handshake proved with sby
- the four-state reset simulation and the scan shift simulation, each seen to fail on a broken input (run R14), both passing on R24's final netlist
- floorplan, power grid, placement and scan chains, with every floorplan target met, for revision A and for revision B (run R30)
- the global route of revision A with no overflow and setup nearly met on the calibrated estimate (run R36)
- the flow from synthesis to GDS and the hand-off views, and the rtl check on the final netlist
- static IR drop

Open (every sign-off miss below has its row in `signoff/pending`, with R24's figure):
- Setup, -4.085 ns at ss on R24, where the flip-syndrome logic stood 2 mm from its engine. That placement came from scan chains stitched on a quick initial placement (run R27). The rebuilt flow reads -0.118 ns at global route on the calibrated estimate (run R36).
- Routing, 2,596 router violations on R24 after twelve ECO passes. R36's detailed route stage ends with none, after its diode round (run R36).
- Antennas, 1,728 nets on R24. R36 places 3,118 diodes on the guides, its clean route left 610 nets, and after 1,567 more diodes and a second routing pass 103 remain for the ECO and diode stages.
- Slew and capacitance, 1,006 and 82 pins at ss on R24, including SRAM outputs at up to 97.5 fF. R36 ends its global route with 19 and 5 violators, and its SRAM outputs drive at most 5.5 fF on placement estimates (run R29). No single cell drives an SRAM address pin to the views' 0.04 ns at ss (best 0.061 ns with buf_12), so each gets a buf_16 and two clkinv_16 beside it, which give 0.037 ns on 10 um of wire.
- Clocks, `core_clk` port register skew 0.538 ns and one clock pin at 158.97 ps on R24's tree. The tree from the floorplan puts the port registers within 0.3 ns at ss on placement estimates (run R34).
- LVS, 65 shorts (one joins `vccd1` and `vssd1` to a signal net) and 4,558 touching shapes inside the syndrome stores, all from R24's open route violations (run R28).
- DRC, 804 markers on R24 (m1.2 527, m2.2 137 and seven other rules), at the route's open violations.
- The sign-off record. R24's setup slack and cell area differ from R22's figures in `runs/signoff.csv`, and the next full sign-off writes the record.
- Size. The design is about twice the planned 36,000 cells, mostly in the RS decoder (about 39,300 cells in run R12).
- Revision B. Its floorplan, pin tables and floorplan check are done and it places (run R30), but it has not been routed.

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
| `make ci` | the test command: model tests, then side by side the function checks (lock, design record, testbench, mutants and coverage through `signoff`, the FIFO unit test, the handshake proof and the reset simulation) and the flow through global placement with the reset-domain check, the SRAM obstruction check, the floorplan check, the corner report and `signoff run --early` on the global placement (the repair stage and the placed timing report run in `make signoff`) |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` |
| `make bench` | `signoff run signoff/shrew_gcd.toml --only lock,design,bench,mutants,coverage` |
| `make fifo-test` | the input FIFO's reset handshake test, at four clock ratios |
| `make place` | synthesis, scan, floorplan, power grid, global placement with no cells in the gcells that an SRAM's north or east edge cuts, scan chains stitched on it, and repair with legalization |
| `make cts` | clock trees for both clocks, with the SRAM clock pins on the register tree's leaves and gated branches balanced against the free tree, then setup and hold repair at ss and ff |
| `make clock-report` | insertion delay and skew of every clock branch at both corners, and each SRAM clock pin |
| `make route` | global routing, which fails on any overflow, repair on its parasitics, a fresh global route with diodes on the guides, then detailed routing on the router's own schedule, which `flow/route_watch.sh` stops (and the stage fails) once the violation count has not fallen by 5% in eight passes |
| `make eco` | extraction of that route with the sign-off's rules for each corner, repair of slew, capacitance, setup and hold at ss and ff on those parasitics with the repaired nets estimated from their Steiner trees, an incremental global route, and a second routing pass to zero violations under the same watch. It fails if the repairs leave more drivers without parasitics |
| `make antenna` | diodes in at most two rounds, each routed again, only if the ECO route has no violations |
| `make route-watch-test` | the route watch on a made-up stalled log, which it must stop, and on a converging one, which it must leave running |
| `make final` | filler and decap, the final database, DEF, netlist, a SPEF for each corner and the GDS, which fails if a signal via layer is empty |
| `make views` | the hand-off views of a revision (`REVISION=a` or `b`) in `build/handoff/a/` or `build/handoff/b/`: abstract LEF, Liberty for ss and ff (each from a session with only its corner loaded), netlist, a SPEF for each corner, GDS, and the SDC of both modes |
| `make signoff` | `final` and `views`, the floorplan check, the clock tree report, the reset and scan shift simulations, then the full `signoff run` |
| `make rc-correlation` | the global-route estimate with `flow/layer_rc.tcl` against the extraction of the bounded route, by net, layer and corner; it fails if the total or median wire capacitance is more than 5% off, or the worst setup slack more than 0.15 ns |
| `make check-sram-obs` | the flow's SRAM LEF copies against the macros' GDS: no met1 to met4 metal may lie outside their pins and obstructions, and the kit's own LEFs, which leave the pin stubs open, must fail |
| `make sram-edges` | global-route capacity and use by layer along each SRAM face, the cells in the gcells that a north or east edge cuts, and every overflowed gcell, on `build/flow/5_1_grt.odb` or `SRAM_EDGES_DB` |
| `make sram-edges-probe` | the global-route stage's first global route of `build/flow/5_cts.odb` or `SRAM_PROBE_DB`, after adding the SRAM edge blockages and legalizing (`SRAM_PROBE_BLOCKAGES=0` leaves them out), then `make sram-edges` on it |
| `make routed-paths` | the worst setup paths of the bounded route (or of `ROUTED_DB` with `ROUTED_SPEF_PREFIX`) at each corner, and where the cells along the worst one stand |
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
