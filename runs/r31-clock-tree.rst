R31: a clock tree built from the floorplan
==========================================

Question: run R24's clock trees put 5.0 to 5.7 ns of insertion delay on the ``core_clk`` registers at ss and 5.1 to 6.3 ns on the SRAM clock pins, on a 3.3 x 2.2 mm die. Its sign-off failed the clocks check on the ``core_clk`` port registers (up to 0.538 ns from their mean, at most 0.5) and on one RS fold flop's clock pin (158.97 ps of slew at tt, at most 150). Where do 13 to 16 levels come from, and what does a tree that follows the floorplan give?

All figures come from placement parasitics on R24's repaired placement (``4_place.odb``, copied), from the clock-tree stage of commit ``c6910cd`` and from ``scripts/report_clock_tree.tcl`` (``make clock-report``) on its database, unless another run is named. The logs are not committed.

Cause
-----

A clock path of R24 at ss, traced cell by cell on its ``5_cts.odb`` (arrival at each cell's input):

.. code-block:: text

   lookup_state[0] (stage sequencer, free tree)
     clock_repeater13115   0.224    feed repeater at the pin
     delaybuf_2_core_clk   0.689    latency balancing (CTS-0036)
     clock_repeater13119   1.047    feed repeater
     delaybuf_3_core_clk   1.349    latency balancing
     clock_repeater13120   1.690    feed repeater
     clkbuf_regs_0_core_clk 2.011
     clkbuf_0_core_clk_regs 2.253   root of the register tree
     5 H-tree buffers      2.714 to 4.364
     clock_leaf13097       4.884    lone-register leaf
     CLK                   5.190

Three things make the depth. The stage puts a feed repeater every 380 um from the clock pin to the roots (four on the way to the register tree, which stands 1.7 mm from the pin). The tree builder gives the two clock gates a tree of their own and balances it against the register tree with delay buffers, two of them on this path. Then the builder's H-tree splits in two at every level and puts a ``clkbuf_16`` at every split: 775 sink clusters need six levels before a region holds at most 15 of them. A ``clkbuf_16`` takes 0.26 ns at ss unloaded and 0.32 ns at 40 fF, while 1 mm of met3 adds only about 17 ps of RC, so the insertion delay follows the number of levels and hardly the wire. The gated registers add the gate and the gates' own tree (14 levels), and a bank's far clock pin up to three buffers more (16).

Better settings of the tree builder alone do not change this. With ``-sink_clustering_size 30 -sink_clustering_max_diameter 100`` and ``set_wire_rc -clock -layer met4`` the builder made 335 clusters and five H-tree levels, but the feed repeaters and the balancing stayed, and the clock report read depth 13, a mean of 5.552 ns and 0.737 ns of skew on the ``core_clk`` registers at ss. ``-distance_between_buffers 800 -branching_point_buffers_distance 400`` gave paths 11 to 12 buffers deep in the builder's own count (6 to 7 before), because it adds buffers along every segment. Both trials ran on a scratch copy of the stage and are not in the flow.

The new tree
------------

The stage now builds the tree itself with ``insert_buffer`` and no longer calls ``clock_tree_synthesis``. Each clock has a hub at the centre of its sinks, gated ones and SRAM clock pins included: (1,609, 1,107) um for ``core_clk`` and (769, 1,421) um for ``ch_clk``. The levels, from the pin:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Loads
   * - trunk
     - ``clkbuf_16``
     - at the clock pin and every 1,000 um at most on the way north and then across to the hub (two on ``core_clk``, three on ``ch_clk``)
     - the next trunk buffer, or the roots
   * - root
     - the clock gate, or a ``clkbuf_16`` for the free sinks
     - at the hub; the RS decoder's gate at its registers' centre (2,593, 1,212) um, which lies nearer the trunk than the hub
     - split buffers
   * - split
     - ``clkbuf_16``
     - beside the root
     - at most 12 drivers, of one sector
   * - driver
     - ``clkbuf_16``
     - on a ring 150 um round the root, toward its region
     - one region, over one long wire
   * - region
     - ``clkbuf_16``
     - centre of its mids
     - at most 6 mids within 800 um (half perimeter)
   * - mid
     - ``clkbuf_16``
     - centre of its leaves
     - at most 10 leaves within 600 um
   * - leaf
     - ``clkbuf_16``
     - centre of its sinks
     - at most 20 registers within 120 um, or one SRAM clock pin

Sinks are grouped by cutting them across the longer side of their box, in the ratio of the groups each side needs, until every group meets its limits. ``ch_clk`` has no gate, so its regions hang on its last trunk buffer. The SRAM clock pins are sinks like the registers, each with a leaf of its own beside the macro, so they sit at the registers' depth, and the old joins, grafts and feed repeaters are gone. Every net of the tree is marked as a clock net. Each moved gate gets a ``buf_8`` beside its enable's driver, because the engine gate's enable had 2.15 ns of slew at ss over the 0.8 mm to the hub.

Mids differ in their distance from the hub, their load and the gate above them (3.254 to 4.543 ns at ss, median 4.102 ns), while the sinks of one mid lie within about 0.15 ns of each other. After the hub's stacked cells are legalized, a chain of ``clkbuf_4`` (0.225 ns each at ss) and ``clkdlybuf4s15_1`` (0.40 ns) goes ahead of each early mid to bring its sinks' mean arrival to the latest. That took 316 cells on ``core_clk`` in two passes, and the mids' means then lay between 4.411 and 4.656 ns (median 4.505 ns). On ``ch_clk`` it took 11 cells (3.464 to 3.625 ns). The tree has 1,762 ``clkbuf_16`` against R24's 1,958.

Routability
-----------

The tree went through three shapes, each judged by the global-route stage of the flow (first route, 30 congestion iterations):

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk registers at ss, mean (skew)
     - Global-route overflow (met2 / met3 / met4)
   * - R24, the tree builder's
     - 5.403 (0.673)
     - 78 (49 / 20 / 6)
   * - one driver for each mid, all beside the root (``7226c42``)
     - 4.106 (0.303)
     - 1,229 (54 / 831 / 341)
   * - the same drivers on a ring round the root (``208ea46``)
     - 3.979 (0.284)
     - 989 (56 / 766 / 165)
   * - one driver for each region (``c6910cd``)
     - 4.529 (0.305)
     - 240 (60 / 157 / 23)

The congestion report placed only 61 to 64 of these edges, all on gcells cut by an SRAM pin edge, as on R24. Clock nets may use only met3 and met4, and 176 long wires that leave one hub all cross the same rows and columns of gcells round it. Regions cut them to 41 and the overflow to 240, but that is still over the stage's limit of 100, so the flow stops at global route with this tree. The region level also costs about 0.5 ns of insertion delay. Regions of up to 10 mids within 1,000 um (34 long wires, on a scratch copy of the stage without its repair) still overflowed 217 edges, 151 of them on met3, so the star of long wires is not the whole cause, and the clock wiring of this tree as a whole asks more of met3 than R24's did.

Results
-------

``make clock-report`` by branch, R24 (its own report) against R31, in ns:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - R24 depth
     - R24 ss min / mean / max (skew)
     - R24 ff mean (skew)
     - R31 depth
     - R31 ss min / mean / max (skew)
     - R31 ff mean (skew)
   * - core_clk registers
     - 7,348
     - 13
     - 5.019 / 5.403 / 5.692 (0.673)
     - 2.173 (0.271)
     - 8-13
     - 4.381 / 4.529 / 4.686 (0.305)
     - 1.823 (0.165)
   * - RS decoder's gated branch
     - 4,540
     - 14
     - 5.537 / 5.774 / 6.018 (0.481)
     - 2.297 (0.197)
     - 9-11
     - 4.381 / 4.523 / 4.665 (0.284)
     - 1.771 (0.117)
   * - row engine's gated branch
     - 1,093
     - 14
     - 5.451 / 5.683 / 6.121 (0.670)
     - 2.256 (0.281)
     - 9-12
     - 4.397 / 4.536 / 4.647 (0.250)
     - 1.771 (0.136)
   * - core_clk SRAM clock pins
     - 16
     - 13-16
     - 5.140 / 5.648 / 6.284 (1.145)
     - 2.273 (0.454)
     - 8-12
     - 4.387 / 4.497 / 4.589 (0.202)
     - 1.797 (0.084)
   * - core_clk port registers
     - 90
     - 13-14
     - 5.059 / 5.279 / 5.889 (0.830)
     - 2.123 (0.311)
     - 9-12
     - 4.421 / 4.505 / 4.607 (0.187)
     - 1.787 (0.101)
   * - ch_clk registers
     - 641
     - 10
     - 4.100 / 4.287 / 4.415 (0.315)
     - 1.731 (0.124)
     - 6-9
     - 3.478 / 3.541 / 3.649 (0.171)
     - 1.431 (0.092)
   * - ch_clk port registers
     - 72
     - 10
     - 4.101 / 4.150 / 4.256 (0.156)
     - 1.680 (0.063)
     - 6-9
     - 3.478 / 3.528 / 3.564 (0.085)
     - 1.432 (0.083)

The depth counts the delay cells. All ``core_clk`` registers, gated or not, lie between 4.381 and 4.686 ns at ss, so the register skew is 0.305 ns, and the port registers lie at most 0.102 ns from their mean at ss and 0.069 ns at ff (R24 0.610 and 0.222 on the same parasitics). The mean insertion delay of ``core_clk`` falls by 0.87 ns at ss (16%) and that of ``ch_clk`` by 0.75 ns.

Other figures of the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R31
   * - clock-pin slew at tt, worst (``make clock-slew``, tt alone loaded)
     - 141.5 ps (``u_store1/u_sram/clk1``), none over 150 ps
     - 108.2 ps (``u_in_port`` registers), none over 150 ps
   * - OCV share of a path between branches at ss, 0.05 x (launch + capture non-common path)
     - 0.49 ns (paths part after the first feed repeater, at 0.69 ns)
     - 0.33 ns (paths part at the hub, at 1.18 ns)
   * - before the stage's repair: setup / hold at ss, hold at ff
     - -0.605 / -0.328 / -0.221 ns (196 setup endpoints)
     - -0.507 / +0.418 / +0.048 ns (150 setup endpoints)
   * - after the repair: setup at ss (TNS), hold at ff
     - -0.048 ns (-0.11 ns) / +0.046 ns
     - -0.090 ns (-0.09 ns) / +0.070 ns
   * - clock-gating setup slack (engine, RS decoder)
     - 3.450 / 4.827 ns
     - 2.911 / 4.729 ns
   * - slew and capacitance violators after the repair
     - 41 / 0
     - 41 / 0

The OCV shares take both ends at their branch's mean, so they are estimates. Two registers under one mid share all but their last 0.8 ns or so. ``make clock-slew`` failed, as it must, on a trial tree with leaves of 32 registers within 200 um (1,488 pins over 150 ps, worst 185.0 ps). The worst setup path after the repair is the row engine's flip-syndrome result, which is the placement problem of run R24 and not the tree.

Two OpenROAD crashes changed the stage's reports. ``sta::max_fanout_violation_count`` stops OpenROAD with signal 11 in ``CheckFanouts`` on this design, also on R24's own ``5_cts.odb`` in a fresh session, so the stage no longer counts fanout violators. ``report_clock_skew`` stopped with signal 11 in the stage's session on the new tree, though it ran on the same database in a fresh session, so the stage leaves it out and the clock report gives the skew.

Not checked
-----------

- The tree stays on its side branch, and the flow's clock-tree stage is unchanged. It does not pass the global-route stage (240 overflowed edges on R24's placement, where the stage then allowed 100 and now allows none). It has not been routed, extracted or signed off, so the sign-off's clocks check and the routed slew at tt are open. On R24 placement parasitics put the worst clock pin at 141.5 ps where the sign-off read 158.97 ps.
- Where the 240 edges lie was not found, because the congestion report lists only those at SRAM pin edges.
- The tuning aims at the slow corner only. The fast corner's spread follows (0.165 ns), but tt and the routed corners were not tuned, and the port registers were measured at ss and ff, not at tt.
- The insertion delay remains about 4.5 ns at ss. The trunk, root, split, driver, region, mid and leaf cost 0.4 to 0.7 ns each, and the tuning lifts every mid to the latest. An inverter tree, roots nearer each unit and a separate hub for each unit were not tried.
