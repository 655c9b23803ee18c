=========================
Threadfin-PCS interface
=========================

Every port is synchronous to ``clk``, and every top-level output is driven from a register.
The budgets are those of the specification, in the ``func`` mode, and count from the mean clock arrival at the port registers.
In the ``shift`` mode every port has 3.0 ns each way.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget
     - description
   * - ``clk``
     - in
     - 1
     - south, at the spine axis
     -
     - the only clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - north, middle third
     - 550 ps input
     - synchronous reset, active low
   * - ``phy_data``
     - in
     - 512
     - south, each lane under its partition
     - 400 ps input
     - lane i is bits 64i+63 to 64i, bit 64i first received
   * - ``phy_valid``
     - in
     - 8
     - south
     - 400 ps input
     - lane i holds a word
   * - ``out_valid``
     - out
     - 1
     - north, middle third
     - 500 ps output
     - a row is delivered (OR of ``out_lane_valid``)
   * - ``out_aligned``
     - out
     - 1
     - north, middle third
     - 500 ps output
     - the row is deskewed; low for pre-alignment words
   * - ``out_lane_valid``
     - out
     - 8
     - north, middle third
     - 500 ps output
     - slot j carries a word
   * - ``out_data``
     - out
     - 512
     - north, middle third
     - 500 ps output
     - slot j is bits 64j+63 to 64j
   * - ``out_header``
     - out
     - 16
     - north, middle third
     - 500 ps output
     - slot j's sync header is bits 2j+1 to 2j
   * - ``out_block_start``
     - out
     - 8
     - north, middle third
     - 500 ps output
     - slot j's word starts a block
   * - ``out_flit_start``
     - out
     - 8
     - north, middle third
     - 500 ps output
     - slot j's word starts a flit
   * - ``out_marker``
     - out
     - 8
     - north, middle third
     - 500 ps output
     - slot j's word is a deskew mark (SDS or alignment marker)
   * - ``cfg_req_valid``, ``cfg_req_data``
     - in
     - 1, 32
     - north, middle third
     - 550 ps input
     - request stream
   * - ``cfg_req_ready``
     - out
     - 1
     - north, middle third
     - 550 ps output
     - the request word is accepted in this cycle
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 1, 32
     - north, middle third
     - 550 ps output
     - response stream
   * - ``cfg_rsp_ready``
     - in
     - 1
     - north, middle third
     - 550 ps input
     - the response word is accepted in this cycle
   * - ``scan_en``
     - in
     - 1
     - north, outer thirds
     - shift mode only
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - north, outer thirds
     - shift mode only
     - chains 0 to 3 are the top's own, chains 4N+4 to 4N+7 are those of ``u_pairN``

A transfer on either configuration stream takes place in a cycle in which valid and ready are both high.
The die controller must hold a request word and its valid until it is accepted, and the block does the same for a response word.
There is no back-pressure on the merged output.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``.
If it is first sampled low in cycle r, then ``cfg_req_ready``, ``cfg_rsp_valid``, ``out_valid``, ``out_aligned``, ``out_lane_valid``, ``out_header``, ``out_block_start``, ``out_flit_start`` and ``out_marker`` are low from cycle r + 1 while the reset lasts, so no port accepts a transfer from r + 1 on.
A request word accepted in cycle r is lost with its packet.
If ``rst_n`` is high again from cycle s after two or more low cycles, ``cfg_req_ready`` can first be high in cycle s + 3.
A reset of one cycle is held for a second cycle inside the block, so at the ports it acts exactly as a reset of two cycles.
A reset of two cycles or more is used as it comes.

Partition ports
===============

The names are those of the unmirrored (R0) orientation, in which the spine side is the west edge.
Every partition port is registered inside the partition and again in the spine, so each crossing is one register-to-register path.
Local lane l of ``u_pairN`` is physical lane 2N + l.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - spine side
     - clock, and the top's registered reset
   * - ``phy_data``, ``phy_valid``
     - in
     - 128, 2
     - south, local lane 0 under the spine-side half
     - PHY words of the two lanes, lane l in bits 64l+63 to 64l with bit 64l received first
   * - ``rd_data``
     - out
     - 128
     - spine side
     - read words, lane l in bits 64l+63 to 64l
   * - ``rd_side``
     - out
     - 10
     - spine side
     - read sidecar, lane l in bits 5l+4 to 5l as {``marker``, ``flit_start``, ``block_start``, ``header[1:0]``}
   * - ``sts_ready``
     - out
     - 2
     - spine side
     - a word is written into the lane's ring at the end of this cycle
   * - ``sts_mark``
     - out
     - 2
     - spine side
     - the word written at the end of this cycle is a deskew mark
   * - ``sts_lock``
     - out
     - 2
     - spine side
     - the lane is locked
   * - ``sts_error``
     - out
     - 2
     - spine side
     - the lane lost lock (one-cycle pulse)
   * - ``ctl_mode``
     - in
     - 2
     - spine side
     - the mode of the pattern search, taken by the data path at a flush or reset
   * - ``ctl_enable``
     - in
     - 2
     - spine side
     - lane enables, a disabled lane neither searches nor writes
   * - ``ctl_stop``
     - in
     - 1
     - spine side
     - words that reach the pins while it is high are not written
   * - ``ctl_flush``
     - in
     - 1
     - spine side
     - clears the lanes' pointers, lock state, sidecar, counts and rings
   * - ``ctl_read``
     - in
     - 2
     - spine side
     - read the next word of lane l, which is on ``rd_data`` 3 cycles later
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 24
     - spine side
     - register access, one cycle each
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 24
     - spine side
     - read answer, 2 cycles after the access
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - spine side
     - scan, ``scan_out`` is tied low in the RTL (so it is low in the ``func`` mode) and driven by the chains after stitching

The rest of this section gives the behaviour at these ports cycle by cycle, for a model of the partition that predicts every output in every cycle.
Every cycle count here was read from the RTL and then seen in a simulation of ``pcs_lane_pair`` alone at its ports (Verilator 5.046, ``DESKEW_DEPTH`` 72), with the lock pattern at each of the 64 bit offsets and with random gaps in ``phy_valid``.
Statements that rest on reading the RTL alone are listed under `Checks behind this section`_.

