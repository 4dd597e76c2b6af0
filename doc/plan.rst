Shrew-GCD plan
==============

Shrew-GCD is the hard-decision decoder for a generalized concatenated (GC) code on 2 KB flash sectors. A sector is an array of 128 rows. Each row of 152 bits is a word of a shortened binary BCH code over GF(2^8), and three Reed-Solomon outer codes protect the rows' higher odd syndromes, one outer code for each later stage. The block takes sectors from the channel data path at one 32-bit word per ``ch_clk`` cycle, corrects rows at t = 2 while the sector streams in, checks and decodes the outer codes, decodes failed rows again at t = 3, 4 and 5, and hands the corrected payload and a status word to the host DMA. The code family is the one described by D. Nicolas Bailon, "Enhancing Reliability and Efficiency in Flash Memory", Ulm University, 2024, Section 8.4. The code profile below is our own.

This plan is the specification of the block together with the interface document (Shrew-GCD interface), which gives the ports, stream formats, status word and reset behaviour. A Python reference model (``model/``) implements this plan, and the testbench compares the design with it.

Code
----

The field is GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1, and alpha = 0x02 is primitive.

A row is the polynomial c(x) = c_0 + c_1 x + ... + c_151 x^151 over GF(2). On the stream a row is 19 bytes, and bit b (0 is the least significant) of row byte j stands for position p = 8(18 - j) + b. Row bytes 0 to 13 carry the 112 data bits in positions 151 to 40, and row bytes 14 to 18 carry the 40 check bits in positions 39 to 0.

The row's syndromes are S_i = c(alpha^i) for i = 1, 3, 5, 7 and 9. The even ones follow from S_2k = S_k^2. The row codes are nested subcodes of the length-255 binary BCH family, shortened to 152 bits.

.. list-table::
   :header-rows: 1

   * - Code
     - Zeros
     - t
     - Check bits
   * - C0
     - alpha^1, alpha^3
     - 2
     - 16
   * - C1
     - adds alpha^5
     - 3
     - 24
   * - C2
     - adds alpha^7
     - 4
     - 32
   * - C3
     - adds alpha^9
     - 5
     - 40

A row is the sum of four parts. The part in C3 carries the 112 data bits, unchanged in the top positions. The parts in C0, C1 and C2 carry one outer symbol each (a1, a2 and a3). We choose each part so that it adds only to its own syndrome: the C0 part has syndromes (0, 0, a1, 0, 0), the C1 part (0, 0, 0, a2, 0) and the C2 part (0, 0, 0, 0, a3). The 40 check bits are therefore the unique pattern in positions 39 to 0 that gives the row the syndromes (S1, S3, S5, S7, S9) = (0, 0, a1, a2, a3). Such a pattern always exists and is unique, because no nonzero polynomial of degree below 40 is a multiple of the C3 generator polynomial. In an error-free row a_l is simply S_(2l+3), and the three outer codes are independent.

The outer codes A1, A2 and A3 are Reed-Solomon codes over GF(2^8) of length 128, one symbol per row. Row i (0 to 127) carries the coefficient of x^(127 - i), and its locator is X_i = alpha^(127 - i). A codeword of A_l is a multiple of (x + alpha)(x + alpha^2)...(x + alpha^r_l), and its r_l parity symbols stand in rows 128 - r_l to 127. A profile gives r1, r2 and r3, each at most 64 and summing to 128. The payload is then 1,792 data bytes plus (128 - r1) + (128 - r2) + (128 - r3) = 256 outer information symbols, which is exactly 2,048 bytes.

Decoding
--------

Decoding runs in up to four stages. The model and the RTL follow the steps below exactly, also beyond the correction capability, so that they agree bit for bit on every input.

Stage 1 decodes every row at t = 2 from S1 and S3, and it also checks A1, A2 and A3. The check of A_l forms the syndromes T_1 to T_r (step 1 of the outer decoding below) from a_l of every passed row, taking 0 for a failed row. The check is clean if they are all zero, which is always so for r = 0. Stage 2 decodes A1 for every sector. The symbol of a passed row is its a1, and a failed row is an erasure. A passed row whose a1 disagrees with the decoded codeword is an error, which is a stage-1 miscorrection. Each erased row is decoded again at t = 3 with its missing syndrome recovered from the decoded symbol. Each error row first has its stage-1 flips undone in the buffer and is then decoded from its received syndromes at t = 3.

