R24: parasitics of the nets that the ECO's repairs touch
=========================================================

Question: why run R22's ECO stage estimated about -0.6 ns after its repairs, and its extraction of the ECO route read -2.495 ns, with slews up to 3.81 ns on nets that the repairs had made (such as the output of a ``wire`` buffer in the stage sequencer).

Cause. The ECO stage reads the bounded route's SPEF and then runs ``repair_design`` and ``repair_timing``. After ``read_spef`` OpenROAD's estimator has no parasitics source (the stage had not called ``estimate_parasitics``, which would replace the SPEF), so it estimates nothing for the nets that the repairs make or change: OpenSTA times them with pin loads only, and rebuffering has no tree to work on (RSZ-0075 warnings). The repairs' own view of those nets is therefore too good, in slew and in delay.

Probe (``make eco-probe``, commit ``e143483``): the flow's small gcd design on sky130hd, built with the stock settings to its routed database and extracted with the platform's rules. The probe reads the database and the SPEF at tt, counts the drivers that ``report_parasitic_annotation`` finds without parasitics, runs ``repair_design -max_wire_length 25`` (which makes 162 nets), and counts again:

.. list-table::
   :header-rows: 1

   * - Parasitics source after read_spef
     - Drivers unannotated / partly annotated before
     - After the repair
     - Wire capacitance of three new nets (fF)
     - Estimated worst setup slack (ns)
   * - none (as the ECO stage was)
     - 73 / 0
     - 235 / 79
     - 0, 0, 0
     - -4.062
   * - placement (``est::set_parasitics_src placement``)
     - 73 / 0
     - 7 / 0
     - 3.4, 2.2, 5.8
     - -4.381

The 73 drivers unannotated before the repair are nets of gcd's hierarchical netlist that its SPEF names differently; run R20's extracted route of Shrew-GCD dropped no node. With the placement source the nets that the repairs touch are estimated from their Steiner trees, and every other net keeps its extracted parasitics. The probe fails with no source, as it must, and passes with the placement source.

Change (commit ``e143483``): the ECO stage sets the placement source after reading the SPEF, counts the drivers without full parasitics before and after the repairs, fails if the repairs added any, and reports the estimated slack after the repairs.

Extraction rules. The sign-off extracts the slow corner with sky130A's maximum RC rules and the fast one with its minimum rules, both from the kit's Calibre figures; the flow extracted both corners with the platform's own rules. On gcd's routed database the extracted totals are 2.00 pF with the platform's rules, 1.97 pF with the nominal, 2.18 pF with the maximum and 1.76 pF with the minimum rules (printed by ``make eco-probe``). Two extractions with different rules in one session wrote the same SPEFs as two sessions. So on run R22 part of the gap between the ECO stage's -2.495 ns and the sign-off's -3.119 ns is the rules; how much was not measured. Since commit ``cacbc72`` the extract, ECO and final stages write one SPEF for each corner with the sign-off's rules (``flow/rcx.tcl``), and the hand-off views carry both.

Flow rebuilt. The flow was rebuilt from synthesis on a new build folder with the route stages of run R23 (the same figures: global-route overflow 78, of which 58 on gcells cut by an SRAM's pin edge, 12,223 diodes on the guides, bounded route 7,471 violations), then the extract stage and the ECO stage of commit ``1c3735b`` (sign-off's rules, placement source, no buffer removal in the setup repair; with buffer removal the setup repair stopped with GRT-0703 after its tenth iteration).

ECO stage on that route (``build/flow/logs/eco.log``):

