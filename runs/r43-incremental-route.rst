R43: both revisions from an empty build folder, and the ECO stages' incremental global route
============================================================================================

Question: why does ``make signoff`` on a clean checkout of commit ``3dbd107`` stop in revision B's limits stage, and does revision B come through the layout stages once that cause is removed?

R43 is the flow of commit ``3dbd107`` from an empty build folder, with the two revisions' stages run in the order below instead of through ``make signoff``, and with the thread counts that ``make signoff`` gives them (revision A's routing on 14 threads, revision B's on 12). The scan netlist, both placements and both global routes ran first, then revision B's detailed route, then revision A's detailed route beside revision B's ECO stages. From the ECO stage on, both revisions ran the flow of commit ``5539fb3``.

The stop
--------

Revision B's global route had no overflow, with setup -0.049 ns at ss, hold +0.054 ns at ff, and 108 slew and 11 capacitance violators. Its detailed route took 107 minutes and ended at zero violations, then at zero again after the repair's 1,429 diodes, with 91 antenna nets.

The ECO stage of commit ``3dbd107`` left one router violation after 64 passes, a met2 short 445 um long from (1123.94, 886.66) to (1124.08, 1331.88) um, between ``u_store1/u_sram`` and the net ``net8566``. ``repair_design`` had put a slew buffer, ``load_slew8574`` (``buf_16``), at (1188.1, 1348.0) um beside the SRAM's north edge, driving 28 scan-enable pins on both sides of the macro (y from 852 to 1,756 um). The incremental global route laid that net's guide straight across the SRAM on met4, at x 1,131.6 to 1,138.5 um. The SRAM's view obstructs met4 from 89.38 to 382.92 um of its width there, so the guide has no track. That route ended with a total overflow of 123 (69 on met4), and the detailed router could not finish the net inside its guide.

With that one violation the antenna stage placed no diode (``antennas: no diodes, because the ECO route has 1 router violations``), and the diode stage started from 92 antenna nets. That chain was stopped in the diode stage's first round. The limits stage's failure that ``make signoff`` reported (5 router violations, 24 antenna nets before and after) was not reproduced here.

The ECO stage took its incremental route's options from ``global_route -start_incremental``, which asked for one congestion iteration. The stage was run up to its incremental global route three times on a copy of revision B's routed database. In each run the check counted the changed nets that had a guide on met1 to met4 more than 10 um inside a macro:

.. list-table::
   :header-rows: 1

   * - start of the incremental route
     - end of the incremental route
     - total overflow
     - global wire of the 30 rerouted nets
     - nets with a guide inside a macro
   * - one congestion iteration
     - default
     - 123
     - 14,427 um
     - 1 (``net8566``, ``u_store1`` on met4)
   * - one congestion iteration
     - 50 iterations, given explicitly
     - 123
     - 14,427 um
     - 1 (the same)
   * - default (50 iterations)
     - default
     - 0
     - 15,752 um
     - 0

The start's setting rules the incremental route. Since commit ``5539fb3``, the ECO stages and the limits stage start it with the router's default iterations.

Revision B with the change
--------------------------

.. code-block:: text

   eco: 13 cells added, 0 removed, 69 nets to route again
   eco: 30 of 69 changed nets routed globally, 15.8 mm of global wire for 10.4 mm of half-perimeter, 0 over three times their half-perimeter and 200 um
   route: eco, try 0: 0 router violations
   after the ECO, slow: worst setup slack 0.080 ns, setup tns 0.00 ns, worst hold slack 0.065 ns, hold tns 0.00 ns
   after the ECO, fast: worst setup slack 3.215 ns, setup tns 0.00 ns, worst hold slack 0.055 ns, hold tns 0.00 ns
   antennas: 92 nets with violations before diodes, 0 router violations on the ECO route
   antennas: 0 router violations, 39 nets with antenna violations
   diodes: round 0 placed 372 diodes on 94 nets, 0 router violations, 17 nets with antenna violations
   diodes: round 1 placed 279 diodes on 17 nets, 0 router violations, 1 nets with antenna violations
   diodes: round 2 placed 6 diodes on 1 nets, 0 router violations, 2 nets with antenna violations
   eco: 0 router violations, 3 nets with antenna violations      (final ECO)
   after the ECO, slow: worst setup slack 0.120 ns, setup tns 0.00 ns, worst hold slack 0.051 ns, hold tns 0.00 ns
   after the ECO, fast: worst setup slack 3.228 ns, setup tns 0.00 ns, worst hold slack 0.054 ns, hold tns 0.00 ns
   after the ECO: violators: max slew 0, max capacitance 0
   limits: 0 nets over their slew or capacitance limit

