R11: clock trees and global routing trials
===========================================

The placed databases of R9 were routed globally to judge routability before any clock tree or detailed route. Each trial used the routing stage's layer adjustments (met1 0.45, met2 0.35, met3 and met4 0.1), signals on met1 to met4, and two congestion iterations, which takes about two minutes. Placement parasitics and ideal clocks, no clock tree.

.. list-table::
   :header-rows: 1

   * - Database
     - Wire length (m)
     - met1 usage
     - met2 usage
     - met3 usage
     - met4 usage
     - Overflowed edges
   * - R8 netlist after setup repair (``1163293``)
     - 14.64
     - 59.8%
     - 55.5%
     - 59.0%
     - 46.4%
     - 70,590
   * - R9 netlist with registered solver operands, after setup repair (``7882885``)
     - 19.37
     - 81.7%
     - 76.7%
     - 75.8%
     - 61.7%
     - 111,276
   * - the same netlist placed without the routability mode, before repair
     - 13.33
     - 52.6%
     - 53.5%
     - 55.1%
     - 44.2%
     - 279,362

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            787346        643531           81.73%            10 /  2 / 48841
   met2            861628        661160           76.73%             2 / 10 / 23278
   met3            921342        698388           75.80%             8 /  1 / 34519
   met4            584398        360393           61.67%             1 /  6 / 4638
   Total          3154714       2363472           74.92%            21 / 19 / 111276
   [INFO GRT-0018] Total wirelength: 19367575 um

Half-perimeter wire length of the R9 netlist's nets by the unit of their driver (placed, after setup repair) shows where the wire goes:

.. list-table::
   :header-rows: 1

   * - Driver
     - Nets
     - Share of 14.4 m
     - Mean (um)
     - Nets over 500 um
   * - RS solver
     - 32,239
     - 38.2%
     - 171
     - 3,125
   * - repeaters from ``repair_design``
     - 4,575
     - 15.2%
     - 478
     - 1,834
   * - stage sequencer
     - 18,306
     - 12.9%
     - 101
     - 613
   * - RS search
     - 10,471
     - 6.2%
     - 86
     - 303
   * - RS fold
     - 7,761
     - 5.5%
     - 102
     - 470
   * - row engine
     - 10,992
     - 5.1%
     - 67
     - 147

Diagnosis
---------

The registered operands of R9 cost a third more wire and 58% more overflow than the R8 solver. Their 1,040 registers and their next-state multiplexers sit on every lane, and the operand choice is broadcast to all of them, so the placer inflated the solver's cells by +137% of the cell area (against +68%), and the solver spread over 2,000 um. The R8 solver reached -0.14 ns after setup repair (run R9), inside the -0.6 ns target, so the operand registers were taken out again (``99fa601``).

Without the routability mode the placer keeps the wires short (13.3 m) but packs the XOR arrays, and the overflow is four times higher. With it, the R8 netlist still needs 55 to 60% of every track over the whole die. After two congestion iterations its overflow lies in the RS solver's region and around the stage sequencer. The full routing stage after the clock trees (below) clears the solver's region with more iterations and a smaller reserve, and leaves one hot spot over the sequencer's row tables.

Clock trees of the R8 netlist
-----------------------------

The stages after placement (``74d9aff``) ran on the placed database of the R8 repeat (``1163293``). The clock tree stage took 8.5 minutes on four threads (11:06:43 to 11:15). Setup repair did not stall on four threads, so no stage ran on one.

The tree builder put the 16 SRAM clock pins and both clock gates on a macro tree, hung the free registers of core_clk from it as a register tree, and built a separate tree behind each gate (1,636 buffers, all clkbuf_16, and 57 delay buffers from its latency balancer). Its balancer brought the SRAM pins to within 0.07 ns of the free registers' mean, but it left the registers behind the row engine's gate 1.16 ns early and those behind the RS decoder's gate 0.31 ns early at the slow corner. cts.tcl therefore puts clkbuf_4 buffers in front of each gate until the two means are within half a buffer delay (five buffers for the engine, one for the decoder). In a trial on the global placement, before that step, the engine's gated registers were 1.34 ns early.

.. list-table::
   :header-rows: 1

   * - Corner
     - Before repair
     - After repair
   * - ss, setup WNS / TNS
     - -2.861 / -234.25 ns
     - -0.006 / -0.01 ns
   * - ss, hold WNS
     - -0.301 ns
     - +0.233 ns
   * - ff, setup WNS
     - +3.325 ns
     - +3.325 ns
   * - ff, hold WNS / TNS
     - -0.173 / -14.12 ns
     - +0.050 / 0 ns
   * - slew / capacitance / fanout violators
     - 4593 / 3 / 0
     - 4593 / 3 / 0

Setup repair (466 endpoints, capped at 1,000 iterations, which it did not reach) resized 349 instances, removed 39 buffers and inserted 41; hold repair with a 0.05 ns margin inserted 303 buffers. The last -0.006 ns comes from the legalization after repair.

The slew violators are the nets held by case analysis, which repair_design leaves alone: the input scan_en and its trunk buffers (up to 8.0 ns against 1.5), the SRAM select gating (u_bank*/_2_/A1, A2), the reset muxes and test_mode_buffer123/X. They were there after placement (run R8). Since R10 the repair stage releases ``scan_en`` and ``test_mode`` from case analysis for ``repair_design``, which buffers both nets.