- Bounded route on its extraction with the sign-off's rules: -4.445 ns at ss (TNS -706.4 ns), hold +0.181 ns at ss and +0.040 ns at ff, 10,438 slew and 1,200 capacitance violators. With the platform's rules the same flow read -1.884 ns on run R20's route.
- 1,722 drivers without full parasitics before the repairs and 1,722 after, so the stage's check passed.
- repair_design: 1,404 slew and 1,361 capacitance violations, 1,119 cells resized and 1,096 buffers inserted in 2,671 nets. repair_timing: 709 violating endpoints, ending at an estimated -1.790 ns (TNS -171.0 ns, 345 endpoints) after 559 resizes, 127 buffers, one clone and 286 pin swaps, with no progress over its last 1,600 iterations. Hold after repair +0.132 ns at ss and +0.052 ns at ff; 477 slew and 51 capacitance violators estimated.
- 1,234 cells added, 8,020 nets to route again, 3,309 routed globally: 1,106.3 mm of global wire for 686.3 mm of half-perimeter, 8 over three times their half-perimeter and 200 um.
- Routing passes: 119,330, 40,897, 36,808, 16,232, 9,624, 6,958, 5,904, 5,240, 4,285, 3,976, 3,126 and 2,596 violations; 1,728 nets with antenna violations (R22: 1,004 and 3,949).
- The stage's extraction of its route, with the sign-off's rules: -4.075 ns at ss (TNS -393.1 ns), hold +0.193 ns at ss and +0.050 ns at ff, 854 slew and 82 capacitance violators.

So the repairs' estimate is still 2.3 ns better than the extraction of their route, with the parasitics source set. ``make routed-paths`` on the bounded route and on the ECO's route (``ROUTED_DB=build/flow/5_2_eco.odb ROUTED_SPEF_PREFIX=build/flow/reports/eco_after``) names the same worst path in both, from the row engine's ``power_position[3]`` at (362, 1,099) um to the flip-syndrome result register ``result_value[8]`` or ``[29]``: three ``buf_16`` long-wire buffers cross nets of 1,094, 1,052 and 945 um half-perimeter to the flip-syndrome logic at about (2,550 to 2,680, 110 to 190) um, and seven more carry the result back to about (1,300, 540) um. On the bounded route the first of those nets carries 0.842 pF at ss, 0.77 fF for each micron of its half-perimeter, with a slew of 3.85 ns at its far end. No repair at the ECO can shorten such nets: the miss comes from where the placer put the flip-syndrome logic, 2.2 mm from its engine. Why the Steiner estimates of the repaired nets read so much better than their extraction is not yet measured; the length that the router gave the 0.842 pF net was not read.

Also tried, on a side branch that is not in the flow: one site of placement padding on each side of the RS fold unit's 7,526 cells (``set_placement_padding -instances``), in global placement and legalization, against the hotspot of 4,386 router violations over that unit on run R20. The global placement's log came out the same as without it, line for line apart from the padding's own message: this OpenROAD's ``global_placement`` takes only padding for all cells (``-pad_left``, ``-pad_right``) and leaves per-instance padding to the detailed placer. The attempt was stopped in its repair stage. Spreading that unit needs global padding or a placement blockage of partial density over its region, to be judged at placement and global route.

Final stage, views and sign-off. After the diode stage (no diodes, because the ECO route has violations) the final stage wrote the database, netlist, GDS and one SPEF for each corner, ``make views`` the hand-off views, and ``make layout-picture`` the committed ``doc/layout-routed.png``. The project's own checks passed: the floorplan check, the clock report, the reset simulation and the scan shift through all eight chains of the final netlist (7,808 bits a chain, no mismatch). Then ``signoff run`` with every check but drc (``--only``, from the project's folder, 6 cores, 26 minutes), so no record was written:

