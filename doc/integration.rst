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

The block is routed but not signed off: its route still has violations and it misses setup at ss (run R24), so no GDS, LEF, Liberty, netlist or SPEF is delivered in this state. ``make views`` writes them into ``build/handoff/`` from the final database: the abstract LEF, a Liberty timing model for ss and one for ff (each from a session with only its own corner loaded, and without the SDC's input driver, which would otherwise count into every arc), the netlist, a SPEF for each corner (``shrew_gcd_slow.spef`` from sky130A's maximum RC rules, ``shrew_gcd_fast.spef`` from its minimum ones) and the GDS. The outline and pin figures above come from the trial placement and will move when the design is routed.
