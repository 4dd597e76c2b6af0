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
