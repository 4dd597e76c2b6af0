R4: trial placement
===================

The trial netlist (one row engine, reworked RS decoder) went through synthesis, scan, floorplan, power grid and timing-driven global placement with chain stitching, then port buffering, ``repair_design`` and legalization. No ``repair_timing`` ran. The RTL was that of commit 39d74f5 except for one later edit of the stage sequencer.

.. code-block:: text

   floorplan: cells 843982 um2, macros 2113777 um2, die 3296.82 x 2197.76 um, keep-out 274.72 um
   floorplan: utilization 41.92%
   [INFO GPL-1005] Routability final weighted congestion: 1.2594
   [INFO PSM-0040] All shapes on net vccd1 are connected.
   [INFO PSM-0040] All shapes on net vssd1 are connected.
   worst slack max -9.20
   worst slack min 0.42
   tns max -13926.10

The floorplan check passed all 14 targets on this database (utilization 41.93%, outline 1.5001:1, keep-out empty, pins on their edges and none in the east 3%, banks R0 in the north and MX in the south, setbacks, spacing, the 97% line, eight chains of 624 and 1,469 to 1,470 flops, no chain ending on a synchronizer, layers). With one bank moved into the keep-out in a scratch copy it failed the keep-out and setback items and exited with 1. ``signoff run --early`` on the database gave PARTIAL with lock, exceptions, constrained, sdc and placement (taps) passing.

Worst setup slack by unit, from 6,000 endpoints of core_clk:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ns)
     - Failing endpoints
     - Worst path
   * - RS decoder, search
     - -9.20
     - 1,040
     - evaluator sum into the Psi bank
   * - RS decoder, solver
     - -7.80
     - 2,072
     - lane operand multiplexer into the multipliers and group sum
   * - stage sequencer
     - -7.40
     - 566
     - fold feeder pointer to the syndrome prefetch pointer
   * - row engine, correction writer
     - -2.91
     - 301
     - Chien phase to the result syndromes
   * - output port
     - -2.68
     - 256
     - bank read valid to the outer-symbol registers
   * - row engine, flip syndrome
     - -2.57
     - 16
     - undo index to the power registers
   * - row engine, Chien search
     - -2.21
     - 131
     -
   * - row engine, solver (the engine loop of DR-12)
     - -1.60
     - 8
     -
   * - bank switch (SRAM read capture)
     - +0.36
     - 0
     - ``u_bank2/u_sram`` to its capture register
   * - input port, syndrome generator
     - +0.48 and better
     - 0
     -

Diagnosis. The RS decoder and the sequencer hold paths of about 17 to 20 ns, which need pipeline registers in the RTL. The engine, writer and output-port paths are 2 to 3 ns long, and some of that is left for ``repair_timing``, which did not run. The engine loop itself is still negative, so DR-12 is not closed. The placer's routability estimate of 1.26 (above 1.0 means overflow) comes mostly from the RS decoder's 64-lane arrays, and it inflated the cells by 137%. The scan enable also broke the slew limit before its trunk was buffered.

Not done. No global route, so no overflow figure from the router; hold is with ideal clocks; the SRAM data-output capacitance of DR-13 was not read.
