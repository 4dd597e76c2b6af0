R7: mapping script and repair runtime
=====================================

Commit ``19d11c1`` was taken through the flow's synthesis with both of ORFS's ABC scripts, and placed several times from the same power-grid database. None of these placements was carried to the end. They decided the mapping script and the shape of the placement stages that run R8 used.

Mapping
-------

Both netlists come from ``-noabc`` synthesis with the platform's adder cells left out, as before. Cells are from the synthesis report, and the size check is ``signoff run --only size``, which counts cells without buffers and ties against at most 108,000.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - RS solver
     - RS search
     - RS fold
     - Size check
   * - area (``ABC_AREA = 1``)
     - 114,803
     - 38,191
     - 11,729
     - 9,888
     - fails, 109,860
   * - speed (``ABC_AREA = 0``)
     - 75,174
     - 21,213
     - 9,459
     - 7,517
     - passes

The speed script was taken. The size check reports 75,166 cells in all for its netlist (``synth_cells``), and the netlist gives a utilization of 41.90% on a die of 3,329.5 x 2,219.5 um.

Placement
---------

- ``repair_design`` made no progress in 30 minutes in four runs with four threads, whether or not ``scan_en`` was released from case analysis and buffered. A stack sample showed the time in the delay calculator's thread hand-offs (``sched_yield``). On one thread, from the same global placement, it progressed, so repair and legalization now run as a stage of their own, started with one thread. Setting the thread count inside the placement session did not help.
- On one thread, repair still took over an hour on the speed netlist, because each repaired net starts a delay update from the roots. The stage is the longest of the flow, and its cause is open.
- The timing-driven pass of global placement (reweighting at 50% overflow) ended in exactly the same placement as the plain pass on the speed netlist (1,185 iterations, congestion 1.2884 in both), so it was dropped.
- The placement stage does not buffer ``scan_en`` (13,632 loads). The first try at it ran into the stall above, and the net's tree is left to the clock tree stage, so the placed design still has its slew violation.
- Once the outline grew, the row just below the keep-out lost its ground rail to ``pdngen``, which cuts a rail within a spacing of an obstruction, and the grid check failed. Rows that come within a met1 spacing of the keep-out now start east of it.