Cycles
------

An input "in cycle n" is the value at the pin during clock period n, which the partition samples at the rising edge that ends that period.
An output "in cycle n" is the value that it holds during period n, after the edge that starts it.
A word "at the pins in cycle p" is a word with its ``phy_valid`` bit high in cycle p.

Every input is registered once at the pin before it is used.
For ``rst_n``, ``ctl_mode``, ``ctl_enable``, ``ctl_flush``, ``ctl_read`` and the register bus this is in ``pcs_lane_pair`` and ``pcs_pair_regs``, and for ``phy_data``, ``phy_valid`` and ``ctl_stop`` it is in each lane's front, so ``ctl_stop`` stays aligned with the words.

Outputs between events
----------------------

Every output is a register with a defined value in every cycle after the first reset.

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``rd_data``, ``rd_side``
     - change only in the third cycle after a ``ctl_read`` of the lane, and hold the last word read until the next read, reset or flush
   * - ``sts_ready``, ``sts_mark``
     - high for exactly one cycle per written word (see `Lane timing`_), low otherwise
   * - ``sts_lock``
     - the lane's lock state, delayed by one cycle against the lock state that the lane uses
   * - ``sts_error``
     - high for one cycle per lock loss, low otherwise (a flush, a disable or a pending lock lowers ``sts_lock`` without it)
   * - ``reg_rvalid``
     - high only in the second cycle after a read access, low after a write and in every other cycle
   * - ``reg_rdata``
     - in cycle c + 2, the register at the address that was on ``reg_addr`` in cycle c, whether ``reg_valid`` was high or not (see `Register bus`_)
   * - ``scan_out``
     - low

Reset
-----

Let ``rst_n`` be low in cycles r to s − 1 and high again from cycle s.
Every output is zero from cycle r + 2 to cycle s + 1, and can change again from cycle s + 2.
``rd_data`` and ``rd_side`` are also zero after that, until the first read.

Inputs in cycles r to s − 1 are lost.
A register access in them is neither performed nor answered, a PHY word is not received and a ``ctl_read`` does nothing.
Inputs in cycle s are taken as in normal operation, so a register read in cycle s is answered in cycle s + 2 and a ``ctl_read`` in cycle s reads slot 0.

After the reset the partition registers hold their reset values, both lanes are unlocked, and their rings are empty with both pointers at slot 0.
The data path of each lane takes the mode on ``ctl_mode`` in cycle s − 1.
The search window (the last two words taken and one bit) is cleared, and a pattern is taken only when every bit of it was received after the reset, that is, when W is a word that the lane took from cycle s on (see `Lock patterns`_).
So with V the first or second word taken after the reset nothing is found, and with V the third nothing is found at b = 63.
A flush does not change this.
The SRAM keeps its contents through a reset.

A lane
------

Word rate
^^^^^^^^^

In 128b/130b mode ``phy_valid`` of a lane must be low in the cycle after each of its valid words, because the lane corrects its bit pointer after a SKP ordered set in that idle cycle.
The other modes take a word in every cycle.
A cycle without a valid word changes nothing in a lane, apart from moving the words already in its pipeline along.
Gaps therefore only move the cycles at which words arrive, and every timing below counts from the cycle at which the word concerned is at the pins.

Blocks and payload words
^^^^^^^^^^^^^^^^^^^^^^^^

Each lane is a serial bit stream, bit 0 of a word first.
A block starts with its sync header, whose first received bit is ``header[0]``, and its payload follows.

