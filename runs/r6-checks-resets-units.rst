R6: outer checks, reset handshake and unit timing
=================================================

Commits ``89a2e9b`` and ``19d11c1``. Four findings of a second reading of the plan were tested against the design (DR-15 to DR-17 in the design review, and two cases that the design already handled), and every unit with a failing path in run R4 was shortened.

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - model tests (``python3 -m unittest model.test_model``)
     - 36 pass
   * - testbench, twelve runs (``signoff run --only bench``)
     - all pass, 16 of 16 items
   * - mutants (``make bench``, on ``89a2e9b``)
     - pass, with 2 survivors over all modules and 6 in control logic (below)
   * - FIFO unit test (``make fifo-test``)
     - five runs pass, at 20/12, 7/19, 12.4/12 and 30/5 ns
   * - reset domains on the netlist of ``2afe290`` (``scripts/check_reset_domains.tcl``)
     - fails as it should, 51 registers reset from the other domain's pin

The A2 sector of the miscorrect case (five errors inside a weight-7 codeword of C1) is corrected at stage 4, and the A3 sector (seven errors inside a weight-9 codeword of C2) ends uncorrectable. With the stage-1 check of A2 and A3 disabled, the A2 sector leaves after stage 2 with seven wrong bits, and the model test and the testbench both fail.

The FIFO unit test fails with the pointer synchronizers cut to two stages, and with ``read_abort`` tied to 0. A sweep of 40 seeds at four clock ratios passed 151 of 160 runs. The nine misses are all at a 6:1 ratio (30 ns write, 5 ns read), where a core reset that lands as the write side takes a stale acknowledge gives one ``read_abort`` without a channel reset. No word is lost, and the case cannot arise at the block's 20 ns and 12 ns clocks by a timing estimate, which was not proven.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - ``stage1_cycles`` (workload)
     - 504
     - 664
   * - ``later_stage_cycles`` (later48, one engine)
     - 675
     - 665
   * - ``pass_start_cycles``
     - 8
     - 10
   * - ``in_words_per_cycle``
     - 1.0
     - 1.0

The stage-1 figure is an upper bound from the ports. Two workload sectors with one failed row now run stages 3 and 4 as well, and the bound takes in their span.

Mutant survivors
----------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Mutation
   * - all
     - ``stage_sequencer.sv`` ``inflight_count``
     - bit 0 of the sum stuck at 1
   * - all
     - ``sequencer_syndrome_prefetch.sv`` ``count``
     - bit 2 of the sum stuck at 1
   * - control
     - ``chien_search.sv`` ``flags_next_count``
     - merge term stuck at 1
   * - control
     - ``stage_sequencer.sv`` ``context_redecoded``
     - ``sol_skip`` condition stuck at 1
   * - control
     - ``rs_solver.sv`` ``parity`` (twice)
     - ``start`` condition stuck at 1
   * - control
     - ``chien_search.sv`` ``prepared``
     - stuck at 0
   * - control
     - ``stage_sequencer.sv`` ``context_pass_prefix``
     - ``row_folded_passed`` stuck at 1

Each survivor outside the RS solver was applied by hand and run through all twelve testbench runs.

- ``inflight_count`` holds back a dispatch by a cycle now and then, since at most three jobs are ever in the engine, and ``count`` in the prefetch keeps the prefetch from starting, so the job builder reads every syndrome itself (later48 664 to 673 cycles). The Chien ``flags_next_count`` mutant costs a row one cycle when two roots lie outside the flagged positions. All three change only cycle counts, far inside every stated limit.
- ``prepared`` differs only while the Chien search is primed early, which cannot coincide with its being set, and the ``context_pass_prefix`` mutant acts only when the drain is already paused or dropped. Neither can be observed at the ports.
- ``context_redecoded`` matters only when every row that stage 2 finds has already left by cut-through. That case showed that the model and the RTL differed on whether such a row counts as decoded again. The plan now says it does not, as in the RTL, and the model follows. No vector lets a root row leave early, so this survivor stays until the testbench has one.

Unit timing
-----------

Each unit alone, mapped by Yosys with ABC at ss_100C_1v60, placed by OpenROAD with ``repair_design`` and placement parasitics, 12 ns with 0.36 ns uncertainty and 1.5 ns input delays. The whole block was placed again in run R7.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack before (ns)
     - After (ns)
   * - RS decoder
     - +1.0 to +1.7
     - +3.53
   * - stage sequencer
     - -3.51
     - +2.94
   * - row engine
     - +1.22
     - +2.84
   * - row engine solver loop (DR-12)
     - +1.22
     - +4.64
   * - output port
     - -0.98
     - +3.95

The check of A2 and A3 costs 5,779 cells (1,183 flip-flops), and the sequencer grew from 11,292 to 17,438 cells with it. The row engine grew from about 8,300 to 9,540 cells, and the RS decoder went from 38,595 to 36,702.
