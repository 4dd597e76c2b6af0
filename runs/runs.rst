Runs
====

One line per run that decided something. Timing is at ss_100C_1v60 with the functional SDC, 5% derates and placement parasitics unless global-route parasitics are named, and hold is with ideal clocks unless a clock tree is named. Area is the standard-cell area of the scan-inserted netlist unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - before 5a8a236
     - synthesis
     - 125,182
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.94 mm2 of cells (synthesis)
     - first synthesis
   * - R2
     - 39d74f5
     - testbench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - netlist-level runs
   * - R3
     - 39d74f5
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cut-through start
   * - R4
     - 39d74f5, sequencer one edit older
     - global placement
     - 107,383
     - -9.20
     - -13,926
     - +0.42
     - congestion 1.26 (placer estimate)
     - not routed
     - 0.845 mm2 of cells, 3,297 x 2,198 um die
     - trial placement
   * - R5
     - 4ab822c
     - testbench, mutants, unit timing without wires
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RS decoder registers
   * - R6
     - 89a2e9b, 19d11c1
     - testbench, mutants, unit timing without the block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - outer checks, resets and units
   * - R7
     - 19d11c1
     - synthesis and global placement (repair not finished)
     - 114,803 (area script), 75,174 (speed script)
     - n/a
     - n/a
     - n/a
     - congestion 1.29 (placer estimate)
     - n/a
     - n/a
     - mapping script and repair runtime
   * - R8
     - fdfb932
     - placement with repair and legalization
     - 75,174 synthesized, 86,436 placed with taps and buffers
     - -2.57
     - -158.7
     - +0.60
     - congestion 1.29 (placer estimate)
     - not routed
     - 0.902 mm2 of cells, 3,329.5 x 2,219.5 um die
     - placement of the reworked RTL
   * - R9
     - 1163293, 7882885
     - placement (repeat of R8), trial placement of the RTL fixes, setup repair tests
     - 75,174 and 81,678 synthesized
     - -2.57 and -2.31 before setup repair, -0.14 and +0.10 after
     - -158.7 and -154.6 before setup repair
     - +0.60
     - congestion 1.29 and 1.31 (placer estimate)
     - not routed
     - 0.926 mm2 of cells (trial), 3,341.4 x 2,227.7 um die
     - RTL timing fixes
   * - R10
     - 0ea07a7
     - placement with setup repair
     - 81,678 synthesized, 94,681 placed with taps and buffers
     - +0.10
     - 0.00
     - +0.60 (ss), +0.12 (ff), ideal clocks
     - congestion 1.31 (placer estimate)
     - not routed
     - 0.926 mm2 of cells, 3,341.4 x 2,227.7 um die
     - placement with setup repair
   * - R11
     - 1163293 placed, 74d9aff stages
     - clock trees, global routing (overflow)
     - 75,174 synthesized
     - -0.006 after the clock trees
     - -0.01
     - +0.050 (ff), +0.233 (ss)
     - 64,772 edges after 30 iterations (11,182 with the smallest reserve)
     - not detail-routed
     - 3,343,039 um2 design area after the trees
     - clock trees and global routing trials
   * - R12
     - 99fa601
     - placement with setup repair, clock trees, global routing (overflow)
     - 75,370 synthesized
     - -0.10 placed, -0.013 after the clock trees
     - -0.10 placed, -0.02 after the clock trees
     - +0.197 (ss), +0.050 (ff) after the clock trees
     - 30,471 edges after 30 iterations with the smallest reserve
     - not detail-routed
     - 0.903 mm2 of cells, 3,329.5 x 2,219.5 um die
     - placement of the trial netlist
   * - R13
     - 720af2e and its routing stage
     - placement, clock trees, global routing, first detailed route (not converged)
     - 75,370 synthesized, 90,249 after the trees with taps and buffers
     - +0.03 placed, -0.104 after the clock trees, -1.650 on global-route parasitics before the routing stage's repair, -0.791 after it
     - 0.00 placed, -0.13 after the clock trees, -96.0 and -5.68 on global-route parasitics before and after repair
     - +0.181 (ss), +0.050 (ff) after the clock trees
     - 91 edges, all on gcells cut by an SRAM pin edge
     - 199,610, 121,210 and 113,390 router violations after the first three of the detailed router's iterations
     - 0.903 mm2 of cells, 3,329.5 x 2,219.5 um die
     - room round the syndrome stores
   * - R14
     - d47a614
     - scan shift, reset and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan shift, reset and coverage
   * - R15
     - 5cc35c6
     - detailed route (stopped after six passes), filler, final database, GDS, hand-off views, make signoff
     - 75,370 synthesized, 92,702 after the routing stage (taps and filler aside)
     - -2.386 routed and extracted (sign-off, ss)
     - -542 (sign-off, ss, 1,055 endpoints)
     - -0.052 (tt), -0.042 (ff), sign-off
     - 88 edges at global route, all on gcells cut by an SRAM pin edge
     - 4,276 router violations (2,679 shorts, 1,568 metal spacing, 29 others), 3,809 antenna nets
     - 1.20 mm2 of cells, 3,329.48 x 2,219.52 um die
     - first routed pass to GDS
   * - R16
     - 3a94202
     - timing ECO on the routed parasitics and a second routing pass (21 passes) from R15's route; the diode round stopped with DRT-0352
     - 92,702 plus 934 added by the ECO
     - -20.902 (ECO stage's extraction, ss)
     - -3,827 (same)
     - -0.075 (ff, same)
     - 88 edges at global route (R15's)
     - 47 router violations (46 shorts, 1 spacing), 3,847 antenna nets
     - 1.20 mm2 of cells
     - timing ECO and second routing pass
   * - R17
     - e64de45
     - synthesis with kept registers, placement, new clock tree with repair, global route stopped on overflow
     - 75,486 synthesized
     - -0.013 after the clock tree (placement parasitics)
     - -0.02 after the clock tree
     - +0.050 (ff) after the clock tree
     - 213 edges, all on gcells cut by an SRAM pin edge (limit 100)
     - n/a
     - 0.903 mm2 of cells (placed, before the tree)
     - kept registers and a new clock tree
   * - R18
     - eac7f9a
     - synthesis to the bounded detailed route with the rebuilt tree, then the ECO stage's repairs and second routing pass, 45 violations left
     - 75,370 synthesized, 92,856 on the routed database, 992 added by the ECO
     - -1.658 bounded route, flow's extraction (ss); -0.357 ECO estimate; -24.717 after the ECO's route, from 122 detoured nets
     - -279 (same); -9.2 ECO estimate; -3,657 after the ECO's route
     - -0.229 (ss), -0.181 (ff), bounded route; +0.051 after the ECO's repair; +0.031 (ss), -0.073 (ff) after its route
     - 72, then 81 edges at global route, all on gcells cut by an SRAM pin edge
     - 4,319 router violations (2,710 shorts, 1,591 metal spacing, 18 others), 3,821 antenna nets; 45 and 3,862 after the ECO
     - 3,329.48 x 2,219.52 um die
     - rebuilt clock tree through routing
   * - R19
     - 804dee4
     - synthesis variants, each judged by the rtl check on its synthesized netlist
     - 75,245 synthesized (the passing variant)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,934,697 um2 synthesized with the SRAMs, +0.16%
     - register names for the rtl check
   * - R20
     - 2a3e014
     - synthesis with arrays mapped to flops and the RS solver's state kept binary, held outline, renamed clock nets; through the bounded detailed route and its extraction
     - 75,245 synthesized
     - -1.884 bounded route, flow's extraction (ss); -1.059 global route; -0.048 after the clock tree
     - -258.8 bounded route; -28.62 global route
     - +0.180 (ss), +0.010 (ff), bounded route
     - 78, then 75 edges at global route, all on gcells cut by an SRAM pin edge
     - 8,023 router violations (5,587 shorts, 2,376 metal spacing, 60 others), 4,386 of them in one spot of the RS fold unit; 3,926 antenna nets
     - 3,329.48 x 2,219.52 um die held, 41.97%
     - flow with registers as the RTL declares them
   * - R21
     - 8cdf466
     - ECO stage with infinite capacity in its incremental global route and diodes first, on R20's bounded route; routing pass stopped before its end
     - 75,245 synthesized, 21,061 diodes and 976 ECO cells added
     - -0.658 estimated by the ECO's repair (ss); -1.884 on the bounded route
     - -61.6 estimated
     - +0.054 estimated
     - changed nets: 2,353.3 mm of global wire for 1,620.7 mm of half-perimeter, 25 over three times their own (R18's databases: 0 of 2,594, against 295 before)
     - 31,649 router violations after 7 of 21 passes, not converging, stopped
     - 3,329.48 x 2,219.52 um die held
     - ECO stage's global route and diodes
   * - R22
     - 4b2c588
     - ECO route, GDS, full sign-off
     - n/a
     - -3.119
     - n/a
     - +0.017
     - n/a
     - router 1,004; KLayout markers listed in the record
     - die 7.390 mm2
     - first sign-off on an ECO route, runs/signoff.csv
   * - R23
     - c1984d4
     - bounded detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - router 7,471
     - n/a
     - diodes on the guides
   * - R24
     - 1c3735b
     - ECO route, final database and GDS
     - 1,234 added by the ECO
     - -4.075 (flow's extraction, sign-off's rules; -1.790 estimated after repair)
     - -393.1
     - +0.050 at ff
     - 78 (58 at SRAM pin edges)
     - router 2,596; 1,728 antenna nets
     - die 7.390 mm2
     - parasitics of the ECO's repaired nets, extraction rules by corner
   * - R25
     - a8d4921 with -timing_driven (side branch)
     - global route, stopped on overflow
     - n/a
     - +0.002 after the clock trees
     - 0.00
     - +0.052 at ff
     - 178 (150 at SRAM pin edges)
     - n/a
     - 3.30 mm2 design area after the clock trees
     - timing-driven global placement
   * - R26
     - dae8055, on R24's databases
     - global-route estimate against the bounded route's extraction
     - n/a
     - -4.553 estimated with ``flow/layer_rc.tcl`` (-1.784 with the platform's RC), -4.445 extracted
     - -555.1 estimated, -706.4 extracted
     - +0.028 at ff estimated, +0.040 extracted
     - n/a
     - n/a
     - n/a
     - parasitic estimates calibrated to the sign-off's extraction
   * - R27
     - 9c3b8c4
     - global route
     - n/a
     - -0.138 (global-route parasitics, after the stage's repairs)
     - -0.42
     - +0.050 at ff
     - 12 (2 at SRAM pin edges)
     - n/a
     - 3.25 mm2 design area after the clock trees
     - chains stitched on the full placement
   * - R28
     - 47aa184 with the global-route gate of run R28
     - global-route stage on R24's power grid
     - n/a
     - -1.942 (global-route parasitics; -0.253 after the clock trees)
     - -14.75
     - +0.008 at ff
     - 0 and 0 after the repairs (R24's and R25's clock trees legalized clear of the cut gcells: 0 and 0)
     - n/a
     - 3.39 mm2 design area after the clock trees
     - SRAM edges: obstructions over the pin stubs, no cells in the gcells that a north or east edge cuts
   * - R29
     - 26ee614 on R24's global placement
     - repair and legalization, global-route probe without clock trees
     - 88 tie cells, 318 pin drivers and 188 inverters added
     - -0.28
     - -1.36
     - n/a
     - 83 in the probe, all within 20 um of a macro (R24's placement 57)
     - n/a
     - 3.34 mm2 design area after repair
     - SRAM drivers, capture registers and ties at the pins
   * - R30
     - ba05631
     - repair and legalization, revision B
     - 13,198 buffers from repair_design
     - -0.28
     - -0.28
     - +0.69
     - n/a
     - n/a
     - die 7.167 mm2
     - revision B's floorplan
   * - R31
     - c6910cd
     - global route, stopped on overflow
     - n/a
     - -0.090 after the clock trees
     - -0.09
     - +0.070 at ff
     - 240 (64 at SRAM pin edges)
     - n/a
     - 3.37 mm2 design area after the clock trees
     - clock tree built from the floorplan
   * - R32
     - 50a16a8
     - global route, stopped on overflow
     - n/a
     - +0.028 after the clock trees
     - 0.00
     - +0.050 at ff
     - 36
     - n/a
     - 3.26 mm2 design area after the clock trees
     - placement fix and calibrated RC
   * - R33
     - 0dc186e, global-route stage of 9c563d7
     - global route; detailed route stopped after four passes (15,764 violations)
     - n/a
     - -0.170 (global-route parasitics)
     - -0.55
     - +0.045 at ff
     - 0
     - n/a
     - 3.28 mm2 design area after the clock trees
     - SRAM edges and pin cells in the flow
   * - R34
     - 0dc186e with the clock-tree stage of c6910cd
     - global route
     - n/a
     - -0.126 (global-route parasitics)
     - -1.07
     - +0.053 at ff
     - 0
     - n/a
     - n/a
     - clock tree from the floorplan on the new placement
   * - R35
     - R33 with a 20% slew and capacitance margin
     - global route
     - n/a
     - -1.047 (global-route parasitics)
     - -1.63
     - +0.051 at ff
     - 0
     - n/a
     - n/a
     - repair margins at global route
   * - R36
     - c631fde
     - detailed route, 0 router violations and 103 antenna nets
     - n/a
     - -0.118 (global-route parasitics)
     - -0.33
     - +0.059 at ff
     - 0
     - n/a
     - n/a
     - the closure flow to global route
   * - R37
     - R36's route with the ECO stage of 2ea6ace
     - final layout and sign-off without drc; 0 router violations, 26 antenna nets
     - n/a
     - -0.004 (sign-off), +0.025 (flow's extraction)
     - -0.004
     - +0.051 at ff
     - 0
     - not run
     - n/a
     - the ECO and antenna stages on a converged route
   * - R38
     - c01fa0e, revision B
     - global route; detailed route stopped after eight passes (1,701 violations)
     - n/a
     - -0.053 (global-route parasitics)
     - -0.08
     - +0.044 at ff
     - 0
     - n/a
     - n/a
     - the ECO and antenna stages on a converged route
   * - R39
     - fadd88f, from cd4b54c on for the antenna stage, clean clone
     - revision A through the ECO stage and later (see record); revision B's detailed route stopped after one pass
     - n/a
     - +0.042 (flow's extraction of the ECO route)
     - 0.00
     - +0.051 at ff
     - 0
     - n/a
     - n/a
     - both revisions rebuilt from a clean clone
   * - R40
     - 8914e5c, from 56ae3f4 on for the ECO stage (RTL of 140f6a8), clean clone
     - revision A to sign-off: SIGNOFF FAIL with 24 checks passed, rtl failed, 2 slew pins and 6 antenna nets open
     - 75,670 (synthesis)
     - +0.070 (sign-off)
     - 0.00
     - +0.050 at ff
     - 0
     - 0 markers
     - 1,086,400 um2 of cells (sign-off)
     - the mended stage sequencer with the SRAM budget in the constraints; writes runs/signoff.csv
   * - R41
     - c4dbd99 (RTL of 5c8ec4b), sign-off at de03482, clean clone
     - revision A to sign-off: 25 checks passed, rtl and antenna met, 2 nets over their capacitance limit (one also over its slew limit) open
     - 75,664 (synthesis)
     - +0.130 (sign-off)
     - 0.00
     - +0.051 at ff
     - 0
     - 0 markers
     - 1,082,400 um2 of cells (sign-off)
     - the folded row without its own register, the SRAM pin inverters held beside their pins, the diode stage's held rounds; writes runs/signoff.csv; record runs/r41-rtl-pins-diodes.rst
   * - R42
     - c4dbd99, revision B, in R41's clone
     - global route; detailed route stopped after one pass (106,711 violations)
     - n/a
     - -0.049 (global-route parasitics)
     - -0.11
     - +0.054 at ff
     - 0
     - n/a
     - n/a
     - revision B on the current netlist; record in runs/r41-rtl-pins-diodes.rst
   * - R43
     - 3dbd107 to the detailed route, 5539fb3 from the ECO stage on, empty build folder
     - both revisions to the final layout and keyed sign-off runs: B 22 checks passed, antenna failed (3 nets); A electrical and slack passed, antenna failed (2 nets)
     - 75,664 (synthesis)
     - +0.119 (B), +0.141 (A) (sign-off)
     - 0.00
     - +0.051 at ss (B), +0.056 at ff (A)
     - 0
     - 0 markers (B)
     - 1,083,900 um2 of cells (B, sign-off)
     - the ECO stages' incremental route with the router's default congestion iterations, make signoff past a failed layout, the limits stage in a full flow; record runs/r43-incremental-route.rst

History
-------

The README gives run R41's figures for revision A and run R43's for revision B. The earlier figures of each item follow here by topic, oldest first, and each run's record has the detail.

Sign-off runs
~~~~~~~~~~~~~

- R15 (commit ``5cc35c6``), the first pass to GDS, ended in SIGNOFF FAIL with the route's open violations, a setup miss of 2.386 ns and 1,152 DRC markers among its misses. It passed lock, size, design, structure, bench, equiv, coverage, grid, gatesim (the final netlist too), placement, macros, parasitics, power, mutants, corners, exceptions, constrained, sdc and ir, and crossings passed once its five crossings were listed. The scan shift through every chain of its final netlist gave 7,810 bits a chain and no mismatch.
- R22 (commit ``4b2c588``), the first sign-off on an ECO route, ended in SIGNOFF FAIL with 19 checks passed, 1,004 router violations, 3,949 antenna nets, a setup miss of 3.119 ns and 228 DRC markers. It wrote ``runs/signoff.csv``, which later runs are compared with.
- R24 (flow of commit ``1c3735b``, sign-off recorded at ``aeca800``) ran every check but drc and ended in SIGNOFF FAIL with a setup miss of 4.085 ns, 2,596 router violations and 1,728 antenna nets. Its rtl check failed only on its own pending row, which that check no longer needed, and the row was removed. Its goals check failed on the later stage's 665 cycles against the two-engine limit of 500 that the limits then held. Since commit ``c989fb1`` the limits set the one-engine goals of 1,920 and 1,000 cycles, and that pending row is gone.

Setup and hold
~~~~~~~~~~~~~~

- R13: placed worst slack +0.03 ns (RS solver +0.03, flip syndrome +0.05, correction writer +0.07, output port +0.09, every other unit higher), the iBM solver's engine loop +0.27 ns, ``ch_clk`` +8.81 ns after placement. R18 repeated these placement figures exactly.
- R15, sign-off on the routed and extracted design: setup -2.386 ns at ss in func and shift (1,055 endpoints, TNS -542 ns), hold -0.052 ns at tt and -0.042 ns at ff on three and two endpoints. The worst paths lost 0.5 to 1.25 ns to clock skew.
- R18, with the rebuilt tree: -0.061 ns after the clock trees and -0.383 ns on the routing stage's global route. The flow's own extraction of the bounded route read -1.658 ns at ss (TNS -279 ns) and hold -0.229 ns at ss and -0.181 ns at ff, from slow edges on long routed nets and about 0.8 ns of skew between tree branches on the worst path. The ECO stage repaired it to an estimated -0.357 ns and +0.051 ns of hold, but after its second routing pass its extraction read -24.717 ns at ss (TNS -3,657 ns), from the detours of its incremental global route. R16's ECO on R15's route had read -20.902 ns for the same reason.
- R20, with registers as the RTL declares them: -1.884 ns on the bounded route (TNS -258.8 ns), hold +0.180 ns at ss and +0.010 ns at ff. Its worst path on the global route, in the RS solver, ended on a scan flop with an enable (``sedfxtp_1``, 0.96 ns of setup time at ss).
- R21: the ECO stage repaired R20's route to an estimated -0.658 ns (TNS -61.6 ns, 183 endpoints, worst at ``u_bank_switch/read_capture[1][12]`` and in the RS solver) and +0.054 ns of hold before its routing pass.
- R22, sign-off on the ECO route: setup -3.119 ns at ss (727 endpoints, worst ``u_rs_decoder.u_solver/g_state[62].psi_below[3]``), hold +0.017 ns. The ECO's own extraction read -2.495 ns (TNS -189.3 ns) against an estimate of about -0.6 ns, because after ``read_spef`` its repairs timed the nets they made or changed with no wire (found in run R24). Part of the gap to sign-off was the extraction rules, since the flow then extracted both corners with the platform's own rules.
- R24: with the ECO's parasitics source and the sign-off's rules, the bounded route read -4.445 ns at ss, the repairs estimated -1.790 ns, and the ECO route read -4.075 ns on the flow's extraction, within 10 ps of the sign-off's -4.085 ns.
- R25, on a side branch: timing-driven global placement gained about 0.45 ns at the clock trees and 2.7% of area, but its global route overflowed 178 edges, 150 of them at SRAM pin edges, past the stage's gate, so it is not in the flow.

Routing and antennas
~~~~~~~~~~~~~~~~~~~~

- R15: the bounded detailed route left 4,276 violations, which the sign-off counted as 4,073 rule markers and 902 shorts between nets, and 3,809 nets over the antenna ratio. The route laid 13.5 m of wire, 42% of it driven by the RS decoder, and a global route with larger reserves on met1 and met2 overflowed 24,272 edges.
- R16 and R18: the ECO stage's second routing pass took R15's route to 47 violations and R18's (4,319: 2,099 met1 shorts, 1,205 met1 spacing, 553 met2 shorts, 351 met2 spacing, 111 others) to 45. Its incremental global route laid 122 of R18's changed nets at over three times their half-perimeter, up to 10.7 mm. Antenna nets: 3,847 after R16's ECO, 3,821 on R18's bounded route and 3,862 after its ECO. On R18's ECO route ``repair_antennas`` with a ratio margin of 0 gave the 3,862 violating nets 11,320 diodes, against 21,625 diodes on 5,830 nets with a margin of 30.
- R20: the bounded route left 8,023 violations (5,587 shorts, 2,376 metal spacing, 60 others), 4,386 of them over the RS fold unit, which the global route did not flag, and 3,926 antenna nets, with 3,653 of the 5,418 violated layers on met3.
- R21: the detours came from the capacity that the global router leaves beside the first pass's wires. With infinite capacity no changed net detoured (0 of 2,594 on R18's databases, against 295), though they were laid on met1 and met2. With 21,061 diodes placed first (ratio margin 30), the routing pass on R20's route went from 283,475 violations to 31,649 in seven passes, against R18's 7,517 after four, and was stopped as not converging.
- R22: one congestion iteration in the incremental global route and twelve routing passes took R20's route to 1,004 violations with no detours, and 3,949 antenna nets.
- R23: 12,223 diodes on R20's guides in the global-route stage, and a bounded route with 7,471 violations and 1,717 antenna nets.
- R24: one site of placement padding on each side of the RS fold unit's cells had no effect, because this OpenROAD's ``global_placement`` takes padding only for all cells.

Slew, capacitance and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- R13, placed: SRAM read capture +1.34 ns or more, largest SRAM output load 25.2 fF of 27.6 fF.
- R15, sign-off: 9,539 pins over the slew limit at ss (worst 5.09 ns in the iBM solver) and 1,081 over capacitance (worst 803 fF), three SRAM outputs driving up to 70.6 fF against 27.56 fF, port register skew 0.548 ns on ``core_clk`` (``u_bank_switch/bank_write[0]``, limit 0.5 ns) and 1.598 ns on ``ch_clk`` (the channel reset synchronizer's output flop, limit 0.6 ns), and 696 ps of clock slew at tt on 12 input FIFO flops against 150 ps.
- R18, the rebuilt tree of commit ``e64de45`` at its own stage: register skew 0.687 ns at ss against 1.057 ns for R15's tree, port registers 0.195 ns (``core_clk``) and 0.265 ns (``ch_clk``) apart. On the bounded route the flow counted 6,329 slew and 796 capacitance violators, and the ECO's ``repair_design`` found 918 and 1,190 and left none in its own count. The tree's ``insert_buffer`` calls gave each new net its buffer's name, so OpenSTA dropped 1,001 SPEF nodes on those clock nets (STA-1652). The flow names them apart since commit ``2a3e014``, and no node was dropped on R20's route.
- R20: the clock report put the ``core_clk`` port registers 0.830 ns apart at ss, because three flops behind the RS decoder's clock gate count among them, one of which (``u_rs_decoder.u_solver/state[2]``) ends scan chain 6.
- R22: the ECO's own extraction counted 679 slew and 180 capacitance violators, worst slew 3.81 ns on a repair buffer's net in the stage sequencer, and sign-off's electrical and clocks checks stayed open.

LVS and DRC
~~~~~~~~~~~

- R15: 299 shorted net groups, some joining ``vccd1`` or ``vssd1`` to signal nets, and 1,152 markers of the KLayout deck in eight rules (m1.2 828, m2.2 221, m1.7 37, m1.1 29, ct.2 25, m3.2 6, m2.7 5, via2.2 1), in 1 hour 48 minutes on one thread.
- R22: 65 shorts and 704 touching shapes at the edge of a 1 KB syndrome-store SRAM, and 228 DRC markers in nine rules (m1.2 133, m2.2 60, m1.7 7, m2.7 7, ct.2 5, m2.1 5, m3.2 5, m1.1 4, m4.2 2), in 2 hours.

Netlist, size and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- R1: about 65,200 cells with one row engine, 73,500 with two and 81,800 with three, so the design has one engine.
- R12 (ABC speed script): RS decoder about 39,300 cells (solver 21,762, search 9,987, fold 7,557), stage sequencer 17,655 (with the A2 and A3 check of 5,925 and two row tables of 2,605), row engine 10,679, output port 3,549, bank switch 1,378, syndrome generator 646, and the input port and top level about 2,100, or 75,370 in all. Its repair stage took 33 minutes on one thread.
- The RTL was frozen at commit ``99fa601``. R15's routed miss came from the clock tree rather than logic depth, R16's second routing pass reached 47 violations, the scan and four-state simulations passed, and coverage (99.58% of lines and 99.23% of branches in run R14) had no gap without a written reason, so no RTL change was called for.
- The rtl check failed on 5,655 of 13,515 registers in R15, because Yosys's memory passes folded small arrays into wide words and the RS solver's state was recoded one-hot. Since commit ``2a3e014`` (run R20) the flow maps arrays to flops first and keeps that encoding, which gives 75,245 cells after synthesis, and the check passes on R24's final netlist.
- The revision-A outline, 3,329.48 x 2,219.52 um at 41.91% (R13), is held from commit ``2a3e014`` on, at 41.97% on the later netlist.
