R10: placement with setup repair
================================

Commit ``0ea07a7`` for the RTL and ``flow/repair.tcl`` with ``scan_en`` and ``test_mode`` released from case analysis during ``repair_design`` (this commit's flow). Synthesis, scan, floorplan, power grid and global placement are those of the R9 trial, whose inputs are unchanged, and the repair stage ran afresh on one thread in 54 minutes.

.. code-block:: text

   floorplan: cells 926064 um2, macros 2113777 um2, die 3341.44 x 2227.68 um, keep-out 278.46 um
   floorplan: utilization 41.92%
   [INFO GPL-0056] Minimum observed routing congestion: 1.3113
   [INFO RSZ-0034] Found 11728 slew violations.
   [INFO RSZ-0036] Found 4604 capacitance violations.
   [INFO RSZ-0038] Inserted 12559 buffers in 13122 nets.
   [INFO RSZ-0094] Found 323 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 17 buffers.
   [INFO RSZ-0051] Resized 113 instances: 113 up, 0 up match, 0 down, 0 VT
   worst slack max 0.10
   worst slack min 0.60
   tns max 0.00

Repair stops at the 0.1 ns margin with RSZ-0062, because it counts the endpoints inside the margin as unrepaired. Every endpoint has positive slack.

Slack by mode and corner
------------------------

From ``make corner-report``, placement parasitics and ideal clocks, so hold has no skew in it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +0.100
     - +0.603
   * - func
     - tt_025C_1v80
     - +2.522
     - +0.246
   * - func
     - ff_n40C_1v95
     - +3.407
     - +0.123
   * - shift
     - ss_100C_1v60
     - +20.430
     - +0.603
   * - shift
     - tt_025C_1v80
     - +22.223
     - +0.246
   * - shift
     - ff_n40C_1v95
     - +22.887
     - +0.123

Setup slack by unit
-------------------

From ``make timing-report`` at ss_100C_1v60 in the functional mode. No endpoint fails.

.. list-table::
   :header-rows: 1

   * - Clock
     - Unit
     - Worst slack (ns)
   * - ``core_clk``
     - RS solver
     - +0.10
   * - ``core_clk``
     - correction writer
     - +0.14
   * - ``core_clk``
     - stage sequencer
     - +0.14
   * - ``core_clk``
     - output port
     - +0.15
   * - ``core_clk``
     - row engine (other)
     - +1.40
   * - ``core_clk``
     - bank switch (SRAM read capture)
     - +1.43
   * - ``core_clk``
     - Chien search
     - +1.49
   * - ``core_clk``
     - RS search
     - +1.49
   * - ``core_clk``
     - iBM solver, the engine loop (DR-12)
     - +1.86
   * - ``core_clk``
     - input port
     - +2.02
   * - ``core_clk``
     - ports
     - +2.23
   * - ``core_clk``
     - RS fold
     - +3.48
   * - ``core_clk``
     - syndrome generator
     - +3.65
   * - ``core_clk``
     - flip syndrome (row engine)
     - +0.62
   * - ``ch_clk``
     - input port
     - +8.41

The SRAM read paths end at the capture registers in ``bank_switch`` with +1.43 ns at worst (bank 2). The largest SRAM output load is 25.9 fF of 27.6 fF (DR-13). The engine loop lost 0.58 ns against R8 as the placement grew, and stays positive.

Checks
------

- ``make check-floorplan``: every floorplan and scan target passes. Eight chains hold 14,557 scan flops (641 on ``ch_clk``, 1,988 on each of the seven ``core_clk`` chains).
- ``make check-resets``: 0 registers reset from the other domain.
- ``signoff run --early`` on the placed database: lock, exceptions, constrained, sdc and placement pass.

Left over
---------

- ``scan_en`` and ``test_mode`` now have buffer trees, and no slew violation on them is left. Legalization after ``repair_timing`` leaves 13 pins over the slew limit by up to 0.40 ns (nets of the sequencer's store writer) and one SRAM address pin 0.01 ns over its 0.5 ns view limit. The clock tree stage repairs design rules again.
- The placer's routability estimate is 1.31, and its inflation is +137% of the cell area. Run R11 shows what that means for routing.