.. list-table::
   :header-rows: 1

   * - mode
     - block
     - header
     - payload words written
   * - 0, 128b/130b
     - 130 bits, or 66 to 194 bits for a SKP ordered set
     - 2 bits, 2'b10 data and 2'b01 ordered set
     - 2 per block, block bits 65 to 2 and 129 to 66, none of a SKP block
   * - 1, flit mode
     - 64 bits
     - none, delivered as 2'b00
     - 1 per word
   * - 2, 64b/66b
     - 66 bits
     - 2 bits, 2'b10 data and 2'b01 control
     - 1 per block, block bits 65 to 2
   * - 3, 256b/257b
     - 257 bits
     - 1 bit, 1 data and 0 control, delivered as {1'b0, bit}
     - 4 per block, block bits 64 to 1, 128 to 65, 192 to 129 and 256 to 193

Bit 0 of a payload word is its first received bit.
A payload word "completes" in the valid word that holds its last bit.
Headers 2'b00 and 2'b11 are bad headers in modes 0 and 2.

Lock patterns
^^^^^^^^^^^^^

The search compares the raw stream at every bit offset against the pattern of the mode on ``ctl_mode``.

.. list-table::
   :header-rows: 1

   * - mode
     - lock pattern, in order of reception
   * - 0
     - EIEOS: header 2'b01, then 16 symbols alternating 00h and FFh, starting with 00h (130 bits)
   * - 1
     - EIEOS: 64 zero bits, then 64 one bits
   * - 2
     - alignment marker: header 2'b01, payload bits 23 to 0 equal to ``AM_CODE`` and bits 55 to 32 equal to its complement (bits 31 to 24 and 63 to 56 are not compared)
   * - 3
     - alignment marker: header bit 0, then payload word 0 as in mode 2

The search takes the valid words at the pins while ``ctl_enable`` of the lane is high, and skips all other cycles.
Let W be the word taken that holds the first bit of the pattern, at bit b of W.
The search sees the pattern with the word V, which is the second word taken after W, or the third when b is 63.
If V is at the pins in cycle v, ``sts_lock`` rises in cycle v + 4.
An unlocked lane takes the pattern when ``ctl_stop`` was low with V and its data path is in the pattern's mode, and otherwise takes it as a pending lock (see `Stop and pending lock`_).
The lane counts as unlocked when ``sts_lock`` is low in cycle v + 3, so a lane that has just lost lock can lock again on a pattern that follows at once.
When one compare finds the pattern at more than one offset, the lane takes the one received first.
A second pattern seen with a later V is handled by the rules for a lane that already holds the first.
A locked lane that has not yet written a deskew mark moves to a pattern on another block boundary (see `Relock before the first mark`_).
Once it has written a mark, a locked lane ignores further patterns while ``ctl_stop`` is low.

First written word
^^^^^^^^^^^^^^^^^^

The lane never writes the block of its lock pattern.
Its first written word is the first payload word after the pattern that starts a block (any word in flit mode) and completes in a valid word at the pins in cycle v + 2 or later.
Everything from there on is written in stream order, as listed under `Written words`_.

.. list-table::
   :header-rows: 1

   * - mode
     - first written word
   * - 0
     - payload word 0 of the block after the EIEOS, for every offset (the idle cycle after V is what makes this hold)
   * - 1
     - the second word after the EIEOS when V is followed by a valid word in cycle v + 1 and 1 ≤ b ≤ 62, the third when b is 0 or 63, and one word earlier when the cycle after V has no valid word
   * - 2
     - the first, second or third block after the marker, as the rule gives it
   * - 3
     - payload word 0 of the block after the marker, for every offset and gap pattern

Lane timing
^^^^^^^^^^^

The table counts from the cycle p in which the word that completes the payload word concerned is at the pins.

.. list-table::
   :header-rows: 1

   * - event
     - output
   * - lock pattern seen with V at the pins in cycle v
     - ``sts_lock`` high from cycle v + 4
   * - a payload word that is written
     - ``sts_ready`` high in cycle p + 5, with ``sts_mark`` when it is a mark
   * - a bad header that costs lock (modes 0 and 2), in payload word 0
     - ``sts_lock`` low from cycle p + 5 and ``sts_error`` high in cycle p + 5
   * - a misplaced SKP that costs lock (mode 1), in the SKP's first word
     - ``sts_lock`` low from cycle p + 7 and ``sts_error`` high in cycle p + 7
   * - a missing marker that costs lock (mode 3), in payload word 0 of the block
     - ``sts_lock`` low from cycle p + 7 and ``sts_error`` high in cycle p + 7

The write latency is 5 cycles in every mode, for every word, with or without gaps, and across SKP ordered sets of every length.
After a disable in cycle e, ``sts_lock`` is low from cycle e + 3 (see `Enable`_), and a loss of a word from before e still pulses ``sts_error`` at the cycle above.

Written words
^^^^^^^^^^^^^

After its first written word a locked lane writes every payload word, except:

* the payload words of a 128b/130b SKP ordered set and the words of a flit-mode SKP ordered set;
* words that complete in a word that is at the pins while ``ctl_stop`` is high;
* the word that costs lock, and every word after it until the lane locks again;
* words that are still in the pipeline at a flush (see `Flush`_).

A block with a bad header that does not cost lock is written, and ``rd_side`` shows its bad header.
A block in which a 256b/257b marker is missing is written unless it costs lock.

Lock loss
^^^^^^^^^

A lane loses lock after ``LOSS_LIMIT`` consecutive faults (a value of 0 counts as 1).

.. list-table::
   :header-rows: 1

   * - mode
     - fault
     - the count is cleared by
   * - 0, 2
     - a block of a locked lane whose header is 2'b00 or 2'b11
     - a block with a good header
   * - 1
     - a SKP ordered set whose first word arrives at a flit count other than 0, after SDS
     - a SKP at flit count 0 after SDS
   * - 3
     - a block at which a marker is expected (see `Alignment markers in 256b/257b`_) and whose payload word 0 is not a marker
     - any marker

Every count is also cleared at a lock loss, a new lock, a flush and a reset.
Only words that pass the gearbox are checked, so a block that completes while ``ctl_stop`` is high is neither checked nor counted.
The fault that reaches ``LOSS_LIMIT`` drops that word and all later ones, lowers ``sts_lock`` and pulses ``sts_error`` at the cycles in `Lane timing`_, and adds one to ``LOCK_LOSSES``.
``BAD_HEADERS`` counts every bad header that is checked, the fatal one included.
The checks cover every word that the lane took under its lock, also the words before a disable (see `Enable`_), and end at a loss, so at most one loss is counted per lock.
A flush ends them for the words still in the pipeline (see `Flush`_).
A new lock on a pattern with V at the pins in cycle v ends them for the words from before it, so header checks of words at the pins in v and v + 1, and SKP and marker checks of words at the pins in v − 2 to v + 1, are ignored, although such a fatal SKP or marker fault still drops its word.
The lane then searches again, and can lock on the next pattern as usual.

Relock before the first mark
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Until it has written a deskew mark (SDS in the PCIe modes, an alignment marker in the Ethernet modes), a locked lane takes a pattern under the same conditions as an unlocked lane (``ctl_stop`` low with V, the data path's mode, no pending lock, no flush in v + 1).
For a lock on a pattern whose V was at the pins in cycle u, a mark counts when its ``sts_mark`` is in cycle u + 7 or later, so a mark of a word from before the lock does not count, and a new pattern with V in cycle v is taken only if no mark has counted up to cycle v + 2.
This lets a PCIe lane follow an EIEOS at another offset until SDS, and an Ethernet lane leave a false lock for the real marker.

A pattern on the boundary that the lane already has changes nothing at all.
A pattern on another boundary moves the lane there without a break in ``sts_lock``, without ``sts_error`` and without a count in ``LOCK_LOSSES``.
The words that complete on the old boundary in words at the pins up to cycle v + 1 are still written, at p + 5.
On the new boundary the lane starts as after a lock on the new pattern: its first written word follows `First written word`_ and is the lane's first word after a lock for the 256b/257b marker count, the descrambler starts again from the pattern (see `Descrambling`_), and the fault counts, SKP state, SDS state and flit count are cleared.
The words in between, those of the pattern's block on the new boundary, are never written.
A header fault of the word at the pins in v − 1, or a SKP or marker fault of the word at the pins in v − 3, that costs lock is a normal loss, and the pattern is then not taken.

Alignment markers in 256b/257b
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lane counts the blocks whose payload word 0 passes the gearbox.
Let F be the first block that it writes after it locks.
It expects the first marker at block F + ``AM_SPACING`` − 1, and then ``AM_SPACING`` blocks after the last block that was either a marker or counted as a missing marker.
A marker in any block restarts the count from that block, so a marker that comes early is never a fault.
When the lane locks while ``ctl_stop`` is low, F is the block after the lock marker, and the first expected marker is the lock marker plus ``AM_SPACING`` blocks.
After a pending lock (see `Stop and pending lock`_), F is the first block that starts when ``ctl_stop`` has fallen, which can be several blocks after the lock marker.
The expected marker is then F − 1 blocks later than the lock marker plus ``AM_SPACING``, and a missing marker is counted that much late.
This holds exactly for ``AM_SPACING`` of 2 or more.

For example, with ``AM_SPACING`` 8 and ``LOSS_LIMIT`` 1, a lane that locked on a marker in block 0 with ``ctl_stop`` low, and receives no marker in block 8, pulses ``sts_error`` 7 cycles after payload word 0 of block 8 is at the pins.
If the marker of block 0 was seen while ``ctl_stop`` was high and the first block after ``ctl_stop`` fell is block 3, the same missing marker is counted at block 10.

Marks and sidecar
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - sidecar bit
     - value
   * - ``header[1:0]``
     - the header of the word's block, on every payload word of the block (2'b00 in flit mode)
   * - ``block_start``
     - the word is payload word 0 of its block (every word in flit mode)
   * - ``flit_start``
     - flit mode only: the word is written at flit count 0 after SDS, and is not SDS itself
   * - ``marker``
     - the word is a deskew mark, also shown by ``sts_mark``

The marks are:

* 128b/130b: payload word 0 of a block with header 2'b01 that is not a SKP, when the word is E1h followed by seven 55h symbols (``64'h5555_5555_5555_55E1``);
* flit mode: a word equal to ``64'h5555_5555_5555_55E1`` outside a SKP ordered set;
* 64b/66b: payload word 0 of a block with header 2'b01 whose bits 23 to 0 are ``AM_CODE`` and bits 55 to 32 its complement;
* 256b/257b: the same payload word in a block with header bit 0.

