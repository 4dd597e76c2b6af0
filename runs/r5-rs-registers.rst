R5: registers in the RS decoder's search and solver
===================================================

Run R4 ended its worst path at ``u_rs_decoder.u_search/psi_bank[506]`` with 19.54 ns of arrival against 10.34 ns required. The path ran from the solver's state decode through the lane operand multiplexer and a multiplier into the search's bank multiplexer.

Fix. The solver's bank data and write strobes are registered on their way to the search, the operand selects are registered flags set on each state transition, the mask of syndromes below r is decoded once at the start, and the search registers its bank sums before the compare and its counting sum in groups of eight lanes. Results are unchanged, and the lead grows by one or two cycles.

Unit timing before and after, at ss_100C_1v60 after mapping with buffering, without wires (so far more optimistic than R4):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before, slack (ns)
     - After, slack (ns)
   * - whole decoder, worst
     - +3.93
     - +4.71
   * - ``u_search.psi_bank``
     - +3.93
     - +7.40
   * - ``u_solver.psi``
     - +4.10
     - +4.71

The testbench figures moved from 502 to 504 (stage1_cycles) and from 673 to 675 (later48), and all twelve runs and the mutant check still pass (4 and 6 survivors, the same as in R2).

Not done. The design was not placed again, so the effect on the placed slack is not measured. About 3 ns of the solver's remaining path is the buffer tree of its broadcast selects, with fanouts above 1,000.
