R21: the ECO stage's global route and diodes
============================================

Run R21 finds why the ECO stage's incremental global route detoured the changed nets (runs R16 and R18), changes the stage, and takes run R20's bounded route through it. Probes outside the flow ran on R18's databases (flow of ``eac7f9a``), one stage at a time; the ECO stage of commit ``8cdf466`` then ran on R20's bounded route. All figures come from one machine; the logs and the probe scripts are not committed.

Cause of the detours
--------------------

A probe ran R18's ECO stage up to and including its incremental global route, wrote each changed net's global length and compared it with the half-perimeter of its pins. The incremental route's options are taken when ``global_route -start_incremental`` sets the router up; the same options given only to ``-end_incremental`` changed nothing.

.. list-table::
   :header-rows: 1

   * - Incremental global route
     - Nets routed again
     - Global wire (mm)
     - Half-perimeter (mm)
     - Nets over 3 x half-perimeter + 200 um
     - Total overflow
   * - as the stage stood (``-allow_congestion`` at the end only)
     - 2,594
     - 1,625.6
     - 488.5
     - 295, the worst 12,724 um for 905 um
     - 2,555
   * - the same after a full global route in the session (run R18's probe)
     - 2,594
     - 1,625.6
     - 488.5
     - 295
     - not printed
   * - ``-congestion_iterations 1`` or ``-infinite_cap`` at the end only
     - 2,594
     - 1,625.6
     - 488.5
     - 295
     - 2,555
   * - ``-congestion_iterations 1`` at the start
     - 2,594
     - 789.0
     - 488.5
     - 4, the worst 2,705 um for 781 um
     - 9,551
   * - ``-infinite_cap`` at the start
     - 2,594
     - 689.0
     - 488.5
     - 0
     - 0

(R18's record counted 227 such nets among 1,703 with a script that skipped escaped names; this count takes all 2,594.)

The cause is the capacity that the router leaves for the changed nets. Its congestion report in the ECO session gives 446,458 resources on met1, 448,377 on met2, 494,437 on met3 and 466,569 on met4, against 1,168,809, 1,171,663, 1,027,843 and 686,210 in R18's routing stage: the first pass's wires count against the capacity, which leaves 38 to 68% of it, and none where the route is dense. With the usual 50 congestion iterations the router then leads changed nets round every full edge: a two-pin net of 314 um half-perimeter (``net13743``) had guides over the whole die, from x 1,311 to 3,195 um and y 21 to 2,194 um. The detailed router follows its guides, which is how R18's ECO route went from an estimated -0.357 ns to -24.717 ns.

With ``-infinite_cap`` the changed nets take their shortest global routes and the detailed router finds the tracks, as it does for the rest of the ECO. That is what the ECO stage now does; it also prints each run's global wire and half-perimeter of the changed nets and how many are over three times their own.

One statement of R18's record was wrong and is corrected there: the nets that the incremental route does not route again (GRT-0241 in the wire-length report) kept the routing stage's guides, since the routed database holds guides for all 91,158 nets (``_0033_``, for instance, has 42); they were not laid without guides.

Diodes
------

R18's ECO route breaks the antenna ratio on 3,862 nets. The diode stage as it stood ran ``repair_antennas`` with five iterations. On a detailed route the command warns that it should take one (GRT-0121), and the five gave 21,625, 6,544, 2,474, 874 and 355 diodes, 31,872 in all, with 562 jumpers on 428 nets. Its first routing pass then started at about 180,000 violations, and the stage was stopped after 40 minutes, since its two rounds of 21 passes would not end within the time set for this record.

A probe ran the command once, as GRT-0121 asks, on the same database: 5,830 violations, 21,625 diodes in 8 minutes, and the wires of all 5,830 nets destroyed and routed again globally (3,864 mm of global wire, 3,738 mm with infinite capacity). A diode therefore costs its net's whole wire, and a diode stage after the ECO costs a second full routing pass.

On R20's bounded route the 5,418 violated layers of the 3,926 nets lie on met3 (3,653), met2 (1,093), met1 (425) and met4 (247), and the gates are most often a ``mux2_2`` (845) or a scan flop with an enable (``sedfxtp_1``, 831).

The ECO stage now runs ``repair_antennas`` once at its start, on the first pass's wires, so that its routing pass lays the diodes' nets with its own. The diode stage takes one iteration and what that pass left.

Two more probes on R18's ECO route, one iteration each: with ``-ratio_margin 0`` in place of 30, ``repair_antennas`` gave the 3,862 violating nets 11,320 diodes (against 5,830 nets and 21,625 diodes at 30, where nets within 30% of the limit count too); with ``-jumper_only`` it found the same 5,830 violations and inserted nothing, so jumpers are no remedy on a detailed route. The stage keeps the margin of 30 for now, since a net routed again may come out longer; the smaller margin would halve the diodes and cut the nets that the routing pass must lay again by a third.

ECO stage on R20's route
------------------------

The stage of commit ``8cdf466`` ran on R20's bounded route and its extraction (the earlier stages were not run again). A first start, with the global-route change alone, was stopped at the start of its routing pass, to add the diodes; it is the first column below.

.. list-table::
   :header-rows: 1

   * - ECO stage on R20's route
     - global route change alone (stopped as it began to route)
     - with diodes first (commit ``8cdf466``)
   * - diodes
     - none
     - 3,926 nets over the ratio, 5,834 violations, 21,061 diodes in about 8 minutes
   * - routed timing read at the start
     - -1.884 ns at ss (TNS -258.8 ns), hold +0.180 ns at ss and +0.010 ns at ff
     - the same; slew violators 7,262 against 6,312, since the diodes load the nets
   * - ``repair_design``
     - 991 slew and 1,151 capacitance violations; 896 cells resized, 843 buffers on 2,079 nets
     - the same counts; 896 resized, 923 buffers on 2,079 nets
   * - ``repair_timing -setup`` (540 endpoints)
     - estimated -0.604 ns at ss (TNS -60.8 ns), 183 endpoints left, worst in the RS solver (``g_state[39].psi_below[4]``)
     - estimated -0.658 ns (TNS -61.6 ns), 183 endpoints left, worst at ``u_bank_switch/read_capture[1][12]``; 847 cells sized up, 310 pin swaps, 38 clones, 2 buffers
   * - ``repair_timing -hold``
     - 13 endpoints, 13 buffers, +0.054 ns
     - the same
   * - cells added, nets to route again
     - 887 and 6,765
     - 976 and 6,906
   * - incremental global route of the changed nets
     - 2,389 routed again: 620.9 mm for 439.2 mm of half-perimeter, 1 net over three times its own
     - all 6,906 hold a global route: 2,353.3 mm for 1,620.7 mm, 25 nets over three times their own

With diodes first, ``repair_antennas`` has given every net a global route before the ECO, so the measure takes in all 6,906 changed nets; whether the 25 long ones were laid by the incremental route or kept the diode repair's route, which has finite capacity, was not traced. With infinite capacity the router lays the changed nets almost wholly on met1 and met2 (demand of 65,039 and 36,603 on met1 and met2 against 86 and 28 on met3 and met4 in its report, and 894 on li1, where pins are reached), since nothing there is full; the detailed router then has to move them up. That is a weakness of the fix, to be weighed against the finite-capacity variant (``-congestion_iterations 1`` at the start: 4 detours among 2,594 nets, demand spread over all four layers).

The routing pass on 12 threads left 283,475, 118,448, 107,030, 62,170, 42,545, 35,086 and 31,649 violations after its first seven passes, at 15 to 34 minutes a pass. R18's ECO pass, without diodes, stood at 7,517 after its fourth. The last three passes removed 32, 18 and 10% of what was left, so the pass was not converging, and it was stopped during its eighth pass, 3 hours 35 minutes after the stage began. After the seventh, 16,247 of the 31,649 were met1 shorts, 7,932 met2 shorts, 2,602 met1 and 2,202 met2 spacing, and 1,436 met3 shorts. This stage therefore has no result, and the diode stage, filler, GDS, views and sign-off were not run on it. Its causes, the diodes' 5,834 nets laid again and the changed nets' guides on met1 and met2, were not told apart; a run with the smaller antenna margin, or with diodes back in their own stage, and one with the finite-capacity variant would tell them apart.