- SIGNOFF FAIL, 20 passed; failed: rtl and record; open: routing, antenna, lvs, slack, clocks, electrical and goals; drc not run.
- rtl: its one fault was the open item itself ("nothing fails under the pending row"); the check proved all but 29 of 41,723 compare points and passed those over 20,000 random cycles. The row is removed.
- record: setup slack -4.0846 ns and cell area 1.2494e+06 um2 against R22's recorded -3.1187 ns and 1.2117e+06 um2.
- slack: setup -4.0846 ns at ss in both modes, 644 of 36,107 endpoints, 394.2 ns in all, worst ``power_position[3]`` to ``result_value[29]``; hold met everywhere (figure +0.046 ns). The flow's extraction of the same route read -4.075 ns, so with the sign-off's rules the two agree within 10 ps, where on R22 they were 0.62 ns apart.
- electrical: slew at ss 1,006 pins (worst 4.608 ns at a chien-search flop's DE, at most 1.5), capacitance at ss 82 (worst 624.8 fF, at most 365.3), at tt 285 and 9 (an SRAM output at 97.47 fF, at most 27.56), at ff 233 (SRAM wmask0 inputs at 1.058 ns against their 0.04 ns) and 3.
- clocks: ``core_clk`` port registers up to 0.538 ns from their mean at ss (at most 0.5, 32 of 90 over), and one clock pin at 158.97 ps of slew at tt (at most 150).
- routing: 584 shorts between nets; markers: met1 short 821, met2 short 652, met3 short 311, met4 short 180, met1 spacing 230, met2 spacing 157, met3 spacing 93, met4 spacing 83, mcon cut spacing 6, via cut short 1.
- antenna: 1,728 nets. lvs: 65 shorts, 4,555 wires touching the inner met1 at 1 KB SRAM edges and 3 touching the inner met2 at a 2 KB SRAM edge.
- Figures: cell area 1,249,400 um2, wire 13.467 m, power 169.02 mW, hold +0.046 ns, 75,237 cells after synthesis.
- Passed, among others: bench (all 12 runs; 1.0 input words a cycle, stage 1 at most 664 cycles, later stage at most 665, cut-through start 10), gatesim on the synthesized and final netlists, coverage (99.581% of lines, 99.231% of branches, no place switching it off), mutants (27 of 30 caught, control 16 of 20), size (69,899 cells without buffers and ties, at most 1.08e+05), equiv, crossings, placement, macros, grid and ir (``vccd1`` 0.606%, 10.9 mV, ``vssd1`` 0.574%, 10.3 mV, both at ``u_bank4``). No signal wire lies on li1 or met5, and 0 of 92,383 signal nets are open.
- The goals item that failed was the later stage's 665 cycles against the 500 of the limits then in force. The limits have set the one-engine goal of 1,000 cycles since commit ``c989fb1``.

Why the flip-syndrome logic stands so far off (``make unit-placement`` with ``UNIT_PREFIX='g_engine\[0\].u_engine.u_flip_syndrome/'``, nets of up to 16 pins). After global placement its 1,416 cells have their centroid at (2,612, 174) um, in the southeast among the RS fold unit's cells, while every unit that it shares such nets with lies 1.3 to 2.1 mm west: the stage sequencer (72 pins, centroid 771, 655), the iBM solver (71 pins, 1,159, 664), the correction writer (52 pins, 1,262, 708), the chien search (15 pins, 1,260, 745) and the bank switch (9 pins, 1,087, 1,267). It has no such net to the RS decoder. After repair and legalization (1,475 cells) the picture is the same. So the global placer put a unit far from all its low-fanout neighbours; whether its high-fanout nets, the density target of 0.38 over a core that the cells fill to about a quarter, or the routability inflation push it there is not yet told apart. Timing-driven placement (run R25) moved its centroid only to (2,361, 217) um.

DRC
---

The drc check ran alone on R24's GDS afterwards (``signoff run --only drc``, 46 minutes at two threads) and stayed open with 804 markers of the KLayout deck in nine rules, all at the ECO route's open shorts and spacing violations:

.. code-block:: text

   OPEN  drc          3 of 12 items passed, 2758 s
           fail rule/m1.2: 527 of 'm1.2 : min. m1 spacing : 0.14um'
           fail rule/m2.2: 137 of 'm2.2 : min. m2 spacing : 0.14um'
           fail rule/m3.2: 59 of 'm3.2 : min. m3 spacing : 0.3um'
           fail rule/m4.2: 33 of 'm4.2 : min. m4 spacing : 0.3um'
           fail rule/m2.7: 21, m1.7: 14, ct.2: 7, m1.1: 5, m3.7: 1

The SRAMs are black boxes to the deck, and density was not checked.
