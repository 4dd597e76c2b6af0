Shrew-GCD integration notes
===========================

Shrew-GCD is delivered as a hard block with its own floorplan, grid and pins. These notes cover what the chip needs to know to place, connect, time and test it, for both revisions of the outline. The ports and their behaviour are specified in the interface document (Shrew-GCD interface), and the floorplan rules in the plan (Shrew-GCD plan, section Floorplan).

Outline and pins
----------------

The block is a rectangle 1.5 times as wide as it is high, sized from its scan-inserted area at 42% utilization. Revision A measures 3,329.48 by 2,219.52 um, an outline held since run R13. The northwest corner holds a keep-out square of one eighth of the height (277.44 um) for the chip's process and temperature monitor. The block puts no cell, macro, wire or strap there, and every routing layer from li1 to met5 is obstructed over it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - met3
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_data``
   * - east
     - met3
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data``
   * - north
     - met2
     - ``stat_valid``, ``stat_ready``, ``stat_data``
   * - south
     - met2
     - ``core_clk``, ``ch_clk``, ``core_rst_n``, ``ch_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

No north or south pin and no macro lies in the east 3% of the width, which the host DMA's command queue takes in revision B. The supplies are pins on met5 at the west and east edges (see Supplies).

The 126 signal pins of each revision are listed in ``doc/pins-a.csv`` and ``doc/pins-b.csv``: name, edge, layer, and the centre of the pin's shape on its edge, with the shape's width and height, all in um. ``make pin-table`` writes revision A's table from its floorplan database, and ``make pin-table REVISION=b`` revision B's. The floorplan check holds both revisions to revision A's table, and it passed on the placements of runs R36 (revision A) and R38 (revision B).

Revision B
----------

Revision B is the same netlist on an outline without the east 3% strip. Its die is 3,229.20 by 2,219.52 um: revision A's height, and revision A's width less 3%, rounded down to the 0.46 um site grid. The core loses the same 100.28 um on its east side.

Everything west of the new edge stays where it is in revision A. The keep-out square, the eight macros and every north, south and west pin keep their revision A coordinates exactly, and the 35 east pins (``out_*``) keep their order, layer and y coordinate on the new edge, 100.28 um west of revision A's. The two pin tables differ only in the x of those pins. The met5 feed points stand at the west edge and at the new east edge.

Floorplan records
-----------------

The floorplan of each revision is recorded in ``doc/floorplan-a.csv`` and ``doc/floorplan-b.csv``, which ``make floorplan-record`` writes from the power grid database (``REVISION=b`` for revision B, ``RECORD_DB`` for another database). A record holds the die, the core, the keep-out, every macro, the areas and utilization, the grid by supply and layer, and the feed points of each edge. The figures below come from run R36's floorplan for revision A and from run R38's floorplan for revision B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run R36)
     - Revision B (run R38)
   * - die (um)
     - 3,329.48 x 2,219.52
     - 3,229.20 x 2,219.52
   * - core (um)
     - 11.04 to 3,318.44 by 10.88 to 2,208.64
     - 11.04 to 3,218.16 by 10.88 to 2,208.64
   * - keep-out (um)
     - 0 to 277.44 by 1,942.08 to 2,219.52
     - the same
   * - utilization
     - 41.97%
     - 43.30%
   * - standard-cell density
     - 17.84%
     - 18.65%

Utilization is counted as the floorplan check counts it: the standard-cell area of the scan-inserted netlist before taps (907,140 um2) plus the macro area (2,113,777 um2), over the core area less the 71,012 um2 of the keep-out that lies in the core. The density is the standard-cell area alone over the core less the keep-out and the macros.

