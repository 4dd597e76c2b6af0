R9: the three placed paths, fixed in RTL and by setup repair
============================================================

The R8 flow was first repeated at ``1163293`` on a new machine, with the same RTL and flow scripts as ``fdfb932``. It gave R8's figures to the last digit (-2.57 ns, TNS -158.72 ns, hold +0.60 ns), so placement is repeatable at a fixed thread count. Its worst slack by mode and corner, from ``make corner-report``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold, ideal clocks (ns)
   * - func
     - ss_100C_1v60
     - -2.575
     - +0.602
   * - func
     - tt_025C_1v80
     - +2.512
     - +0.246
   * - func
     - ff_n40C_1v95
     - +3.417
     - +0.122
   * - shift
     - ss_100C_1v60
     - +19.192
     - +0.602
   * - shift
     - tt_025C_1v80
     - +21.512
     - +0.246
   * - shift
     - ff_n40C_1v95
     - +22.417
     - +0.122

RTL changes
-----------

- Sector start (``448bec9``). The sequencer now takes its registered ``sec_start_ready`` alone as the handshake and copies the header flags on arrival, so the parser's wires end at registers instead of at the row tables' clears. This rests on the parser holding ``sec_start_valid`` and its flags until ready, which ``make formal`` proves with sby (``abc pdr``). The same proof on a parser that drops valid on a FIFO abort fails, as it must.
- Flip syndrome position (``38bd4e1``). The writer and the solver hand over their next request and position, and the row engine registers the chosen position beside the power tables. This retimes the old multiplexer, which the writer's request register drove from 470 um away.
- RS solver operands (``7882885``). Each of the 65 lanes registers its two multiplier operands, chosen one cycle early from the lanes' next state. The nine copies of each operand select, which the placer had put up to 900 um from their lanes, are gone.

The testbench passes unchanged on each commit, with the same figures.

Trial placement
---------------

``7882885`` through the same flow, with ``repair_design`` only:

.. code-block:: text

   synthesis: 81,678 cells (RS solver 27,530, was 21,213)
   floorplan: cells 926064 um2, macros 2113777 um2, die 3341.44 x 2227.68 um, keep-out 278.46 um
   floorplan: utilization 41.92%
   [INFO GPL-1012] Total routability artificial inflation: 1324185.04 (+136.84%)
   [INFO GPL-0056] Minimum observed routing congestion: 1.3113
   worst slack max -2.31
   tns max -154.62

.. list-table::
   :header-rows: 1

   * - Unit
     - R8 (ns)
     - Trial (ns)
   * - RS solver
     - -2.57
     - -2.31
   * - stage sequencer
     - -2.55
     - -0.93
   * - flip syndrome
     - -1.46
     - +0.62
   * - correction writer
     - +0.04
     - -0.46
   * - output port
     - +0.01
     - -0.30

The flip syndrome path is fixed and the sequencer's is short of a cycle by 0.93 ns on a new path (context phase, fetch row select, table lookup). The solver's worst path moved. It now runs from ``span`` through the capacity check and the next operand choice, which is broadcast to 1,040 operand registers. The operand registers and their multiplexers doubled the placer's routability inflation, so the solver spreads over 2,000 um and the broadcast crosses it several times.

Setup repair at placement
-------------------------

After ``repair_design`` the failing paths are long wires. ``repair_timing -setup -setup_margin 0.1`` on one thread, then legalization:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before (ns)
     - After (ns)
     - TNS after (ns)
     - Time
     - Buffers, resized cells
   * - R8 (``1163293``)
     - -2.57
     - -0.14
     - -0.14
     - 136 s
     - 39, 325
   * - with the RTL fixes (``7882885``)
     - -2.31
     - +0.10
     - 0.00
     - 46 s
     - 18, 111

The old netlist stops at -0.14 ns (RSZ-0062, unable to repair all violations), and the fixed one reaches the margin. So the RTL fixes stay, at a cost of 6,500 cells (8%), and the repair stage now runs ``repair_timing`` after ``repair_design`` (``0ea07a7``).

