R20: the flow with registers as the RTL declares them
=====================================================

Run R20 takes the flow of commit ``2a3e014`` from synthesis on a new build folder. Against run R18 it changes three things, each from an earlier record:

- synthesis maps arrays to flops in the canonicalize hook and keeps the RS solver state's encoding, the variant of run R19 that passed the rtl check on its synthesized netlist;
- the clock-tree stage names each net it inserts apart from its buffer (``clock_graft_net`` and so on), since equal names made OpenSTA drop 1,001 SPEF nodes on those nets in R18;
- the floorplan holds the revision-A outline of RTL freeze (2,219.52 um high) instead of deriving it again.

It ran beside R18's ECO stage on the same machine, so its stage times are longer than alone. All figures come from one machine; the logs are not committed.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R18 (flow of ``eac7f9a``)
     - R20
   * - synthesis
     - 75,370 cells, 2,930,011 um2 with the SRAMs
     - 75,245 cells, 2,934,697 um2 (+0.16%)
   * - floorplan
     - 3,329.48 x 2,219.52 um derived, 41.91%
     - 3,329.48 x 2,219.52 um held; the rule also gives 2,219.52 um on this netlist; 41.97%
   * - scan
     - 8 chains, 13,632 flops
     - 8 chains, 13,632 flops (641 on ``ch_clk``, 1,854 or 1,855 on each ``core_clk`` chain)
   * - placement: routability
     - final weighted congestion 1.258, inflation +67.3%
     - 1.235, +64.9%
   * - placement: setup at ss (ns)
     - +0.03
     - -0.28 (TNS -1.39), at ``g_engine[0].u_engine.u_correction_writer/slot_value[0][25]``
   * - clock trees, after repair (ns)
     - setup -0.061 at ss, hold +0.236 at ss and +0.050 at ff
     - setup -0.048 at ss, hold +0.198 at ss and +0.046 at ff
   * - global route, after repair
     - overflow 72, then 81; setup -0.383 ns at ss (TNS -6.46); hold -0.089 ns at ss, -0.126 ns at ff; 627 slew and 81 capacitance violators
     - overflow 78, then 75; setup -1.059 ns at ss (TNS -28.62); hold +0.242 ns at ss, +0.010 ns at ff; 499 slew and 65 capacitance violators

The placed miss is new. Its endpoint is in the correction writer's slot array, one of the arrays that synthesis now maps to flops before its generic passes; the path was not traced further. The clock-tree stage's repair takes it up (-0.048 ns after the tree). On the global route the worst paths are in the RS solver (``select_update`` to ``g_state[17].psi_below``, -0.261 ns with placement parasitics), a scan flop with an enable (``sedfxtp_1``, 0.96 ns of setup time) behind an ``a222oi_1`` with 1.46 ns of slew; its global-route parasitics take it to -1.06 ns, which the ECO stage on the routed parasitics is to repair as in R18.

Clock tree
----------

``make clock-report`` on the clock-tree stage's database (ns at ss):

.. list-table::
   :header-rows: 1

   * - Branch
     - R18 mean
     - R18 skew
     - R20 mean
     - R20 skew
   * - core_clk registers (7,348)
     - 5.703
     - 0.687
     - 5.403
     - 0.673
   * - core_clk gate of the row engine (1,093)
     - 5.714
     - 0.314
     - 5.683
     - 0.670
   * - core_clk gate of the RS decoder (4,550 in R18, 4,540 in R20)
     - 5.726
     - 0.719
     - 5.774
     - 0.481
   * - core_clk SRAM clock pins (16)
     - 5.973
     - 1.194
     - 5.648
     - 1.145
   * - ch_clk registers (641)
     - 4.430
     - 0.275
     - 4.287
     - 0.315
   * - core_clk port registers (90)
     - 5.708
     - 0.195
     - 5.279
     - 0.830
   * - ch_clk port registers (72)
     - 4.408
     - 0.265
     - 4.150
     - 0.156

