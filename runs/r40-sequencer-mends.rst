R40: revision A on the mended stage sequencer
==============================================

Question: with the stage sequencer's three mends, the SRAM budget in the constraints and the clock-tree stage on the calibrated wire model, does revision A still close, and what are its SRAM path slacks?

R40 is the flow of commit ``8914e5c`` (RTL of ``140f6a8``) from an empty build folder in a clean clone, as ``make FLOW_ROUTE_THREADS=14 final views``. Revision B was not built.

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

SRAM paths
----------

``make sram-paths`` on R40's global route (``SRAM_PATHS_SPEF_PREFIX=global_route``), with the budget in the constraints, worst of the eight macros:

.. code-block:: text

   SRAM worst read_setup: 0.909 ns      (u_store1, store_capture[1][2] at ss)
   SRAM worst write_setup: 8.556 ns     (u_bank1 din0[16] at ss)
   SRAM worst read_hold: 6.179 ns
   SRAM worst write_hold: 0.199 ns      (u_bank1 din0[29] at ff)

The bank read captures have 3.10 to 4.09 ns. With a late SRAM derate of 12.0 in place of 2.20 (``SRAM_PATHS_SDC``) the same report fails with a read setup slack of -6.553 ns on 76 paths, so the check can fail. The placed timing report (``make timing-report``) of a placement of the previous RTL with the budget gave +3.84 to +3.90 ns at the read captures and no SRAM output over 6.0 fF.

What is not known yet
---------------------

The detailed route and every later stage had not ended when this record was written; the sections below give where the run stood. No extraction, ECO stage, antenna stage, finish stage, sign-off, scan shift simulation or rc-correlation has run on R40.
