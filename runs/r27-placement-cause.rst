R27: why the flip-syndrome logic was placed 2 mm from its engine
===================================================================

Question: after run R24's global placement the row engine's flip-syndrome logic (1,416 cells) stands at (2,612, 174) um, in the southeast among the RS fold unit, while every unit that it shares small nets with lies 1.3 to 2.1 mm west. The worst routed path of R24 (-4.08 ns) runs from the engine's ``power_position`` registers to that logic and back. We told four candidate causes apart with global placement trials on R24's power-grid database (``build/flow/3_pdn.odb`` of commit ``1c3735b``'s flow).

Cause. The place stage stitched the scan chains on a quick initial placement (``global_placement -skip_nesterov_place``) and then ran the full placement with the chain wires in the netlist. The initial placement is a quadratic solve from the core centre, and it leaves every flop in a clump. A probe of that step on the same database printed:

.. code-block:: text

   quick flops 13622 x: mean 1563 sd 89 p5 1455 p95 1631 y: mean 1113 sd 70 p5 1104 p95 1118
   quick flip cells 1416 x: mean 1523 sd 1 p5 1521 p95 1525

So the stripes that ``flow/stitch.tcl`` deals the flops into by x are 25 um wide, and their order says nothing about where the flops end up. Each chain then ties 1,855 flops of every unit together in an arbitrary order, 13,622 links in all. The full placement has to pull against them, and the routability mode reads their length as congestion and inflates the cells until they cover the core:

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.2100 (cell_area / free_area)
   [INFO GPL-1014] Final placement area: 1675055.66 (+75.95%)

With 76% inflation at a density target of 0.38 the cells have to spread over the whole core, and the flip-syndrome logic, which has only about 50 small nets to the rest of the engine, ended up where its chain neighbours and the spreading left it.

Fix (``flow/place.tcl``): the full global placement runs first, and the chains are stitched on its result. The quick initial placement is dropped. ``place_density`` stays at 0.38. The chain wires then move no unit, because the placer never sees them, and since they follow the real placement they add up to 0.80 m against 2.42 m. ``make unit-placement`` on the global placement, before (trial ``flow``, which is R24's) and after:

.. code-block:: text

   unit g_engine\[0\].u_engine.u_flip_syndrome/: 1416 cells, centroid 2612 174
     connects to (top level): 14 pins, centroid 495 1003
     connects to g_engine\[0\].u_engine.u_chien_search: 15 pins, centroid 1260 745
     connects to g_engine\[0\].u_engine.u_correction_writer: 52 pins, centroid 1262 708
     connects to g_engine\[0\].u_engine.u_ibm_solver: 71 pins, centroid 1159 664
     connects to u_bank_switch: 9 pins, centroid 1087 1267
     connects to u_stage_sequencer: 72 pins, centroid 771 655

   unit g_engine\[0\].u_engine.u_flip_syndrome/: 1416 cells, centroid 648 730
     connects to (top level): 18 pins, centroid 1003 709
     connects to g_engine\[0\].u_engine.u_chien_search: 8 pins, centroid 852 692
     connects to g_engine\[0\].u_engine.u_correction_writer: 57 pins, centroid 986 696
     connects to g_engine\[0\].u_engine.u_ibm_solver: 61 pins, centroid 875 694
     connects to u_stage_sequencer: 17 pins, centroid 1088 712

Note that the report counts chain links too. A scan input joins the output net of the flop before it in the chain, so that net and all its loads enter the report, and the pin counts change with the chain order. The 72 sequencer pins of R24 include 17 scan inputs, and the 17 of R27 include 5.

Trials
------

``scripts/place_trials.sh`` runs each trial with ``scripts/place_trial.tcl`` (4 threads, 2 to 4 minutes), and ``scripts/place_trials.sh table`` prints the table. Reach is the distance from the flip-syndrome centroid to the pins of the cells that it shares nets of up to 16 pins with, weighted by their count (``scripts/report_unit_placement.tcl``). HPWL and chain length come from ``scripts/report_place_spread.tcl``. The chain length is the Manhattan distance from every scan input to its driver. The sequencer column is the share of the stage sequencer's cells north of the syndrome stores' centre line, and the bank column is the mean distance of the bank switch cells on SRAM pins from those pins. The trial ``flow`` repeats R24's global placement exactly, with the same centroid.

.. list-table::
   :header-rows: 1

   * - Trial
     - Chains stitched on
     - Density
     - Routability
     - Flip-syndrome centroid (um)
     - Reach (um)
     - HPWL (m)
     - Chain wires (m)
     - Sequencer north
     - Bank switch to SRAM pin (um)
     - Inflation
   * - flow (R24)
     - initial placement
     - 0.38
     - yes
     - 2,612, 174
     - 1,683
     - 10.778
     - 2.417
     - 42%
     - 398
     - +75.95%
   * - chains_quick
     - initial placement, scan enable tree after
     - 0.38
     - yes
     - 2,363, 119
     - 1,505
     - 11.343
     - 2.595
     - 45%
     - 474
     - +81.14%
   * - no_inflate
     - initial placement
     - 0.38
     - no
     - 2,102, 503
     - 330
     - 8.079
     - 2.086
     - 35%
     - 1,323
     - none
   * - stitch_after (this flow)
     - full placement
     - 0.38
     - yes
     - 648, 730
     - 304
     - 5.407
     - 0.801
     - 82%
     - 335
     - +8.93%
   * - after_plain
     - full placement
     - 0.38
     - no
     - 751, 717
     - 198
     - 5.189
     - 0.801
     - 82%
     - 1,347
     - none
   * - after_d050
     - full placement
     - 0.50
     - yes
     - 844, 702
     - 302
     - 5.068
     - 0.838
     - 82%
     - 397
     - +8.94%
   * - after_d060
     - full placement
     - 0.60
     - yes
     - 914, 770
     - 355
     - 4.939
     - 0.781
     - 82%
     - 428
     - +20.85%
   * - after_d070
     - full placement
     - 0.70
     - yes
     - 1,064, 794
     - 271
     - 4.802
     - 0.747
     - 83%
     - 510
     - +32.60%

How the causes were told apart:

- Chain wires. Stitching on the full placement moves the flip-syndrome logic next to its solver and correction writer and halves the wire length, with no other change. The trial ``chains_quick`` stitches the chains on the initial placement but builds the scan enable tree after the full placement, and it is as bad as the flow, so the chain links are the cause and the 49-pin scan enable groups are not.
- Nets of over 16 pins. The flip-syndrome cells sit on only three kinds: the core reset (1,923 pins, 2 of them in the unit), seven scan enable groups of 49 pins (40 of its flops) and the result registers' enable (42 pins, 41 in the unit), whose driver R24 placed at (619, 779) um, to the west. None pulls the unit east, and ``chains_quick`` rules out the enable groups, so nothing was buffered or weighted.
- Density. With chains stitched on the initial placement, the trials at 0.5 and 0.6 did not converge. Their overflow stayed near 0.30 after 20 and more routability iterations, and they were stopped after 12 and 16 minutes. With chains stitched on the full placement, 0.5 to 0.7 shorten the wire by 6 to 11% but raise the inflation to +21 and +33% and move the bank switch cells away from the SRAM pins. The density target was not the cause, and it stays at 0.38.
- Routability inflation. Without ``-routability_driven``, and with the chains still stitched on the initial placement, the flip-syndrome logic stays with its engine, but the whole engine moves east, the wire stays 50% longer than with the fix and the bank switch cells stand 1.3 mm from their SRAM pins. The inflation spread the units, but the chain wires caused it, and with the fix it is +8.93%. The routability mode stays.

Order of the units. With the fix the units stand west to east as the floorplan section of the plan has them, except that the output port stands west of the RS decoder rather than east of it (``scripts/report_place_spread.tcl``, unit centroids in um):

.. code-block:: text

   u_in_port.u_async_fifo                          1101 cells at   248  1372
   u_in_port.u_byte_aligner                         439 cells at   620  1414
   g_engine\[0\].u_engine.u_flip_syndrome          1416 cells at   649   731
   g_engine\[0\].u_engine.u_ibm_solver             3703 cells at   657   589
   u_syndrome_gen                                   646 cells at   798   852
   g_engine\[0\].u_engine.u_chien_search           2598 cells at  1125   570
   u_bank_switch                                   1378 cells at  1295  1190
   u_stage_sequencer                              17224 cells at  1567  1390
   g_engine\[0\].u_engine.u_correction_writer      3032 cells at  1621   820
   u_out_port                                      3805 cells at  1789  1310
   u_rs_decoder.u_fold                             7526 cells at  2322   888
   u_rs_decoder.u_solver                          21740 cells at  2520   921
   u_rs_decoder.u_search                           9974 cells at  3036   930

The output port stands beside the bank switch (524 shared pins) and the sequencer rather than at its 35 east pins. The stage sequencer, which R24 split round the stores (its tables south, its check unit north), now stands north of them, apart from its job builder, which lies south beside the engine that it feeds. We tried to fence the output port at the east edge (``odb::dbRegion_create``, EXCLUSIVE, 3,805 cells in 170,626 um2 at 30 um from the core edge). Global placement stopped with GPL-0305 (diverged) after it had counted 315,090 um2 of fixed area in the region and a utilization of -36.9%. Since the output port meets timing where it stands (below), no fence is in the flow.

Placed and routed figures
-------------------------

The flow of commit ``9c3b8c4`` (the new ``flow/place.tcl``), with the repair, clock tree and global route stages of the flow unchanged, on R24's power-grid database. The unit slacks come from ``scripts/report_placed_timing.tcl`` (``make timing-report``) on both repaired databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R27
   * - global placement: final area with inflation
     - 1,675,056 um2 (+75.95%)
     - 1,030,878 um2 (+8.93%)
   * - repair_design: slew and capacitance violations found
     - 9,582 and 3,927
     - 3,949 and 1,924
   * - repair_design: buffers inserted, instances resized
     - 12,820 and 8,873
     - 5,566 and 3,357
   * - worst setup slack and TNS after repair (placement parasitics)
     - -0.28 and -1.39 ns
     - +0.08 and 0.00 ns
   * - unit slack after repair: flip syndrome, correction writer, sequencer
     - -0.03, -0.28, +0.10 ns
     - +0.97, +0.20, +0.08 ns
   * - design area after repair
     - 3,326,499 um2 (46%)
     - 3,188,569 um2 (44%)
   * - clock trees, before their repair: setup / hold at ss
     - -0.605 / -0.328 ns
     - -0.192 / -0.016 ns
   * - clock trees, after their repair: setup at ss, hold at ff
     - -0.048 / +0.046 ns
     - +0.030 / +0.050 ns
   * - design area after the clock trees
     - 3,393,119 um2 (47%)
     - 3,248,916 um2 (45%)
   * - global route: overflow (on gcells cut by an SRAM's pin edge), wire
     - 78 (58), 15.52 m
     - 20 (1), 8.43 m
   * - global route after the stage's repairs: overflow (on such gcells)
     - 75 (56)
     - 12 (2)
   * - global route stage: setup and TNS at ss, hold at ff (global-route parasitics)
     - -1.784 and -58.91 ns, +0.011 ns
     - -0.138 and -0.42 ns, +0.050 ns
   * - global route stage: diodes on the guides, slew and capacitance violators
     - 12,223, 1,060 and 99
     - 2,844, 104 and 28

The floorplan check (``scripts/check_floorplan.tcl``) passes on the new placed database, with all eight chains complete and balanced (641 ``ch_clk`` flops, then 1,854 or 1,855 a chain) and none ending on a synchronizer. After repair the flip-syndrome logic (1,443 cells) has its centroid at (647, 730) um, with its solver pins at (877, 689) and its correction writer pins at (986, 696). ``doc/placement-r27.png`` is the placement map of the repaired database, drawn by ``scripts/placement_map.py``.

Not checked: detailed routing, extraction and sign-off of this placement. The RS fold unit is now packed closer than R24's inflation left it, and R20's route had a hotspot of 4,386 router violations over that unit, so the detailed route must be watched there. The quick-stitched trial at 0.7 was not run. Nor was a trial without chains, because it places exactly as ``stitch_after`` does before the chains are added.
