R18: the rebuilt clock tree through routing
===========================================

Run R18 takes the flow of commit ``eac7f9a`` from synthesis on a new build folder, with the stock synthesis and the clock-tree stage of run R17, through global and detailed routing and into the ECO stage. Synthesis, floorplan and placement gave the same figures as run R13 (75,370 cells, a 3,329.48 x 2,219.52 um die at 41.91%, placed setup +0.03 ns at ss), so the flow is repeatable at its pinned thread counts. All figures come from one machine; the logs are not committed.

Clock tree
----------

``make clock-report`` on the clock-tree stage's database, before (run R13, the tree that R15 routed) and after:

.. list-table::
   :header-rows: 1

   * - Branch at ss
     - R13 mean (ns)
     - R13 skew (ns)
     - R18 mean (ns)
     - R18 skew (ns)
   * - core_clk registers (7,348)
     - 6.89
     - 1.057
     - 5.703
     - 0.687
   * - core_clk SRAM clock pins (16)
     - 6.60 to 7.75
     -
     - 5.973
     - 1.194
   * - row engine's gated branch (1,093)
     - 6.841
     - 0.665
     - 5.714
     - 0.314
   * - RS decoder's gated branch (4,550)
     - 6.886
     - 0.781
     - 5.726
     - 0.719
   * - ch_clk registers (641)
     - 3.319
     - 0.567
     - 4.430
     - 0.275
   * - core_clk port registers (90)
     -
     -
     - 5.708
     - 0.195
   * - ch_clk port registers (72)
     -
     -
     - 4.408
     - 0.265

At ff the register skew is 0.269 ns on ``core_clk`` and 0.116 ns on ``ch_clk``. The SRAM pins spread more than the registers because the second port's pin (``clk1``) of a bank sits on the macro's far side and hangs on a leaf 13 to 16 levels deep. After the stage's repair, setup at ss is -0.061 ns (TNS -0.12 ns) and hold +0.236 ns at ss and +0.050 ns at ff.

Global routing
--------------

The first global route overflowed 72 edges, all on gcells cut by an SRAM pin edge (30 in the congestion report), against 91 on R13's tree. After the stage's repairs the fresh global route overflowed 81 edges (31 in the report, all at pin edges, against 88), with 15.55 m of global wire and 46.7% of the resources used (met1 55%, met2 51%, met3 44%, met4 28%). On its parasitics:

