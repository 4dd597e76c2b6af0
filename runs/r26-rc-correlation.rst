R26: the flow's parasitic estimates against the sign-off's extraction
=====================================================================

Question: on run R24's databases the global-route stage estimates -1.784 ns of setup slack at ss (its log, with the platform's ``setRC.tcl``), while the extraction of the bounded route with the sign-off's rules reads -4.445 ns. The placement, clock-tree, global-route and ECO stages all time their wires with the platform's per-layer RC, and the repairs in those stages only see what that estimate shows them.

Method (``make rc-correlation``, ``scripts/calibrate_rc.tcl``). One session reads the bounded route (``build/flow/5_route.odb``) with both SPEFs and writes a table of every net's extracted wire capacitance at ss and ff (pin capacitance excluded, coupling counted in full, as the timer reads the SPEF), its detailed-route length by layer, setup and hold slack, and the wire delay and slew of 1,272 sinks on 477 sampled nets (every 200th driven net by name, and the nets of the worst ss path). A second session reads the global-routed database (``build/flow/5_1_grt.odb``), sources the RC script under test, runs ``estimate_parasitics -global_routing`` and compares net by net. It also fits the capacitance to length by layer by least squares. The check fails when the total wire capacitance, or the median estimate-to-extraction ratio of the nets of 10 fF or more, is off by more than ``RC_TOLERANCE`` (0.05) at either corner, or the worst setup slack by more than ``RC_WNS_TOLERANCE`` (0.15 ns). All figures here are from R24's databases, copied into this build folder, with commit ``dae8055``'s script.

The two databases hold the same 172,291 instances at the same places and the same 91,151 nets, checked name by name by the script: the detailed route adds no cells.

Cause. Two things were wrong in the estimate, and a third limits it.

