R2: testbench on the RTL as Yosys reads it
==========================================

The first mutant run failed before drawing any mutant, because the unmutated design as Yosys reads it did not pass the testbench:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 90 s
           error run: with no mutant on, run test=workload of shrew_gcd_tb does not pass on the RTL as
           Yosys reads it: BENCH FAIL at 76182.0 ns: output word 2132 (record 4, word 80):
           expected last=0 data=0xb96c311c, seen last=0 data=0xb86c311c

Ten of the twelve runs failed with single flipped payload bits, which pointed at wrong corrections.

Diagnosis. Each unit in turn was replaced by its Yosys-read copy in the RTL testbench. Only the stage sequencer failed, and within it the job builder and the syndrome prefetch. Both wrote one byte of an unpacked array element through a computed part-select (``mem[i][8*j +: 8] <= d``). Yosys turns that into a select with a negative offset, which Verilator 5.046 places at bit 0. Bytes 1 to 4 of the syndromes of a job were therefore lost in the netlist-level runs.

Fix. Both arrays are now packed byte arrays written by element index. With --x-initial unique all twelve runs pass on the Yosys-read design, and the unfixed copy fails nine of them as before. Two other computed part-selects that Yosys also turns into signed offsets (fold feeder, byte aligner) are reached only with non-negative offsets and were left as they are.

After the fix the mutant check passes (run on commit 39d74f5):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 447 s

Survivors, each of which still needs a better test: four of the 30 drawn over all modules (an in-flight counter of the sequencer, the prefetch count, the FIFO's read-open flag that is never reset, one bit of a row-status lookup) and six of the 20 in control logic (two stage-sequencer conditions, the RS solver's parity of r, which survives even the stall case's profiles with odd r values, the output port's active flag and the correction writer's flip count on a failed row).