In flit mode the lane counts the words that it writes after SDS modulo 4, and SDS sets the count to 0.
The first word written after SDS and every fourth written word after it carry ``flit_start``.
Dropped SKP words are not counted, and a SKP is on a flit boundary when its first word arrives at count 0.
A flit-mode SKP ordered set starts with a word that is all AAh, and goes on with every following word whose symbol 0 (bits 7 to 0) is AAh, up to and including a word whose symbol 0 is E1h.

A 128b/130b SKP ordered set is a block with header 2'b01 and symbol 0 AAh.
Its first E1h among symbols 4, 8, 12, 16 and 20 is SKP_END, and three symbols follow it, so the block is 66, 98, 130, 162 or 194 bits long.
A set with no E1h at symbols 4, 8, 12 or 16 is taken as 194 bits long, whatever symbol 20 holds, so a set whose SKP_END is corrupted moves the lane off its block boundary, and the bad headers that follow then cost lock.

Descrambling
^^^^^^^^^^^^

The descrambler works on the payload words of the lane's own stream, before they are written.

.. list-table::
   :header-rows: 1

   * - mode
     - descrambling
   * - 0, 1
     - additive, x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 in Galois form
   * - 2
     - self-synchronizing, x^58 + x^39 + 1
   * - 3
     - none, words are written as received