Not run: routing of the trial. Its higher placer inflation is a routing risk that only global routing can judge.

Mutants
-------

The mutant check on ``7882885`` passed with three survivors over all modules and five in control logic. Each of them was traced in the RTL and against the plan and the interface document. One of them could be seen at the ports, and a new sector in the cutthrough case now catches it. The other seven are either invisible at the ports or cost only a few cycles, far inside every stated limit.

``context_redecoded`` (``sol_skip`` condition stuck at 1) sets the flag in almost every cycle, so a sector whose A1 decode finds only rows that have already left still runs stages 3 and 4. The status word then reports stage 4 where stage 2 is right. No case had such a sector, because the vectors kept every row that a later stage changes out of the first 16 rows of a cut-through sector. The cutthrough case now starts with a sector on profile (64, 64, 0) whose row 0 carries three errors that t = 2 miscorrects with a2 still right (r3 = 0 keeps the A3 check clean). The sector leaves with the output idle, row 0 leaves at once, and the A1 decode finds it in error. The record is a late miscorrection after stage 2 with 12 corrected bits. The model now counts the first row of a sector that no row fails at stage 1 as sent, and a model test checks that every cut-through record is the same with 16 rows sent. The testbench checks that such a record was idle at its last input word and that its output paused. In the RTL 68 words (16 rows) left before the pause.

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Mutation
     - Seen at the ports
   * - all
     - ``stage_sequencer.sv`` ``inflight_count``
     - bit 0 of the sum stuck at 1
     - no cycle change in any run. The engine holds at most three jobs (solver, Chien search, writer, whose ``busy`` includes its pending result), so the limit of four only ever holds back a dispatch
   * - all
     - ``sequencer_syndrome_prefetch.sv`` ``count``
     - bit 2 of the sum stuck at 1
     - cycles only. The queue never has room, so the job builder reads every syndrome itself (later48 665 to 674 cycles per stage, cutthrough sector 0x4002 659 to 706 over three stages)
   * - all
     - ``sequencer_row_table.sv`` ``state`` of store 0
     - never reset
     - no. The table is cleared by the start of every decoded sector on that store, and only a context on that store reads it
   * - control
     - ``chien_search.sv`` ``flags_next_count``
     - merge term stuck at 1
     - cycles only. A spurious count of three or five flags holds the search for a cycle that appends nothing, and the root list stays right (later48 at most 9 cycles over three stages)
   * - control
     - ``chien_search.sv`` ``prepared``
     - stuck at 0 in ``prepared <= 1'b1`` (the netlist clears it in cycles that are neither free nor an accept)
     - no. ``prepared`` is 1 only while a primed locator waits in the last group, and every such cycle is free (early is set only by an accept, and the extra cycles of the last group come before it)
   * - control
     - ``stage_sequencer.sv`` ``context_pass_prefix``
     - ``row_folded_passed`` stuck at 1
     - no. A stage-1 failure pauses a cut-through drain, or drops one that has not been released, no later than the failed row's fold can reach the drain limit, and a later-stage fold always follows the pause
   * - control
     - ``sequencer_syndrome_prefetch.sv`` ``pointer``
     - ``known`` inverted
     - cycles only. The prefetch pointer no longer advances, so the job builder reads the syndromes itself (later48 665 to 666, cutthrough sector 0x4002 659 to 706)

The stated limits with one engine are 1,920 cycles for stage 1, 1,000 for a later stage of at most 48 rows and 12 for a cut-through start. The cycle-only mutants add at most 47 cycles over three stages and leave the cut-through start alone, so no bound from these figures can catch them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (caught)
     - After (caught)
   * - all
     - 27 of 30
     - 27 of 30
   * - control
     - 15 of 20
     - 16 of 20

.. code-block:: text

   PASS  bench        16 of 16 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 567 s
   mutants control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

The analysis of the three mutants without a port effect rests on the RTL and on probes in a scratch copy of the testbench, not on a proof. Gate-level simulation was not run with the new case.
