Shrew-GCD design review
=======================

The plan was reviewed before any design work, on the requirements and the plan alone, which gave DR-1 to DR-14. A second reading of the plan after the RTL was written gave DR-15 and DR-16, and the reference model's work on DR-15 exposed DR-17. Each finding below was shown with a failing case, and the plan now carries its fix. No requirement was eased. The last column names the testbench run (``+test=NAME``) or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A row with 3 errors is miscorrected at t = 2 (about 18% of rows with 3 to 5 errors). No row fails, so without an outer check the sector would leave as corrected with wrong bits. A t = 3 miscorrection at stage 2 has the same hole.
     - serious
     - Every sector gets the A1, A2 and A3 checks during stage 1 and the A1 decode after it. Stages 3 and 4 follow as a pair when stage 2 re-decoded a row or the A2 or A3 check is not clean. What stage 4 leaves is the stated residual risk.
     - ``miscorrect``: a 3-error row miscorrected at t = 2, a t = 3 miscorrection at stage 2, and rows that stage 1 moves onto codewords of C1 and C2, payload and status checked
   * - DR-2
     - A miscorrected row decoded again on top of its wrong flips carries 5 to 7 errors, so most 4- and 5-error rows end uncorrectable.
     - serious
     - Every corrected row keeps its flip positions in its syndrome-store record. A row found in error has them undone and is decoded again from its received syndromes.
     - ``miscorrect``: 3- and 4-error rows miscorrected at t = 2, expected corrected at stages 2 and 3
   * - DR-3
     - The registered hops from the last input handshake to ``out_valid`` add up to 14 to 17 cycles, against 12.
     - serious
     - The first payload words are fetched while the sector loads, and ``out_valid`` waits only for a registered flag that the last word has arrived with no failure.
     - ``workload`` and ``cutthrough``: figure ``pass_start_cycles``
   * - DR-4
     - A clean sector behind a sector that needed a later stage waited 40 to 250 cycles, because the drain read the outer symbols one byte at a time.
     - serious
     - The drain computes the outer information symbols from the rows it reads and runs at one word per cycle. Sectors leave in order, and the start limit is stated for an idle output.
     - ``cutthrough``: a clean sector after a sector with 48 failed rows, and a late row failure during cut-through
   * - DR-5
     - A stage of 48 failed rows needed 128 store reads before the outer syndromes and shared one store port between reads and writes (about 530 cycles), and corrections of even rows all queued on one bank.
     - serious
     - Port 1 of each store takes every read, each row's words alternate between two banks, and the A1 syndromes are accumulated during stage 1. The plan gives the port schedule of each phase.
     - ``later48``: 48 failed rows on even rows, stages 3 and 4, figure ``later_stage_cycles``
   * - DR-6
     - A store stayed busy until the drain had read it, so the third sector found no store and the input stalled.
     - serious
     - The drain never reads a store, which is released when its sector's last stage ends.
     - ``workload``: figure ``in_words_per_cycle`` at least 1.0
   * - DR-7
     - A core reset alone in mid-sector made the parser take a row word for a header and lost the profiles. A channel reset alone cleared the write pointer while the core side ran and showed a false non-empty FIFO.
     - serious
     - Either reset asserts both sides of the FIFO. After a reset the input drops words up to the next ``in_last`` if the reset fell inside a packet. Profiles have valid bits and are committed only at a correct ``in_last``, and a sector that selects an invalid profile has its own outcome.
     - ``reset_ch`` and ``reset_core``: each reset alone at random words of a sector and of a profile load, with an access in the first cycle after it ends; ``invalid``
   * - DR-8
     - A one-entry skid register behind a read pipeline of six to seven stages lost about five words when ``out_ready`` fell.
     - serious
     - An eight-entry output FIFO, with reads issued only against free entries.
     - ``stalls``: random and long ``out_ready`` and ``stat_ready`` low stretches, every word scoreboarded
   * - DR-9
     - At revision B's width the two macro rows did not fit, and revision A's south row fit by 3 um.
     - serious
     - The outline follows from the utilization rule of DR-10 (about 3,040 by 2,020 um). Every macro and every north and south pin stays west of 97% of the width, so revision B moves only the east edge and its pins.
     - floorplan stage and floorplan check on both outlines
   * - DR-10
     - Utilization taken before scan insertion rose from 42% to 44% after it, and revision B then exceeded 48%.
     - serious
     - Utilization is the scan-inserted standard-cell area before taps plus the macro area, over the core area less the keep-out.
     - floorplan check after the scan stage, on both outlines
   * - DR-11
     - A bank flush with the core edge puts its clock, select and address pins on the die boundary, and the port-1 inputs that must be tied cannot be reached.
     - serious
     - Macros are set back at least 20 um on every face with pins and turned so that port 0 faces the central band.
     - floorplan check (setbacks, orientation); pin access and unconnected-pin reports after routing, and LVS
   * - DR-12
     - The solver iteration left no room for wire at the slow corner, and registered partial products would need two cycles.
     - minor
     - One cycle is kept, with balanced XOR trees and the discrepancy fanned out from a register, or the reformulated form, until the engine loop shows positive slack after placement.
     - placed slow-corner timing of the engine loop
   * - DR-13
     - The SRAMs' typical views with a 10% derate understate the slow read arc, and their data outputs allow only 27.6 fF.
     - minor
     - SRAM arcs are budgeted at twice the typical values and marked as estimates, and capture registers are placed by pin group.
     - maximum-capacitance and slow-corner read-path reports after placement (``make timing-report``), and read and write path slack at ss and ff on the final layout (``make sram-paths``), both with the budget in the constraints
   * - DR-14
     - The 16 x 32 input FIFO had no bit for ``in_last``.
     - minor
     - The FIFO is 16 x 33.
     - packet boundaries checked in every testbench run
   * - DR-15
     - A row with five errors inside a weight-7 codeword of C1 is completed to that codeword at stage 1, so S1, S3 and a1 are right and only a2 and a3 are wrong. No row fails and A1 is clean, so the sector ended after stage 2 as corrected with seven wrong bits (about 1 in 1,600 five-error rows). A row decoded again at t = 3 can likewise land on a codeword of C2.
     - serious
     - Stage 1 also checks A2 and A3. Stages 3 and 4 run as a pair when stage 2 decoded a row again or either check is not clean, so A3 is decoded after every row change.
     - ``miscorrect``: a five-error row completed to a C1 codeword (corrected at stage 4) and a seven-error row completed to a C2 codeword (uncorrectable)
   * - DR-16
     - Either reset pin cleared both sides of the input FIFO asynchronously. A channel reset alone changed the read pointer, the head word and the pointer synchronizers inside the setup window of the running parser, and a core reset alone dropped ``in_ready`` asynchronously to the running channel.
     - serious
     - Every register is reset only by its own domain's reset. The other domain's reset reaches a FIFO side through a flag handshake, which first blocks that side and then clears its pointer synchronously. The pointers cross through four stages, two more than the flags, so a pointer caught in a jump is never used.
     - ``reset_ch`` and ``reset_core``, the FIFO unit test with random reset phases and a metastability model, and the reset-domain check on the netlist
   * - DR-17
     - The row solver keeps six coefficients and drops terms above degree 5. A row with two errors and a wrong a3 then keeps its degree-2 locator at t = 5 and passes with the wrong flips, so stage 4 found the row of DR-15 in error but delivered it unchanged.
     - serious
     - The solver records every nonzero term that it drops, and a row whose locator lost one fails.
     - ``miscorrect``: the seven-error row ends uncorrectable, and a model test of rows that lose a term
