Shrew-GCD interface
===================

Shrew-GCD takes sectors from the channel data path on a 32-bit valid/ready input, decodes them, and hands the corrected payload and a status word to the host DMA. The same status word is offered to the firmware CPU on a separate port. Everything that can be seen at the ports is specified here, fully enough to verify the block from. The code and the decoding algorithm are given in the plan (Shrew-GCD plan, sections Code and Decoding).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 12.0 ns
   * - ``ch_clk``
     - in
     - 1
     -
     - channel clock, 20.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ch_rst_n``
     - in
     - 1
     -
     - channel reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - ``ch_clk``
     - input word valid
   * - ``in_ready``
     - out
     - 1
     - ``ch_clk``
     - input word accepted, from a register
   * - ``in_last``
     - in
     - 1
     - ``ch_clk``
     - last word of a packet
   * - ``in_data``
     - in
     - 32
     - ``ch_clk``
     - input word
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - output word valid, from a register
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - output word taken
   * - ``out_last``
     - out
     - 1
     - ``core_clk``
     - status word, the last word of a record
   * - ``out_data``
     - out
     - 32
     - ``core_clk``
     - output word, from a register
   * - ``stat_valid``
     - out
     - 1
     - ``core_clk``
     - status word valid, from a register
   * - ``stat_ready``
     - in
     - 1
     - ``core_clk``
     - status word taken
   * - ``stat_data``
     - out
     - 32
     - ``core_clk``
     - status word, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (chain 0 on ``ch_clk``, chains 1 to 7 on ``core_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Both clocks may run at any frequency up to their rated one, with a ratio of periods between 1:6 and 6:1. The figures in section Timing hold at the rated periods.

A transfer takes place on a rising clock edge at which valid and ready are both 1. The block never makes ``out_valid`` or ``stat_valid`` depend on the ready input, and holds the data, ``out_last`` included, from the cycle valid rises until the transfer. The block does not rely on the source holding ``in_valid`` or ``in_data`` while ``in_ready`` is 0.

Input stream
------------

Every input transfer belongs to a packet, and the word with ``in_last`` set ends the packet. Bytes of the stream are numbered from the first word on. Stream byte 4w + k is ``in_data[8k+7:8k]`` of word w.

The first word of a packet is a header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - type: 1 profile load, 2 sector, any other value is unknown
   * - 27:18
     - ignored
   * - 17:16
     - profile index (0 to 3)
   * - 15:0
     - tag (sectors), returned in the status word

A profile load has two words, the header and the profile word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - r1, parity symbols of the outer code A1
   * - 14:8
     - r2
   * - 22:16
     - r3
   * - other
     - ignored

A profile is committed when the packet ends with ``in_last`` on its second word and r1, r2 and r3 are each at most 64 and sum to 128. A profile that was never committed since the last core reset is invalid.

A sector has 609 words, the header and 608 words that carry the 128 rows of 19 bytes each, in row order, packed with no padding. Row byte j (0 to 18) of row i is stream byte 19i + j of the sector's data words. The sector takes a copy of the profile that its header selects when the header is accepted, so a later profile load never changes a sector in flight.

A packet of any other length, or with an unknown type, or a profile load with illegal r values, is malformed. Its words are dropped up to and including its ``in_last``, and it produces a malformed-packet record. A sector header that carries ``in_last`` is malformed. A sector that runs past 609 words is reported when its 609th word arrives without ``in_last``, and a profile load when its second word arrives without it.

Output records
--------------

Every packet except a committed profile load produces exactly one record on the output port, unless a reset discards it (see Resets), and records leave in the order in which their packets arrived.

.. list-table::
   :header-rows: 1

   * - Packet
     - Output words
   * - sector with a valid profile
     - 512 payload words, then the status word
   * - sector with an invalid profile
     - 448 words of received data bytes, 64 zero words, then the status word
   * - malformed packet, aborted sector
     - the status word alone

``out_last`` is 1 on the status word and 0 on every payload word. The payload of a decoded sector contains, for each row in order, its 14 data bytes (row bytes 0 to 13), followed by a1 if the row index is below 128 - r1, a2 if it is below 128 - r2, and a3 if it is below 128 - r3. The symbols are taken from the delivered row (a_l is its syndrome S(2l+3)). The bytes are packed into words with no padding in the same byte order as the input, 1,792 data bytes and 256 symbol bytes in all. For an invalid profile the data bytes are the received ones.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tag from the header (the header's bits 15:0 for a malformed packet)
   * - 17:16
     - profile index from the header
   * - 20:18
     - outcome
   * - 22:21
     - last stage run, minus 1
   * - 27:23
     - corrected bits, saturating at 31
   * - 31:28
     - rows still failed, saturating at 15

.. list-table::
   :header-rows: 1

   * - Outcome
     - Name
     - Meaning
   * - 0
     - clean
     - no row needed a correction and the stage-1 checks of A1, A2 and A3 were clean
   * - 1
     - corrected
     - every row passed, with at least one correction
   * - 2
     - uncorrectable
     - a row still failed after the last stage, or an outer decode failed. Uncorrectable takes precedence over late miscorrection.
   * - 3
     - invalid profile
     - the selected profile was invalid, so the sector was not decoded
   * - 4
     - malformed packet
     - the packet had a wrong length, an unknown type or illegal r values
   * - 5
     - reset abort
     - a channel reset ended the sector while it was loading
   * - 6
     - late miscorrection
     - a later stage would have changed a row that had already been sent

Last stage, corrected bits and rows still failed are 0 in a record that was not decoded. Corrected bits is the number of bits in which the delivered rows differ from the received rows. A row that a later stage would change after it has been sent is sent as it was and is not changed, and the record then reports a late miscorrection. This can only happen to the first rows of a sector that started to leave before its stages ended (cut-through).

Every status word also enters a four-entry status FIFO that is offered on ``stat_valid``, ``stat_data`` and ``stat_ready``. A status word enters the status FIFO as it enters the output port's register, so the status port can be up to two status words ahead of the output port, and a core reset can discard a record whose status word has already been taken. When that FIFO is full, the output port holds the record's status word, and the records behind it, until an entry is taken.

Timing
------

The input accepts one word in every ``ch_clk`` cycle while sectors need at most one later stage and, with one engine, fewer than 60% of each sector's rows are decoded at stage 1. Heavier sectors can hold ``in_ready`` low while they decode. Malformed packets are outside this rate. The block holds at most four records, so malformed packets can hold ``in_ready`` low until an earlier record has left. The figures below count ``core_clk`` cycles and are stated for two row engines. The stage figures scale with 2 / ENGINES, and the block is built with one engine, so its stage limits are 1,920 and 1,000 cycles. The start limit does not scale.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - End of stage 1 after the sector's last input handshake
     - 960
   * - One later stage with at most 48 failed rows
     - 500
   * - First ``out_valid`` after the last input handshake of a sector whose rows all pass stage 1, with the output idle
     - 12

The output is idle when every earlier record has left and ``out_ready`` is 1. A sector whose rows all pass stage 1 starts to leave as soon as its last word has arrived (cut-through). If one of its outer checks then fails, or a row that is still being decoded fails, the output pauses after the row in flight, the sector goes through its later stages, and the output resumes. At most 20 rows, the row in flight included, can have left by then. The output also waits while the sector's checks are not yet known. Any other sector starts to leave within 12 cycles of the end of its last stage when the output is idle.

Resets
------

Each reset is asserted asynchronously, released through a synchronizer in its own clock domain, and resets only the registers of that domain. The other domain learns of it through a handshake across the input FIFO, which is described in the plan (Shrew-GCD plan, section Clocks, resets and modes). ``in_ready`` falls with ``ch_rst_n``. After ``core_rst_n`` is asserted it falls on a ``ch_clk`` edge, at the latest on the fourth rising edge, and words accepted before then are discarded with the packet they belong to. After either reset ``in_ready`` rises again only when both sides have reopened the FIFO, which takes at most 20 ``ch_clk`` cycles after the later release at the rated clocks. ``out_valid`` and ``stat_valid`` are 0 while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``ch_rst_n`` alone
     - A sector whose header the block has already taken from its input FIFO is abandoned and leaves as a reset-abort record with its tag. Words still in the FIFO are discarded, so a packet that had only reached the FIFO leaves no record. A packet that the block has already found malformed keeps its malformed-packet record. A profile load that the reset cuts short leaves no record and changes no profile. Committed profiles, older sectors and their records are kept. A profile load accepted shortly before the reset may have been discarded, so the channel loads its profiles again. The input expects a header as the next word.
   * - ``core_rst_n`` alone
     - Every sector in flight and every profile is discarded, and no record of them leaves. If the channel is inside a packet when ``in_ready`` falls, the input drops the words up to and including that packet's ``in_last``. The channel finishes that packet up to its ``in_last`` before it starts a new one.
   * - both
     - Everything is discarded, and the input expects a header as the next word.

Shared resources
----------------

Some requests can meet on one address or resource. Their outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - an input write and a correction on one bank
     - They never meet on one word, because a row is decoded only after its last word is written and a sector's rows are never written twice. In one cycle on one bank the input write goes first and the correction waits. Nothing else about their order can be seen.
   * - a profile load and a sector header
     - The sector uses the profile that was committed when its header was accepted. A profile load that ends after the header, for the same index or another, changes only later sectors.
   * - a later-stage change and a row already sent
     - The row stays as it was sent, and the record reports a late miscorrection.
   * - two row engines on one syndrome store
     - The engines never access a store. Their results are written one row at a time in the order in which they finish, and two engines never hold the same row.
   * - a status word and a full status FIFO
     - The status word waits at the output port, and no status word is lost.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers pass the reset pins straight through. With ``scan_en`` at 1 every scan flip-flop shifts, the clock gates are open, and the SRAMs are deselected. Neither input may change in functional use.