Stages 3 and 4 repeat this with A2 and A3. They run together, stage 4 always after stage 3, when stage 2 decoded at least one row again or when the stage-1 check of A2 or A3 is not clean. Otherwise the sector ends after stage 2. The A2 and A3 checks are needed because stage 1 can complete a codeword of C1 or C2. A row with five errors inside a weight-7 codeword of C1 gets the other two bits flipped, so its a1 is right and only a2 (and usually a3) shows the miscorrection. Seven errors inside a weight-9 codeword of C2 leave only a3 wrong. A stage whose outer decode fails ends the sector as uncorrectable. Stage 4 (t = 5) has no outer check left, and a miscorrection there is the residual risk of the code.

Row decoding
~~~~~~~~~~~~

A row is decoded at t (2 to 5) from its error syndromes E1, E3, ..., E(2t-1). For a row decoded from its received syndromes R_i these are E1 = R1 and E3 = R3, and for t of 3 and more E5 = R5 + a1, E7 = R7 + a2 and E9 = R9 + a3, as far as t needs them, with the symbols from the outer decodes. If every error syndrome used is zero, the row passes with no flips. Otherwise the error locator comes from the simplified inversionless Berlekamp-Massey algorithm, which takes t iterations and holds six coefficients (degrees 0 to 5) for every t.

.. code-block:: text

   lambda = 1, b = 1, gamma = 1, k = 0
   for r = 0 .. t-1
       delta = sum over j = 0..5 of lambda_j * E(2r+1-j)    (E_i = 0 for i <= 0, E_2m = E_m^2)
       next  = gamma * lambda + delta * x * b              (terms above degree 5 dropped)
       if delta != 0 and k >= 0
           b = x * lambda, gamma = delta, k = -k
       else
           b = x^2 * b, k = k + 2
       lambda = next

The solver also records when it drops a nonzero term. Lambda loses a term when delta is nonzero and b has a nonzero coefficient of degree 5 or has lost a term before. B loses a term when x^2 * b drops a nonzero coefficient, or when it takes x * lambda while lambda has a nonzero coefficient of degree 5 or has lost a term. Such a locator would have a degree above 5, so the row cannot be decoded at any t. Without this rule a row whose last discrepancy comes from S9 alone (two errors plus a wrong a3) would keep its degree-2 locator and pass with the wrong flips.

The Chien search tests every position p from 0 to 151, and p is a root if lambda(alpha^-p) = 0. The row passes if lambda has lost no term, its degree is between 1 and t and the number of roots equals that degree. The roots are then the flipped bits. Otherwise the row fails.

Outer decoding
~~~~~~~~~~~~~~

Level l is decoded from y_i = a_l of every passed row i and y_i = 0 for each of the f erased rows.

1. The syndromes are T_j = sum of y_i X_i^j for j = 1 to r, and S(x) = T_1 + T_2 x + ... + T_r x^(r-1).
2. The erasure locator is Gamma(x), the product of (1 + X_i x) over the erased rows, and the modified syndromes are Xi(x) = Gamma(x) S(x) mod x^r.
3. The inversionless Berlekamp-Massey algorithm runs over Xi_f to Xi_(r-1) and gives the error locator Lambda. The decode fails if f > r or if 2 deg(Lambda) > r - f.
4. The errata locator is Psi = Lambda Gamma, and the evaluator is Omega = Psi S mod x^r.
5. Row i is a root row if Psi(X_i^-1) = 0. The decode fails unless the number of root rows equals deg(Psi).
6. The value of a root row is y_i + Omega(X_i^-1) / Psi'(X_i^-1). A root row that was not erased is an error row.

A profile may give r = 0 for a level. Its decode then succeeds with no root rows if no row is erased, and fails otherwise.