.. code-block:: text

   clock tree by branch at slow (ns)
     branch                                                    sinks depth      min     mean      max     skew
     core_clk registers                                         7346 12-13    6.395    6.830    7.055    0.660
     core_clk SRAM clock pins                                     16 14-17    6.040    6.762    7.403    1.363
     core_clk gate g_engine[0].u_engine.u_clock_gate/u_cell     1085 13-14    6.460    6.802    6.932    0.472
     core_clk gate u_rs_decoder.u_clock_gate/u_cell             4550 11-11    6.511    6.765    6.939    0.428
     ch_clk registers                                            641  3-3     4.237    4.316    4.468    0.231
     core_clk port registers                                      90 11-13    6.543    6.851    7.049    0.505
     ch_clk port registers                                        72  3-3     4.253    4.432    4.468    0.215
   clock tree by branch at fast (ns)
     core_clk registers                                         7346 12-13    2.506    2.659    2.754    0.249
     core_clk SRAM clock pins                                     16 14-17    2.351    2.632    2.843    0.492
     core_clk gate g_engine[0].u_engine.u_clock_gate/u_cell     1085 13-14    2.477    2.599    2.654    0.177
     core_clk gate u_rs_decoder.u_clock_gate/u_cell             4550 11-11    2.529    2.635    2.705    0.176
     ch_clk registers                                            641  3-3     1.627    1.660    1.720    0.093
     core_clk port registers                                      90 11-13    2.543    2.669    2.754    0.212
     ch_clk port registers                                        72  3-3     1.636    1.704    1.719    0.083
   clock tree: every branch reached

The SRAM clk1 pins (read port, unused) spread most: u_bank3 clk1 at 6.04 ns and u_bank1 clk1 at 7.40 ns. The clk0 pins lie between 6.54 and 7.13 ns. The core_clk insertion delay is about 6.8 ns at ss on this 3.3 x 2.2 mm die, 12 to 13 clkbuf_16 levels deep.

On the placed database without a tree (``CLOCK_DB=build/flow/4_place.odb``) the report exits with status 1:

.. code-block:: text

   clock tree: core_clk registers reaches its sinks without a buffer, so no tree is built
   clock tree: ch_clk registers reaches its sinks without a buffer, so no tree is built
   clock tree: ch_clk port registers reaches its sinks without a buffer, so no tree is built
   Error: report_clock_tree.tcl, 236 clock tree: 3 problems

Global routing after the clock trees
------------------------------------

Global routing fails on overflow with every layer adjustment that was tried, so make stops there and detailed routing, filler and GDS did not run in the flow. The first routing pass (two congestion iterations, 2 minutes) left 75,734 overflowed edges on every layer with 57% average usage. After 30 iterations:

.. list-table::
   :header-rows: 1

   * - Adjustment met1 / met2 / met3 / met4
     - Overflow after 30 iterations
     - Run time
   * - 0.45 / 0.35 / 0.1 / 0.1 (flow/global_route.tcl)
     - 64,772 (met1 21,457, met2 23,979, met3 13,775, met4 5,561)
     - 127 min
   * - 0.25 / 0.2 / 0.1 / 0.1
     - 17,813 (met1 6,555, met2 8,333, met3 1,924, met4 1,001)
     - 58 min
   * - 0.15 / 0.1 / 0.05 / 0.05
     - 11,182 (met1 5,394, met2 4,273, met3 991, met4 524)
     - 49 min

With the least reserve, what overflow remains lies in one area of about 1.2 x 0.9 mm west of centre (x 300 to 1500 um, y 600 to 1500 um), and the nets through it belong mostly to the stage sequencer (its row tables) and to top-level wires around it. The RS solver area in the east, which overflowed after the first pass, cleared. This is a placement matter, since the sequencer's logic is packed between the syndrome stores and the bank rows at a density that no reserve on met1 to met4 can carry. Each row table is 128 entries of three bits with three read ports, about 2,600 cells of multiplexers. Cell padding on the row tables or a soft blockage over that area, and a smaller reserve, are the next step. A narrower RS decoder, with fewer lanes that each serve several coefficients, would cut the largest share of the wire, at a cost in later-stage cycles that the 1,000-cycle budget (665 used) must absorb.

The first runs of this stage had a fault of its own: global_route was given to tee inside braces, so ``$build`` reached the router unsubstituted and the congestion report could not be written (ODB-0269), after a full routing. The command is now built with list, as place.tcl does for read_sdc.

Detailed routing, filler and GDS
--------------------------------

None of these ran in the flow on this design, because global routing stopped it. The scripts were checked in three other ways.

- The whole chain (cts.tcl, global_route.tcl, detailed_route.tcl, finish.tcl and the GDS recipe) ran clean on the OpenROAD-flow-scripts gcd example for sky130hd, placed by that flow, with the project's scripts and a small SDC of the same form. Detailed routing ended with 0 violations and 0 antenna nets, and the GDS held L1M1 1316, M1M2 1175, M2M3 106 and M3M4 13 signal vias. The same DEF streamed with the platform's own .lyt (LEF paths relative to the DEF's folder) gave 2,677 warnings, exit status 0 and no signal via at all, which the recipe's check turns into a failure.
- finish.tcl on the clock-tree database of this design (as if routed) placed 370,683 filler and decap cells, and both supplies passed check_power_grid. The GDS recipe then merged the cell library and both SRAM GDS files without an empty or orphan cell, and its via check failed as it should on a layout without signal wires.
- detailed_route.tcl was started at 12:40 with eight threads on the overflowed global route of the 0.15 / 0.1 adjustment, in a scratch folder outside the flow. Pin access, the SRAM pins included, completed. Its first iteration ended after 44 minutes with 283,891 violations, and it was stopped during the second, so no figure of the router on this design is final.

Not run: detailed routing and the GDS of this design in the flow, ``make signoff``, and ``signoff run --only layout``, since no final database or GDS exists. Timing after global routing was not reached.
