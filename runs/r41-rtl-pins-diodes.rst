R41: revision A with the fold feeder's folded row, the pin inverters and the diode rounds
=========================================================================================

Question: does the rtl check pass once the fold feeder holds no second copy of the row it reads, and do the new placement of the SRAM pin inverters and the diode stage's later rounds clear the slew and antenna misses of R40?

R41 is the flow of commit ``c4dbd99`` from an empty build folder in a clean clone, as ``make FLOW_ROUTE_THREADS=14 final views``. Its first placement stage, at commit ``5c8ec4b``, stopped in ``repair_design`` (see below), and the run went on from that stage at ``c4dbd99``. The sign-off ran in the same clone at commit ``de03482``, which changes tests and documents only. Revision B (R42) was placed and routed globally in the same clone.

Changes against R40
-------------------

- Fold feeder (``5c8ec4b``): the folded row is taken from the read address, which holds the same row, in place of a second register.
- Diode stage (``78c29cd``): after its first round only the round's new diodes move in legalization, and it runs up to five rounds while the count falls.
- SRAM pin drivers (``75c2630``): the last inverter of every address pin chain is put on the nearest free site at least 9 um out from the macro edge and held FIRM, and the inverter ahead of it one cell further out.
- SRAM pin drivers (``c4dbd99``): a plain pin buffer has its output net marked do-not-touch in place of the cell.

The rtl check
-------------

In R40's synthesized netlist the fold feeder's ``folded_row`` and bits 9 to 3 of its ``read_address`` are one flop, since both take ``pointer[6:0]`` on every clock (``u_fold_feeder.read_address[6]$_DFF_P_`` drives ``feeder_folded_row[3]``, for example). The rtl check fails where that merge meets the drain cap and the fold's hold of ``140f6a8``. ``signoff run --only rtl`` on the scan netlists of three more variants of R40's RTL, each synthesized by the same flow:

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl check
   * - R40's RTL with the syndrome prefetch taking the solver's owner, so that its own copy of that register is gone
     - FAIL, 2,385 of 13,615 registers
   * - the same, and the folded row taken from the read address
     - PASS, 13,750 of 13,772 next states proved, 0 differences in 64 random runs
   * - R40's RTL with only the folded row taken from the read address (``5c8ec4b``)
     - PASS, 13,754 of 13,772 next states proved, 0 differences in 64 random runs

The netlist and the RTL did not differ in function, as equiv and gatesim had shown, and the bench passes on the new RTL (16 of 16 items, with coverage and mutants). The check's notes say that it handles merged registers, and it did so for the other merges of this netlist (the input FIFO's Gray and binary pointer bits, the solver's and the prefetch's owner), so why this one defeats it is not known.

Placement of the SRAM pin drivers
---------------------------------

On R40's final layout, with the kit's SRAM Liberty that the sign-off reads, 94 address pins are driven through an inverter chain (74 ``addr0`` and 20 ``addr1``; every ``wmask0`` pin is tied, and a tied pin carries no transition). Two of them were over 0.04 ns and four more between 0.0394 ns and the limit, so the count of 174 pins in that band in R40's record was wrong. Over the 94 pins the slew follows the load almost exactly (0.0215 ns + 1.01 ps/fF of pin net capacitance + 0.114 of the input slew), and the load grows by about 0.185 fF/um of distance from the last ``clkinv_16`` to the pin. The pins over 0.0394 ns had that inverter 21 to 29 um away, because both inverters of a chain and the pin buffer were aimed at the same point and legalization kept an arbitrary one of them nearest the pin. On the east face of ``u_store0`` the one slot beside the pins, between the edge's hard blockage and the tap column, held pin buffers and registers instead. Of the single cells, ``clkinv_16`` has the fastest output at this load (0.0283 ns at 10 fF and 0.05 ns input slew, against 0.0349 ns for ``inv_16``), so the chain stays as it is.

