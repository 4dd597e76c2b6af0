Runs
====

One line per run that decided something. Timing is at ss_100C_1v60 with the functional SDC, 5% derates and placement parasitics (no routing yet), so hold is with ideal clocks. Area is the standard-cell area of the scan-inserted netlist unless stated.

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