The port registers of ``core_clk`` now span 0.830 ns. Among them are three flops behind the RS decoder's clock gate, at depth 14 against 13 for the rest: ``u_rs_decoder.u_solver/state[2]``, ``u_rs_decoder.u_solver/parity[1]`` and ``u_rs_decoder.u_search/count_done``. The project's script counts a register that launches to any output. Chain 6 of the placement-ordered scan chains now ends on ``u_rs_decoder.u_solver/state[2]``, which therefore drives ``scan_out[6]`` (the other chains end on ungated flops, traced through the buffers on the placed database). Why the other two count as port registers was not traced. Whether the sign-off check counts the scan outputs was not tested on this run.

Crossings
---------

``signoff run --only crossings,structure`` on the placed database (a copy of the configuration with the placed database as its layout) passed structure and failed crossings on one unlisted crossing, ``u_in_port.u_async_fifo.read_binary[4]`` to the read pointer's synchronizer: with arrays mapped first, synthesis shares the read pointer's top bit between its binary and Gray registers, as it did for the write pointer. With that register added to the pointers' entry (commit ``b350821``) the check passed 7 of 7.

Bounded detailed route
----------------------

Six passes on 12 threads took 1 hour 53 minutes, the first three of them beside R18's ECO stage and a CI run of the same flow. They left 205,869, 128,647, 121,757, 36,701, 14,756 and 8,023 violations, against 196,648 to 4,319 in R18; 13.34 m of wire (R18 13.46 m) and 3,926 nets over the antenna ratio (R18 3,821).

.. list-table::
   :header-rows: 1

   * - Class (router report)
     - R18
     - R20
   * - short, met1
     - 2,099
     - 4,090
   * - short, met2
     - 553
     - 1,345
   * - short, met3 and met4
     - 58
     - 152
   * - metal spacing, met1
     - 1,205
     - 1,681
   * - metal spacing, met2
     - 351
     - 584
   * - metal spacing, met3
     - 35
     - 111
   * - cut spacing and cut shorts
     - 15
     - 56
   * - other (minimum hole, non-sufficient metal, recheck)
     - 3
     - 4
   * - all
     - 4,319
     - 8,023

Counted in 200 um bins, 4,386 of R20's violations lie in three bins at x 2,200 to 2,800 um, y 400 to 600 um, and of the net names that those violations list, 6,645 belong to the RS decoder, 4,106 of them to its fold unit (``u_rs_decoder.u_fold``). R18's worst 200 um bins held about 400 each. The cell area there is 35 to 37% of each 100 um bin, against 27 to 35% in R18 at the same place and up to 45% elsewhere, so the cause is the fold's wiring, not its cell density. The global route saw no overflow there (all 75 overflowed edges are on SRAM pin edges), so its met1 and met2 reserves let through more than the detailed router can lay in that spot. Spreading the fold's cells (placement padding on its instances) or a larger reserve in that region is to be judged on the next placement and global route.

Routed timing
-------------

The flow's extraction of the bounded route, read at both corners with the SPEF loaded for each corner (a script outside the flow, the same reading that the ECO stage starts with):

- setup -1.884 ns at ss (TNS -258.8 ns), against -1.658 ns (TNS -279 ns) on R18's bounded route; fast corner +1.878 ns;
- hold +0.180 ns at ss and +0.010 ns at ff, against -0.229 ns and -0.181 ns on R18's;
- 6,312 pins over their slew limit and 862 over their capacitance limit (R18 6,329 and 796);
- no STA-1652 warning: every SPEF node on the clock-tree stage's nets was found, against 1,001 dropped in R18. The renamed nets take effect.

The worst path runs from ``g_engine[0].u_engine.power_position[7]`` into the flip syndrome unit's ``result_value[35]``. Of its 12.7 ns of data path, 2.7 ns are six repeaters (``wire174`` to ``wire179``) on one long routed net at the end, one of them with 0.86 ns of slew, and the launch and capture clocks part below the engine's clock gate: the launch clock arrives 0.73 ns after the capture clock, with 0.47 ns of reconvergence pessimism credited back. The ECO stage's ``repair_design`` and ``repair_timing`` on these parasitics take up such nets.

Not run in R20 yet
------------------

The ECO stage and everything after it.