The placement stage now puts each chain's last inverter on the nearest free legal site whose center is at least 9 um out from the edge (so the global route's edge gcells stay clear), tries three orders of choice with single exchanges, keeps for each macro the order whose farthest inverter is nearest, and holds the inverters FIRM. A trial of the repair stage on R40's global placement, with slews estimated from placement parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Estimate after placement
     - R40's placement
     - new placement
   * - worst pin slew
     - 0.04040 ns
     - 0.03802 ns
   * - mean pin slew
     - 0.03817 ns
     - 0.03710 ns
   * - pins over 0.038 / 0.0394 / 0.040 ns
     - 48 / 13 / 7
     - 1 / 0 / 0
   * - setup / hold at ss
     - +0.0884 / +0.6056 ns
     - +0.0884 / +0.6056 ns

This estimate reads about 1.1 ps higher than the routed figures on the same pins (from -2.2 to +1.2 ps).

The first placement of the current RTL then stopped in ``repair_design`` with RSZ-3006: it had to buffer ``bank_write_data[38]``, which feeds two banks, ahead of ``u_bank1/sram_din0_6_buffer50``, a pin buffer marked do-not-touch. The previous driver placement stopped at the same net on the same global placement, so the cause is the new netlist's placement, not the inverters. A plain pin buffer now has its output net marked in place of the cell, and the stage ends with setup +0.15 ns and hold +0.61 ns estimated and all 224 ``buf_12`` pin buffers at their size.

Diode rounds on R40's route
---------------------------

All 6 antenna nets that R40 left had passed at the start of the diode stage's second round. In each round the legalization moved 55 to 62 diodes that were already legal to make room for new ones, the stage routed their nets again, and those routes broke the 6 nets. The stage's later rounds now hold the earlier diodes. The same stage on a copy of R40's antenna database:

.. code-block:: text

   diodes: round 0 placed 431 diodes on 107 nets, 0 router violations, 15 nets with antenna violations
   diodes: round 1 placed 244 diodes on 15 nets, 0 router violations, 6 nets with antenna violations
   diodes: round 2 placed 142 diodes on 6 nets, 0 router violations, 4 nets with antenna violations
   diodes: round 3 placed 39 diodes on 4 nets, 0 router violations, 4 nets with antenna violations

Each round's routing still breaks a few nets that passed before, other ones each time (scan inputs and mux inputs of the bank switch beside the bank SRAMs), so the stage ends near 4 nets rather than at zero. The trial was stopped there.

Wire model
----------

``make rc-correlation`` on R40's global and detailed routes (its first run since diode pins were left out of its sample) failed:

.. code-block:: text

   rc: slow total wire capacitance: estimate 1522.2 pF, extraction 1372.3 pF, ratio 1.109
   rc: slow per-net ratio, nets of 10 fF or more (29530): median 1.052, 10% 0.912, 90% 1.255
   rc: slow setup: estimate WNS -0.050 ns TNS -0.16 ns, extraction WNS -0.015 ns TNS -0.02 ns
   rc: fast setup: estimate WNS 3.132 ns TNS 0.00 ns, extraction WNS 3.683 ns TNS 0.00 ns
   rc: FAIL with flow/layer_rc.tcl, global_routing estimate (capacitance tolerance 0.05, WNS tolerance 0.15 ns)

The global route is 31% longer than the detailed route on met1 and met2 (3,581.6 against 2,733.9 mm on met1), so the estimate stays pessimistic. The slow corner's WNS agrees within 0.035 ns, and the fast corner's miss is on a path with 3.7 ns of slack. The wire model was left as it is for this run.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R40
     - R41
   * - cells after synthesis
     - 75,678
     - 75,672
   * - repair, ss setup / ss hold (placement parasitics)
     - +0.09 / n/a ns
     - +0.15 / +0.61 ns
   * - clock trees, ss setup / ff hold
     - +0.026 / +0.051 ns, 34 slew violators
     - +0.012 / +0.050 ns, 24 slew violators
   * - global route
     - no overflow, -0.050 ns (TNS -0.16 ns), hold +0.055 ns at ff, 66 slew and 2 capacitance violators
     - no overflow, -0.044 ns (TNS -0.05 ns), hold +0.054 ns at ff, 44 slew and 2 capacitance violators, 3,146 diodes on the guides
   * - detailed route
     - 0 after 20 passes, 1,622 diodes, 0 after 14 more
     - 0 after 22 passes, 1,483 diodes, 0 after 12 more (06:15 to 07:31 on 14 threads)
   * - extraction of that route, ss setup / ff hold
     - -0.015 / +0.042 ns, 99 slew violators
     - +0.146 / +0.043 ns, 43 slew violators
   * - ECO stage
     - 12 cells added, 49 nets routed again; +0.084 / +0.044 ns
     - 15 cells added, 50 nets routed again; +0.144 / +0.052 ns, no violator
   * - antenna stage
     - 97 nets, 45 after its round
     - 102 nets, 41 after its round
   * - diode stage
     - 45, then 15, 13 and 6 nets
     - 41, then 22, 5 and 0 nets (374, 354 and 16 diodes)
   * - final ECO stage, ss setup / ff hold
     - +0.071 / +0.052 ns, no violator
     - +0.130 / +0.051 ns; 5 slew and 2 capacitance violators (see below)

