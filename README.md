# Shrew-GCD

Shrew-GCD is the hard-decision decoder of a generalized concatenated BCH/Reed-Solomon code for 2 KB flash sectors, for sky130hd at 83.3 MHz. A sector is 128 rows of 152 bits. Every row is a shortened binary BCH word over GF(2^8), corrected at t = 2 while the sector streams in, and three Reed-Solomon outer codes on the rows' higher syndromes let failed rows be decoded again at t = 3, 4 and 5. The block takes one 32-bit word per `ch_clk` cycle (50 MHz) from the channel data path and hands the corrected payload and a status word to the host DMA on `core_clk` (83.3 MHz). It holds six 512 x 32 sector-buffer SRAMs and two 1024 x 8 syndrome-store SRAMs.

![Placement map](doc/layout.png)

Placement map of run R13, drawn by `scripts/placement_map.py` through `make picture`: cell area in 10 um bins, coloured by the unit that holds most of it (RS solver red, RS search orange, RS fold magenta, stage sequencer green, row engine blue, output port cyan, bank switch yellow, the rest grey), with the SRAMs in white. The six sector-buffer banks stand in a north and a south row and the two syndrome stores in the central band, with a free ring and channel round the stores. The keep-out is the empty square at the northwest corner.

## Status

This is revision A after its first full pass to GDS: the specification, reference model, full RTL, testbench, constraints and the flow from synthesis through placement, clock trees, global and detailed routing, a timing ECO on the routed design, diodes, filler, the GDS and the hand-off views, with `make signoff` run on the first pass's result. The RTL is frozen. The first detailed route was stopped with 4,276 violations left, the routed timing missed by 2.39 ns, and the sign-off run ended in SIGNOFF FAIL with 1,152 DRC markers among its misses, so nothing is signed off. A timing ECO on the routed parasitics and a second routing pass then took that route to 47 violations (run R16), but some changed nets detoured and its own extraction gave -20.9 ns. Run R18 rebuilt the design from synthesis with a new clock tree: register skew at ss fell from 1.057 to 0.687 ns at the clock-tree stage, setup on the global route from -0.791 to -0.383 ns, and on the extracted bounded route from -1.955 to -1.658 ns. Its ECO stage repaired that to an estimated -0.357 ns, and its second routing pass, run again in full from the same databases with the same counts, ended with 45 violations. Its own extraction then read -24.717 ns at ss: the ECO's incremental global route laid 122 changed nets at more than three times their half-perimeter (443.6 mm of wire for 69.0 mm), and the detailed route followed, which also explains R16's -20.9 ns. R18 was therefore not taken to diodes, GDS or sign-off. Run R20 then started from synthesis with the flow of commit `2a3e014`: arrays mapped to flops and the RS solver's state kept binary for the rtl check (run R19), the clock-tree stage's nets named apart from their buffers, and the revision-A outline held. Its global route overflowed only on SRAM pin edges (75) with setup -1.059 ns at ss, and its bounded detailed route left 8,023 violations, 4,386 of them in one spot of the RS decoder's fold unit. The flow's extraction of that route reads -1.884 ns at ss with hold met at both corners, and finds every SPEF node of the clock nets. R20 has not yet reached its ECO stage. Testbench and coverage figures come from commit `d47a614` (run R14), the first GDS and sign-off figures from commit `5cc35c6` (run R15), the first ECO's from the stages of commit `3a94202` (run R16), placement figures from commit `720af2e` (run R13, repeated exactly by R18), the new tree, routing and second ECO figures from commit `eac7f9a` (run R18), and the figures of the flow with registers as the RTL declares them from commit `2a3e014` (run R20), all recorded in `runs/`.

![Routed layout](doc/layout-routed.png)

Routed layout of run R15, drawn from the GDS by `scripts/layout_picture.py` through `make layout-picture`: met2 red, met3 green, met4 blue, met5 straps dark grey, with the SRAMs' own metal inside their outlines. The keep-out is the empty square at the northwest corner.

