R40: revision A on the mended stage sequencer
==============================================

Question: with the stage sequencer's three mends, the SRAM budget in the constraints and the clock-tree stage on the calibrated wire model, does revision A still close, and what are its SRAM path slacks?

R40 is the flow of commit ``8914e5c`` (RTL of ``140f6a8``) from an empty build folder in a clean clone, as ``make FLOW_ROUTE_THREADS=14 final views``, brought forward to commit ``56ae3f4`` for the ECO stage and later (see below). The stages before it have the same inputs in both commits, so the content hashes kept them. Revision B was not built.

Changes against R39
-------------------

- Stage sequencer (``140f6a8``): a cut-through drain sends at most 20 rows until the A1, A2 and A3 checks are known clean, stage-1 rows go to the engine in arrival order, and a loading sector's stage-1 fold holds off the store's read port while the older sector's later stage wants a read.
- Constraints (``09d868e``): the SRAM cells are derated 2.20 late on their arcs and setup checks, the plan's budget of twice the typical value on top of the 10% for a typical-only view. OpenSTA warns about a factor above 2.0 (STA-0469), and the placement stage's check of constraint warnings lets that one through (``8914e5c``). The sign-off's sdc check passed these constraints in CI on the placed database.
- Clock-tree stage (``09d868e``): sources ``flow/layer_rc.tcl``, as placement, repair, global route and the ECO stage do, in place of the platform's ``setRC.tcl``.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R39 (RTL of ``99fa601``)
     - R40
   * - cells after synthesis
     - 75,237 (R24's figure, same RTL)
     - 75,678
   * - setup at ss after repair (placement parasitics)
     - n/a
     - +0.09 ns
   * - after the clock trees, ss setup / ff hold
     - n/a
     - +0.026 ns / +0.051 ns, 34 slew violators
   * - global route
     - no overflow, -0.118 ns
     - no overflow, -0.050 ns (TNS -0.16 ns), hold +0.055 ns at ff, 66 slew and 2 capacitance violators, 3,027 diodes on the guides

Detailed route and ECO stage
----------------------------

The detailed route ran on 14 threads from 00:02 to 01:15. Its first route reached zero violations after 20 passes (107,872, 70,274, 65,908, 13,108, 3,854 and 1,859 after the first six), in 54 minutes where R39's had taken most of 175 minutes on the same schedule. One round of ``repair_antennas`` then gave 1,622 diodes, and the second route reached zero after 14 passes. It left 95 nets with antenna violations for the later stages.

Extraction of that route with the sign-off's rules, and the ECO stage's repairs on it:

.. code-block:: text

   routed, slow: worst setup slack -0.015 ns, setup tns -0.02 ns, worst hold slack 0.037 ns
   routed, fast: worst setup slack 3.683 ns, worst hold slack 0.042 ns
   routed: violators: max slew 99, max capacitance 0
   repaired, estimated, slow: worst setup slack 0.113 ns, worst hold slack 0.078 ns
   repaired, estimated, fast: worst hold slack 0.053 ns
   repaired, estimated: violators: max slew 0, max capacitance 0

The ECO stage then stopped at its placement check: the routing stage's ``repair_antennas`` had put the diode ``ANTENNA_4102`` against the tie cell ``u_bank2_u_sram_wmask0_2_tie``, inside the one-site padding that the flow keeps beside every ``conb_1``, and the stage had locked both cells before legalizing. Commit ``56ae3f4`` leaves diodes free in the legalization of the ECO and diode stages and routes the net of a diode that moves again. The stage ran again from the same route and extraction, with the same repairs: 12 cells added, 49 nets routed again (26 of them globally, 13.2 mm of global wire for 9.7 mm of half-perimeter), 0 router violations and 97 antenna nets after its routing pass. Extraction of the ECO route:

.. code-block:: text

   after the ECO, slow: worst setup slack 0.084 ns, setup tns 0.00 ns, worst hold slack 0.045 ns
   after the ECO, fast: worst setup slack 3.683 ns, worst hold slack 0.044 ns
   after the ECO: violators: max slew 0, max capacitance 0

SRAM paths
----------

``make sram-paths`` on the final layout's extraction, worst of the eight macros, with the budget in the constraints:

.. code-block:: text

   SRAM worst read_setup: 1.479 ns      (ss)
   SRAM worst write_setup: 8.799 ns     (ss)
   SRAM worst read_hold: 6.148 ns       (ff)
   SRAM worst write_hold: 0.142 ns      (ff)

On the global route the same report gave +0.909 ns of read setup (``u_store1``, ``store_capture[1][2]``) and +0.199 ns of write hold. With a late SRAM derate of 12.0 in place of 2.20 (``SRAM_PATHS_SDC``) the report fails on the global route with a read setup slack of -6.553 ns on 76 paths, so the check can fail. A placement of the previous RTL with the budget gave +3.84 to +3.90 ns at the bank and store read captures in ``make timing-report``, and no SRAM output over 6.0 fF.

Antenna, diode and second ECO stages
------------------------------------

.. code-block:: text

   antennas: 97 nets with violations before diodes, 0 router violations on the ECO route
   antennas: 45 nets with violations after round 0
   diodes: round 0 placed 431 diodes on 107 nets, 0 router violations, 15 nets with antenna violations
   diodes: round 1 placed 244 diodes on 70 nets, 0 router violations, 13 nets with antenna violations
   diodes: round 2 placed 210 diodes on 69 nets, 0 router violations, 6 nets with antenna violations
   eco: 2 cells added, 0 removed, 4 nets to route again
   after the ECO, slow: worst setup slack 0.071 ns, worst hold slack 0.072 ns
   after the ECO, fast: worst hold slack 0.052 ns
   after the ECO: violators: max slew 0, max capacitance 0

In the diode stage's legalization 173 earlier diodes moved to make room, and their nets were routed again with the rest. The finish stage and the views followed without error; the stages from the ECO stage to the views took 48 minutes.

Checks of the final layout
--------------------------

``make sram-paths``, ``check-floorplan``, ``timing-report``, ``clock-report``, ``reset-sim`` and ``scan-sim SCAN_DB=build/flow/final.odb`` all passed. The scan shift ran through all eight chains of the final netlist (641 and 7 x 1,857 flops, 7,812 bits a chain, no mismatch), the first shift of chains stitched after full placement.

Sign-off (``signoff run signoff/shrew_gcd.toml -j 10 --record`` in the run's clone, which has no lock to compare):

.. code-block:: text

   PASS  size, bench, structure, design, crossings, equiv, gatesim, grid, parasitics,
         placement, power, macros, corners, coverage, mutants, exceptions, clocks,
         constrained, sdc, routing, ir, lvs, drc, goals
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   17 of 19 items passed
   FAIL  slack        45 of 46 items passed (only its stale pending row)
   FAIL  rtl          5 of 6 items passed
   N/A   lock, frozen, rebuilt, levels, faults, record (17 figures written to runs/signoff.csv)
   figures: synth_cells=75670 cell_area_um2=1.0864e+06 wire_length_um=6.9159e+06 power_mw=159.92
            setup_slack_ns=0.069716 hold_slack_ns=0.04967 timed_endpoints=76406
   SIGNOFF FAIL shrew_gcd (not signed off): 24 passed; failed: rtl, slack; open: antenna, electrical

DRC ran the kit's 236 KLayout rules in 49 minutes with no marker (the SRAMs are black boxes, and density was not checked), and LVS compared 526,449 instances and 85,369 nets with no fault. The static IR drop was 0.62% on ``vccd1`` and 0.59% on ``vssd1``, power 159.9 mW on the workload at tt, and the clock slew 113 ps at tt. A second ``signoff run --only rtl`` on the same files gave the same 3,827 points.

In the final netlist ``advance_psi[3]`` and ``advance_psi[4]`` of the RS search have the same D net, as the RTL gives every bit of that register the same next state, and the check reports the RTL's bits 4 to 8 without a partner.

Worst slack from the sign-off's reports: setup +0.070 ns at ss and hold +0.050 ns at ff in func (setup +20.478 ns and hold +0.050 ns in shift).

- slack failed only on its pending row, which no longer had a miss under it, and the row is removed.
- electrical: 2 SRAM address pins of the syndrome stores over the views' 0.04 ns limit at ss in both modes, ``u_store1/u_sram/addr1[2]`` at 0.04037 ns and ``u_store0/u_sram/addr1[1]`` at 0.04002 ns. The first is driven by the ``clkinv_16`` that ends its pin driver chain, with 12.1 fF of load. R37 passed these pins; R40's wiring from the driver to the pin is the difference, and the flow's copy of the views, which holds these pins to 0.5 ns, does not let its repairs see the miss.
- antenna: 6 nets, all in the bank switch: 4 long met3 nets (ratios 6,362 to 8,022 against 2,774 to 6,251) and 2 met2 misses (458 and 698 against 400). Why three rounds of the diode stage leave them has not been analysed.
- rtl: 3,827 of 13,603 registers not proved equal to the RTL (31 differ, 3,796 unmatched, 467 undecided), over the stage sequencer, the RS search, the input FIFO and the output port. The check names RTL registers without a partner, such as ``u_rs_decoder.u_search.advance_psi[4]``, whose flop ``advance_psi[4]$_DFF_PN0_`` stands in the synthesized netlist, The final netlist was proved equal to the synthesized one (equiv), and the bench passed on both netlists (gatesim, 24 of 24). The cause has not been established, but it has been narrowed with ``signoff run --only rtl`` on the scan netlist (``1_scan.odb``) of four RTL variants, each synthesized by the same flow:

  .. list-table::
     :header-rows: 1

     * - RTL
       - rtl check
     * - previous RTL (``7edec84``), on its global-route database
       - PASS, 7 of 7 items
     * - all three mends (``140f6a8``)
       - FAIL, 3,825 of 13,603 registers
     * - without the drain cap (mends 2 and 3)
       - PASS, 7 of 7 items
     * - without the arrival order (mends 1 and 3)
       - FAIL, 3,784 of 13,582 registers
     * - without the fold's hold (mends 1 and 2)
       - PASS, 7 of 7 items

  The check fails only where the drain cap and the fold's hold are both in the RTL, and passes with either alone. The bench passes on every variant's RTL and on R40's netlists, so whether the check has found a real difference or cannot pair the registers of this netlist is not known.

SRAM address pin slew
---------------------

The flow's own extraction of the second ECO route gives the same slews as the sign-off at the two pins, 0.04037 and 0.04002 ns, and 174 address and mask pins lie between 0.0394 ns and the limit. A trial stage on the routed database moved the last inverter of the four pins above 0.0395 ns back to 9 um off the macro edge and legalized it with every other cell locked. Three of the four went back to the sites they had come from, since every nearer site was taken by the other pin drivers, and the fourth moved 25 um along the edge. The trial was stopped and is not in the flow. The miss has to be mended where the drivers are placed (``flow/sram_pins.tcl``), which changes the layout from placement on.

What failed or went unchecked
-----------------------------

- The first ECO stage stopped at its placement check, as described above.
- The rtl check's failure is not explained.
- The electrical and antenna misses stand as rows of the open list; no ECO has been made for them.
- Revision B and ``make rc-correlation`` were not run.