The run went from synthesis at 05:17 to the final database at 08:18, with the first placement stage's stop between.

SRAM paths on the final layout (``make sram-paths``):

.. code-block:: text

   SRAM worst read_setup: 0.769 ns      (ss)
   SRAM worst write_setup: 8.360 ns     (ss)
   SRAM worst read_hold: 6.165 ns       (ff)
   SRAM worst write_hold: 0.189 ns      (ff)

Checks of the final layout
--------------------------

``make sram-paths``, ``check-floorplan``, ``timing-report``, ``clock-report``, ``reset-sim``, ``scan-sim SCAN_DB=build/flow/final.odb`` and ``layout-picture`` all passed. The scan shift ran through all eight chains of the final netlist (641 and 7 x 1,857 flops, 7,812 bits a chain, no mismatch).

Sign-off (``signoff run signoff/shrew_gcd.toml -j 14 --record`` in the run's clone, which has no lock to compare), from 08:18 to 09:06:

.. code-block:: text

   PASS  size, structure, bench, design, equiv, crossings, gatesim, grid, parasitics,
         placement, power, slack, mutants, macros, corners, coverage, constrained,
         clocks, exceptions, sdc, routing, ir, lvs, drc, goals
   FAIL  antenna      1 of 2 items passed (only its stale pending row)
   FAIL  rtl          7 of 8 items passed (only its stale pending row)
   FAIL  electrical   11 of 19 items passed
   N/A   lock, frozen, rebuilt, levels, faults, record (17 figures written to runs/signoff.csv)
   figures: synth_cells=75664 cell_area_um2=1.0824e+06 wire_length_um=6.923e+06 power_mw=161.02
            setup_slack_ns=0.12999 hold_slack_ns=0.050873 timed_endpoints=76406
   SIGNOFF FAIL shrew_gcd (not signed off): 25 passed; failed: rtl, antenna, electrical

The rtl check proved the final netlist, with 23 of 41,756 compare points on its random runs and no difference in them. No antenna net is left. DRC ran the kit's 236 KLayout rules in 45 minutes with no marker (the SRAMs are black boxes, and density was not checked), and LVS found no open, short or fault. The static IR drop was 0.63% on ``vccd1`` and 0.59% on ``vssd1``, power 161.0 mW on the workload at tt (whose case gained three sectors since R40), the ``core_clk`` port skew 0.150 ns at ss and the clock slew 119 ps at tt. Worst setup slack +0.130 ns at ss, worst hold slack +0.051 ns at ff.

The rtl and antenna rows of ``signoff/pending`` were removed, and the electrical rows now name the two nets below. ``signoff run --only electrical,antenna`` on the same layout with those rows gave antenna PASS and electrical OPEN.

Electrical misses
-----------------

.. code-block:: text

   fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_bank1/u_sram/dout0[9] 51.45 fF (at most 27.56),
        u_stage_sequencer/_5233_/Y 158 fF (at most 154.7)
   fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_bank1/u_sram/dout0[9] 46.22 fF (at most 27.56)
   fail slew/func/ss_100C_1v60: 5 pins over; worst ANTENNA_5320/DIODE 1.522 ns (at most 1.5),
        u_stage_sequencer/_6526_/B 1.522 ns (at most 1.5)

The same items fail in shift mode, and at ff for the SRAM pin. No SRAM address pin is over its 0.04 ns limit. ``bank_read_data[41]`` runs from the SRAM pin to one ``clkbuf_2`` with one diode, and ``u_stage_sequencer/_2360_`` from a ``nor2b_4`` at (1507.9, 1449.8) um to loads at (1513.9, 1183.2) and (1329.4, 1455.2) um with two diodes. The final ECO stage reported both nets before and after its repairs (5 slew and 2 capacitance violators; it inserted 2 buffers in 4 other nets), so its repair did not reach them. Why has not been established, and the mend has not been run.

Revision B (R42)
----------------

Revision B was placed from the same scan netlist in the same clone and routed globally: no overflow, setup -0.049 ns at ss (TNS -0.11 ns), hold +0.054 ns at ff, 108 slew and 11 capacitance violators for the ECO stage. Its placement stage then ran again with commit ``c4dbd99``'s pin buffers and gave the same global route. The detailed route, on 4 threads beside revision A's, was stopped after its first pass (106,711 violations) to leave the cores to revision A.

What failed or went unchecked
-----------------------------

- The first placement stage of revision A stopped on RSZ-3006, as described above.
- The two electrical misses are open, with their cause not established.
- The diode stage's trial on R40's route ended at 4 nets, and only R41's own run ended at zero.
- Revision B was not routed in detail, and ``make rc-correlation`` was run on R40's routes, not R41's.

Mend of the electrical misses
-----------------------------

Both nets grew in the diode stage's routing. Wire capacitance at ss from the stages' extractions:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``bank_read_data[41]``
     - ``u_stage_sequencer/_2360_``
   * - detailed route
     - 11.1 fF
     - 100 fF
   * - ECO stage (no violator)
     - 10.9 fF
     - 100 fF
   * - diode stage and final
     - 48.2 fF
     - 151 fF

``_2360_`` gained the diode ``ANTENNA_ECO_12`` and was routed again at 667 um in place of 463 um. On the SRAM net, the legalization of the first diode round moved ``ANTENNA_61`` 27 um, and the net was routed again at 226 um in place of 50 um. ``repair_design`` in the final ECO stage did flag both nets, but it places buffers on each net's estimated Steiner tree, which was 279 um (0.092 pF) and 78 um (18 fF) long, found no buffer needed, and the ``nor2b_4`` is the largest of its kind and the SRAM pin cannot be sized. Its two buffers went to two other nets. The capture register of ``dout0[9]`` had been placed 5 um from the pin, and the global-route stage's repair put three ``clkbuf_2`` repeaters on that connection, which also makes it bank 1's worst read path (2.43 ns of slack against 3.2 to 3.9 ns on the other banks). Why that repair buffered a 5 um connection was not established.

A stage after the final ECO (``flow/limits.tcl``, ``make limits``) now puts a buffer beside the driver of each net still over its slew or capacitance limit on that stage's extraction, taking all the net's loads and diodes, routes those nets again and extracts the design. It fails if a violator remains, the router reports a violation or the antenna count rises. On a copy of R41's ECO database:

.. list-table::
   :header-rows: 1

   * - Figure
     - R41's final layout
     - after the stage
   * - slew / capacitance violators
     - 5 / 2
     - 0 / 0
   * - ``dout0[9]`` load
     - 51 fF
     - 5.2 fF (a ``buf_2``, which drives 22.8 fF)
   * - ``_5233_/Y`` load
     - 0.158 pF
     - 3.3 fF (a ``buf_4``, which drives 0.130 pF)
   * - worst setup at ss / hold at ff
     - +0.130 / +0.051 ns
     - +0.130 / +0.051 ns
   * - router violations / antenna nets
     - 0 / 0
     - 0 / 0

A copy of the stage forced to use ``buf_1`` ended with 5 slew and 1 capacitance violators and failed, as it should. The stage has not been run in a full flow, and no sign-off has judged its result.
