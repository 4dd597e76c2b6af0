R28: SRAM edges, obstructions against the GDS and global-route overflow at the pin faces
==========================================================================================

The design has eight SRAM macros: six 2 KB sector-buffer banks in a south row (MX) and a north row (R0), and two 1 KB syndrome stores in the central band. Run R24 left two open items at their edges. The sign-off's LVS counted 4,555 routed wires touching the inner met1 of the 1 KB stores and 3 touching the inner met2 of a 2 KB bank, and the first global route overflowed 78 edges (58 of them on gcells cut by an SRAM pin edge, which the global-route stage lets pass up to 100). Run R25's timing-driven placement raised that overflow to 178.

Obstructions against the GDS
----------------------------

``scripts/sram_obs.py`` reads a macro's LEF, pins and obstructions together, layer by layer, and the drawing layers of its GDS cell (met1 to met4 on datatype 20), and reports the GDS metal that no LEF shape covers, by layer and by the nearest edge. On the kit's LEFs, which are the flow's run-time copies of run R24 up to their antenna lines:

.. list-table::
   :header-rows: 1

   * - Macro
     - met1
     - met2
     - met3
     - met4
   * - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 0
     - 0
     - 4.332 um2 in 19 shapes (west and east edges)
     - 7.068 um2 in 31 shapes (south and north edges)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 0
     - 0
     - 3.648 um2 in 16 shapes (west and east edges)
     - 24.396 um2 in 107 shapes (south and north edges)

Every open shape is a pin's own stub, 0.38 um wide, between the end of the pin rectangle 1.06 um from the macro edge and the obstruction that starts 1.66 um from it. The obstructions close it on three sides, so no other net fits in it. The met1 and met2 obstructions cover each macro from 0.62 um inside its edge, and the GDS has no met1 or met2 closer than 8.06 um to the edge, so the LEFs do not fall short on the layers that LVS names.

The LVS touches come from the route instead. The touch points lie deep inside the stores, for example (638.62, 990.93) um, which is 230.6 um east of store 0's west edge and 104.9 um above its south edge. The final GDS has a met1 wire of ``u_stage_sequencer/net4313`` there, running from x = 593.4 to 966.2 um across store 0. The ECO stage's route report lists 170 met1 and 142 met2 shorts with the stores' obstructions inside their outlines (``reports/eco_drc.rpt``), and the bounded route before it had none, so the touches are the ECO route's open shorts. Each such wire crosses hundreds of bitcell shapes, which fits the count of 4,555. The 2 KB touches are a met2 wire across bank 3 at y = 1,812.5 um, also an open ECO short.

The run-time copies now get an obstruction over every open piece of GDS metal. ``scripts/sram_views.sh`` calls ``sram_obs.py cover``, which adds the rectangles to the copy's OBS block (16 met3 and 107 met4 for the 2 KB macro, 19 met3 and 31 met4 for the 1 KB macro) and checks the result. ``make check-sram-obs`` runs the check on both copies, which pass with no open metal on met1 to met4, and on the kit's LEFs, which must fail with the script's open-metal code. Since the flow hashes the views, the change runs the flow again from scan onward. li1 is not covered by any obstruction, and the router does not use it for signals.

Overflow at the pin faces
-------------------------

``make sram-edges-probe SRAM_PROBE_DB=... SRAM_PROBE_BLOCKAGES=0`` runs the global-route stage's first global route on a clock-tree database. On R24's it gave R24's figures again (78 overflowed edges, 15.517 m of wire). ``make sram-edges`` then reads the gcell grid that the router writes into the database, which holds capacity and use for each layer and gcell, and places every overflowed gcell:

.. list-table::
   :header-rows: 1

   * - Place
     - R24
     - R25
   * - gcell row cut by a north edge (met2, met4, a few met1)
     - 57 (bank 2 50, bank 1 4, store 1 3)
     - 158 (bank 2 91, bank 1 22, bank 0 15, store 1 21, store 0 9)
   * - gcell column cut by an east edge (met3)
     - 8
     - 5
   * - elsewhere (met1 and met3, one track each)
     - 12
     - 13
   * - located of the reported total
     - 77 of 78
     - 176 of 178

The congestion report sums the layers of an edge, so it shows only the 58 edges whose whole direction overflows. The macros' edges stand against the 6.9 um gcell grid as follows (um above or east of the gcell line below or west of the edge):

.. list-table::
   :header-rows: 1

   * - Macro
     - North
     - South
     - West
     - East
   * - banks 0, 1, 2 (MX)
     - 0.80
     - 5.16
     - 3.68, 1.84, 0.00
     - 3.68, 1.84, 0.00
   * - banks 3, 4, 5 (R0)
     - 0.80
     - 5.16
     - 6.44, 4.60, 2.76
     - 6.44, 4.60, 2.76
   * - stores 0, 1 (R0)
     - 0.80
     - 2.84
     - 0.92, 3.68
     - 0.82, 3.58

