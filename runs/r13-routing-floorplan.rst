R13: room round the syndrome stores
===================================

Run R12 left 30,471 overflowed edges after global routing. Its congestion report put 74% of that overflow on edges of no capacity, that is over the macros, where the SRAMs close met1 to met4 to every wire, and half of it over the two syndrome stores alone. The placer had packed row engine and sequencer logic into the 120 um channel between the stores and against their edges, at its target density of 0.5 while the band as a whole held 21% cell area, so the wires of that logic had nowhere to go but over the stores.

.. code-block:: text

   R12, overflow by 250 um square (x to the east, y to the north, origin at the lower left)
        0     0     0     0    55    72    89     2     0
        0     0     0     0    50   630   386     5     0
        0     0     0     0     0   271    19     0     0
        0   100   738  1807  1015   563    14     0     0
        0   217  1816  3255  3081  1030     0     0     0
        0   129  1102  3280  1798  1017     0     0     1
        0     0   361  1348    97   732     0     0    21
       76    16   308   945   912   895     7    13    30
        0     0     0   621   516   409     0     0     0

Fix
---

The floorplan now keeps the channel between the stores and a 20 um ring round each store free of logic (soft blockages, so repair buffers may still go there), and the placer's target density falls from 0.5 to 0.38, so the logic fills the band instead of clumping. Quick trials on the R12 netlist, global placement only, with the nets of more than 200 sinks left out and eight congestion iterations, judged the two changes:

.. list-table::
   :header-rows: 1

   * - Placement
     - Layer reserve met1 / met2 / met3 / met4
     - Overflow
     - Wire length (m)
   * - R12 (density 0.5, no blockages)
     - 0.15 / 0.1 / 0.05 / 0.05
     - 5,338
     - 14.29
   * - blockages, density 0.5
     - 0.15 / 0.1 / 0.05 / 0.05
     - 243
     - 13.33
   * - blockages, density 0.38
     - 0.15 / 0.1 / 0.05 / 0.05
     - 40
     - 14.34
   * - blockages, density 0.38
     - 0.25 / 0.15 / 0.05 / 0.05
     - 68
     - 14.48
   * - blockages, density 0.38
     - 0.3 / 0.2 / 0.1 / 0.1
     - 187
     - 14.60
   * - blockages, density 0.38
     - 0.45 / 0.35 / 0.1 / 0.1
     - 1,744
     - 15.30

The reserve of 0.45 and 0.35 on met1 and met2 leaves too few tracks with signals held to met1 to met4, so the routing stage now reserves 0.25, 0.15, 0.05 and 0.05.

Placement and clock trees
-------------------------

The repair stage reached +0.03 ns at ss (TNS 0, hold +0.69 ns with ideal clocks) after 12,671 buffers from ``repair_design`` and 166 from ``repair_timing``, against -0.10 ns in R12. Every floorplan and scan check passed again.

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup / hold (ns)
     - tt setup / hold (ns)
     - ff setup / hold (ns)
   * - func
     - +0.033 / +0.689
     - +2.844 / +0.313
     - +3.625 / +0.167
   * - shift
     - +20.344 / +0.689
     - +22.108 / +0.313
     - +22.804 / +0.167

The clock tree stage in R12 left the wire from each clock pin to its root buffer over the slew limit (2.18 ns on ``ch_clk``). ``repair_clock_nets`` now buffers clock wires longer than 1,500 um, which found three and added four buffers. A limit of 500 um also cut up the tree's own trunks (44 nets, 76 buffers), which made the tree 16 to 20 levels deep and raised the skew of the free ``core_clk`` registers to 1.67 ns at ss, and setup after repair was -0.188 ns.

.. list-table::
   :header-rows: 1

   * - Clock wire repair
     - Setup ss (ns)
     - Hold ss / ff (ns)
     - Clock pin slew
     - Free ``core_clk`` skew at ss
   * - none
     - -0.104
     - +0.232 / +0.050
     - 2.30 ns
     - n/a
   * - over 500 um
     - -0.188
     - +0.112 / +0.050
     - within limit
     - 1.67 ns, depth 16 to 20
   * - over 1,500 um (kept)
     - -0.104
     - +0.181 / +0.050
     - within limit
     - 1.06 ns, depth 15 to 16

The three slew violators that remain belong to the enable of the RS decoder's clock gate (1.78 ns), which the routing stage's ``repair_design`` takes up.

Global routing
--------------

Global routing of the clock-tree database after 30 congestion iterations (about 25 minutes on one thread):

.. list-table::
   :header-rows: 1

   * - Layer reserve met1 / met2 / met3 / met4
     - Iterations
     - Overflow
     - Wire length (m)
   * - 0.25 / 0.15 / 0.05 / 0.05, tree with 500 um clock wire repair
     - 30
     - 334
     - 16.60
   * - 0.25 / 0.15 / 0.05 / 0.05
     - 30
     - 401
     -
   * - 0.25 / 0.15 / 0.05 / 0.05
     - 50
     - 229
     -
   * - 0.15 / 0.1 / 0.05 / 0.05
     - 30
     - 123
     -
   * - 0.2 / 0.1 / 0 / 0 (kept)
     - 30
     - 91
     -

With the kept reserve every overflowed gcell in the congestion report lies on an SRAM's pin edge: the top edge of the south banks (y 448.5 um) and of the syndrome stores (y 1331.7 um), with a capacity of 0 to 2.

