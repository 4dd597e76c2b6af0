Shrew-GCD integration notes
===========================

Shrew-GCD is delivered as a hard block with its own floorplan, grid and pins. These notes cover what the chip needs to know to place and connect it. The ports and their behaviour are specified in the interface document (Shrew-GCD interface).

Outline and pins
----------------

The block is a rectangle 1.5 times as wide as it is high, sized from its scan-inserted area at 42% utilization. The placement of run R12 gives 3,329.5 by 2,219.5 um. The northwest corner holds a keep-out square of one eighth of the height (277.4 um on that outline) for the chip's process and temperature monitor. The block puts no cell, macro, wire or strap there.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_data``
   * - east
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data``
   * - north
     - ``stat_valid``, ``stat_ready``, ``stat_data``
   * - south
     - ``core_clk``, ``ch_clk``, ``core_rst_n``, ``ch_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

No north or south pin and no macro lies in the east 3% of the width, which the host DMA's command queue takes in revision B. Pins are on met2 (north and south) and met3 (east and west).

Revision B
----------

Revision B is the same netlist on an outline without the east 3% strip, which the host DMA's command queue takes. Its die is 3,229.20 by 2,219.52 um: revision A's height, and revision A's width of 3,329.48 um less 3%, rounded down to the 0.46 um site grid. The core loses the same 100.28 um on its east side and the starting utilization rises from 41.97% to 43.30% (run R30), within the specification's 48%.

Everything west of the new edge stays where it is in revision A. The keep-out square, the eight macros and every north, south and west pin keep their revision A coordinates exactly, and the 35 east pins (``out_*``) keep their order, layer and y coordinate on the new edge, 100.28 um west of revision A's. The met5 feed points of ``vccd1`` and ``vssd1`` stand at the west edge and at the new east edge.

.. list-table::
   :header-rows: 1

   * - Figure (run R30)
     - Revision A
     - Revision B
   * - die (um)
     - 3,329.48 x 2,219.52
     - 3,229.20 x 2,219.52
   * - core (um)
     - 11.04 to 3,318.44 by 10.88 to 2,208.64
     - 11.04 to 3,218.16 by 10.88 to 2,208.64
   * - starting utilization
     - 41.97%
     - 43.30%
   * - x of the east pins (um)
     - 3,329.48
     - 3,229.20
   * - met5 feed points, west and east (``vccd1`` / ``vssd1``)
     - 70 and 81 / 71 and 82
     - 70 and 81 / 71 and 82

The pins of each revision are listed in ``doc/pins-a.csv`` and ``doc/pins-b.csv``: name, edge, layer, and the centre of the pin's shape on its edge, with the shape's width and height, all in um. ``make pin-table`` writes revision A's table from its floorplan database, and ``make pin-table REVISION=b`` revision B's. The two tables differ only in the x of the east pins. Revision B's floorplan places its pins from revision A's table, and the floorplan check holds both revisions to it.

Clocks and resets
-----------------

``core_clk`` (12.0 ns) and ``ch_clk`` (20.0 ns) are asynchronous to each other and enter on the south edge. Port budgets count from the mean clock arrival at the port registers inside the block, so the chip only has to meet the budgets at the pins: 8.0 ns of input delay on ``in_*`` (``ch_clk``), 5.4 ns on ``out_*`` and 6.6 ns on ``stat_*`` (``core_clk``), with a ``sky130_fd_sc_hd__buf_4`` driver and 10 fF of load assumed at every pin. Both resets are active low and may be asserted asynchronously. The block synchronizes their release itself.

Supplies
--------

The block runs on ``vccd1`` and ``vssd1``, which also supply the eight SRAMs. Its grid has met1 rails, vertical met4 straps and horizontal met5 straps across the whole core. The chip grid must connect to the met5 straps at the west and east edges, where the static drop of the block is judged. The drop limit is 3% per rail, with 6 mW assumed for each SRAM.

Test
----

The block is full scan with eight chains. Chain 0 holds the ``ch_clk`` registers and chains 1 to 7 the ``core_clk`` registers. Shift runs at 20 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1, and both must be 0 in functional use. In test mode the reset pins reach the registers directly and the SRAMs are deselected while ``scan_en`` is 1.

Status of the views
-------------------

The block is routed but not signed off: its route still has violations and it misses setup at ss (run R24), so no GDS, LEF, Liberty, netlist or SPEF is delivered in this state. ``make views`` writes them into ``build/handoff/a/`` (``build/handoff/b/`` with ``REVISION=b``) from the final database, with the SDC of both modes: the abstract LEF, a Liberty timing model for ss and one for ff (each from a session with only its own corner loaded, and without the SDC's input driver, which would otherwise count into every arc), the netlist, a SPEF for each corner (``shrew_gcd_slow.spef`` from sky130A's maximum RC rules, ``shrew_gcd_fast.spef`` from its minimum ones) and the GDS. The outline and pin figures above come from the trial placement and will move when the design is routed.
