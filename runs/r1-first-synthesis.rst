R1: first synthesis of the full design
======================================

The first synthesis of the complete RTL ran in OpenROAD-flow-scripts with two row engines. It gave 125,182 cells, against about 36,000 planned and a ceiling of 72,000 in the specification's limits.

.. code-block:: text

   125182 3.06E+06 shrew_gcd
    31692  2.2E+05 rs_solver$shrew_gcd.u_rs_decoder.u_solver
    14761 1.18E+05 rs_fold$shrew_gcd.u_rs_decoder.u_fold
    13745  1.3E+05 rs_search$shrew_gcd.u_rs_decoder.u_search
     6386 3.82E+04 ibm_solver$shrew_gcd.g_engine[0].u_engine.u_ibm_solver
     5108 3.25E+04 chien_search$shrew_gcd.g_engine[0].u_engine.u_chien_search

Cause. The RS decoder took about 61,000 cells on its own. It stored the 128 received symbols twice (fold and solver copy), indexed its 64-entry coefficient arrays through wide multiplexers, and counted roots in a separate 128-cycle pass. Its lead to the first recovered symbol was 335 cycles at f = 48 and r = 64, against a budget of about 150.

Fix. The decoder was rebuilt. It now returns the error magnitude instead of the decoded symbol, so it stores no symbols (the sequencer adds the magnitude to the symbol it already reads). Berlekamp-Massey starts from the erasure locator over the plain syndromes and gives the errata locator directly, and the root count runs two rows per cycle beside the evaluator.

.. list-table::
   :header-rows: 1

   * - RS decoder
     - Before
     - After
   * - cells (Yosys, generic)
     - 47,445
     - 36,424
   * - lead at f = 48, r = 64 (cycles)
     - 335
     - 114 to 118
   * - total at f = 0, r = 64, 32 errors (cycles)
     - 656
     - 340

The engine count was then set by the rule of the plan, to the value whose total comes nearest 36,000 cells. Per unit, with the reworked decoder (Yosys with ABC, each unit alone): RS decoder 37,107, row engine 8,278, stage sequencer 11,846, output port 3,498, input port 1,981, bank switch 1,772, syndrome generator 743. That is about 65,200 cells with one engine, 73,500 with two and 81,800 with three, so ENGINES is 1. The stage limits then scale to 1,920 and 1,000 cycles. The locked limits then held the two-engine later-stage figure of 500, so that goal stayed open until the limits set the one-engine goals of 1,920 and 1,000 cycles (commit ``c989fb1``).

Not done. The decoder is still about four times its planned 9,000 cells, and the whole design is about 1.8 times the planned 36,000.