The ECO route took 6 passes to zero. The diode stage stopped after its third round, whose count rose from 1 to 2 nets, and the final ECO's route left 3 antenna nets. The limits stage found no net over its limit, so it changed nothing. Revision B's final database, GDS and views were written at 21:02, 65 minutes after the ECO stage began.

Revision B's final layout was judged by ``signoff run signoff/shrew_gcd_revb.toml -j 8`` with ``--only`` naming every check but the function checks (design, bench, coverage, mutants), gatesim, frozen, rebuilt, levels, goals, faults and record, from 21:03 to 21:59:

.. code-block:: text

   figures: synth_cells=75664 die_area_um2=7.1673e+06 core_area_um2=7.0485e+06 cell_area_um2=1.0839e+06 wire_length_um=6.861e+06 power_mw=161.52 period_ns=12 setup_slack_ns=0.11924 hold_slack_ns=0.051453 timed_endpoints=76406 exceptions=17 excepted_endpoints=4170 max_delays_ns=82
   SIGNOFF FAIL shrew_gcd_revb (not signed off): 22 passed; failed: antenna; not run: design, bench, coverage, mutants, gatesim, frozen, rebuilt, levels, goals, faults, record

Setup +0.119 ns at ss and hold +0.051 ns at ss in func mode. DRC (56 minutes) and LVS found nothing, and electrical passed with no pending row. Antenna failed on three met3 nets of the bank switch: ``u_bank_switch/net5271`` (ratio 6,973.65 against 4,199.48), ``net5288`` (3,355.52 against 3,295.52) and ``net5291`` (6,432.75 against 5,590.52).

Revision A
----------

Revision A's detailed route ran from 19:10 to 20:41 and ended at zero violations. Its later stages, on the flow of commit ``5539fb3``:

.. code-block:: text

   eco: 0 router violations, 101 nets with antenna violations
   after the ECO, slow: worst setup slack 0.146 ns, setup tns 0.00 ns, worst hold slack 0.164 ns, hold tns 0.00 ns
   antennas: 0 router violations, 37 nets with antenna violations
   diodes: round 0 placed 219 diodes on 130 nets, 0 router violations, 21 nets with antenna violations
   diodes: round 1 placed 238 diodes on 21 nets, 0 router violations, 4 nets with antenna violations
   diodes: round 2 placed 33 diodes on 4 nets, 0 router violations, 0 nets with antenna violations
   eco: 0 router violations, 2 nets with antenna violations      (final ECO)
   after the ECO: violators: max slew 5, max capacitance 1
   limits: 1 nets over their slew or capacitance limit
   limits: u_stage_sequencer/_2360_ (0.1579 pF) gets sky130_fd_sc_hd__buf_4 at (1510.2, 1451.4)
   limits: 0 router violations, 2 nets with antenna violations, 2 before
   after the buffers: violators: max slew 0, max capacitance 0

The limits stage buffered the net that R41 had left over its slew and capacitance limits. The final database was written at 21:52. A keyed run, ``signoff run signoff/shrew_gcd.toml --only electrical,antenna,slack,routing,parasitics,clocks -j 6``, gave setup +0.141 ns at ss and hold +0.056 ns at ff. Every electrical item passed, and the run failed the four electrical pending rows because nothing failed under them, so those rows were removed. Antenna failed on two met3 nets: ``u_bank_switch/g_bank[0].access_data[5]`` (ratio 3,337.46 against 2,778.20) and ``u_bank_switch/net5098`` (3,431.70 against 2,773.88). Both passed at the end of the diode stage and were broken by the final ECO's reroute. Routing, parasitics and clocks passed:

.. code-block:: text

   figures: wire_length_um=6.9212e+06 period_ns=12 setup_slack_ns=0.14059 hold_slack_ns=0.056364
   SIGNOFF FAIL shrew_gcd (not signed off): 4 passed; failed: antenna, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, drc, lvs, corners, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The electrical failure there is only the four pending rows with nothing under them.

Open after R43
--------------

- Both revisions end with antenna nets: revision B's diode stage ended at 2 nets and its final ECO's reroutes left 3, and revision A's final ECO broke 2 nets that the diode stage had cleared.
- Neither revision has had a whole ``make signoff`` or a full sign-off on this flow.
- Why the incremental route with one congestion iteration kept an overflowing guide across a macro, where a detour existed, is not established inside the router.
