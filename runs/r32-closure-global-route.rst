R32 to R36: the closure flow to global route
=============================================

Question: with the placement fix of run R27, the calibrated wire RC of run R26, the SRAM edge blockages of run R28, the SRAM pin cells of run R29 and the clock tree of run R31 in the flow, does the global route pass the gates that we set before detailed routing? The gates are no overflow, setup of at least -0.3 ns at ss in func, hold met at ss and ff, and no slew or capacitance violation, all on the calibrated estimate.

Each run rebuilt from the synthesized netlist of R24 (synthesis unchanged, its hash equal) in a build folder of its own, on 4 threads for placement and the clock trees and one thread for repair and global route. All slacks are the flow's own figures on global-route parasitics with ``flow/layer_rc.tcl`` unless stated.

Runs
----

- R32 (commit ``50a16a8``): placement fix and calibrated RC only. Placed +0.14 ns, +0.028 ns after the clock trees, hold met. The global route overflowed 36 edges, 13 entries of its congestion report on gcells cut by an SRAM edge, so the stage stopped at its gate. Wire 8.43 m, against 15.52 m on R24.
- R33 (commit ``0dc186e``, global-route stage of ``9c563d7`` in its second pass): with the SRAM edge blockages and pin cells too. Placed -0.00 ns after repair (5,176 buffers, 44% utilization), +0.066 ns after the clock trees. The global route had no overflow before or after its repairs, with met1 at 31.8% and met4 at 7.2% of their capacity (R24: 55.5% and 26.6%). It ended at -0.155 ns with 216 slew and 45 capacitance violators. With a last ``repair_design`` after the diodes and a fresh route it ended at -0.170 ns, with 170 and 38 violators: that repair found only 14 slew and 8 capacitance violations, and the fresh route that followed made the rest. Its detailed route, on that second global route, left 112,492, 72,463, 68,366 and 15,764 violations after its first four passes (R24's bounded route: 207,368, 131,194, 123,996 and 35,630), and was stopped there so that R36 could be routed instead.
- R34 (commit ``0dc186e`` with the clock-tree stage of ``c6910cd``, and the global-route stage of ``9c563d7``): the clock tree built from the floorplan, on R33's placement. No overflow, -0.126 ns, hold met, 188 slew and 31 capacitance violators.
- R35 (R33's clock trees, global-route stage with a 20% slew and capacitance margin on both repairs): 30 slew and 10 capacitance violators, but -1.047 ns at ss on a few endpoints (TNS -1.63 ns), since no setup repair followed the last ``repair_design``.
- R36 (commit ``c631fde``): R34's clock trees, the margin of R35, and setup repaired after the last ``repair_design``. No overflow, -0.118 ns at ss (TNS -0.33 ns), hold +0.059 ns at ff, 19 slew and 5 capacitance violators. Its repairs found 2,400 slew and 123 capacitance violations on the first route and 34 and 10 after the timing repair and the diodes.

Clock trees
-----------

``scripts/report_clock_tree.tcl`` on the clock-tree databases, placement parasitics with the calibrated RC, at ss:

.. list-table::
   :header-rows: 1

   * - Branch
     - R33, tree builder (mean, skew)
     - R34, tree from the floorplan (mean, skew)
   * - ``core_clk`` registers (7,348)
     - 5.955, 0.882, depth 13
     - 4.593, 0.331, depth 8 to 13
   * - row engine gate (1,093)
     - 5.937, 0.267
     - 4.582, 0.333
   * - RS decoder gate (4,540)
     - 5.897, 0.576
     - 4.595, 0.299
   * - SRAM clock pins (16)
     - 6.001, 1.095
     - 4.624, 0.293
   * - ``core_clk`` port registers (90)
     - 6.061, 0.564
     - 4.586, 0.299
   * - ``ch_clk`` registers (641)
     - 3.919, 0.107
     - 3.951, 0.093

The skew of every ``core_clk`` branch of R34 is at most 0.333 ns at ss, inside the 0.35 ns aim, and 0.116 ns at ff. The insertion delay with the calibrated RC is 1.4 ns shorter than the tree builder's. On R24's placement the same tree overflowed 240 edges (run R31), so it is the placement and SRAM edge work that lets it route.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R33
     - R34
     - R35
     - R36
   * - overflow, first route / after repairs
     - 78 / 75
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - setup at ss, WNS / TNS (ns)
     - -1.784 / -58.9 (platform RC)
     - -0.170 / -0.55
     - -0.126 / -1.07
     - -1.047 / -1.63
     - -0.118 / -0.33
   * - hold at ff (ns)
     - +0.011
     - +0.045
     - +0.053
     - +0.051
     - +0.059
   * - slew / capacitance violators
     - 1,060 / 99
     - 170 / 38
     - 188 / 31
     - 30 / 10
     - 19 / 5
   * - diodes on the guides
     - 12,223
     - 3,116
     - 3,166
     - 3,059
     - 3,118
   * - wire (m)
     - 15.52
     - 8.55
     - 8.54
     - 8.56
     - 8.55

R24's setup figure is on the platform's RC. On the calibrated RC its global route reads -4.553 ns (run R26).

Not checked
-----------

The figures are the flow's estimates, not the sign-off's. R32, R34 and R35 were not routed in detail.

Detailed route of R36
---------------------

The detailed route of R36 ran the router's own schedule on 12 threads beside the route watch. It reached zero violations after 21 passes in 82 minutes, with 6.87 m of wire (met1 2.70, met2 2.17, met3 1.69, met4 0.34 m) and 786,993 vias. R24's bounded route stopped after six passes at 7,471 violations on 13.4 m of wire. The counts after each pass were:

.. code-block:: text

   110360 70733 67473 14362 3745 2365 1563 1293 1082 960 422 223 152 106 88 47 29 29 18 5 0

R33's route on the old clock tree ran alike (112,492, 72,463, 68,366 and 15,764 after four passes).

The clean route left 610 nets over the antenna ratio (792 pins), against 1,728 after R24's ECO stage. The stage then placed 1,567 diodes on them, which destroys those nets' wires, and routed again. That pass reached zero violations after 17 passes:

.. code-block:: text

   39070 10577 8387 2252 854 384 221 193 161 159 100 52 34 34 2 2 0

The stage ended after 1 h 50 min with no router violation and 103 nets (143 pins) over the antenna ratio, at 45% utilization:

.. code-block:: text

   detailed route: 0 router violations, 103 nets with antenna violations

The route watch did not act, since every run of eight passes fell by more than 5%.

Extraction of R36's route
-------------------------

The extract stage (sign-off rules, maximum RC at ss) and ``make routed-paths`` on the routed database give a worst ``core_clk`` setup slack of -0.104 ns at ss, into the RS solver's ``g_state[8].psi_below[3]`` (a ``sedfxtp_1`` with 0.896 ns of setup time):

.. code-block:: text

   u_rs_decoder.u_solver/g_state[8].psi_below[3]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   14.98   15.08   -0.10 (VIOLATED)

The global route estimated -0.118 ns, so the estimate and the first extraction now agree within 14 ps, where R24's read -1.784 ns against -4.445 ns. The ``ch_clk``, asynchronous and path-delay groups are met. Hold, slew and capacitance on the extraction were not read, and the ECO stage, the diode stage, the final database and sign-off were not run on this route.