Stages and outcome
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs when
     - Rows decoded
     - t
   * - 1
     - always
     - every row with S1 or S3 nonzero
     - 2
   * - 2
     - always (valid profile)
     - erased and error rows of A1
     - 3
   * - 3
     - stage 2 decoded a row, or the stage-1 check of A2 or A3 is not clean
     - erased and error rows of A2
     - 4
   * - 4
     - stage 3 ran and its outer decode succeeded
     - erased and error rows of A3
     - 5

The symbols a1 to a_(l-1) of a row decoded at stage l + 1 are those that the earlier outer decodes settled. The corrected bit count is the number of bits in which the delivered rows differ from the received rows, and the rows still failed are those that failed their last decode. The outcome is clean if no row needed a correction and the stage-1 checks of A1, A2 and A3 were clean, corrected if every row passed, and uncorrectable if a row still fails or an outer decode failed. The status word is specified in the interface document.

Data flow
---------

.. code-block:: text

   ch_clk | core_clk
   in_skid -> async_fifo -> packet_parser -> byte_aligner -> syndrome_gen -> stage_sequencer
                                                 |                              |   |     |
                                              banks <---- bank_switch <--- row_engine x2  |
                                                 |                              rs_decoder |
                                              out_port (drain) <--------------------------+
                                                 |
                                        out_* (host DMA), stat_* (firmware)

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``in_port``
     - input skid register, asynchronous FIFO of 16 x 33 bits with Gray pointers, packet parser, four profile registers with valid bits, byte aligner that turns the stream into row words
     - ``ch_clk`` and ``core_clk``
   * - ``syndrome_gen``
     - S1, S3, S5, S7 and S9 of every row as its words arrive
     - ``core_clk``
   * - ``row_engine`` (ENGINES copies)
     - simplified inversionless Berlekamp-Massey solver, Chien search of 16 positions per cycle, correction writer, flip positions and corrected syndromes
     - ``core_clk``, gated
   * - ``rs_decoder``
     - in-order syndrome fold of one outer level, errors-and-erasures solver and Forney search
     - ``core_clk``, gated
   * - ``stage_sequencer``
     - sector contexts, buffer and store rotation, row status, job dispatch, stage transitions, status word
     - ``core_clk``
   * - ``bank_switch``
     - arbitration of the six banks, registered macro inputs and outputs of the banks and stores
     - ``core_clk``
   * - ``out_port``
     - drain reader, outer-symbol syndrome unit, output byte aligner, output FIFO of eight entries with credits, status FIFO of four entries
     - ``core_clk``

The number of row engines is the parameter ``ENGINES``, 1 or 2. The stage cycle limits hold for two engines and scale with 2 / ENGINES. Three engines are not allowed, because the later-stage limit would fall to 333 cycles, below what a stage of 48 failed rows needs on the store's read port alone (the table below).

Pipeline
--------

A sector lives in three phases on three rotating sector buffers: load, decode and drain. While it loads, the byte aligner writes its rows into a free buffer and the syndrome generator completes one row every 7.9 core cycles at the full input rate (19 bytes at 4 bytes per ``ch_clk`` cycle is 4.75 cycles of 20 ns, or 95 ns). A row with S1 and S3 both zero passes at once. Any other row goes from the generator to a free row engine, so stage 1 runs during the load and, unless the engines or the fold still serve an older sector, ends a few rows after the last word. The sequencer folds a1, a2 and a3 of each row into the syndromes of A1, A2 and A3 in row order as rows pass, so all three checks are known shortly after stage 1 ends.

A row engine decodes a row in three overlapping steps. The solver takes t cycles, one iteration each, after the undo positions have been folded into the syndromes. Beside the locator it keeps the discrepancy sums of the current and previous locators, so an iteration is one multiply and add. The Chien search takes 11 cycles (152 positions at 16 per cycle, plus one for the root list), and the correction writer then reads and rewrites each touched row word. The engine registers read data on arrival, so they reach the writer four cycles after the grant. An engine finishes a row about every 12 cycles in steady state, at stage 1 and over a mix of later-stage rows.

