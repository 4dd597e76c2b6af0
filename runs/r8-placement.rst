R8: placement of the reworked RTL
=================================

Commit ``fdfb932``, through ``make place``: synthesis with the ABC speed script, scan, floorplan, power grid, routability-driven global placement with chain stitching, then port buffers, ``repair_design`` with a 10% capacitance margin and legalization. No ``repair_timing`` ran, and clocks are ideal. ``.ci/run`` on a clean clone of the same commit, with an empty home, passed in 58 minutes and gave the same figures.

.. code-block:: text

   floorplan: cells 902434 um2, macros 2113777 um2, die 3329.48 x 2219.52 um, keep-out 277.44 um
   floorplan: utilization 41.90%
   [INFO GPL-1005] Routability final weighted congestion: 1.2884
   [INFO RSZ-0034] Found 8143 slew violations.
   [INFO RSZ-0036] Found 3404 capacitance violations.
   [INFO RSZ-0038] Inserted 10847 buffers in 9369 nets.
   worst slack max -2.57
   worst slack min 0.60
   tns max -158.72
   SRAM output load: 208 pins, largest 25.2 fF, limit 27.6 fF
   check_floorplan: all passed

Setup slack by unit
-------------------

From ``make timing-report`` (``scripts/report_placed_timing.tcl``) at ss_100C_1v60 with the functional SDC and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Unit
     - Worst slack (ns)
     - Failing endpoints
   * - ``core_clk``
     - RS solver
     - -2.57
     - 221
   * - ``core_clk``
     - stage sequencer
     - -2.55
     - 55
   * - ``core_clk``
     - flip syndrome (row engine)
     - -1.46
     - 29
   * - ``core_clk``
     - output port
     - +0.01
     - 0
   * - ``core_clk``
     - correction writer
     - +0.04
     - 0
   * - ``core_clk``
     - bank switch (SRAM read capture)
     - +0.19
     - 0
   * - ``core_clk``
     - Chien search
     - +1.95
     - 0
   * - ``core_clk``
     - input port
     - +2.06
     - 0
   * - ``core_clk``
     - ports
     - +2.41
     - 0
   * - ``core_clk``
     - iBM solver, the engine loop (DR-12)
     - +2.44
     - 0
   * - ``core_clk``
     - syndrome generator
     - +2.64
     - 0
   * - ``core_clk``
     - RS search
     - +2.91
     - 0
   * - ``core_clk``
     - RS fold
     - +4.03
     - 0
   * - ``ch_clk``
     - input port
     - +8.50
     - 0

The SRAM read paths end at the capture registers in ``bank_switch``. Their worst slack is +0.19 ns, on bank 0. The largest SRAM output load is 25.2 fF against 27.6 fF (DR-13).

Worst paths
-----------

- RS solver, -2.57 ns. An operand select copy (``select_plain[6]``) drives a three-level buffer tree of 1.2 ns. The selected operand then crosses the decoder through seven repeaters (2.3 ns), and a GF multiply with two slow three-input XOR cells (1.4 ns each) follows before ``psi_below``. The operand should be registered after its multiplexer, next to the lanes that use it.
- Stage sequencer, -2.55 ns. ``sec_start_valid`` from the packet parser, in the west, reaches a row table's ``fetch_state`` through the sequencer's control logic and five repeaters. The new-sector strobe should be registered on entry to the sequencer.
- Flip syndrome, -1.46 ns. The correction writer's ``power_request_valid`` selects the position that addresses the power tables, and the selected position fans out to the tables through a six-level buffer tree (5.2 ns) before the lookup and a three-input XOR reach ``result_value``. The position should come from a register.

Mutants
-------

The CI run on the same commit passed the mutant check with these survivors. The first six were analysed in run R6.

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Mutation
   * - all
     - ``stage_sequencer.sv`` ``inflight_count``
     - bit 0 of the sum stuck at 1
   * - all
     - ``sequencer_syndrome_prefetch.sv`` ``count``
     - bit 2 of the sum stuck at 1
   * - control
     - ``chien_search.sv`` ``flags_next_count``
     - merge term stuck at 1
   * - control
     - ``stage_sequencer.sv`` ``context_redecoded``
     - ``sol_skip`` condition stuck at 1
   * - control
     - ``chien_search.sv`` ``prepared``
     - stuck at 0
   * - control
     - ``stage_sequencer.sv`` ``context_pass_prefix``
     - ``row_folded_passed`` stuck at 1
   * - all
     - ``sequencer_row_table.sv`` ``state``
     - never reset (not analysed)
   * - control
     - ``sequencer_syndrome_prefetch.sv`` ``pointer``
     - ``known`` condition inverted (not analysed)

Open
----

- ``scan_en`` (13,632 loads) has an 8.45 ns slew, because the placement stage leaves it unbuffered (run R7). One cell output (``u_stage_sequencer/_8116_/Y``) is 0.01 pF over its capacitance limit after legalization.
- The repair stage takes about 40 minutes on one thread, most of a CI run.