| Target (requirements) | Measured | Run | Met |
|---|---|---|---|
| `core_clk` 83.3 MHz at ss, 1.60 V, 100 C, with OCV | routed and extracted, sign-off: worst setup slack -2.386 ns at ss (1,055 endpoints, TNS -542 ns). With the new tree, on the flow's own extraction of the bounded route: -1.658 ns (TNS -279 ns), repaired by the ECO stage to an estimated -0.357 ns before its second routing pass. Placed +0.03 ns, -0.061 ns after the clock trees, -0.383 ns on the routing stage's global route | R15, R18 | no |
| placed worst slack within 5% of the period (-0.6 ns) | +0.03 ns. RS solver +0.03, flip syndrome +0.05, correction writer +0.07, output port +0.09, every other unit higher | R13 | yes |
| engine loop positive after placement (DR-12) | iBM solver +0.27 ns | R13 | yes, placed |
| `ch_clk` 50 MHz | worst setup slack +8.81 ns after placement | R13 | yes, placed |
| SRAM read paths and output loads (DR-13) | placed: read capture +1.34 ns or more, largest output load 25.2 fF of 27.6 fF. Routed: three SRAM outputs drive up to 70.6 fF | R13, R15 | placed yes, routed no |
| setup and hold in both modes at every corner | routed, sign-off: setup -2.386 ns at ss (func and shift), hold -0.052 ns at tt and -0.042 ns at ff on three and two endpoints, every other mode and corner met | R15 | no |
| slew, capacitance and clocks | routed, sign-off: 9,539 pins over the slew limit and 1,081 over capacitance at ss; port register skew 0.548 ns on `core_clk` and 1.598 ns on `ch_clk`; clock slew 696 ps at tt on 12 FIFO flops (R15). New tree at its own stage: register skew 0.687 ns at ss, port registers 0.195 ns (`core_clk`) and 0.265 ns (`ch_clk`) apart; on the bounded route 6,329 slew and 796 capacitance violators before the ECO stage's repair (R18) | R15, R18 | no |
| full scan with clock gates on the row engines and the RS decoder | 8 chains, 13,632 scan flops (641 on `ch_clk`, 1,855 or 1,856 on each `core_clk` chain), none ending on a synchronizer's first stage. Scan shift simulation through every chain of the final netlist: 7,810 bits a chain, no mismatch | R13, R15 | yes |
| outline 1.5:1, starting utilization 42% | 3,329.48 x 2,219.52 um (7.390 mm2), 41.91% (R13); held since freeze, 41.97% on R20's netlist | R13, R20 | yes |
| keep-out, one eighth of the height at the northwest corner | 277.4 um square, empty | R13 | yes |
| pin edges | every pin on its edge, none in the east 3% on north and south | R13 | yes |
| signals on met1 to met4, grid on met4 and met5 | every signal on met1 to met4. The bounded detailed route leaves 4,276 (R15) and 4,319 (R18) violations, mostly met1 shorts and spacing; the ECO stage's second pass took R15's route to 47. 3,821 nets break the antenna ratio on R18's bounded route, with no diodes yet | R15, R16, R18 | no |
| static IR drop 3% per rail | 0.61% on `vccd1` (11.0 mV), 0.58% on `vssd1` (10.4 mV) | R15 | yes |
| one input word per `ch_clk` cycle | `in_words_per_cycle` 1.0 | bench | yes |
| stage 1 within 960 cycles (1,920 with one engine) | 664, an upper bound from the ports | bench | yes |
| later stage with up to 48 failed rows within 500 cycles (1,000 with one engine) | 665 | R6 | scaled limit yes, locked limit no |
| cut-through start within 12 cycles | 10 | bench | yes |
| about 36,000 cells (size check: at most 108,000 without buffers) | 75,245 after synthesis in the flow (75,370 before arrays were mapped to flops) | R20, R12 | size check yes, plan no |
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