The number of engines was set after the first synthesis to the value whose total comes nearest the planned 36,000 cells. Unit by unit the design counts about 65,200 cells with one engine, 73,500 with two and 81,800 with three, so ``ENGINES`` is 1. Rows arrive every 7.9 cycles at the full input rate, and one engine keeps that rate while fewer than 60% of each sector's rows are decoded at stage 1. With more, the input slows, to about 0.7 words a cycle when every row is decoded. At the design-point raw bit error rate of 1e-3 about one row in seven has an error at all, and 0.05 rows per sector fail stage 1. With one engine the stage limits are 1,920 and 1,000 cycles.

When the last word arrives and no row has failed, the sector starts to leave at once (cut-through). ``out_valid`` waits only for a registered flag that the last word has arrived with no failure. The drain reads rows in order and does not pass a row that is not final. Until all three checks are known to be clean the drain sends at most 20 rows. If one of the checks is then not clean, or a row still in an engine fails, the drain pauses after the row it is in, the sector goes through its later stages, and the drain resumes. A row that has already left is final. A later stage that finds it in error does not decode it again, counts it as no row decoded again, and marks the sector, whose status word then reports a late miscorrection. A sector that is not cut through starts to leave a few cycles after its last stage ends. Sectors leave in arrival order.

Later-stage rows of the older sector have priority on the engines over stage-1 rows of the loading sector, whose syndromes then wait in the store. Stage-1 rows go to the engines in arrival order, so once a row has had to wait in the store, the rows behind it wait there too. On the store's read port the older sector's later-stage jobs and prefetch also go before the loading sector's stage-1 fold.

Port schedule of a later stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 1 of the store takes every read, and port 0 every write. In a later stage with 48 failed rows, each job reads the five syndrome bytes of its row (240 reads), and the fold of the next level reads the symbol of each of the 80 rows that are not decoded again. A row decoded again hands its new symbol to the fold from the store writer, with no read. Reads are served in the order fold, job builder, prefetch, except that a loading sector's stage-1 fold waits while the older sector's later stage wants a read. The prefetch keeps four rows ahead, starting during the RS decoder's lead. A row that fails again costs one write, and one that passes three writes plus its flip count, so port 0 is never the bottleneck. Corrections of the row words go to both banks of the buffer, because every row spreads over both.

The stage time is the RS decoder's lead to its first recovered symbol, then the longer of the engine time and the read time, then the last row's tail.

.. list-table::
   :header-rows: 1

   * - Part (48 failed rows, r = 64)
     - One engine
     - Two engines
   * - RS lead (solve to first symbol)
     - about 118
     - about 118
   * - engine time (48 x 12 or 48 x 12 / 2)
     - 576
     - 288
   * - store reads (320 on port 1)
     - 320
     - 320
   * - tail of the last row
     - about 30
     - about 30
   * - sum
     - about 724
     - about 468

The testbench's later48 run bounds the mean of each sector's three later stages at 665 cycles with one engine (run R6), and run R3 measured 430 with two engines on older RTL.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Instances
     - Ports used
   * - Sector buffers
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``u_bank0`` to ``u_bank5``
     - port 0, port 1 deselected and tied
   * - Syndrome stores
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``u_store0``, ``u_store1``
     - port 0 writes, port 1 reads

Buffer b (0 to 2) is made of banks 2b and 2b + 1. Row i has an eight-word slot, of which five words are used. Word k (0 to 4) holds row bytes 4k to 4k + 3, with byte 4k in bits 7:0, and word 4 holds bytes 16 to 18 with bits 31:24 zero. Even words are in bank 2b and odd words in bank 2b + 1, both at address 4i + k/2 (rounded down). Because every row spreads over both banks, correction traffic of rows that are all even still uses both banks, and the drain can read two words per cycle.

A syndrome store holds an eight-byte record per row at address 8i. A store belongs to one sector from the start of its load until its last stage ends, because the drain never reads it.

