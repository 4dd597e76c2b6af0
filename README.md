# Shrew-GCD

Shrew-GCD is the hard-decision decoder of a generalized concatenated BCH/Reed-Solomon code for 2 KB flash sectors, for sky130hd at 83.3 MHz. A sector is 128 rows of 152 bits. Every row is a shortened binary BCH word over GF(2^8), corrected at t = 2 while the sector streams in, and three Reed-Solomon outer codes on the rows' higher syndromes let failed rows be decoded again at t = 3, 4 and 5. The block takes one 32-bit word per `ch_clk` cycle (50 MHz) from the channel data path and hands the corrected payload and a status word to the host DMA on `core_clk` (83.3 MHz). It holds six 512 x 32 sector-buffer SRAMs and two 1024 x 8 syndrome-store SRAMs.

![Placement map](doc/layout.png)

Placement map of run R13, drawn by `scripts/placement_map.py` through `make picture`: cell area in 10 um bins, coloured by the unit that holds most of it (RS solver red, RS search orange, RS fold magenta, stage sequencer green, row engine blue, output port cyan, bank switch yellow, the rest grey), with the SRAMs in white. The six sector-buffer banks stand in a north and a south row and the two syndrome stores in the central band, with a free ring and channel round the stores. The keep-out is the empty square at the northwest corner.

## Status

This is revision A after its first full pass to GDS (run R15) and its first sign-off on an ECO route (run R22): the specification, reference model, full RTL, testbench, constraints and the flow from synthesis through placement, clock trees, global and detailed routing, a timing ECO on the routed design, diodes, filler, the GDS and the hand-off views. The RTL is frozen. Nothing is signed off: both full sign-off runs ended in SIGNOFF FAIL, R15 with the route's open violations, a setup miss of 2.39 ns and 1,152 DRC markers among its misses, and R22 with 1,004 router violations, 3,949 antenna nets, a setup miss of 3.12 ns and 228 DRC markers. The sign-off of run R24, without DRC, ended in SIGNOFF FAIL with a setup miss of 4.08 ns, 2,596 router violations and 1,728 antenna nets; its rtl check passed, but for the open item that it no longer needed.

Since R15:
- R16 and R18: the ECO stage repairs timing on the extracted route and routes again, to 47 and 45 router violations, but its own extraction read -20.9 and -24.7 ns, because its incremental global route sent changed nets round the die.
- R18: a rebuilt clock tree, with register skew at ss of 0.687 ns at its own stage against 1.057 ns.
- R20: synthesis that keeps registers as the RTL declares them (run R19, for the rtl check), clock-tree nets named apart from their buffers, and the outline held; its bounded route left 8,023 violations and reads -1.884 ns at ss on the flow's extraction.
- R21: the detours came from the capacity that the global router leaves beside the first pass's wires, and with infinite capacity no changed net detours (0 of 2,594 against 295 on R18's databases). Diodes now go in at the start of the ECO stage, so that one routing pass lays their nets too. On R20's route, with 21,061 diodes placed first, its routing pass stalled at 31,649 violations after seven passes and was stopped, so R21 reached no ECO route either.
- R22: the ECO stage with one congestion iteration in its incremental global route, stopped after twelve routing passes, took R20's route to 1,004 violations with no detours, and the first sign-off on an ECO route followed (SIGNOFF FAIL, 19 checks passed). Its extraction read -2.495 ns at ss against the repairs' estimate of about -0.6 ns.
- R23: diodes on the guides in the global-route stage; the bounded route leaves 7,471 violations and 1,717 antenna nets, against 8,023 and 3,926 on R20.
- R24: part of the cause of R22's gap. After the SPEF is read the estimator had no parasitics source, so the repairs timed the nets they made or changed with no wire; a probe on the flow's small gcd design shows it (`make eco-probe`), and the ECO stage now estimates those nets from their Steiner trees. The flow also extracted both corners with the platform's nominal rules, where the sign-off uses sky130A's maximum RC rules at ss and minimum at ff; it now extracts as the sign-off does. With both, the rebuilt flow's bounded route reads -4.445 ns at ss, the ECO's repairs estimate -1.790 ns, and its route reads -4.075 ns, with 2,596 router violations and 1,728 antenna nets. The worst path crosses the die twice: the flip-syndrome logic of the row engine stands 2.2 mm from its engine's registers, which no ECO repair can mend.
- R25: timing-driven global placement gains about 0.45 ns at the clock trees and 2.7% of area, but its global route overflows 178 edges, 150 at SRAM pin edges, past the stage's gate, so it is not in the flow.
- R31: the clock-tree stage builds its own tree from the floorplan: a trunk from the clock pin to a hub at the centre of the sinks, roots, splits and one driver for each mid there, mids and leaves of bounded size, and delay cells that bring every mid to the latest. At its own stage `core_clk` registers get 4.53 ns of insertion at ss (R24 5.40 ns) with 0.305 ns of skew (0.673 ns), the port registers lie within 0.102 ns of their mean, and the worst clock-pin slew at tt is 108 ps. Its global route overflows 240 edges (R24 78), over the stage's limit of 100, so the flow stops there with this tree.

