R14: scan shift, reset and coverage
===================================

Three of the project's own checks joined the sign-off command's checks here. Each was also run on a broken input, which it failed.

Scan shift
----------

``make scan-sim`` writes the netlist of a database (``SCAN_DB``, by default the final one), traces every chain from its ``scan_in`` port through the SCD and Q pins to its ``scan_out`` port, and shifts through all eight chains in Verilator at 20 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1. The cell models are written from the tt Liberty into ``build/``, with a latch model for the clock gate, which Yosys leaves out. Each chain gets 4,096 pseudo-random bits, then a single one in zeros and a single zero in ones, 7,810 bits in all, and each ``scan_out`` must repeat its input exactly one chain length later.

On the clock-tree database of run R12 (90,249 cells, 13,632 scan flops, every one on a chain):

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Bits checked
     - Mismatches
   * - 0
     - ``ch_clk``
     - 641
     - 7,810
     - 0
   * - 1
     - ``core_clk``
     - 1,855
     - 7,810
     - 0
   * - 2 to 7
     - ``core_clk``
     - 1,856 each
     - 7,810 each
     - 0

A run takes about 2.5 minutes, nearly all of it the Verilator build. ``make scan-sim-broken`` ties one scan flop's SCE low in a copy of the netlist and must fail: chain 1 then showed 2,822 mismatches of 7,810 and the others none. A netlist with one SCD tied low stops at the trace ("chain 1: ... reaches no scan output", "838 scan flops are on no chain"). The simulation is two-state and without delays, so hold on the shift paths is left to timing analysis.

Reset
-----

``make reset-sim`` runs the RTL in Icarus (``-g2012``), four-state, with X contents in the SRAM models. Both resets are held for 10 core cycles, the other inputs stay idle, and ``in_ready``, ``out_valid``, ``out_last``, ``stat_valid`` and ``scan_out`` are sampled at every falling edge of either clock for 200 core cycles after the release (320 samples), once with the host's ready inputs at 0 and once at 1. Every sample was known in both runs (``RESET SIM PASS``). A copy of the output port without the reset of ``out_valid`` must fail, and did: unknown in 320 samples with ready at 0, in 3 with ready at 1. The simulation is of the RTL only, and Icarus takes an unknown ``if`` condition optimistically, so a four-state gate-level run would be stricter. It has not been run.

Coverage
--------

``signoff run --only coverage`` over the twelve testbench runs first gave 99.20% of lines (2,368 of 2,387) and 98.85% of branches (1,028 of 1,040), above the bar of 90%. Four uncovered branches could be reached, so a test was added for each:

- a row that stage 3 miscorrects with four flips and stage 4 undoes and corrects at t = 5 (``miscorrect``, sector 0x3006)
- an outer decode with 12 erasures and 11 rows in error, which fails the solver's capacity check (``uncorrectable``, sector 0x5007)
- sectors of 100 and 610 words on a profile that was never loaded (``invalid``)
- a second core reset while the input FIFO reopens, so that its write side returns from READY to CLOSED (``reset_core`` runs)

The new sectors come from ``model/make_cases.py`` with their own seeds, after every earlier packet, so the earlier vectors are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
   * - before
     - 2,368 of 2,387 (99.20%)
     - 1,028 of 1,040 (98.85%)
   * - after
     - 2,377 of 2,387 (99.58%)
     - 1,032 of 1,040 (99.23%)

No exclusion is used. The branches still uncovered are the two unused state codes of the iBM and RS solvers' state registers, the engine rotation's other arm (one engine), the ``test_mode`` arm of the reset synchronizer (driven only in scan), the fold feeder's wait for ``solve_ready``, a sector cut short after its context has left LOAD, and the syndrome prefetch jumping ahead to the symbol stream. The last three were not reached by any case tried, and no proof shows them unreachable. The testbench figures are unchanged (stage 1 664 cycles, later stage 222 in the mean, cut-through start 10), and the mutant check still catches 27 of 30 and 16 of 20 with the seven survivors of run R9.

Gate-level testbench
--------------------

``signoff run --only gatesim`` on the synthesized netlist of run R12 passed all 12 runs from seeds 1, 2 and 3 and from all ones (48 of 48) in 3 minutes 15 seconds. The check itself ended in error, because the final database did not exist yet.
