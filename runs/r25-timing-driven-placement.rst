R25: timing-driven global placement, judged at the clock trees and the global route
=====================================================================================

Question: run R24's bounded route, extracted with the sign-off's rules, reads -4.445 ns at ss, and ``make routed-paths`` shows why on its worst path: the row engine's register ``power_position[3]`` stands at (362, 1,099) um, the flip-syndrome logic that it feeds at about (2,700, 120) um, and the result register at about (1,500, 410) um. Three ``buf_16`` long-wire buffers cross about 1 mm each (one drives 0.842 pF with a 3.85 ns slew at its far end), and six more carry the result back over about 1.2 mm; between them lies a dozen cells of logic. The flow's global placement is routability-driven only, so nothing pulls a critical net's cells together.

Change (a side branch, not in the flow): ``-timing_driven`` on the second, full ``global_placement`` of the place stage, on the synthesized, scanned and floorplanned database of run R24 (commit ``a8d4921``'s flow, which matches R23's up to detailed routing). Everything else as in the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - R24 (routability-driven)
     - R25 (routability- and timing-driven)
   * - global placement time (4 threads)
     - about 2 min
     - 30 min (two timing-driven iterations, repair_design +4.5% area inside them)
   * - placement's final area with inflation
     - 1,675,056 um2 (+75.95%)
     - 1,456,869 um2 (+53.03%)
   * - worst setup slack at ss after repair and legalization (placement parasitics)
     - -0.28 ns
     - -0.05 ns
   * - clock trees, before their repair: setup / hold at ss
     - -0.605 / -0.328 ns
     - -0.152 / -0.063 ns
   * - clock trees, after their repair: setup at ss, hold at ff
     - -0.048 / +0.046 ns
     - +0.002 / +0.052 ns
   * - design area after the clock trees
     - 3,393,119 um2 (47%)
     - 3,302,759 um2 (45%)
   * - global route overflow (stage's gate: at most 100, all on gcells cut by an SRAM's pin edge)
     - 78 (58 on such gcells)
     - 178 (150 on such gcells, 4 elsewhere): the stage stopped

Reading: timing-driven placement gains about 0.45 ns at the clock trees and saves 2.7% of area, but it packs logic tighter against the SRAMs' pin edges, and the global route then overflows past the stage's gate. It was not routed. To take it into the flow, the SRAMs' pin edges need more room first (a partial placement blockage or halo along them), judged again at global route.