The macros stand at the same place in both revisions. Coordinates are the lower-left corner of each macro's outline.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x (um)
     - y (um)
     - Orientation
     - Size (um)
   * - ``u_bank0/u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 31.28
     - 32.76
     - MX
     - 683.10 x 416.54
   * - ``u_bank1/u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 774.64
     - 32.76
     - MX
     - 683.10 x 416.54
   * - ``u_bank2/u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1,518.00
     - 32.76
     - MX
     - 683.10 x 416.54
   * - ``u_bank3/u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 337.64
     - 1,771.56
     - R0
     - 683.10 x 416.54
   * - ``u_bank4/u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1,081.00
     - 1,771.56
     - R0
     - 683.10 x 416.54
   * - ``u_bank5/u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1,824.36
     - 1,771.56
     - R0
     - 683.10 x 416.54
   * - ``u_store0/u_sram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 408.02
     - 886.04
     - R0
     - 455.30 x 446.46
   * - ``u_store1/u_sram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 983.48
     - 886.04
     - R0
     - 455.30 x 446.46

The easternmost macro edge is at 2,507.46 um, 710.70 um west of revision B's core edge.

.. list-table::
   :header-rows: 1

   * - Grid layer
     - Direction
     - Width (um)
     - Pitch per supply (um)
     - Lines, ``vccd1`` / ``vssd1``, revision A
     - Lines, ``vccd1`` / ``vssd1``, revision B
   * - met1 rails
     - horizontal
     - 0.48
     - 5.44
     - 404 / 405
     - 404 / 405
   * - met4 straps
     - vertical, between the macros
     - 1.60
     - 27.14
     - 122 / 122
     - 119 / 118
   * - met5 straps
     - horizontal, across the core and the macros
     - 1.60
     - 27.20
     - 82 / 81
     - 82 / 81

The grid figures are read from the special wires of each database. Two of the ``vccd1`` met5 lines are short pieces beside the SRAM rows, which is why ``vccd1`` has two more lines than east feed points.

.. image:: layout-revb.png
   :width: 480
   :alt: Placement map of revision B, run R38

Placement map of revision B from run R38's repaired placement, drawn by the two steps of ``make picture``. Each 10 um bin takes the colour of the unit with the most cell area in it (RS solver red, RS search orange, RS fold magenta, stage sequencer green, row engine blue, output port cyan, bank switch yellow, others grey), and the macros are white. Revision A's current picture is the routed layout of run R24, ``doc/layout-routed.png``.

Clocks and port budgets
-----------------------

``core_clk`` and ``ch_clk`` are asynchronous to each other and enter on the south edge. Two modes are constrained. In the functional mode ``scan_en`` and ``test_mode`` are 0 and both clocks run at speed. In the scan shift mode both are 1 and both clocks run at 20 MHz.

Port budgets count from the mean clock arrival at the port registers inside the block, so the chip only has to meet them at the pins. An input figure is the delay that the chip may take outside the block after its clock edge, and an output figure the time that the chip keeps for itself after the pin. Every minimum delay is 0.0 ns. A ``sky130_fd_sc_hd__buf_4`` driver and 10 fF of load are assumed at every pin, and the clock uncertainty is 0.36 ns for setup and 0.05 ns for hold in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional (ns)
     - Scan shift (ns)
   * - ``core_clk``
     - 
     - period 12.0
     - period 50.0
   * - ``ch_clk``
     - 
     - period 20.0
     - period 50.0
   * - ``in_valid``, ``in_last``, ``in_data``
     - ``ch_clk``
     - input 8.0
     - input 20.0
   * - ``in_ready``
     - ``ch_clk``
     - output 6.0
     - output 20.0
   * - ``out_ready``
     - ``core_clk``
     - input 5.4
     - input 20.0
   * - ``out_valid``, ``out_last``, ``out_data``
     - ``core_clk``
     - output 5.4
     - output 20.0
   * - ``stat_ready``
     - ``core_clk``
     - input 6.6
     - input 20.0
   * - ``stat_valid``, ``stat_data``
     - ``core_clk``
     - output 6.6
     - output 20.0
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``ch_clk``
     - input and output 6.0
     - input and output 20.0
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``core_clk``
     - input and output 6.0
     - input and output 20.0
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - input 6.0, held at 0
     - input 20.0, held at 1

The reset pins have no port budget. Inside the block each reset is bounded to one period of the receiving clock from its pin, and no removal check applies at the pins.