.. list-table::
   :header-rows: 1

   * - Global route
     - R13 (R15's tree)
     - R18
   * - setup at ss (ns)
     - -0.791 (TNS -5.68)
     - -0.383 (TNS -6.46)
   * - hold at ss and ff (ns)
     - +0.121 and -0.022
     - -0.089 and -0.126
   * - slew and capacitance violators
     - 601 and 65
     - 627 and 81

The repairs run before the fresh route, so its parasitics bring back small hold and slew misses, which the ECO stage repairs on routed parasitics.

Detailed routing
----------------

The bounded route (six passes on 12 threads, 1 hour 48 minutes) went through 196,648, 119,889, 111,377, 30,317, 9,940 and 4,319 violations, much as R15's did (4,276). It laid 13.46 m of wire (met1 4.70 m, met2 4.31 m, met3 3.09 m, met4 1.35 m) and 1,077,091 vias. The violations left, by type and layer:

.. list-table::
   :header-rows: 1

   * - Type
     - met1
     - met2
     - met3
     - other
   * - short
     - 2,099
     - 553
     - 57
     - 1 (met4), 2 cut shorts (via)
   * - metal spacing
     - 1,205
     - 351
     - 35
     -
   * - other
     - 1 minimum hole
     - 1 minimum hole, 1 non-sufficient metal
     -
     - 13 cut spacing (mcon)

3,821 nets break the antenna ratio. Only 21 nets are longer than three times their half-perimeter plus 200 um (50.9 mm of wire in all, the worst 3,448 um for 708 um).

Routed timing
-------------

The ECO stage extracts the bounded route and reads it at both corners. Against R15's route (run R16), the rebuilt tree gains 0.3 ns on the worst path, but the total is unchanged:

.. list-table::
   :header-rows: 1

   * - Bounded route, extracted
     - R15 (R16's reading)
     - R18
   * - setup at ss (ns)
     - -1.955 (TNS -268)
     - -1.658 (TNS -279)
   * - hold at ss and ff (ns)
     - -0.101 at ff
     - -0.229 and -0.181
   * - slew and capacitance violators
     - 6,439 and 776
     - 6,329 and 796

The worst path runs from ``u_stage_sequencer/u_job_builder.slot_store[0]`` to ``record_stage[1][0]``. Its launch flop (``sedfxtp_1``) drives 112 fF with 1.56 ns of slew, and a ``nand2b_2`` after it drives 123 fF with 0.97 ns, so these two stages alone take 3.2 ns. Both nets are over their limits, which the ECO stage's ``repair_design`` takes up. The clock still costs about 1.3 ns on this path: the launch clock arrives at 6.04 ns and the capture clock at 4.72 ns, both with the 5% derate. Of that, about 0.8 ns is real skew between two branches below the tree's root and 0.3 ns is derate on the 6.2 ns of branch that the two paths do not share.

The flow's SPEF also named 1,001 nodes that OpenSTA could not find (STA-1652), all on nets that the clock-tree stage creates with ``insert_buffer``. That command appends the same number to the buffer's name and the net's name, so a node such as ``clock_graft12974:28`` reads as a pin of the instance ``clock_graft12974``, and the parasitics of those clock nets are incomplete. The fix is a net name other than the buffer name (``clock_graft_net``, for instance) in each ``insert_buffer`` call of the stage. It goes in with the next run from synthesis, as it changes the tree.

ECO stage
---------

On those parasitics ``repair_design`` found 918 slew and 1,190 capacitance violations, resized 808 cells and added 882 buffers on 2,037 nets. ``repair_timing`` then took setup at ss from -1.327 ns (657 endpoints) to -0.357 ns (72 endpoints, TNS -9.2 ns) with 651 cells sized up, 271 pin swaps, seven clones and one buffer, and hold repair added 102 buffers for 103 endpoints, to +0.051 ns. Legalization moved 2,329 new and resized cells, at most 97.8 um. In all 992 cells were added and 6,613 nets are routed again, against 934 and 6,349 in R16.

The second routing pass carries the route on from the bounded route's wires. Its first ten passes left 101,382, 26,917, 23,003, 7,517, 3,216, 1,991, 1,333, 1,001, 833 and 740 violations, against 100,328 to 819 over the same passes in R16, at about five minutes a pass by then. It was still running when that part of this record was written.

The ECO stage was later run again, in full, from the same databases. Its repairs gave the same counts (992 cells added, 6,613 nets to route again), and its second routing pass repeated the first ten counts exactly, so the stage is repeatable at its pinned thread counts. The remaining eleven passes then left 488, 382, 336, 307, 303, 282, 225, 350, 126, 47 and 45 violations, at 15 to 25 minutes a pass beside run R20's detailed route (the pass was suspended for 30 minutes while R20's route finished). The stage ends with 45 router violations and 3,862 nets over the antenna ratio.

Its own extraction after the second pass reads setup -24.717 ns at ss (TNS -3,657 ns) and -2.303 ns at ff, hold +0.031 ns at ss and -0.073 ns at ff, and 2,276 slew and 353 capacitance violators. The worst slews are 27 to 33 ns. One of them is on ``u_bank2/u_sram/csb0``: a 2-pin net from a ``clkbuf_1`` that the ECO's ``repair_design`` put 375 um north of the pin (half-perimeter 378 um), globally routed over 7,597 um and detailed over 7,336 um, 1.29 pF in the SPEF.

The wire-length report that the stage now writes names 2,594 changed nets. Of the 1,703 whose names a script outside the flow found in the database (the rest have escaped brackets that it did not match), 122 are longer than three times their pins' half-perimeter plus 200 um: 443.6 mm of wire for 69.0 mm of half-perimeter, the worst 10,713 um for 905 um. Their global and detailed lengths agree, so the detours come from the ECO's incremental global route, which the detailed router follows. Only one of the 122 nets touches an SRAM. By name, 72 are nets that the repairs created (``netNNNNN``), 26 belong to the RS decoder, 14 to the stage sequencer, 7 are scan-enable nets and 3 others. The same mechanism explains R16's -20.9 ns, which was put down to detours without this measurement. The incremental global route already runs with ``-allow_congestion``. Its log has only a congestion warning (GRT-0115): no overflow figures, and the congestion report that the stage names was not written. The wire-length report has lengths for 2,594 of the 6,613 nets that the stage marked for routing again; the global router reports no global route for the others (GRT-0241, 1,000 printed before the message limit). This record first said that the detailed router laid those without guides; run R21 found that the routed database holds guides for every net, so those nets kept the routing stage's guides. The session reads the routed database fresh, so the global router starts its incremental mode with no global route of its own. A probe outside the flow ran the stage up to its incremental global route twice on the same databases, once as it stands and once with a full global route (the routing stage's layer adjustments, ``-allow_congestion``) before ``-start_incremental``. Both gave the same result: 2,594 of the 6,613 nets with a global route, and 227 of the 1,703 measured nets globally routed at more than three times their half-perimeter plus 200 um (732.9 mm of global route for 115.5 mm, the worst 12,724 um for 905 um). A missing global route at the start is therefore not the cause. Run R21 found the cause, the capacity that the global router leaves for the changed nets, and the fix.

The diode stage, filler, GDS, views and sign-off were not run on R18's ECO route, since its timing rules it out as a sign-off candidate.
