R12: placement of the trial netlist
===================================

Commit ``99fa601``: the R8 RTL with the sequencer's registered start (``448bec9``) and the flip syndrome position register (``38bd4e1``), placed by the flow of ``0ea07a7`` and later, whose repair stage runs ``repair_design`` with ``scan_en`` and ``test_mode`` released, then ``repair_timing`` with a 0.1 ns margin. The run took 57 minutes from synthesis to the placed database, 33 of them in the repair stage on one thread.

.. code-block:: text

   synthesis: 75,370 cells
   floorplan: cells 902518 um2, macros 2113777 um2, die 3329.48 x 2219.52 um, keep-out 277.44 um
   floorplan: utilization 41.91%
   [INFO GPL-1012] Total routability artificial inflation: 637899.54 (+67.59%)
   [INFO GPL-0056] Minimum observed routing congestion: 1.3186
   [INFO RSZ-0034] Found 8692 slew violations.
   [INFO RSZ-0036] Found 3658 capacitance violations.
   [INFO RSZ-0038] Inserted 11018 buffers in 9984 nets.
   [INFO RSZ-0094] Found 418 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 78 buffers.
   [INFO RSZ-0051] Resized 431 instances: 431 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -0.10
   worst slack min 0.62
   tns max -0.10

One endpoint in the RS solver fails by 0.10 ns, inside the -0.6 ns target of the trial netlist. The solver's operand selects are the nine register copies of R8, so its long wires are mended by repair alone (run R11 gives the reason).

Slack by mode and corner
------------------------

From ``make corner-report``, placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - -0.101
     - +0.619
   * - func
     - tt_025C_1v80
     - +2.742
     - +0.256
   * - func
     - ff_n40C_1v95
     - +3.594
     - +0.129
   * - shift
     - ss_100C_1v60
     - +19.563
     - +0.619
   * - shift
     - tt_025C_1v80
     - +21.742
     - +0.256
   * - shift
     - ff_n40C_1v95
     - +22.594
     - +0.129

Setup slack by unit
-------------------

From ``make timing-report`` at ss_100C_1v60 in the functional mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Unit
     - R8 (ns)
     - R12 (ns)
     - Failing endpoints
   * - ``core_clk``
     - RS solver
     - -2.57
     - -0.10
     - 1
   * - ``core_clk``
     - output port
     - +0.01
     - +0.21
     - 0
   * - ``core_clk``
     - correction writer
     - +0.04
     - +0.31
     - 0
   * - ``core_clk``
     - bank switch (SRAM read capture)
     - +0.19
     - +0.56
     - 0
   * - ``core_clk``
     - iBM solver, the engine loop (DR-12)
     - +2.44
     - +0.66
     - 0
   * - ``core_clk``
     - stage sequencer
     - -2.55
     - +0.70
     - 0
   * - ``core_clk``
     - flip syndrome (row engine)
     - -1.46
     - +0.91
     - 0
   * - ``core_clk``
     - Chien search
     - +1.95
     - +1.13
     - 0
   * - ``core_clk``
     - row engine (other)
     - +5.37
     - +1.18
     - 0
   * - ``core_clk``
     - input port
     - +2.06
     - +2.52
     - 0
   * - ``core_clk``
     - RS search
     - +2.91
     - +2.91
     - 0
   * - ``core_clk``
     - RS fold
     - +4.03
     - +3.39
     - 0
   * - ``core_clk``
     - syndrome generator
     - +2.64
     - +3.50
     - 0
   * - ``ch_clk``
     - input port
     - +8.50
     - +8.58
     - 0

The SRAM read paths end at the capture registers in ``bank_switch`` with +0.56 ns at worst (bank 2). The largest SRAM output load is 25.3 fF of 27.6 fF (DR-13). The engine loop keeps +0.66 ns, less than in R8 because setup repair sized other paths first and stopped at its margin.

Checks
------

- ``make check-floorplan``: every floorplan and scan target passes. Eight chains hold 13,632 scan flops (641 on ``ch_clk``, 1,855 or 1,856 on each ``core_clk`` chain), and no chain ends on a synchronizer's first stage.
- ``make check-resets`` passes (0 registers reset from the other domain).
- ``signoff run --early`` on the placed database passes (lock, exceptions, constrained, sdc, placement).

Clock trees
-----------

``make cts clock-report`` on this placement, four threads, 8 minutes. The stage put three delay buffers ahead of the RS decoder's clock gate (0.58 ns early before them) and five ahead of the row engine's.

.. code-block:: text

   slow: worst setup slack -0.331 ns, setup tns -7.76 ns, worst hold slack -0.310 ns, hold tns -1.57 ns
   fast: worst setup slack 3.336 ns, setup tns 0.00 ns, worst hold slack -0.273 ns, hold tns -9.27 ns
   [INFO RSZ-0094] Found 69 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 271 hold buffers.
   slow: worst setup slack -0.013 ns, setup tns -0.02 ns, worst hold slack 0.197 ns, hold tns 0.00 ns
   fast: worst setup slack 3.336 ns, setup tns 0.00 ns, worst hold slack 0.050 ns, hold tns 0.00 ns
   violators: max slew 8, max capacitance 3, max fanout 0

.. code-block:: text

   clock tree by branch at slow (ns)
     branch                                                    sinks depth      min     mean      max     skew
     core_clk registers                                         7348 14-15    6.708    7.052    7.275    0.567
     core_clk SRAM clock pins                                     16 14-17    6.414    6.781    7.350    0.936
     core_clk gate u_rs_decoder.u_clock_gate/u_cell             4550 13-13    6.968    7.142    7.299    0.331
     core_clk gate g_engine[0].u_engine.u_clock_gate/u_cell     1093 13-14    6.446    6.940    7.156    0.710
     ch_clk registers                                            641  4-4     4.005    4.222    4.613    0.608
     core_clk port registers                                      90 15-15    6.780    7.018    7.271    0.491
     ch_clk port registers                                        72  4-4     4.054    4.182    4.613    0.560

Releasing ``scan_en`` and ``test_mode`` in the repair stage took the slew violators after the trees from 4,593 (R11) to 8. Five of the eight are the clock inputs: the wire from the ``ch_clk`` pin to its root buffer has a 2.18 ns slew and ``core_clk``'s 1.61 ns, against 1.5 ns, so the root buffers must stand nearer their pins. The core_clk insertion delay is about 7.0 ns at ss, 14 to 15 levels on this die.

Global routing trial
--------------------

The clock-tree database was routed globally outside the flow with the smallest layer reserve of run R11 (met1 0.15, met2 0.1, met3 and met4 0.05) and 30 congestion iterations, which took 59 minutes on four threads. It overflows more than the R8 netlist did with the same settings (11,182 edges).

.. code-block:: text

   met1           1217182        732643           60.19%             8 /  2 / 12367
   met2           1171663        712540           60.81%             1 /  9 / 12071
   met3            919455        428154           46.57%             6 /  1 / 4449
   met4            579064        166492           28.75%             2 /  4 / 1584
   [INFO GRT-0018] Total wirelength: 17498558 um

That is 30,471 overflowed edges. The congestion report was not read by location in this run.

Left over
---------

- ``scan_en`` and ``test_mode`` have their buffer trees. After legalization two pins of one sequencer net are 0.09 ns over the slew limit and its driver 0.01 pF over its capacitance limit.
- Global routing overflows (30,471 edges with the smallest reserve tried), so detailed routing was not started.
- The clock inputs' slew, above.
