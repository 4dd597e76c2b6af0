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

Not yet shown: that on Shrew-GCD the new estimate comes near the extracted ECO route, and whether that route meets setup. The flow was rebuilt to the bounded route on this commit's flow (the route stages are those of run R23); its ECO stage had not finished when this record was written.

Also tried, on a side branch that is not in the flow: one site of placement padding on each side of the RS fold unit's 7,526 cells (``set_placement_padding -instances``), in global placement and legalization, against the hotspot of 4,386 router violations over that unit on run R20. The global placement's log came out the same as without it, line for line apart from the padding's own message: this OpenROAD's ``global_placement`` takes only padding for all cells (``-pad_left``, ``-pad_right``) and leaves per-instance padding to the detailed placer. The attempt was stopped in its repair stage. Spreading that unit needs global padding or a placement blockage of partial density over its region, to be judged at placement and global route.