So every north edge, as the floorplan's row rule places it, reaches 0.80 um into a gcell row, and 6.10 um of that row lies outside the macro. In that row the router counts all of met2 and met4 as used across the macro's width. On R24's route, bank 2's cut row reads 1,485 of 1,485 met2 tracks and 742 of 742 met4 tracks, plus 45 and 5 of overflow, while the row above reads 725 and 154. The row cut by a south edge is closed only toward the macro and the row below it stays open, and the column cut by an east edge loses met3, the layer of the macros' side pins. A cell in such a strip (two cell rows above each north edge) can only be left sideways. Above bank 2 stand 94 cells with 258 signal pins in R24 and 107 with 327 in R25, and none above the north-row banks. The count is only a rough guide, because it matters how many of their nets must cross the row: bank 0 had 30 cells there and no overflow in R24, and 19 cells and 15 overflowed edges in R25.

Use along bank 2's north edge on R24's clock-tree database, in tracks summed over the macro's width (the gcell grid counts the tracks that the router takes as blocked as used):

.. list-table::
   :header-rows: 1

   * - Gcell row
     - met1 (H)
     - met2 (V)
     - met3 (H)
     - met4 (V)
   * - cut row, as built
     - 1,778 / 1,980
     - 1,530 / 1,485
     - 898 / 990
     - 746 / 742
   * - next row up, as built
     - 1,836 / 2,079
     - 725 / 1,485
     - 687 / 990
     - 154 / 742
   * - cut row, cells moved out
     - 1,148 / 1,980
     - 1,485 / 1,485
     - 768 / 990
     - 742 / 742
   * - next row up, cells moved out
     - 1,906 / 2,079
     - 732 / 1,485
     - 768 / 990
     - 134 / 742

The routing side offers no cure. Layer and region adjustments only take capacity away, and ``global_route -grid_origin {0 800}``, which would put the gcell lines on the north edges, printed the new origin but gave the same route on R24's clock-tree database, overflow and wire length alike. Moving the macros so that their north edges fall on a gcell line would be the other fix at the cause, but it changes the floorplan's row rule, and it was not tried.

The fix keeps cells out of those gcells. ``flow/sram_edges.tcl``, sourced by the place stage before global placement, puts hard placement blockages over the part of every gcell that a macro's north or east edge cuts, from the edge to the next gcell line (376 blockages, laid between the floorplan's tap cells, which stay). The gcell size is ``macro_row_pitch``.

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow
     - Cells in cut gcells
     - Global wire (m)
   * - R24 clock trees, as built
     - 78
     - 358
     - 15.517
   * - R24 clock trees, blockages added and legalized by ``make sram-edges-probe`` (total move 3,130 um, largest 19 um)
     - 0
     - 0
     - 15.316
   * - R25 clock trees, as built
     - 178
     - 268
     - 14.554
   * - R25 clock trees, blockages added and legalized (total move 1,966 um, largest 19 um)
     - 0
     - 0
     - 14.364
   * - R24's floorplan, placed, repaired and clock trees built with the blockages
     - 0
     - 0
     - 15.383

The last row ran the flow's place, repair and clock-tree stages of commit ``47aa184`` on R24's power-grid database, then the first global route. Setup at ss read -0.03 ns after repair (R24: -0.28 ns) and -0.253 ns after the clock trees (R24: -0.048 ns, TNS -0.51 against -0.11 ns), hold at ff +0.050 ns (R24: +0.046 ns), with a design area of 3,394,945 um2 (R24: 3,393,119 um2).

The global-route stage with its new gate, which stops the flow on any overflow, then ran on that clock-tree database to the end (``build/flow/logs/global_route.log``):

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - R24
     - With the blockages
   * - overflow, first route and after the repairs
     - 78 and 75
     - 0 and 0
   * - global wire after the repairs (m)
     - 15.447
     - 15.396
   * - diodes on the guides
     - 12,223
     - 11,722
   * - setup at ss on global-route parasitics (worst, TNS)
     - -1.784 ns, -58.91 ns
     - -1.942 ns, -14.75 ns
   * - hold at ff
     - +0.011 ns
     - +0.008 ns
   * - slew and capacitance violators
     - 1,060 and 99
     - 796 and 121

With no overflow the router writes no congestion report, which the stage's check used to open in any case, so the check now ends early when the summary reads zero.

On R24's clock trees the legalization moved setup at ss from -0.048 to -0.046 ns (TNS -0.11 to -0.12 ns) and hold at ff from +0.046 to +0.044 ns, with placement parasitics. On R25's it left setup at +0.002 ns and hold at +0.052 ns. So a database that was placed without the blockages can also take them at the start of the global-route stage, followed by ``detailed_placement``. The rows on R24's databases were run with the same commands before they were gathered into the probe, and the committed probe gave R25's row again to the micron of wire.

What was not checked
--------------------

Nothing here was routed in detail or taken to sign-off, so the effect on the router's violations and on the LVS touches is not known. Other row offsets than 0.80 um, and an edge exactly on a gcell line, were not tried in the floorplan. Bank 2's east edge lies on a gcell line, and the column beyond it kept its capacity on R24's route, so its strip is not needed, but it is blocked like the others. Whether the obstructions over the pin stubs change pin access in the detailed route was not seen. The ECO route's shorts across the stores are not touched by this run.