Resets
------

``core_rst_n`` and ``ch_rst_n`` are active low. Each is asserted asynchronously, released through a two-flop synchronizer clocked by its own domain, and resets only that domain's registers. Assertion needs no clock. A release takes effect on the second rising edge of its own clock after it, so a domain whose clock has not started stays in reset. The two sides of the input FIFO learn of each other's resets through a handshake (Shrew-GCD plan, section Clocks, resets and modes).

No order between the two resets is required. Both must be asserted at power-up, and either may later be asserted and released alone at any time. After either one ``in_ready`` rises again only when both sides have reopened the FIFO. The reset simulation asserts both from time zero and releases them together. What each reset discards at the ports is given in the interface document (Shrew-GCD interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Event
     - ``in_ready``
     - ``out_valid``, ``stat_valid``
   * - ``ch_rst_n`` asserted
     - falls at once
     - unchanged, since the core keeps running
   * - ``core_rst_n`` asserted
     - falls on a ``ch_clk`` edge, at the latest the fourth
     - 0 while the core is in reset
   * - either released
     - rises once both sides have reopened the FIFO
     - 1 again when a record or status word is ready

With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins reach the registers directly, so a tester asserts and releases reset without waiting for a clock.

Scan
----

The block is full scan with eight chains and 13,622 scan flip-flops. Chain 0 holds the ``ch_clk`` registers and chains 1 to 7 the ``core_clk`` registers. The chains are stitched after placement, so their order follows each run's placement, and the hand-off netlist is the reference for patterns. The lengths below are those that the floorplan check traced, the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (runs R30, R36 and R38)
   * - 0
     - ``ch_clk``
     - 641
   * - 1, 2, 4, 6
     - ``core_clk``
     - 1,854
   * - 3, 5, 7
     - ``core_clk``
     - 1,855

Shift runs at 20 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1. The clock gates of the row engine and the RS decoder are then open and every SRAM is deselected. Both inputs must be 0 in functional use. The scan shift simulation of run R24's final netlist shifted 7,808 bits through every chain with no mismatch.

Supplies
--------

The block runs on ``vccd1`` and ``vssd1``, which also supply the eight SRAMs. Its grid has met1 rails, vertical met4 straps between the macros and horizontal met5 straps across the whole core, which also join the SRAMs' met4 rings. The chip grid must connect to the ends of the met5 straps on the west and east edges, where the static drop of the block is judged. Each end is a met5 pin 3.2 um long and 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - Supply
     - West feed points
     - East feed points
   * - ``vccd1``
     - 70
     - 80
   * - ``vssd1``
     - 71
     - 81

The counts are those of runs R36 and R38, which agree. The west edge has ten fewer because no strap crosses the keep-out. The drop limit is 3% per rail, with 6 mW assumed for each SRAM. Run R41's sign-off measured a static drop of 0.63% on ``vccd1`` (11.3 mV) and 0.59% on ``vssd1`` (10.7 mV), both worst at ``u_bank4``. Revision B has not been measured yet.

SRAM timing models
------------------

The SRAMs have typical timing views only, and the same view is used at the slow and the fast corner. The constraints derate every cell and net by 5% (0.95 early, 1.05 late). The SRAM cells get 0.90 early, the 10% that sign-off asks of an instance with only a typical view, and 2.20 late on their arcs and on the setup checks at their pins, which is the plan's budget of twice the typical value on top of that 10% (Shrew-GCD plan, section Memories). The flow and sign-off read the same constraints, and the sign-off configurations of both revisions add no derate of their own. ``make sram-paths`` reports the read and write path slack of each macro at ss and ff on the final layout's extraction.

Every figure that rests on the SRAM arcs is an estimate: the read capture and write setup paths at the SRAM pins, the SRAM pin slews and loads, and the block's slack wherever its worst paths pass an SRAM. Every macro input is driven from a register and every read is captured beside the macro (Shrew-GCD plan, section Memories), and the output ports come from registers, so the port budgets do not rest on an SRAM arc. ``scan_en`` and ``test_mode`` do reach the SRAM selects, but they are constant in each mode.

Hand-off views
--------------

``make views`` writes the views of a revision from its final database into ``build/handoff/a/``, or ``build/handoff/b/`` with ``REVISION=b``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``shrew_gcd.lef``
     - abstract LEF: outline, pins, and obstructions over every layer that the block uses
   * - ``shrew_gcd_slow.lib``
     - timing model at ss, 100 C, 1.60 V, from ``shrew_gcd_slow.spef``
   * - ``shrew_gcd_fast.lib``
     - timing model at ff, -40 C, 1.95 V, from ``shrew_gcd_fast.spef``
   * - ``shrew_gcd.v``
     - final netlist
   * - ``shrew_gcd_slow.spef``, ``shrew_gcd_fast.spef``
     - parasitics of the final layout, from sky130A's maximum and minimum RC rules
   * - ``shrew_gcd.gds``
     - layout with the cells and the SRAMs
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/common.sdc``
     - constraints of the two modes and their shared part

Each timing model is written in a session of its own, with only its corner's cell library loaded, because with both corners loaded the fast model would get slow delays. Both models are written in the functional mode, from ``sdc/func.sdc`` with propagated clocks. The ``sdc/common.sdc`` of the hand-off folder is the block's own copy without its ``set_driving_cell`` line, because the assumed input driver would otherwise count into every arc of the models. The chip's own drivers take its place.

To time the block at chip level, the functional mode uses the two Liberty models, or the netlist with its SPEF and ``sdc/func.sdc``. The scan shift mode has no model, so it is timed on the netlist with its SPEF and ``sdc/shift.sdc``. Both SDC files read ``common.sdc`` from their own folder, and they also read the sign-off's SDC procedures (``/opt/signoff/sdc.tcl``) for the mean clock arrival at the port registers, which must be present where the SDC is read.

Sign-off status
---------------

No revision is signed off, and no views are delivered in this state. The table gives the figures that exist now. Revision A's come from run R41, the current RTL laid out from synthesis with the current flow and signed off with ``signoff run`` of commit ``de03482``. Revision B's come from run R43, the current RTL laid out from synthesis with the current flow and judged by a keyed ``signoff run`` that left out the function checks, gatesim and the frozen check. Run R43 also laid out revision A again with the current flow and judged it by a keyed run.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - floorplan, grid, pins and scan chains
     - floorplan check passed, and the scan shift through all eight chains of the final netlist (run R41)
     - floorplan check passed (runs R30 and R38, previous RTL)
   * - placement and global route
     - no overflow, -0.044 ns of setup at ss on the calibrated estimate (run R41)
     - no overflow, -0.049 ns of setup at ss on the calibrated estimate (run R43)
   * - last sign-off
     - run R41: 25 checks passed, rtl, DRC, LVS, routing, antennas, clocks, IR drop and both timing modes among them (setup +0.130 ns at ss, hold +0.051 ns at ff). Open: two nets over their capacitance limit, ``u_bank1/u_sram/dout0[9]`` at 51.45 fF against 27.56 fF and ``u_stage_sequencer/_5233_/Y`` at 158 fF against 154.7 fF, the second also 0.022 ns over its 1.5 ns slew limit
     - run R43 (keyed): 22 checks passed, rtl, DRC, LVS, routing, electrical, clocks, IR drop and both timing modes among them (setup +0.119 ns at ss, hold +0.051 ns at ss). Failed: antenna, on three met3 nets of the bank switch. R43's layout of revision A passed routing, electrical, clocks and slack and failed antenna on two nets
   * - static IR drop
     - 0.63% on ``vccd1`` and 0.59% on ``vssd1`` (run R41)
     - 0.61% on ``vccd1`` and 0.57% on ``vssd1`` (run R43)
   * - hand-off views
     - ``make views`` built them on R41's layout; not delivered while the sign-off is open
     - ``make views`` built them on R43's layout; not delivered while the sign-off is open
