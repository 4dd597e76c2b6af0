R3: cut-through start
=====================

The first complete testbench run passed on content but failed the start limit in the workload and cut-through runs:

.. code-block:: text

   BENCH FAIL at 95598.0 ns: record 4 started 16 cycles after its last input word, beyond 12
   FIGURE pass_start_cycles 16

Diagnosis. The 16 cycles were 10 in the input port from the last input handshake to the end-of-sector event (FIFO crossing, parser, byte aligner), 1 in the sequencer, and 6 in the output port from the drain command to ``out_valid`` (bank read, capture, aligner, output register).

Fix. The parser now gives a registered pulse when it takes a sector's last word, ahead of the aligner. The sequencer starts the drain of a sector at the head of the queue while it still loads, so the output port prefetches the first words, and releases it one cycle after that pulse if no row has failed. The output port raises ``out_valid`` in the next cycle. A sector that fails before the release is abandoned by the output port and started again later from row 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - pass_start_cycles
     - 16
     - 8
     - 12
   * - in_words_per_cycle
     - 1.0
     - 1.0
     - at least 1.0
   * - stage1_cycles
     - 502
     - 502
     - 1,920 (one engine)
   * - later_stage_cycles (later48)
     - 673
     - 673
     - 1,000 (one engine)

The start path is now the FIFO pointer crossing, the parser, one sequencer register and the output register. Because the drain starts earlier, 9 and 12 rows have left when a released sector pauses in the vectors, where 7 and 10 had before.