.. list-table::
   :header-rows: 1

   * - Row state
     - Bytes 0 to 7
   * - passed
     - a1, a2, a3, then the flip positions p0 to p4 (only as many as the row's flip count)
   * - failed or waiting
     - received S1 and S3, then S5, S7 and S9 with each outer symbol settled so far added in (S5 + a1 once a1 is known, and so on); bytes 5 to 7 are not used

The flip count of every row (0 to 5) and its state are kept in registers of the sequencer, so a clean row costs three store writes and a row corrected at stage 1 at most five.

Every macro input is driven from a register in ``bank_switch``, and every read is captured in a register beside the macro before it travels on, so a read returns three cycles after it is granted. The SRAMs have typical views only. We budget their timing arcs at twice the typical values, on top of the 10% derate of sign-off, and every figure that rests on them is an estimate. Their data outputs allow only 27.6 fF, so the capture registers are placed by pin group.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 12.0 ns (83.3 MHz)
     - everything but the input side of the FIFO
   * - ``ch_clk``
     - 20.0 ns (50 MHz)
     - input skid register, FIFO write side

The two clocks are asynchronous. The only crossings are the FIFO's Gray-coded pointers, its word storage (read only where the synchronized write pointer shows it written), the reset synchronizers, and the two handshake flags of the FIFO described below. Each crossing is bounded in the constraints by one period of the destination clock.

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop synchronizer. A register is reset only by the reset of its own domain, so the two sides of the FIFO learn of each other's resets through a handshake. The write side passes ``write_flag`` to ``core_clk`` and the read side passes ``read_state`` to ``ch_clk``, each through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Side
     - State
     - Flag
     - Entered
     - FIFO use
   * - write
     - CLOSED
     - ``write_flag`` 0
     - on a channel reset, when ``read_state`` leaves OPEN, or when it shows IDLE in READY
     - none, write pointer 0
   * - write
     - READY
     - ``write_flag`` 1
     - when ACK is seen on two cycles in a row
     - none
   * - write
     - LIVE
     - ``write_flag`` 1
     - four cycles after OPEN is seen
     - words accepted
   * - read
     - IDLE
     - ``read_state`` 00
     - on a core reset
     - none, read pointer 0
   * - read
     - ACK
     - ``read_state`` 01
     - when ``write_flag`` is seen at 0
     - none, read pointer 0
   * - read
     - OPEN
     - ``read_state`` 11
     - four cycles after ``write_flag`` is seen at 1
     - words read

A channel reset takes the write side to CLOSED. When the read side sees ``write_flag`` fall, it goes from OPEN to ACK at once, drops its head word, clears its pointer and gives the parser a one-cycle ``read_abort``. The parser then abandons the packet it is loading and expects a header. A core reset takes the read side to IDLE. When the write side sees ``read_state`` leave OPEN, it goes to CLOSED at once, lowers ``in_ready``, clears its pointer and the skid register, and the port starts to drop the rest of an interrupted packet. Either way the FIFO then reopens in the same order as at power-up, along the table from IDLE to LIVE.

The pointers pass through four-flop synchronizers, two more than the flags. A pointer that jumps to 0 under a reset can be captured with any mix of old and new bits, and the longer chain makes sure that the receiving side has blocked the FIFO on the flag at least one cycle before such a value can be used. The four-cycle wait before opening lets the cleared pointers settle in the same way. A core reset moves ``read_state`` from 11 to 00 in one step, so the write side can see 01 or 10 for one cycle on the way. It treats 10 like 00, and it takes ACK only when it sees it on two cycles in a row.

The interface document gives what each reset alone does at the ports.

Two modes are signed off. In the functional mode both clocks run at speed. In the scan shift mode both clocks run at 20 MHz (50 ns), and ``scan_en`` and ``test_mode`` are 1. The design is full scan with eight chains. Chain 0 holds the ``ch_clk`` registers and chains 1 to 7 the ``core_clk`` registers, balanced. Chains are stitched by placement, and none ends on a synchronizer's first stage. Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper) gate each row engine and the RS decoder, with ``scan_en`` as their test enable. In test mode the reset synchronizers pass the reset pins straight through, and the SRAMs are deselected while ``scan_en`` is 1.

Floorplan
---------

Utilization is the standard-cell area of the scan-inserted netlist (before taps) plus the macro area, over the core area less the keep-out. The starting value is 42%, and the outline is a rectangle 1.5 times as wide as it is high. The macros cover 2.114 mm2 (six of 683.1 x 416.5 um and two of 455.3 x 446.5 um). With H the core height, the keep-out takes (H/8)^2, so the usable area is 1.5 H^2 - H^2 / 64. With about 0.44 mm2 of standard cells the usable core must be (2.114 + 0.44) / 0.42 = 6.08 mm2, which gives H of about 2,020 um, a width of about 3,040 um and a keep-out about 253 um square. The floorplan script computed the outline from the synthesized area until RTL freeze, and these figures are only the first estimate. Since freeze it holds the revision-A outline that the rule gave then, 3,329.48 by 2,219.52 um, and prints the height that the rule gives on the current netlist beside it.

The data flow runs west to east, from the channel input through the syndrome stores, the engines and the RS decoder in the middle to the host DMA. Buffer roles rotate, so every unit reaches every bank. The banks therefore stand in a north row (R0, port 0 toward the south) and a south row (MX, port 0 toward the north), with their port-0 faces toward a central band of logic. The syndrome stores use both ports and stand inside the band, toward the west, with logic on both sides.

.. code-block:: text

    +------+------+ +---------+ +---------+ +---------+--------+
    | keep |      | | bank 3  | | bank 4  | | bank 5  |        |
    | out  |      | +---------+ +---------+ +---------+        |
    +------+                                                   |
    | in_port   store 0  store 1  syndrome_gen  row engines    |
    | (west)            rs_decoder  stage_sequencer   out_port (east)
    | +---------+ +---------+ +---------+                      |
    | | bank 0  | | bank 1  | | bank 2  |                      |
    +-+---------+-+---------+-+---------+----------------------+

The keep-out is a square at the northwest corner, one eighth of the die height on a side, with no cells, macros, routing or grid straps in it. Macros stand at least 60 um apart and at least 20 um from the core edge on every face that carries pins. Every macro lies west of 97% of the width, and no north or south pin lies in the east 3%, so that revision B keeps every macro and every north, south and west pin where it is. Input pins are on the west edge, data output on the east, status on the north, and clocks, resets and scan on the south.

The grid has met1 rails, vertical met4 straps between the macros and horizontal met5 straps across the core, which also join the SRAMs' met4 supply pins. Signals use met1 to met4. The supply is fed at the west and east ends of the met5 straps, where the chip grid reaches the block. The static drop limit is 3% per rail, with 6 mW per SRAM.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - solver iteration (one GF multiply and add per coefficient and per discrepancy sum)
     - one cycle. A scan flip-flop costs about 1.1 ns of clock-to-output and setup at the slow corner, which leaves about 10 ns for logic and wire after uncertainty and derate.
   * - RS solver lane (one GF multiply and add)
     - one cycle from the lane registers through the operand select, which nine register copies drive, one for every eight lanes. The long wires on this path are left to setup repair, because registered operands cost a third more wire at routing.
   * - flip syndrome powers (two table lookups and a GF multiply)
     - one cycle from a position register beside the tables, loaded from the writer's or the solver's next position
   * - sector start (parser to sequencer)
     - the sequencer's registered ``sec_start_ready`` marks the handshake, and the header flags are copied on arrival, so the parser's wires end at registers
   * - Chien step (16 positions, five constant multiplies and a six-input sum each)
     - registered Chien state and root flags, priority encoding in the next cycle
   * - engine to bank (data, address and mask across the die)
     - registered at the engine and again in ``bank_switch`` beside the macro, a full cycle each
   * - SRAM read
     - captured beside the macro, then a full cycle to the consumer
   * - output ports (``out_*``)
     - 12.0 - 5.4 - 0.36 = 6.24 ns from the clock to the pin, from a register
   * - status port (``stat_*``)
     - 12.0 - 6.6 - 0.36 = 5.04 ns, from a register near the north edge
   * - input port (``in_*``)
     - 20.0 - 8.0 - 0.36 = 11.64 ns into the skid register

Port budgets count from the mean clock arrival at the port registers. The SDC gives scan ports a 6 ns budget in the functional mode and 20 ns in the shift mode.