Testbench and coverage figures come from commit `d47a614` (run R14), the first GDS and sign-off figures from `5cc35c6` (run R15), the first ECO's from `3a94202` (run R16), placement figures from `720af2e` (run R13, repeated exactly by R18), the new tree's from `eac7f9a` (run R18), those of the flow with registers as the RTL declares them from `2a3e014` (run R20), the ECO stage's global route and diodes from `8cdf466` (run R21), the first sign-off on an ECO route from `4b2c588` (run R22), diodes on the guides from `c1984d4` (run R23), the ECO's parasitics, the extraction rules by corner and the routed layout picture from `1c3735b` (run R24), timing-driven placement from `a8d4921` with one changed line (run R25), and the clock tree built by the stage from `c6910cd` (run R31), all recorded in `runs/`.

![Routed layout](doc/layout-routed.png)

Routed layout of run R24 (the ECO stage's route, 2,596 router violations left), drawn from the GDS by `scripts/layout_picture.py` through `make layout-picture`: met2 red, met3 green, met4 blue, met5 straps dark grey, with the SRAMs' own metal inside their outlines. The keep-out is the empty square at the northwest corner. The wiring is densest over the east half, where the RS decoder stands.

| Target (requirements) | Measured | Run | Met |
|---|---|---|---|
| `core_clk` 83.3 MHz at ss, 1.60 V, 100 C, with OCV | sign-off on R24's ECO route: worst setup slack -4.085 ns at ss (644 endpoints, 394 ns in all), on a path that crosses 2.2 mm from a row engine register to its flip-syndrome logic and back; the flow's own extraction, now with the sign-off's rules, read -4.075 ns (R24). Sign-off on R22's ECO route: worst setup slack -3.119 ns at ss (727 endpoints, worst in the RS solver, `g_state[62].psi_below[3]`); the ECO's own extraction -2.495 ns (TNS -189.3 ns), where its repairs had timed their own nets without wire (R22, R24). Routed and extracted, sign-off: worst setup slack -2.386 ns at ss (1,055 endpoints, TNS -542 ns) (R15). With the new tree, on the flow's own extraction of the bounded route: -1.658 ns (TNS -279 ns), repaired by the ECO stage to an estimated -0.357 ns before its second routing pass. Placed +0.03 ns, -0.061 ns after the clock trees, -0.383 ns on the routing stage's global route. With registers as the RTL declares them: -1.884 ns on the bounded route (R20), -0.658 ns estimated after the ECO's repair (R21) | R24, R22, R15, R18, R20, R21 | no |
| placed worst slack within 5% of the period (-0.6 ns) | +0.03 ns. RS solver +0.03, flip syndrome +0.05, correction writer +0.07, output port +0.09, every other unit higher | R13 | yes |
| engine loop positive after placement (DR-12) | iBM solver +0.27 ns | R13 | yes, placed |
| `ch_clk` 50 MHz | worst setup slack +8.81 ns after placement | R13 | yes, placed |
| SRAM read paths and output loads (DR-13) | placed: read capture +1.34 ns or more, largest output load 25.2 fF of 27.6 fF. Routed: three SRAM outputs drive up to 70.6 fF | R13, R15 | placed yes, routed no |
| setup and hold in both modes at every corner | sign-off on the ECO route: setup -4.085 ns at ss, hold met in both modes at every corner, worst +0.046 ns (R24); setup -3.119 ns, hold +0.017 ns (R22). Earlier, R15: setup -2.386 ns at ss (func and shift), hold -0.052 ns at tt and -0.042 ns at ff on three and two endpoints | R24, R22, R15 | setup no, hold yes |
| slew, capacitance and clocks | sign-off on R24's ECO route: 1,006 pins over the slew limit and 82 over capacitance at ss, SRAM outputs up to 97.5 fF at tt against 27.6 fF, `core_clk` port registers 0.538 ns from their mean (limit 0.5) and one clock pin at 159 ps of slew at tt (limit 150). On R22's route the ECO stage's own extraction counts 679 slew and 180 capacitance violators, worst slew 3.81 ns on a net that its repairs made in the stage sequencer, and sign-off's electrical and clocks checks stay open (R22). Routed, sign-off: 9,539 pins over the slew limit and 1,081 over capacitance at ss; port register skew 0.548 ns on `core_clk` and 1.598 ns on `ch_clk`; clock slew 696 ps at tt on 12 FIFO flops (R15). New tree at its own stage: register skew 0.687 ns at ss, port registers 0.195 ns (`core_clk`) and 0.265 ns (`ch_clk`) apart; on the bounded route 6,329 slew and 796 capacitance violators before the ECO stage's repair (R18) | R24, R22, R15, R18 | no |
| full scan with clock gates on the row engines and the RS decoder | 8 chains, 13,632 scan flops (641 on `ch_clk`, 1,855 or 1,856 on each `core_clk` chain), none ending on a synchronizer's first stage. Scan shift simulation through every chain of the final netlist: 7,810 bits a chain, no mismatch | R13, R15 | yes |
| outline 1.5:1, starting utilization 42% | 3,329.48 x 2,219.52 um (7.390 mm2), 41.91% (R13); held since freeze, 41.97% on R20's netlist | R13, R20 | yes |
| keep-out, one eighth of the height at the northwest corner | 277.4 um square, empty | R13 | yes |
| pin edges | every pin on its edge, none in the east 3% on north and south | R13 | yes |
| signals on met1 to met4, grid on met4 and met5 | every signal on met1 to met4. The ECO route of R24 leaves 2,596 router violations (sign-off: 584 shorts between nets, most markers over the RS fold unit), 1,728 antenna nets and 65 LVS shorts; DRC was not run on it. The ECO route of R22 leaves 1,004 router violations and 3,949 antenna nets, and sign-off counts 228 DRC markers and 65 LVS shorts; with diodes on the guides the bounded route leaves 7,471 and 1,717 antenna nets (R23). The bounded detailed route leaves 4,276 (R15), 4,319 (R18) and 8,023 (R20) violations, mostly met1 shorts and spacing; the ECO stage's second pass took R15's route to 47. 3,926 nets break the antenna ratio on R20's bounded route; R21's ECO pass with diodes stalled at 31,649 violations | R24, R22, R23, R15, R16, R20, R21 | no |
| static IR drop 3% per rail | 0.61% on `vccd1` (11.0 mV), 0.58% on `vssd1` (10.4 mV) | R15 | yes |
| one input word per `ch_clk` cycle | `in_words_per_cycle` 1.0 | bench | yes |
| stage 1 within 960 cycles (1,920 with one engine) | 664, an upper bound from the ports | bench | yes |
| later stage with up to 48 failed rows within 500 cycles (1,000 with one engine) | 665 | R6 | scaled limit yes, locked limit no |
| cut-through start within 12 cycles | 10 | bench | yes |
| about 36,000 cells (size check: at most 108,000 without buffers) | 75,245 after synthesis in the flow, 75,237 by sign-off's count (75,370 before arrays were mapped to flops) | R20, R22, R12 | size check yes, plan no |
| revision B | not started | | open |

The row engine count is 1. At the first synthesis, counted unit by unit with Yosys and ABC, the design was about 65,200 cells with one engine, 73,500 with two and 81,800 with three, so one engine came nearest the planned 36,000 cells and the stage limits scale by 2 to 1,920 and 1,000 cycles. The specification's locked limit for a later stage is the two-engine 500 cycles, so that goal is listed in `signoff/pending` with its reason.

In the flow's synthesis of run R12 (ABC speed script) the units count: RS decoder about 39,300 (solver 21,762, search 9,987, fold 7,557), stage sequencer 17,655 (with the A2 and A3 check of 5,925 and two row tables of 2,605), row engine 10,679, output port 3,549, bank switch 1,378, syndrome generator 646, and the input port and top level about 2,100. That is 75,370 cells, about twice the plan, mostly in the RS decoder.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the design review table, DR-1 to DR-17
- the reference model and its vectors, including the stage-1 checks of A2 and A3 (DR-15), the solver's lost-term rule (DR-17) and a late miscorrection in the cut-through case
- the full RTL, all twelve testbench runs, and the mutant check (run R9 lists the seven survivors and why each is not seen at the ports or costs only cycles)
- coverage: 99.58% of lines and 99.23% of branches over all testbench runs, with no exclusion (run R14)
- the input FIFO's reset handshake (DR-16), with its unit test under a metastability model and the reset-domain check on the netlist
- the parser's start handshake, proved with sby (`make formal`), which the sequencer's registered start rests on
- the four-state reset simulation (`make reset-sim`) and the scan shift simulation through every chain (`make scan-sim`), each seen to fail on a broken input (run R14); the scan shift passed on the final netlist of run R15
- the floorplan, power grid, placement and scan chains with every floorplan target met, placed slack positive in both modes at every corner, and `signoff run --early` on the placed database
- clock trees with setup and hold repair at ss and ff, and the clock tree report by branch (run R13)
- the first pass to GDS (run R15): detailed route, filler, final database, netlist and SPEF, GDS, hand-off views and `make signoff` to the sign-off run's verdict. In that run `signoff` passed lock, size, design, structure, bench, equiv, coverage, grid, gatesim (final netlist too), placement, macros, parasitics, power, mutants, corners, exceptions, constrained, sdc and ir; crossings passed once its five crossings were listed
- static IR drop, 0.61% at most (run R15)
- RTL freeze, at the RTL of commit `99fa601`, the last change to `rtl/`. The routed timing miss of run R15 came from the clock tree, not from logic depth (the worst paths lose 0.5 to 1.25 ns to skew), the second routing pass of run R16 took the route to 47 violations, the scan and four-state simulations pass, and coverage has no gap without a written reason, so no RTL change was called for. The rtl check's misses come from synthesis, which recodes and merges registers, and are worked on there. After freeze an RTL change needs a reason from a report, a review or a failing test.
- The revision-A outline from the floorplan rule (42% starting utilization, 1.5:1), which the limits take as a goal on `die_area_um2`: 3,329.48 x 2,219.52 um, 7,389,847 um2 (run R13). The floorplan stage held it from commit `2a3e014` on, and prints beside it the height that the rule gives on the current netlist (the same 2,219.52 um in run R20).
- The rtl check: the final netlist matches the RTL (run R24), all but 29 of 41,723 compare points proved and those 29 over 20,000 random cycles. It had failed on 5,655 of 13,515 registers (run R15), because Yosys's memory passes folded small arrays into wide words and the RS solver's state was recoded one-hot; the flow maps arrays to flops first and keeps that encoding since commit `2a3e014`.

Open:
- Routing. The bounded route leaves about 4,300 violations (4,319 in run R18) and 8,023 in run R20, 4,386 of them over the RS fold unit, which the global route did not flag. The ECO stage's second pass took R15's route to 47 (run R16) and R18's to 45, but its incremental global route detoured changed nets by millimetres. With infinite capacity in that route no changed net detours (run R21), though it lays them on met1 and met2. With 21,061 diodes placed first, R21's routing pass on R20's route went from 283,475 violations to 31,649 in its first seven passes, far slower than R18's (7,517 after four), and was stopped as not converging; whether the diodes' nets or the changed nets' guides on met1 and met2 cause that is to be told apart. No GDS has been written from an ECO's route.
- Antennas. 3,926 nets break the ratio on R20's bounded route (3,653 of the violated layers on met3). On a detailed route each diode costs its net's whole wire: `repair_antennas` destroys it. The ECO stage now places diodes first (21,061 on R20's route, with a ratio margin of 30; a margin of 0 gave R18's route 11,320 on 3,862 nets instead of 21,625 on 5,830), and the diode stage takes what is left; neither has completed a route yet (run R21).
- Timing after routing: sign-off measured -2.386 ns setup at ss and hold misses of 0.052 ns at tt and 0.042 ns at ff on R15. On R20's extracted bounded route the flow reads -1.884 ns at ss with hold met; R21's ECO repair estimates -0.658 ns (TNS -61.6 ns, 183 endpoints), worst at the bank switch's SRAM read capture and in the RS solver, before its routing pass. So even a clean ECO route would not meet setup. R20's worst path on the global route, in the RS solver, ends on a scan flop with an enable (`sedfxtp_1`, 0.96 ns of setup time at ss); such flops are the next thing to work on.
- Clock tree. The rebuilt tree gives 0.687 ns of register skew at ss at its own stage (run R18), against 1.057 ns for R15's, but routed branches still differ by about 0.8 ns on the worst path. The tree's `insert_buffer` calls give each new net its buffer's name, so the SPEF's nodes on those nets (such as `clock_graft12974:28`) read as instance pins and OpenSTA dropped 1,001 of them (STA-1652). Those clock nets' parasitics are incomplete in the flow's timing, and the sign-off figures of such a tree are suspect. The flow names them apart since commit `2a3e014`, and on run R20's extracted route no node was dropped. On R20's tree the project's clock report puts the `core_clk` port registers 0.830 ns apart at ss (R18 0.195 ns): three flops behind the RS decoder's clock gate count among them, one of which now ends scan chain 6. Run R31's tree puts them 0.187 ns apart and every `core_clk` register within 0.305 ns at ss, at its own stage on placement parasitics, but its global route overflows.
- Wire demand. The cells cover about a quarter of the free core, but the route lays 13.5 m of wire, 42% of it driven by the RS decoder, and a global route with larger reserves on met1 and met2 overflowed 24,272 edges (run R15). Routability and timing both point at the RS decoder's size.
- Size. The design is about twice the planned 36,000 cells, mostly in the RS decoder's 64-lane arrays, though it passes the size check.
- The repair stage takes about 40 minutes on one thread, most of a CI run, because each repaired net starts a delay update from the roots (run R7).
- Mutant survivors (run R9). Seven survive: three cannot be seen at the ports, and four only cost cycles, far inside every stated limit.
- At a 6:1 clock ratio the FIFO handshake can give one spurious abort during reconnection (9 of 40 seeds, no data lost). It cannot occur at 20 ns and 12 ns by a timing estimate, which is not proven.
- `later_stage_cycles` and `stage1_cycles` are measured from the ports, as a mean per stage and an upper bound, because stage ends cannot be seen there.
- The reset simulation covers the RTL only, and the scan shift simulation is two-state, without delays.
- LVS finds 299 shorted net groups, the route's shorts, some of them on the supplies (run R15), 65 shorts and 704 touching shapes at the edge of a 1 KB syndrome-store SRAM on R22's ECO route, and 65 shorts (one joining both supplies to a signal net) and 4,558 touching shapes at SRAM edges on R24's.
- DRC: the kit's KLayout deck found 1,152 markers in eight rules on met1 to met3, at the route's open violations (m1.2 828, m2.2 221 and six others), in 1 hour 48 minutes on one thread (run R15), and 228 in nine rules on R22's ECO route (m1.2 133, m2.2 60, m1.7 7, m2.7 7, ct.2 5, m2.1 5, m3.2 5, m1.1 4, m4.2 2), in 2 hours. DRC was not run on R24's GDS.
- Run R22, the first full sign-off on an ECO route (commit `4b2c588`), ended SIGNOFF FAIL: setup -3.119 ns at ss, 3,949 antenna nets, 1,004 router violations, LVS shorts and DRC markers; it wrote `runs/signoff.csv`. The ECO's own extraction reads -2.495 ns against an estimate of about -0.6 ns: the repairs timed the nets they made or changed with no wire, because the estimator had no parasitics source after the SPEF was read (run R24). The stage now estimates those nets, and fails if the repairs leave more drivers without parasitics; whether a clean ECO route then meets setup is not yet known.
- Run R23 (commit `c1984d4`) places diodes on the guides; its bounded route leaves 7,471 violations and 1,717 antenna nets, and has not yet been through the ECO stage and sign-off.
- Revision B.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `shrew_gcd` |
| `tb/` | self-checking top-level testbench, and the input FIFO's unit testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | test vectors written by the model (generated, not edited by hand), and the FIFO test's make file |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, shared `common.sdc`) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | SRAM view copies, the floorplan check, the reset-domain check, the placed timing reports, the clock tree report, the scan shift simulation, the placement map, the router violation map and the layout picture |
| `formal/` | proof of the parser's start handshake |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan (specification), interface, design review, integration notes |
| `runs/` | table of runs and their records |