- Resistance. The extractor charges every routed micron with the RESOVER figure of its rules file and every cut with the technology's own via resistance. At ss that is 1.665 ohm/um on met1 and met2 and 0.232 on met3 and met4, against the platform's 0.893 and 0.157. On net ``_000_`` (83.26 um of met1, 59.52 um of met2, 12 vias) the slow SPEF's resistors add up to 304.0 ohm and the fast one's to 198.8 ohm. The RESOVER figures give 237.7 and 133.7 ohm for the wire, which leaves about 65 ohm for the vias at both corners. So the estimate's wire delays were half the extraction's at ss (median ratio 0.493 on the sampled sinks).
- Capacitance. The platform's figures are a single set for all corners, close to the nominal extraction. The maximum rules give 2,901.0 pF in all, the minimum ones 2,310.7 pF, and the estimate 2,397.5 pF at both corners.
- Length. The global route lays 15,592 mm of wire against the detailed route's 13,420 mm, because every pin is reached from its gcell's centre. The estimator's own wire is shorter than the router's length report (with the platform's RC its per-micron fit reads 0.87 to 0.88 of the set figure on met1 and met2 and 0.96 to 0.97 on met3 and met4), but the extra length falls on the short and medium nets, not the long ones (table below).

The rules' tables (``Metal n OVER m`` and ``OVER m UNDER k``, one row per spacing to the neighbours) give the coupling and the plane capacitance per micron and per side of the wire, so a wire carries twice their sum. Read that way, an isolated met1 wire over the substrate gets 0.098 fF/um at ss, against 0.085 from the tech LEF's area and edge figures. Per micron of detailed-route wire the extraction gives 0.2015, 0.1826, 0.2513 and 0.2142 fF on met1 to met4 at ss, plus 0.126 fF per via. At ff it gives 0.1689, 0.1440, 0.2048 and 0.1750 fF, plus 0.046 fF per via. Every one of these lies between the rules' isolated wire over the layer below and the wire at minimum spacing on both sides between its two neighbouring layers, and so do the flow's new figures:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rules at ss: isolated to minimum pitch (fF/um)
     - Extraction at ss, per um of detailed route
     - Rules at ff
     - Extraction at ff
   * - met1
     - 0.132 to 0.280
     - 0.2015
     - 0.105 to 0.224
     - 0.1689
   * - met2
     - 0.150 to 0.273
     - 0.1826
     - 0.110 to 0.220
     - 0.1440
   * - met3
     - 0.160 to 0.318
     - 0.2513
     - 0.127 to 0.243
     - 0.2048
   * - met4
     - 0.165 to 0.295
     - 0.2142
     - 0.123 to 0.230
     - 0.1750

Change: ``flow/layer_rc.tcl``. Resistance is the rules' RESOVER figure for each layer and corner, and the vias keep the technology's cut resistance, which the extractor uses at both corners. Capacitance is the extraction's figure per micron of the estimator's own wire. We first fitted it in fF over every net (commit ``1851d96``). That fit matches the long nets and the total, but it leaves the nets of 10 to 50 fF 8% high and the estimate 0.68 ns pessimistic at ss. A path's delay is made of stages, each off by its own net's ratio, so the file now takes the fit in ratios over the nets of 10 fF or more, which weighs each of them alike (the script prints the factor from this fit for each layer, 1.000 to 1.003 with the new figures). li1 and met5 carry no signal wire and get the rules' isolated figures. The file sets each corner with ``-corner`` where both are defined. Without ``-corner``, ``set_wire_rc -layer`` takes the technology's own RC and ignores the corners' figures, so it is also given for each corner. In the one-corner stages (placement, repair, views) the file sets the figures of ``rc_corner``, which defaults to slow.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um), C (fF/um)
     - ss R, C
     - ff R, C
     - C of the fit in fF, ss and ff
   * - met1
     - 0.893, 0.1724
     - 1.665, 0.1836
     - 0.937, 0.1520
     - 0.2044, 0.1659
   * - met2
     - 0.893, 0.1362
     - 1.665, 0.1721
     - 0.937, 0.1338
     - 0.1855, 0.1428
   * - met3
     - 0.157, 0.2150
     - 0.232, 0.2514
     - 0.127, 0.2029
     - 0.2571, 0.2070
   * - met4
     - 0.157, 0.1481
     - 0.232, 0.2175
     - 0.127, 0.1763
     - 0.2143, 0.1740

Result (``make rc-correlation``, with ``RC_SCRIPT=$FLOW_HOME/platforms/sky130hd/setRC.tcl`` for the platform and with commit ``1851d96``'s ``flow/layer_rc.tcl`` for the fit in fF). Ratios are estimate over extraction, with the 10th and 90th percentiles in parentheses:

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform ``setRC.tcl``
     - Fit in fF
     - Fit in ratios, ``flow/layer_rc.tcl``
     - Extraction
   * - total wire capacitance at ss
     - 2,397.5 pF (0.826)
     - 2,999.8 pF (1.034)
     - 2,812.9 pF (0.970)
     - 2,901.0 pF
   * - total wire capacitance at ff
     - 2,397.5 pF (1.038)
     - 2,397.4 pF (1.038)
     - 2,271.6 pF (0.983)
     - 2,310.7 pF
   * - per-net ratio, 42,433 nets of 10 fF or more at ss
     - 0.819 (0.714, 1.012)
     - 1.018 (0.911, 1.249)
     - 0.949 (0.838, 1.147)
     -
   * - per-net ratio, 39,460 nets of 10 fF or more at ff
     - 1.021 (0.911, 1.228)
     - 1.014 (0.923, 1.212)
     - 0.958 (0.860, 1.129)
     -
   * - per-net ratio, 76,202 nets of 1 fF or more at ss
     - 0.914 (0.732, 1.722)
     - 1.128 (0.925, 2.109)
     - 1.037 (0.852, 1.912)
     -
   * - sampled wire delay at ss (sum, median ratio)
     - 21.30 ns, 0.493 (0.388, 0.712)
     - 41.56 ns, 0.936 (0.734, 1.202)
     - 39.47 ns, 0.879 (0.703, 1.140)
     - 44.37 ns
   * - sampled wire delay at ff
     - 21.02 ns, 0.865 (0.676, 1.072)
     - 21.58 ns, 0.896 (0.687, 1.107)
     - 20.73 ns, 0.852 (0.660, 1.060)
     - 24.03 ns
   * - sampled sink slew at ss, median ratio
     - 0.895 (0.764, 1.086)
     - 1.034 (0.935, 1.189)
     - 0.990 (0.883, 1.137)
     -
   * - setup WNS / TNS at ss
     - -1.784 / -58.91 ns
     - -5.122 / -1,000.86 ns
     - -4.553 / -555.09 ns
     - -4.445 / -706.42 ns
   * - setup WNS at ff
     - +3.128 ns
     - +3.145 ns
     - +3.197 ns
     - +3.263 ns
   * - worst hold slack at ss / ff
     - +0.243 / +0.011 ns
     - +0.238 / +0.027 ns
     - +0.216 / +0.028 ns
     - +0.181 / +0.040 ns
   * - check
     - FAIL: total, median and WNS at ss
     - FAIL: WNS at ss
     - FAIL: median at ss
     -

With the platform's RC the script exits 1 and make 2. With the new figures the worst setup slack at ss is 0.108 ns pessimistic, where the platform's was 2.661 ns optimistic, and the total capacitance is within 3% at both corners. The median ratio of the nets of 10 fF or more is within 5% at ff but 0.949 at ss, so the check still fails there by 0.001. Between the two fits the slack at ss moves 0.57 ns and that median 0.069 for 6.6% of total capacitance. By that slope, 0.1 to 0.5% more capacitance would pass both, a window far narrower than the spread of one route's nets, so we left the check failing rather than tune for it. With ``RC_WNS_TOLERANCE=0.7`` the fit in fF passed every check.

Topology limit. By net size (extracted capacitance at ss):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Estimate / extraction at ss, fit in fF
     - Same, fit in ratios (ss, ff)
     - Detailed / global route length
     - Detailed, global route length / half-perimeter
   * - under 10 fF
     - 48,716
     - 1.645
     - 1.492, 1.530
     - 0.594
     - 1.010, 1.702
   * - 10 to 50 fF
     - 24,587
     - 1.080
     - 0.988, 1.003
     - 0.807
     - 1.112, 1.379
   * - 50 to 200 fF
     - 15,687
     - 0.985
     - 0.931, 0.945
     - 0.900
     - 1.135, 1.261
   * - 200 fF or more
     - 2,159
     - 0.995
     - 0.948, 0.953
     - 0.913
     - 1.375, 1.506

On the sampled nets of 20 um or more of half-perimeter the median global-route length is 1.253 times the half-perimeter and the detailed route's 1.047 (10% to 90%: 1.059 to 1.952 and 0.995 to 1.394). So no per-layer figure can serve every net size. Matching the nets of 10 to 50 fF leaves the long nets about 5% low, and matching the long nets leaves the medium ones 8% high. With the fit in fF, 16 of the 22 nets on the estimate's worst ss path carried 10 to 110 fF with their pins. That path had the same start, end and long wires as the extraction's (``power_position[3]`` to ``result_value[8]``). Its 1 mm net after ``load_slew10359`` carried 0.889 pF with 3.880 ns of far-end slew and 2.044 ns of wire delay, against 0.842 pF, 3.847 ns and 2.026 ns extracted, but its data path took 15.93 ns against 14.89 ns. The rest of the spread is in the global route's length on the short and medium nets, not in the RC.

Placement estimate (``RC_ESTIMATE=placement``, Steiner trees with the ``set_wire_rc`` figures of met1 for signals). On the same placement it reads -0.261 ns at ss with the platform's RC and -0.947 ns with the new figures. The total capacitance goes from 0.745 to 0.795 of the extraction at ss and from 0.936 to 0.826 at ff. The placement figures were not calibrated apart from the layers'.

Not checked. The flow was not run again with ``flow/layer_rc.tcl``, so its effect on the repairs of the placement, clock-tree, global-route and ECO stages (which will see about 2.8 ns more negative slack at ss on the global route) and on run time is unknown. The figures come from one route, R24's bounded route with 7,471 router violations. The ECO route and the final route were not correlated. The tt corner, which ``make corner-report`` uses, has no figures of its own. Clock nets were not compared apart from signal nets. Via capacitance is folded into the layers' figures, not set on the cuts.