.. code-block:: text

   met1           1168934        646814           55.33%             0 /  0 /  0
   met2           1171663        603347           51.49%             0 /  1 / 29
   met3           1027843        457785           44.54%             2 /  0 / 60
   met4            686210        191953           27.97%             0 /  1 /  2
   Total          4054650       1899899           46.86%             2 /  2 / 91

Each such gcell holds 0.8 um of the macro, where met2 is closed and met4 open only at the pins, so two pins in one gcell column overflow its vertical edge although the detailed router reaches each pin from above. Shifting the routing grid by 0.8 um or by half a gcell (``-grid_origin``) changed nothing. The routing stage therefore leaves up to 100 overflowed edges to the detailed router when the congestion report places every overflowed gcell on a macro edge, and fails on any other overflow. On the congestion reports of R12 (28,479 elsewhere) and of the first R13 trial (118 elsewhere) it fails, as it must.

Unit slack after placement (``scripts/report_placed_timing.tcl``, ss): RS solver +0.03 ns, flip syndrome +0.05, correction writer +0.07, output port +0.09, sequencer +0.19, iBM solver +0.27 (the engine loop of DR-12), row engine +0.37, and every other unit above +1 ns. SRAM read capture is +1.34 ns or more, and the largest SRAM output load 25.2 fF of 27.6 fF.

The routing stage
-----------------

The stage as first committed (``720af2e``) repaired on global-route parasitics and then inserted diodes. Both went wrong on this design:

- ``repair_design`` stopped at once with ``[ERROR GRT-0029] Pin u_stage_sequencer/wire13420/X does not have geometries below the max routing layer (met4)``. The stage had not read the flow's list of cells not to use, so the repair chose a ``probe_p`` buffer, whose output lies on met5. The stage now sets that list. Run on the stage's global route in a scratch session, ``repair_design`` then took 98 seconds (288 slew and 91 capacitance violations found, 210 buffers inserted, 252 instances resized).
- The same scratch session then ran the stage's ``repair_timing`` for setup and hold (8 minutes in all) and took setup at ss from -1.650 to -0.408 ns (TNS -2.54 ns), with hold +0.216 ns at ss and +0.050 ns at ff and 368 slew violators left. Its closing incremental route printed no congestion summary, which the stage's overflow check needs, so the stage now routes afresh after the repairs and checks that route.
- The stage with these changes was started on the clock-tree database at 20:42 UTC. Its global route again gave 91 overflowed edges, all on macro pin edges, and its ``repair_design`` found 289 slew and 92 capacitance violations and inserted 216 buffers. Its setup repair took about 25 minutes, against 6 in the scratch session, and reached -0.484 ns at ss (endpoint TNS -2.3 ns), and its hold repair found 195 endpoints. Its hold repair inserted one buffer. The fresh global route after the repairs left 88 overflowed edges, all on macro pin edges, and the stage wrote its database after about an hour with these figures on the new route:

.. code-block:: text

   global route: overflow 88, in the congestion report 33 on gcells cut by a macro edge and 0 elsewhere
   slow: worst setup slack -0.791 ns, setup tns -5.68 ns, worst hold slack 0.121 ns
   fast: worst setup slack 2.908 ns, setup tns 0.00 ns, worst hold slack -0.022 ns
   violators: max slew 601, max capacitance 65

Setup falls from -0.484 to -0.791 ns because the fresh route differs from the one the repairs were made on, and hold at ff is -0.022 ns. Detailed routing has not run on this database.
- ``repair_antennas`` on the global route found 6,956 violations, inserted 5,248 jumpers and 18,466 diodes, and its rerouting of 6,911 nets had not ended after 40 minutes, so the run was stopped. Diodes now wait for the detailed route, whose stage checks the routed wires and repairs them in one round.

Timing on global-route parasitics, before any repair in the stage, is far below the placement estimate:

.. code-block:: text

   slow: worst setup slack -1.650 ns, setup tns -95.99 ns, worst hold slack -0.120 ns
   fast: worst setup slack 2.282 ns, setup tns 0.00 ns, worst hold slack -0.066 ns
   violators: max slew 1324, max capacitance 291

Detailed routing
----------------

The detailed route stage ran on eight threads on a global route with the kept settings (the same clock-tree database and reserve, 91 overflowed edges), written before the repair and antenna steps, so its figures show routability and not final timing. Pin access took about 5 minutes and the first iteration 35 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 199610.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 121210.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 113390.
   [INFO DRT-0195] Start 3rd optimization iteration.

The second and third iterations took about 25 minutes each. The fourth was still running when the run ended, so no routed database, filler, GDS or sign-off run exists from this run. At this rate the router would need many more iterations, so the next runs judge wider reserves on met1 and met2 together with a lower density at global routing before they route in detail.

The placement map ``doc/layout.png`` is of this run, drawn by ``make picture``: cell area in 10 um bins, coloured by the unit that holds most of it (RS solver red, RS search orange, RS fold magenta, stage sequencer green, row engine blue, output port cyan, bank switch yellow, the rest grey), with the SRAMs in white. The six sector-buffer banks stand in a north and a south row and the two syndrome stores in the central band, with a free ring and channel round the stores. The keep-out is the empty square at the northwest corner.