## Tools

The project needs the `signoff` command installed on the machine, OpenROAD-flow-scripts in `$FLOW_HOME` with the sky130hd platform and the sky130A PDK in `$PDK_ROOT` (with `sky130_sram_macros`), OpenROAD, Yosys with `read_slang`, SymbiYosys (`sby`), Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, then side by side the function checks (lock, design record, testbench, mutants and coverage through `signoff`, the FIFO unit test, the handshake proof and the four-state reset simulation) and the flow through placement with the reset-domain check, the floorplan check, the placed timing reports and `signoff run --early` |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` |
| `make bench` | `signoff run signoff/shrew_gcd.toml --only lock,design,bench,mutants,coverage` |
| `make fifo-test` | the input FIFO's reset handshake test, at four clock ratios |
| `make place` | synthesis, scan, floorplan, power grid, global placement, and repair with legalization into `build/flow/` |
| `make cts` | clock trees for both clocks, built by the stage from a trunk, a hub with the clock gates' roots, mids and leaves, with the SRAM clock pins at the registers' depth and every mid tuned with delay cells to the latest at ss, then setup and hold repair at ss and ff, into `build/flow/5_cts.odb` (`CTS_SKIP_REPAIR=1` leaves the repair out, for trials of the tree) |
| `make clock-report` | insertion delay and skew of every clock branch at both corners, and each SRAM clock pin |
| `make clock-slew` | slew at every register and SRAM clock pin at tt, in a session with only tt loaded; fails over 150 ps (`CLOCK_SLEW_LIMIT`) |
| `make route` | global routing, which fails on any overflow except up to 100 edges on gcells cut by an SRAM's pin edge, repair of slew, setup and hold on its parasitics and a fresh global route, then detailed routing on 12 threads, stopped after six passes |
| `make eco` | extraction of that route in a session of its own, with the sign-off's rules for each corner; repair of slew, capacitance, setup and hold at ss and ff on those parasitics, with the nets that the repairs touch estimated from their Steiner trees (the stage fails if the repairs leave more drivers without parasitics), an incremental global route with one congestion iteration for the changed nets, and a second routing pass that carries the route on, stopped after twelve passes, into `build/flow/5_2_eco.odb` |
| `make routed-paths` | the worst setup paths of the bounded route (or of `ROUTED_DB` with `ROUTED_SPEF_PREFIX`) on its extraction at each corner, and where the cells along the worst one stand |
| `make unit-placement` | where one unit's cells stand (`UNIT_PREFIX`, a literal instance-name prefix) against the cells it shares nets of up to 16 pins with, on the placed database or `UNIT_DB` |
| `make eco-probe` | the ECO stage's parasitics probe on the flow's small gcd design: after its routed SPEF, a repair with no parasitics source must leave new nets without parasitics and fail, and with the placement source, as the ECO stage sets it, must not; it also prints the total extracted capacitance with the platform's rules and with sky130A's nominal, maximum and minimum ones |
| `make antenna` | diodes, by `repair_antennas -allow_congestion` in one iteration, at most two rounds, each routed again, only if the ECO stage's route has no violations; otherwise the antenna count stays as it is, into `build/flow/5_3_antenna.odb` |
| `make final` | filler and decap, the final database, DEF, netlist and a SPEF for each corner (maximum RC rules at ss, minimum at ff, as the sign-off extracts), and the GDS with the cell and SRAM layouts, which fails if a signal via layer is empty |
| `make views` | the hand-off views in `build/handoff/`: abstract LEF, a Liberty timing model for ss and for ff (each written in a session of its own), netlist, a SPEF for each corner and GDS |
| `make signoff` | `final` and `views`, the floorplan check, the clock tree report, the reset and scan shift simulations, then the full `signoff run` |
| `make check-resets` | every register is reset only from its own domain's reset pin (synthesized netlist) |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make timing-report` | setup slack by unit, SRAM read paths and SRAM output loads on the placed design |
| `make corner-report` | worst setup and hold slack of both modes at the three corners on the placed design |
| `make formal` | the parser's start handshake, proved with sby, and the same proof on a broken parser, which must fail |
| `make picture` | the placement map `doc/layout.png` |
| `make layout-picture` | the routed layout `doc/layout-routed.png`, drawn from the GDS |
| `make reset-sim` | four-state Icarus simulation of the RTL from reset, with idle inputs and the host's ready inputs at 0 and then at 1, in which `in_ready`, `out_valid`, `out_last`, `stat_valid` and `scan_out` must be known at every clock edge after the release. It also runs a copy of the output port whose `out_valid` has no reset, which must fail |
| `make scan-sim` | scan shift at 20 MHz through every chain of the final netlist (or of another database, `SCAN_DB=path`) in Verilator, with cell models written from Liberty. The chains are traced from the netlist, and each `scan_out` must repeat the shifted-in stream after exactly its chain's length |
| `make scan-sim-broken` | the same shift on a netlist copy in which one scan flop has its scan enable tied low, which must fail |