In the PCIe modes the lane keeps a state s of 23 bits.
The keystream of a word is the sequence of s[22] over 64 steps from the state at the start of the word, where each step makes s ``{s[21:0], 1'b0} ^ (s[22] ? 23'h210125 : 23'h0)``.
Symbol j of a word is bits 8j + 7 to 8j, and when it is descrambled it is XORed with keystream bits 8j + 7 to 8j.
After each word the state steps by 64, holds, or loads the lane's seed (``SEED0`` for local lane 0, ``SEED1`` for local lane 1), and a symbol that is written as received still counts in the 64 steps.

The state follows the lane's stream, whether its words are written or not.
After a lock or a pending lock, the lane follows every payload word on the pattern's block boundary from its first followed word on, which is the word that `First written word`_ gives for a lock on that pattern.
Followed words include the dropped SKP words and the words that are not written because ``ctl_stop`` is high, because a pending lock has not converted yet, or because a flush discards them while a pending lock survives it.
Only followed words act on the state, and at the first followed word the state is the seed, stepped over the words skipped after a flit-mode EIEOS (see below).
Every written word is therefore descrambled as the link partner scrambled it, also after a stop and after a pending lock.
A pattern that a locked lane takes on the boundary that it already has (see `Relock before the first mark`_) changes nothing, and every other lock and pending lock starts the following again.
A mark is always written as received and steps the state.

In 128b/130b the kind of an ordered set is symbol 0 of payload word 0 as received: 00h EIEOS, 1Eh TS1, 2Dh TS2, and any other value another set.
Payload word 1 takes the kind of the last followed payload word 0 that was not a SKP, which is the word 0 of its own block.

.. list-table::
   :header-rows: 1

   * - payload word
     - symbols descrambled
     - state after the word
   * - a word of a SKP ordered set (not written)
     - none
     - holds
   * - header other than 2'b01 (data, or a bad header)
     - 0 to 7
     - steps
   * - header 2'b01, EIEOS
     - none
     - loads the seed
   * - header 2'b01, TS1 or TS2, word 0
     - 1 to 7
     - steps
   * - header 2'b01, TS1 or TS2, word 1
     - 0 to 5, and 6 and 7 unless they carry DC balance
     - steps
   * - header 2'b01, any other set (SDS, EIOS and others)
     - none
     - steps

Symbols 14 and 15 of a training set (6 and 7 of word 1) carry DC balance when they are 20h or DFh in TS1, or 08h or F7h in TS2.
Such a symbol is written as received, and a symbol of any other value is descrambled.
The first followed word is payload word 0 of the block after the lock EIEOS, so the training sets and data that follow are written as sent for every offset and gap pattern.
A lane that converts a pending lock without a break in its writing (see `Stop and pending lock`_) can write words that complete before the pending lock's first followed word, such as the word at the pins in v + 1 in flit mode when ``ctl_stop`` was high only in v.
Those words belong to the old lock, so they are descrambled with the state, set phase, SDS state and header that its following gives them, and after SDS the EIEOS and the words after it are descrambled as data.

In flit mode the words before SDS are 16-symbol ordered sets of two words, and the lane keeps a set phase that says whether a word is the first or the second of its set.
The phase alternates with every followed word until the end of an EIEOS or a SKP word restarts it.
The SKP and SDS rules of `Marks and sidecar`_ are applied here to the followed words, so a stop that cuts a SKP ordered set changes what is written (see `Stop and pending lock`_) but neither the state nor the descrambling.
A word of a SKP ordered set that is written as data after such a stop is written as received.
Before SDS means from the first followed word up to and including the first followed SDS, which is the lane's first mark unless a stop kept it from being written.
The rows are taken in order, and the first that fits decides.

.. list-table::
   :header-rows: 1

   * - word
     - symbols descrambled
     - state after the word
     - next word
   * - a word of a SKP ordered set, written or not
     - none
     - holds
     - first
   * - an SDS word
     - none
     - steps
     - other phase
   * - after SDS, any other word
     - 0 to 7
     - steps
     - other phase
   * - before SDS, eight 00h symbols
     - none
     - steps
     - other phase
   * - before SDS, eight FFh symbols, when the word that passed before it was eight 00h symbols
     - none
     - loads the seed
     - first
   * - before SDS, a first word
     - 1 to 7 when symbol 0 is 1Eh (TS1) or 2Dh (TS2), else none
     - steps
     - second
   * - before SDS, a second word
     - for TS1 or TS2 (from symbol 0 of the word before it), 0 to 5, and 6 and 7 unless they carry DC balance, else none
     - steps
     - first

The eight 00h symbols must come from the word directly before, and at the first followed word there is none.

Between the lock EIEOS and its first followed word the lane skips k words (see `First written word`_).
k is 1 for 1 ≤ b ≤ 62 and 2 for b of 0 or 63 when V is followed by a valid word in cycle v + 1, and one less when it is not.
The lane takes the skipped words as words of an ordered set other than SKP, as they are in PCIe training, where a TS1 or TS2 follows every EIEOS.
So at the first followed word the state is the seed stepped k times by 64, and the word is a first word for k of 0 or 2 and a second word for k of 1.
A second word whose first word was skipped is taken as part of a training set, so symbols 0 to 5 are descrambled, and symbols 6 and 7 carry DC balance when they are 20h, DFh, 08h or F7h.
For example, at full rate with b = 10 and a TS1 after the lock EIEOS, the first followed word is the second word of that TS1, with the state at the seed stepped once.
A pending lock counts k in the same way, and its first followed word is the same word.

In 64b/66b, output bit i is ``in[i] ^ in[i − 39] ^ in[i − 58]``, where ``in`` is the sequence of the lane's written payload bits from its first written word after a lock, without the marker words, and bits ahead of that first word count as zero.
Marker words are written unchanged and do not enter the sequence.
Data and control blocks are descrambled alike, bad headers included.

Deskew ring and read port
-------------------------

Each lane has a ring of ``DESKEW_DEPTH`` (72) slots in its SRAM, with the 5 sidecar bits of each slot in flops.
A word whose ``sts_ready`` is high in cycle w is written into the slot at the write pointer at the end of cycle w, and the pointer moves on, from slot 71 back to 0.

A ``ctl_read`` of a lane in cycle c reads the slot at its read pointer and moves the pointer on.
The word and its sidecar are on ``rd_data`` and ``rd_side`` from cycle c + 3, and stay there until the next read of that lane, a reset or a flush changes them.
A read may be issued in the same cycle as the word's ``sts_ready``, so c ≥ w is enough.
Both lanes can be read in the same cycle, and reads in consecutive cycles give a new word in every cycle.

The spine must never read an empty ring or let a lane write more than ``DESKEW_DEPTH`` words ahead of its reads.
A read of an empty ring returns the slot's old SRAM word (unknown if the slot has not been written since power-up) and its sidecar, which is zero when the slot has not been written since the last reset or flush, and it still moves the read pointer, so the ring is one slot out of step from then on.
A write into a full ring overwrites the oldest unread word.

Lane controls
-------------

Flush
^^^^^

``ctl_flush`` high in cycle f clears both lanes at the end of cycle f + 1, and a flush of several cycles acts in each of them.

* ``sts_ready`` and ``sts_mark`` are low from cycle f + 2. The word announced in cycle f + 1, and every other unread word, is lost with the ring.
* ``rd_data`` and ``rd_side`` are zero from cycle f + 2. A ``ctl_read`` in cycle f gives nothing, and one in cycle f + 1 reads slot 0 of the emptied ring, so the spine must wait for the next ``sts_ready``.
* Words that complete in a word at the pins from cycle f − 3 up to the lane's next lock are discarded. They are not written, their faults are not counted in ``BAD_HEADERS``, ``LOCK_LOSSES`` or the fault counts, and ``sts_error`` does not pulse for them. Words up to cycle f − 4 are handled as usual (written at p + 5 and then lost with the ring, ``sts_error`` at p + 5 or p + 7 for a loss).
* ``sts_lock`` is low from cycle f + 3, or from f + 2 when a bad header in the word of cycle f − 3 reaches ``LOSS_LIMIT``, and the flush itself does not pulse ``sts_error``.
* The data path takes the mode on ``ctl_mode`` in cycle f.
* The SDS state, flit count, fault counts, marker count, 64b/66b descrambler history and both ring pointers are cleared.

For a flush of several cycles, f is its first cycle.
A flush does not touch the partition registers, the event counters, the register bus, the SRAM contents, the search window, a pending lock or the PCIe descrambler state, which a pending lock goes on following through the flush.
A ``ctl_flush`` in cycle v + 1 keeps the lane from taking the pattern seen with V as a lock, but not as a pending lock, which then survives the flush as usual.

Stop and pending lock
^^^^^^^^^^^^^^^^^^^^^

A word at the pins in cycle t while ``ctl_stop`` is high in cycle t completes no payload word, so nothing that completes in it is written.
A locked lane keeps its lock and its block boundary through the stop, and writes again from the first word at the pins after ``ctl_stop`` has fallen, 5 cycles after that word.
For example, ``ctl_stop`` high in cycles 50 to 59 in flit mode at full rate leaves ``sts_ready`` low in cycles 55 to 64.
The flit count and the 256b/257b block count advance only on words that pass, so they do not move during a stop.
The descrambler follows the words of the stop (see `Descrambling`_).

A lock pattern that the search sees while ``ctl_stop`` was high with V, or that an unlocked lane sees in a mode other than its data path's, is taken as a pending lock.
The lane then drops any lock that it had (``sts_lock`` low from cycle v + 4, without ``sts_error``) and follows the new block boundary without writing.
The pending lock is converted in the first cycle x ≥ v + 3 for which ``ctl_stop`` was low in cycle x − 1 and the data path mode equals the pattern's mode (a flush in cycle f sets the data path mode from cycle f + 2).
``sts_lock`` rises in cycle x + 2, and the first written word is the first payload word that starts a block and completes in a word at the pins in cycle x − 1 or later.
A pending lock survives a flush, so the spine's mode change (``ctl_mode`` and ``ctl_stop`` raised, a flush with the new mode, ``ctl_stop`` lowered) keeps a pattern found during the stop.
A change of ``ctl_mode`` away from the pattern's mode cancels the pending lock.
While a lane holds a pending lock it takes no other pattern, and in the cycle in which the pending lock converts the conversion wins over a newer pattern, which is not taken.

A lane that was locked when it took the pending lock, and sees ``ctl_stop`` fall by cycle v + 2, converts in cycle v + 3 without a break in its writing.
It does not wait for a block start: as for any locked lane after a stop, it writes every payload word that completes in a word at the pins after ``ctl_stop`` has fallen (from cycle v + 1 or v + 2 on), from the middle of the pattern's block if that is where the stream stands.
The rule that a lane never writes the block of its lock pattern holds for every other lock.
If the pattern lies on the lane's old block boundary, every word carries the header of its block.
If it moved the boundary, the payload words of the pattern's block that complete from cycle v + 2 on (in 256b/257b the last words of the marker block) are cut on the new boundary but carry the header of the last block that started on the old one, and their headers are not checked.
From the next block start on the new boundary every header is right.
In both cases the lane's counts and SDS state are cleared as at any new lock, but no written word counts as its first word after a lock for the 256b/257b marker count, so a 256b/257b lane expects no marker until it has received one.
The descrambler starts again from the pattern as after any pending lock (see `Descrambling`_).

A stop that starts before a new lock's first written word puts that word off to the first payload word that starts a block (any word in flit mode) and completes in a word at the pins after ``ctl_stop`` has fallen, as after a pending lock, and that word is the lane's first word after the lock for the 64b/66b history and the 256b/257b marker count (F of `Alignment markers in 256b/257b`_ is its block), while the PCIe descrambler follows the words of the stop.

A stop that cuts a flit-mode SKP ordered set leaves the SKP rules of `Marks and sidecar`_ to the words that pass, as if the words at the pins during the stop had not been received, and the descrambler still follows the whole set.
When the set's first word passed, the lane goes on dropping words after the stop while their symbol 0 is AAh, and the set ends with the first word whose symbol 0 is not, which is dropped when it is E1h and written otherwise.
When the stop covered the first word, a later all-AAh word of the set starts a new set, whose placement is checked after SDS, and the other words of the set that pass are written as data.
These are the set's last word and any middle word that holds AAh in symbol 0 only, and each is written as received (see `Descrambling`_).
For example, when after SDS ``ctl_stop`` is high only in the cycle that completes the first word of a two-word set, the E1h word is written as a data word, counted in the flit count, and holds what the partner sent.

Enable
^^^^^^

``ctl_enable`` low for a lane in cycle e stops it from the words at the pins in cycle e on, so its ``sts_ready`` is low from cycle e + 5.
``sts_lock`` is low from cycle e + 3, and the disable itself does not pulse ``sts_error``.
A disabled lane ignores its words and does not search, and a pending lock is cancelled.
A word at the pins while ``ctl_enable`` is low never enters the search, so a pattern whose V is at the pins in such a cycle is not taken.

The words at the pins up to cycle e − 1 are handled as if the lane were still enabled.
Each is written at p + 5 unless it costs lock, and its faults are checked as under `Lock loss`_, so a bad header counts in ``BAD_HEADERS``, and the fault that reaches ``LOSS_LIMIT`` drops its word, pulses ``sts_error`` at the cycle in `Lane timing`_ (e + 4 at the latest for a header, e + 6 for a SKP or marker) and adds one to ``LOCK_LOSSES``.
Its ring and read port keep working, so the spine can still read the words already written.
When ``ctl_enable`` rises the lane searches again from the words that follow.
The search window keeps the words from before the disable, so a pattern whose words all arrived while the lane was enabled is found across the disabled stretch.

Mode
^^^^

The search uses ``ctl_mode`` from one cycle after the pin, and the data path uses the mode taken at the last flush or reset.
A pattern whose last word V is at the pins in cycle v is taken only if ``ctl_mode`` held the pattern's mode in cycles v and v + 1.
A locked lane does not react to a new ``ctl_mode`` until it loses lock, is flushed or sees a pattern of the new mode during a stop.
An unlocked lane whose search mode differs from its data path mode takes a pattern of the search mode as a pending lock.

Examples
--------

Flit mode lock, lane 0 at full rate, the EIEOS starting at bit 5 of the word at the pins in cycle 20, followed by three words and SDS:

.. list-table::
   :header-rows: 1

   * - cycle
     - at the pins
     - outputs
   * - 20 to 22
     - the EIEOS (V is the word of cycle 22)
     -
   * - 23
     - the first word after the EIEOS completes
     -
   * - 24
     - the second word after the EIEOS completes
     -
   * - 26
     - SDS completes
     - ``sts_lock`` rises (v + 4)
   * - 29
     - ``ctl_read`` of lane 0
     - ``sts_ready`` for the second word after the EIEOS (24 + 5)
   * - 31
     -
     - ``sts_ready`` and ``sts_mark`` for SDS (26 + 5)
   * - 32
     -
     - ``rd_data`` holds the second word after the EIEOS, unchanged, with ``rd_side`` 5'b00100

Register accesses in consecutive cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - at the pins
     - ``reg_rvalid``, ``reg_rdata``
   * - 30
     - read ``SEED0``
     -
   * - 31
     - write ``SEED0`` = 0x12_3456
     -
   * - 32
     - read ``SEED0``
     - 1, 0x1D_BFBC
   * - 33
     - read address 0x0A
     - 0, 0x1D_BFBC (the write's answer is the old value with ``reg_rvalid`` low)
   * - 34
     - ``reg_valid`` low, ``reg_addr`` 0x02
     - 1, 0x12_3456
   * - 35
     -
     - 1, 0
   * - 36
     -
     - 0, 0xC1_6821 (``AM_CODE``, although nothing was read)

Checks behind this section
--------------------------

The lock, first-write and write timings were run for each mode with the lock pattern at all 64 bit offsets, without gaps and with 30% and 60% of the cycles empty (128b/130b at its half rate, with further empty cycles).
The written words and sidecars were compared with an independent model of the descramblers and sidecar rules for all four modes, over SKP ordered sets of 66, 130 and 194 bits and flit-mode SKP ordered sets.
Lock loss was run for bad headers in 128b/130b and 64b/66b, misplaced SKP ordered sets in flit mode and a missing marker in 256b/257b, with and without a pending lock.
Reset, flush, stop, enable, a mode change with and without a flush, reads of an empty ring, and register reads and writes next to these events were each run at least once.
A fault before a disable or a flush was run for bad headers in 128b/130b and 64b/66b, and before a disable for a missing marker in 256b/257b.
Relock before the first mark was run with the boundary moved in flit mode, 128b/130b and 256b/257b, and with the pattern on the lane's own boundary in all four modes.
A pattern across a disabled stretch was run in all four modes, and a pattern after a reset in flit mode.
In 128b/130b and flit mode the descrambling was run across stops of a locked lane and after pending locks with and without a flush during the stop, and every written word was compared with the word sent, also when a pattern on the lane's own boundary follows a pending lock, when a locked lane's pattern meets a stop of one, two or four cycles from V, and when a stop covers every word of a flit-mode SKP ordered set of 2 to 6 words but the last, or only the first word of a set whose middle words hold AAh in symbol 0 only.

The following statements rest on reading the RTL only:

* a flush leaves the search window and its count of words received since the reset alone;
* a flit-mode SKP fault before a disable or a flush, and the checks that a new lock ends;
* the SRAM keeps its contents through a reset (it was seen to keep them through a flush);
* a ``ctl_read`` in cycle s after a reset reads slot 0, and a write into a full ring overwrites the oldest unread word;
* a ``ctl_flush`` in cycle v + 1 keeps the lane from taking a pattern seen with V as a lock, but not as a pending lock;
* two patterns found by one compare, and a 128b/130b SKP ordered set without SKP_END at symbols 4 to 16;
* a pending lock keeps the lane from taking a newer pattern, also in the cycle of its conversion;
* the header, counts and marker check after a short stop that moves a locked lane's block boundary and a stop before a new lock's first written word, and the new set that a later all-AAh word starts when a stop covered a flit-mode SKP ordered set's first word;
* 64b/66b control blocks and blocks with a bad header are descrambled like data blocks;
* the flit count does not move during a stop;
* a disabled lane cancels its pending lock and searches again from the words after ``ctl_enable`` rises;
* a change of ``ctl_mode`` away from the mode of a pending lock cancels it;
* the lane counts are cleared at a new lock;
* the marker grid of 256b/257b for ``AM_SPACING`` below 2;
* writes to read-only registers and to bits that a register does not hold are ignored;
* the start of writing in mid-block after a pending lock, given under `Stop and pending lock`_;
* the lane's bit of ``LANE_STATUS`` for an SDS written in the cycle in which ``sts_lock`` falls.

Configuration packets
=====================

A packet is a header word followed by data words.
The decoder answers every packet with a response packet.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
     - values
   * - 31:28
     - ``op``
     - 1 write, 2 read
   * - 27:24
     - ``target``
     - 0 top, 1 to 4 partitions ``u_pair0`` to ``u_pair3``, 15 every partition (writes only)
   * - 23:16
     - ``count``
     - number of registers, 1 to 16
   * - 15:8
     - ``tag``
     - returned in the response
   * - 7:0
     - ``addr``
     - first register; the packet covers ``addr`` to ``addr + count − 1``, wrapping from 0xFF to 0x00

A write carries ``count`` data words, one for each register in order.
A read carries none.

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
     - values
   * - 31:28
     - ``op``
     - 3 write done, 4 read data, 14 error
   * - 27:24
     - ``status``
     - 0, or for an error: 1 bad ``op``, 2 bad ``count``, 3 bad ``target`` (the first of these that applies)
   * - 23:16
     - ``count``
     - as requested (0 for an error)
   * - 15:8
     - ``tag``
     - as requested
   * - 7:0
     - ``addr``
     - as requested

A read response is its header followed by ``count`` data words.
A write response and an error response are the header alone.
A register address that holds no register reads as zero, and a write to it is ignored.

Malformed packets
-----------------

A header with a bad ``op`` or a bad ``count`` is answered with one error word, and the next request word is taken as a new header.
A write header with a good ``count`` and a bad ``target`` takes its ``count`` data words, writes nothing and is answered with an error word.
A read with ``target`` 15 is answered with an error word of status 3.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a new packet while a response is held (``cfg_rsp_ready`` low)
     - ``cfg_req_ready`` stays low after the last word of the current packet until its response has been accepted, so packets never overlap
   * - a read of a counter in the cycle in which it increments
     - the read returns the value before the increment, and the increment is kept
   * - a write of ``MODE`` or ``LANE_ENABLE`` during a mode change
     - the mode change restarts from its first step with the new values, and ``RELOCK_CYCLES`` restarts from this packet
   * - a write of ``LANE_MAP`` while rows are delivered
     - rows read after the write use the new map, earlier rows the old one
   * - a write to every partition (``target`` 15) and a read of one partition
     - handled in packet order, so the read returns the written value
   * - ``rst_n`` asserted in mid-packet
     - the packet is lost without a response, and the first request word after the reset is taken as a header
   * - ``rst_n`` asserted while a response is held
     - the response is dropped, and ``cfg_rsp_valid`` is low from the cycle after ``rst_n`` is first sampled low
   * - ``rst_n`` asserted while lanes drop their marks or a lane overflows
     - the deskew errors, counted or still on their way to ``DESKEW_ERRORS``, are lost, and the register reads 0 after the reset until a deskew error in words that arrive after it

Top registers (``target`` 0)
============================

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0x5446_0001
     - block identifier
   * - 0x01
     - ``MODE``
     - RW
     - 1
     - bits 1:0: protocol (0 128b/130b, 1 flit mode, 2 64b/66b, 3 256b/257b); a write starts a mode change
   * - 0x02
     - ``LANE_ENABLE``
     - RW
     - 0xFF
     - bit i enables physical lane i; a write starts a mode change (see below for 0)
   * - 0x03
     - ``LANE_MAP``
     - RW
     - 0x00FA_C688
     - bits 3j+2:3j: the physical lane of output slot j (reset is the identity map); bit 24 ``REVERSE`` XORs every entry with 7
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 lane locked, bits 15:8 lane holds a mark, bit 16 aligned, bit 17 mode change in progress
   * - 0x05
     - ``RELOCK_CYCLES``
     - RO
     - 0
     - cycles from the last mode-change packet to the first aligned row (see below), saturating at 0xFFFF
   * - 0x06
     - ``DESKEW_ERRORS``
     - RO
     - 0
     - deskew errors since reset, saturating at 0xFFFF
   * - 0x07
     - ``SKEW_WORDS``
     - RO
     - ``DESKEW_DEPTH`` − 8
     - the skew limit in words

A read response carries each top register as it stood in the cycle before its data word is first offered on ``cfg_rsp_data``.
``STATUS`` bits 7:0 are the partitions' ``sts_lock`` outputs registered once in the spine.
A lane's bit in 15:8 is set from its mark until a deskew error, a lock loss of an aligned lane or a mode change takes the mark away, so while bit 16 is set it is set for every enabled lane, also after the mark row has been read.
The bit of a disabled lane is clear.

``RELOCK_CYCLES`` counts at the ports as follows.
If the last word of the packet is accepted in cycle a and the first aligned row after the mode change's flush is on the merged output in cycle o, the register reads o − a − 7 from then on.
Aligned rows delivered during the drain do not stop it.

With ``LANE_ENABLE`` 0 no lane is read, so no row is delivered, and the mode change stays in progress (bit 17 set) until a write of ``LANE_ENABLE`` enables a lane again.

Partition registers (``target`` 1 to 4)
=======================================

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``SEED0``
     - RW
     - 0x1D_BFBC
     - bits 22:0: scrambler seed of local lane 0
   * - 0x01
     - ``SEED1``
     - RW
     - 0x06_07BB
     - bits 22:0: scrambler seed of local lane 1
   * - 0x02
     - ``AM_CODE``
     - RW
     - 0xC1_6821
     - bits 23:0: alignment marker code M2, M1, M0 (M0 in bits 7:0), so the reset value stands for M0 21h, M1 68h, M2 C1h
   * - 0x03
     - ``AM_SPACING``
     - RW
     - 0x4000
     - bits 15:0: blocks from one alignment marker to the next
   * - 0x04
     - ``LOSS_LIMIT``
     - RW
     - 4
     - bits 3:0: consecutive faults that cost lock (0 is taken as 1)
   * - 0x05
     - ``LANE_STATUS``
     - RO
     - 0
     - bit l: local lane l locked; bit 2 + l: lane l has seen SDS
   * - 0x06
     - ``LOCK_LOSSES0``
     - RO
     - 0
     - bits 15:0: lock losses of local lane 0, saturating
   * - 0x07
     - ``LOCK_LOSSES1``
     - RO
     - 0
     - bits 15:0: lock losses of local lane 1, saturating
   * - 0x08
     - ``BAD_HEADERS0``
     - RO
     - 0
     - bits 15:0: bad sync headers of local lane 0 while locked, saturating
   * - 0x09
     - ``BAD_HEADERS1``
     - RO
     - 0
     - bits 15:0: bad sync headers of local lane 1 while locked, saturating

Partition registers keep their values through a mode change, and only ``rst_n`` resets them.
Counters are cleared by ``rst_n`` only.

Register bus
------------

The decoder drives ``reg_valid`` for one cycle per register with ``reg_write``, ``reg_addr`` and ``reg_wdata``.
The partition registers the bus at its pins and answers from a register, so an access in cycle c at the partition pins gives the following.

.. list-table::
   :header-rows: 1

   * - access in cycle c
     - ``reg_rvalid`` in cycle c + 2
     - ``reg_rdata`` in cycle c + 2
     - effect
   * - read
     - 1
     - the register's value in cycle c + 1
     -
   * - write
     - 0
     - the register's old value
     - the new value holds from cycle c + 2, for the lanes and for a read in cycle c + 1 or later
   * - none (``reg_valid`` low)
     - 0
     - the value in cycle c + 1 of the register at ``reg_addr``
     -

Accesses can follow each other in every cycle.
An address without a register reads as zero, and a write to it is ignored, as is a write to a read-only register.
Bits that a register does not hold read as zero and are ignored on a write.
No partition register is wider than 24 bits, so the bus carries 24 data bits and the decoder returns bits 31 to 24 as zero.

Because a read returns the state of cycle c + 1, the lane status and the counters relate to the lane outputs as follows.

* The lock bit of ``LANE_STATUS`` equals ``sts_lock`` of the lane in cycle c + 2, the cycle of ``reg_rvalid``.
* The SDS bit is set from the cycle in which the lane's first SDS after lock raises ``sts_mark``, and cleared from the cycle in which ``sts_lock`` falls and from cycle f + 2 of a flush in cycle f. An SDS whose ``sts_mark`` is in the cycle in which ``sts_lock`` falls leaves the bit clear.
* ``BAD_HEADERS`` includes a bad header whose payload word 0 completed in a word at the pins in cycle c − 4 or earlier.
* ``LOCK_LOSSES`` includes a lock loss whose ``sts_error`` pulse is in cycle c + 1 or earlier.