Open:
- Routing. The bounded route leaves about 4,300 violations (4,319 in run R18). The ECO stage's second pass took R15's route to 47 (run R16) and R18's to 45, but its incremental global route detours changed nets by millimetres (122 nets, up to 10.7 mm for 0.9 mm of half-perimeter in R18), which costs over 20 ns of setup; that is to be fixed before an ECO route can be signed off. Run R20's bounded route left 8,023 (5,587 shorts, 2,376 metal spacing, 60 others), 4,386 of them in three 200 um bins over the RS fold unit, which the global route did not flag; spreading the fold's cells is the next thing to judge at placement and global route. The diode stage has not completed on any route, and no GDS has been written from an ECO's route.
- Antennas. 3,847 nets break the ratio after R16's ECO stage, 3,821 on R18's bounded route, 3,862 after R18's ECO stage and 3,926 on R20's bounded route.
- Timing after routing: sign-off measured -2.386 ns setup at ss and hold misses of 0.052 ns at tt and 0.042 ns at ff on R15. On R18's extracted bounded route the flow reads -1.658 ns, mostly from slow edges on long routed nets (a launch flop drives 112 fF with 1.56 ns of slew on the worst path) and about 0.8 ns of skew between two tree branches; the ECO stage repaired it to an estimated -0.357 ns. After the ECO's second routing pass R18 reads -24.717 ns at ss, from the detours of its incremental global route; the stage's wire-length report, which lists each changed net's global and detailed length, shows them (run R18).
- Clock tree. The rebuilt tree gives 0.687 ns of register skew at ss at its own stage (run R18), against 1.057 ns for R15's, but routed branches still differ by about 0.8 ns on the worst path. The tree's `insert_buffer` calls give each new net its buffer's name, so the SPEF's nodes on those nets (such as `clock_graft12974:28`) read as instance pins and OpenSTA dropped 1,001 of them (STA-1652). Those clock nets' parasitics are incomplete in the flow's timing, and the sign-off figures of such a tree are suspect. The flow names them apart since commit `2a3e014`, and on run R20's extracted route no node was dropped. On R20's tree the project's clock report puts the `core_clk` port registers 0.830 ns apart at ss (R18 0.195 ns): three flops behind the RS decoder's clock gate count among them, one of which now ends scan chain 6.
- Wire demand. The cells cover about a quarter of the free core, but the route lays 13.5 m of wire, 42% of it driven by the RS decoder, and a global route with larger reserves on met1 and met2 overflowed 24,272 edges (run R15). Routability and timing both point at the RS decoder's size.
- Size. The design is about twice the planned 36,000 cells, mostly in the RS decoder's 64-lane arrays, though it passes the size check.
- The repair stage takes about 40 minutes on one thread, most of a CI run, because each repaired net starts a delay update from the roots (run R7).
- Mutant survivors (run R9). Seven survive: three cannot be seen at the ports, and four only cost cycles, far inside every stated limit.
- At a 6:1 clock ratio the FIFO handshake can give one spurious abort during reconnection (9 of 40 seeds, no data lost). It cannot occur at 20 ns and 12 ns by a timing estimate, which is not proven.
- `later_stage_cycles` and `stage1_cycles` are measured from the ports, as a mean per stage and an upper bound, because stage ends cannot be seen there.
- The reset simulation covers the RTL only, and the scan shift simulation is two-state, without delays.
- LVS finds 299 shorted net groups, the route's shorts, some of them on the supplies (run R15).
- The rtl check did not prove 5,655 of 13,515 registers equal to the RTL (run R15). Yosys's memory passes fold small arrays into wide words under other names, and the RS solver's state is recoded one-hot. A synthesis that maps arrays to flops first and keeps that state's encoding passed the check on its synthesized netlist (run R19), and is in the flow since commit `2a3e014`. Run R20 has not yet reached a final layout for the check to judge.
- DRC: the kit's KLayout deck found 1,152 markers in eight rules on met1 to met3, at the route's open violations (m1.2 828, m2.2 221 and six others), in 1 hour 48 minutes on one thread (run R15).
- `runs/signoff.csv` does not exist yet, so the record check reports an error. It is written by a run with `--record` once the route is clean.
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
| `make cts` | clock trees for both clocks with the SRAM clock pins on the register tree's leaves, far loads and clock feeds given repeaters, gated branches balanced against the free tree, then setup and hold repair at ss and ff, into `build/flow/5_cts.odb` |
| `make clock-report` | insertion delay and skew of every clock branch at both corners, and each SRAM clock pin |
| `make route` | global routing, which fails on any overflow except up to 100 edges on gcells cut by an SRAM's pin edge, repair of slew, setup and hold on its parasitics and a fresh global route, then detailed routing on 12 threads, stopped after six passes |
| `make eco` | extraction of that route in a session of its own, repair of slew, capacitance, setup and hold at ss and ff on those parasitics, and a second routing pass of 21 passes that carries the route on, into `build/flow/5_2_eco.odb` |
| `make antenna` | diodes by `repair_antennas -allow_congestion`, at most two rounds, each routed again, into `build/flow/5_3_antenna.odb` |
| `make final` | filler and decap, the final database, DEF, netlist and SPEF, and the GDS with the cell and SRAM layouts, which fails if a signal via layer is empty |
| `make views` | the hand-off views in `build/handoff/`: abstract LEF, a Liberty timing model for ss and for ff (each written in a session of its own), netlist, SPEF and GDS |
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
