===========================
Threadfin-PCS specification
===========================

Threadfin-PCS is the receive PCS for one x8 lane group of the chiplet I/O die.
Every cycle of a 1.0 GHz clock each of the eight PHY lanes may deliver a 64-bit word with a valid.
The block finds block boundaries, splits off sync headers, descrambles, marks ordered sets and alignment markers, deskews the lanes in one two-port SRAM per lane and delivers at most one merged 512-bit word per cycle on the north edge, with no back-pressure.
The protocol is chosen by configuration packets from the die controller.
The block is built in ASAP7 as one hard macro that the die places six times.

The ports, registers and the packet format are given in the interface document (*Threadfin-PCS interface*).
This document gives the function, the pipeline, the floorplan, the clocking and the power plan, and derives the main sizes and margins.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - top
     - ``threadfin_pcs``
     - 1
     - none of its own
   * - partition
     - ``pcs_lane_pair``
     - 4, ``u_pair0`` to ``u_pair3`` from west to east
     - 2 ``fakeregfile_128x64``

Partition ``u_pairN`` holds physical lanes 2N and 2N+1 (local lanes 0 and 1).
Each lane is one ``pcs_lane``, built from ``pcs_gearbox``, ``pcs_block_lock``, ``pcs_descrambler``, ``pcs_marker_detect`` and ``pcs_deskew_buffer``.
The SRAM sits behind the wrapper ``pcs_sram_2p128x64`` and every clock gate behind ``pcs_clock_gate``.
The top holds the spine: ``pcs_deskew_ctrl``, ``pcs_lane_xbar``, ``pcs_merge``, ``pcs_mode_seq``, ``pcs_cfg_decoder`` with the top's registers, the station registers and the reset pipeline.

The sizing parameter is ``DESKEW_DEPTH``, the number of words used in each lane's SRAM and the depth of its flop sidecar.
It may be set from 72 to 128 and is never overridden at instantiation.
It is 72 in this release, the value that brings the design nearest its planned size.

The plan's size of about 111,000 cells as placed was an estimate.
Counted as placed by ``scripts/cell_count.tcl`` (standard cells with taps, ties and buffers, without fill and other physical-only cells), run r26 holds 136,696 cells: 29,194 in each partition and 19,920 in the spine, with the 8 SRAMs besides.
Sign-off's own count (``all_levels_cells``) gives 120,655 for the same layouts; it counts by a rule of its own, which this document does not restate.
The planned size is therefore corrected to about 137,000 cells as placed, at ``DESKEW_DEPTH`` 72, and nothing is padded or cut to meet a number.
SLVT cells are 24.1% of each partition, 26.0% of the spine's own cells and 24.3% of all levels as placed, against the limit of 32%.

Protocols
=========

Bits are numbered in the order in which they are received.
Bit 0 of ``phy_data`` for a lane is the first bit of that lane's word.
A symbol is 8 bits, sent least significant bit first, so symbol k of a word is bits 8k+7 to 8k of the word.
A sync header is written ``header[1:0]`` with ``header[0]`` the first bit received.

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - protocol
     - block length L (bits)
     - header bits
     - payload words per block
     - descrambler
     - lock pattern
     - deskew mark
   * - 0
     - PCIe 128b/130b, 8 to 32 GT/s
     - 130
     - 2
     - 2
     - additive LFSR, per-lane seed
     - EIEOS
     - SDS
   * - 1
     - PCIe flit mode 1b/1b, 64 GT/s
     - 64
     - 0
     - 1
     - additive LFSR, per-lane seed
     - EIEOS
     - SDS
   * - 2
     - Ethernet 64b/66b, 25.78125 Gb/s
     - 66
     - 2
     - 1
     - self-synchronizing, x^58 + x^39 + 1
     - alignment marker
     - alignment marker
   * - 3
     - Ethernet 256b/257b, 53.125 Gb/s
     - 257
     - 1
     - 4
     - none (goes on to RS-FEC)
     - alignment marker
     - alignment marker

Headers
-------

In 128b/130b and 64b/66b, ``header`` 2'b10 marks a data block and 2'b01 an ordered set or control block.
Headers 2'b00 and 2'b11 are bad headers.
In 256b/257b the single header bit is 1 for a data block and 0 for a block that holds control, and it is delivered as ``header = {1'b0, bit}``.
Flit mode has no header, and ``header`` is 2'b00.

Lane word rate
--------------

In 128b/130b mode the PHY delivers a lane word at most every second cycle, because 32 GT/s is half of the 64 bits a cycle that a lane can carry.
Two valid words on one lane in consecutive cycles are not allowed in this mode, and the lane relies on the idle cycle to correct its bit pointer after a SKP ordered set (see `SKP ordered sets`_).
Flit mode may deliver a word every cycle, and the Ethernet modes deliver words with gaps (about 40% and 83% of cycles).

Patterns
--------

All patterns are compared before descrambling.
The alignment marker code M0, M1, M2 is the partition register ``AM_CODE`` (M0 is bits 7 to 0).
Marker bytes BIP3 and BIP7 are not compared.

.. list-table::
   :header-rows: 1

   * - mode
     - pattern
     - bits compared
   * - 0
     - EIEOS: header 2'b01, then 16 symbols alternating 00h and FFh, starting with 00h
     - all 130
   * - 0
     - SDS: header 2'b01, symbol 0 E1h, symbols 1 to 7 55h
     - header and symbols 0 to 7
   * - 0
     - SKP: header 2'b01, symbol 0 AAh, AAh symbols up to SKP_END (E1h) at symbol 4, 8, 12, 16 or 20, then 3 more symbols
     - see `SKP ordered sets`_
   * - 1
     - EIEOS: 8 symbols 00h followed by 8 symbols FFh (two words)
     - all 128
   * - 1
     - SDS: one word, symbol 0 E1h and symbols 1 to 7 55h
     - all 64
   * - 1
     - SKP: 3 to 7 words, every word all AAh except the last, whose symbol 0 is E1h
     - symbol 0 of every word, and all of the first word
   * - 2
     - alignment marker: header 2'b01, payload M0, M1, M2, BIP3, ~M0, ~M1, ~M2, BIP7
     - header and the six code bytes
   * - 3
     - alignment marker: header bit 0, first payload word M0, M1, M2, BIP3, ~M0, ~M1, ~M2, BIP7
     - header and the six code bytes

Normal operation
================

Block lock
----------

Each lane searches its raw bit stream for the lock pattern of the mode at every bit offset.
The search runs beside the gearbox on the registered input words, over a window that holds each of the 64 offsets plus the whole compared pattern.
When the pattern is found, the block boundary that it gives is registered and loaded into the gearbox pointer through the pointer's registered load port, so the search never lengthens the pointer loop.
A lane locks on the first pattern that it finds and does not wait for a second one.
Only words received while the lane is enabled, and after the last reset, can complete a pattern.
Until it has written its first deskew mark, a locked lane moves to a pattern that it finds on another block boundary, without dropping lock, and starts again there as after a new lock.
This is the PCI Express rule that a receiver aligned on an EIEOS follows an EIEOS at another offset until it has received SDS, and in the Ethernet modes it takes a lane off a false lock, for example on the 256b/257b pattern that a 64b/66b alignment marker holds from its second bit on, which the new mode's search can find during a mode change.
Once a lane has written a mark it keeps its block boundary until it loses lock or is flushed.
A flit-mode lane can keep it even when the partner retrains on another offset, because only misplaced SKP ordered sets after SDS cost it lock, so the die controller starts a mode change after a retraining (*Threadfin-PCS integration*, Configuration).
The lock pattern's own block is never written, and the first block that the lane writes is at most the third block after it.
In the Ethernet modes a lane's first deskew mark is therefore the marker after the one that it locked on.

Lock is then kept as follows, with ``LOSS_LIMIT`` a partition register (default 4).

.. list-table::
   :header-rows: 1

   * - mode
     - lock is lost after ``LOSS_LIMIT`` consecutive
   * - 0, 2
     - bad sync headers (a good header clears the count)
   * - 1
     - misplaced SKP ordered sets after SDS (a SKP that does not start on a flit boundary; one that does clears the count)
   * - 3
     - missing alignment markers (a marker is expected every ``AM_SPACING`` blocks, counted from the start of one marker block to the start of the next; after a lock taken while ``ctl_stop`` is low, the first marker is expected ``AM_SPACING`` blocks after the lock marker, and a marker in any block restarts the count; after a lock found in a drain, the count starts at the first block after ``ctl_stop`` falls)

A lane that loses lock stops writing, counts the loss in ``LOCK_LOSSES`` and searches again.
EIEOS is not sent once the data stream has started, so a missing EIEOS never costs lock.

Gearbox
-------

The gearbox keeps the bit pointer p, the offset of the next input word's first bit within the current block, and the current block length.
For every valid word the pointer becomes (p + 64) mod L, where L is the mode's block length, unless the load port gives a new pointer and length.
A payload word is complete in the input word that holds its last bit, and at most one payload word completes in any input word.
The gearbox extracts it from a window of the last three input words with a coarse (byte) and then a fine (bit) shift, and splits off the block's header and the block-start flag.
The pointer update, the word-ready flag and the shift select are computed in one cycle (stage G1).

SKP ordered sets
----------------

In 128b/130b a SKP ordered set is 8, 12, 16, 20 or 24 symbols long, because retimers add and remove SKP symbols in steps of four.
Its block is therefore 66, 98, 130, 162 or 194 bits long, and the pointer must wrap at that length and not at 130.
A SKP tracker beside the pointer finds the start of a SKP block (an ordered set header followed by AAh) and the symbol position of SKP_END in the registered input words, one cycle after the pointer has consumed each word.
It loads the corrected pointer and block length through the load port before the next valid word, which is always at least two cycles later in this mode.
SKP payload words are never written, so a word that the gearbox extracts before the correction takes effect is dropped.

In flit mode a SKP ordered set is 3 to 7 whole words (24 to 56 symbols, in 8-symbol steps).
Its words are dropped, and the flit count (see `Flits`_) stops during the set and restarts with the first word after it.
A SKP is on a flit boundary when its first word arrives with the flit count at 0.

Descrambling
------------

PCIe modes use an additive scrambler with the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 in Galois form.
For every scrambled bit the bit is XORed with s[22], and the state then advances as ``s = {s[21:0], 1'b0} ^ (s[22] ? 23'h210125 : 23'h0)``.
The rules are those of the PCI Express Base Specification for 8.0 GT/s and above.
The state is set to the lane's seed (registers ``SEED0`` and ``SEED1`` of its partition) after every EIEOS.
From a lock or a pending lock on, the gearbox passes every payload word on the new boundary to the descrambler, also the words that a stop or an unconverted pending lock keeps from being written, so the state at every written word is the link partner's.
The first of these followed words, the word after the lock EIEOS in 128b/130b, starts from the seed.
Data blocks are descrambled whole, and TS1 and TS2 in symbols 1 to 13, and in symbols 14 and 15 unless those carry DC balance.
EIEOS, SDS, SKP and other ordered sets are passed on as received.
Every symbol steps the state except those of SKP ordered sets, so an ordered set that is passed on unchanged still moves the state by 64 bits a word, through the same network as a data word.
A per-symbol mask on the 64-bit keystream selects the descrambled symbols.

Flit mode follows the same rules on the 16-symbol ordered sets that precede SDS.
The lane knows the two words of a set by their order after the lock EIEOS, every EIEOS and every SKP ordered set, and after SDS it descrambles every word except SKP and SDS.
At full rate the lane skips one or two words after the lock EIEOS before its first followed word, and the block lock counts them from the pattern's offset and the next word's valid bit.
The count travels down the gearbox with the first followed word, and the descrambler takes the skipped words as words of a training set and starts from the seed stepped once or twice, from registers that hold those two states of the seed.
A pattern on the boundary that the lane already has leaves the count and the following alone.
The descrambler keeps its own copy of the flit-mode SKP and SDS state over the followed words, because the write path applies those rules only to the words that it writes.
A word that this copy marks as SKP is never descrambled, so the last word of a SKP ordered set whose first words a stop covered is written as data but as received.
Threadfin-PCS interface, Descrambling, gives the word-by-word rules.

64b/66b uses the self-synchronizing descrambler of x^58 + x^39 + 1.
Output bit i is ``in[i] ^ in[i-39] ^ in[i-58]``, where ``in`` is the sequence of received payload bits of the lane without alignment markers.
The history is cleared to zero at the first word that the lane writes after it locks, so the first 58 bits of that word are descrambled against zeros, which the reference model does too.
Every 64b/66b block is descrambled, data and control alike.
Alignment marker payloads are neither descrambled nor added to the history.

256b/257b blocks are passed on as received.

Marks and sidecar
-----------------

Each payload word is written to the lane's SRAM with 5 sidecar bits held in flops beside it.

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - ``header[1:0]``
     - the sync header of the word's block, on every payload word of that block
   * - ``block_start``
     - the word is payload word 0 of its block (every word in flit mode)
   * - ``flit_start``
     - flit mode only: the word starts a flit (see `Flits`_)
   * - ``marker``
     - the word is a deskew mark: the SDS word (payload word 0 of the SDS block in 128b/130b) or the alignment marker word (payload word 0 of the marker block)

Every payload word of a locked lane is written, except SKP words.

Flits
-----

A 256-byte flit is striped over eight lanes, so each lane carries four words of every flit.
The first word after SDS starts the first flit.
The lane counts its written words after SDS modulo 4, SKP words not counted, and sets ``flit_start`` on every word at count 0.

Deskew
======

Each lane writes its words into its SRAM as a ring of ``DESKEW_DEPTH`` words.
The deskew controller in the spine counts every lane's written words from the lane's ``sts_ready`` and ``sts_mark`` outputs and issues a read enable for each lane.

Before alignment a lane's words are delivered as they come, so the die's link controller sees the ordered sets of PCIe training.
The controller reads a lane whenever it holds a word that was written before the lane's first deskew mark.
These words leave on the merged output with their lane's bit in ``out_lane_valid`` and ``out_aligned`` low.
A lane's mark word and everything after it are held in the SRAM.

A lane that loses lock while the lanes are not aligned keeps its held mark, and the words that it writes after it locks again are held behind it, until the pairing rule drops the mark or, once the lanes have aligned on it, an overflow ends alignment.

Once every enabled lane holds a mark, the controller reads all enabled lanes together, one row per cycle, in every cycle in which each of them holds a word.
The first aligned row holds the mark words.
These rows leave with ``out_aligned`` high and the bit of every enabled lane set in ``out_lane_valid``.

Pairing rule
------------

Marks are paired only when all of them lie within the skew limit of each other.
A lane that has written more than ``SKEW_WORDS`` words after its mark while some enabled lane has no mark yet drops its mark, counts a deskew error, and waits for its next mark.
Its held words are then delivered as pre-alignment words.
Alignment marker spacing must exceed twice ``DESKEW_DEPTH`` in words, so the rule never pairs two different markers.
PCIe deskews on SDS, which is sent once per entry to the data stream, because EIEOS repeats every 33 blocks during training and that period is too short to resolve 64 ns of skew.

Absorbed skew
-------------

The skew that a lane absorbs is counted in words.
Let S be the number of words that the first lane has written after its mark when the last lane writes its mark.
The station registers ``sts_ready`` and ``sts_mark`` at the write edge, the controller decides at the next edge, the read enable is registered at the partition pin one edge later, and the SRAM reads the mark row at the third edge after the last mark was written.
The first lane writes up to 3 more words in that time, so it then holds S + 1 + 3 words, and this fill stays the same while rows are read.
A write must never reach the row that is being read in the same cycle, so S + 4 must stay below ``DESKEW_DEPTH``, and we keep 3 words spare against the pipeline:

``SKEW_WORDS = DESKEW_DEPTH − 8``, which is 120 words (120 ns in flit mode) at a depth of 128 and 64 words at the smallest accepted depth of 72.

Alignment happens in the first cycle in which every enabled lane holds a mark and no lane has written more than ``SKEW_WORDS`` words after its own.
A skew of exactly ``SKEW_WORDS`` words aligns, and one word more gives a deskew error.
After alignment the controller keeps each lane's fill, the words that the lane has written and not yet read as the controller counts them.
When a lane with a fill of ``DESKEW_DEPTH`` − 4 writes a word in a cycle in which no row can be read (because another lane stopped writing), the 3 words in flight could reach the row being read, so the controller ends alignment in that cycle.
This counts one deskew error, however many lanes are full, and no row is read.
From then on every lane's unread words, including a mark written in that cycle, are pre-alignment words, read one per lane per cycle, so the first of them leaves in the cycle in which the row would have.
Each lane then waits for its next mark and the pairing rule applies again.
The Ethernet modes pair again on the next alignment marker, and the PCIe modes on the next SDS, which comes only with a new training.

An aligned lane that loses lock also ends alignment, because after its relock it may start on another word of the stream than the other lanes (in flit mode the first written word depends on the pattern's bit offset).
In the cycle in which the station's copy of ``sts_error`` is high for an enabled lane, the controller ends alignment exactly as for an overflow, but counts no deskew error.
When an overflow falls in the same cycle, its one deskew error is counted.
Every lane's unread words are then delivered as pre-alignment words, and every lane waits for its next mark, which in PCIe is the SDS of the new training.

Spine
=====

Lane reorder and reversal
-------------------------

Output slot j (``out_data[64j+63:64j]`` and its marks) carries physical lane ``LANE_MAP[3j+2:3j] ^ (REVERSE ? 7 : 0)``.
The crossbar is registered, and a change of ``LANE_MAP`` takes effect for the rows read after the write.

Merge
-----

The merge stage registers one row at the block's output pins.
``out_valid`` is high when any bit of ``out_lane_valid`` is high.
``out_valid``, ``out_aligned``, ``out_lane_valid`` and the four mark buses are held on ungated flops, so a gap never repeats a word.
Data bits of a slot whose valid is low are don't-care, and its ``out_header``, ``out_block_start``, ``out_flit_start`` and ``out_marker`` bits are zero.

Mode sequencer
--------------

A configuration packet that writes ``MODE`` or ``LANE_ENABLE`` starts a mode change when its last word has been accepted, even when the value is unchanged.
The cycles below are at the partition pins, for a packet whose last word is accepted at the block's pins in cycle a.

#. The new mode goes to the lanes at once (``ctl_mode`` from cycle a + 3).
   Only the pattern search uses it.
   The lanes' data path keeps the mode that it had since the last flush.
   A lane that the write enables is enabled from the same cycle.
#. ``ctl_stop`` is raised in cycle a + 3, and the lanes write no word that reaches their partition pins after it.
   A lock pattern that the search finds in this time is kept, and the lane follows its block boundary in the new mode.
#. Drain: the controller goes on reading until every word that the lanes wrote has left, pre-alignment words as usual and aligned rows while every enabled lane holds a word.
   Words of a lane beyond the last full aligned row are discarded, because the skew limit bounds them and no row can carry them.
   A lane that holds a mark while the lanes are not aligned is not read from its mark on, and the flush drops its held words.
#. Flush: ``ctl_flush`` is high in cycles f to f + 3.
   The flush starts once the lanes have had ``ctl_stop`` for 10 cycles and no read is pending, so f is two cycles after the first cycle from a + 11 on without a ``ctl_read``, and f = a + 13 at the earliest.
   The lanes clear their pointers, lock state, sidecar, counters and buffers, except a pattern found in step 2, and take the new mode.
   A lane that the write disables is disabled from cycle f.
   The controller clears its counts and marks, and takes the new set of enabled lanes.
#. ``ctl_stop`` falls in cycle f + 5 (a + 18 at the earliest), and the sequencer waits for lock and alignment on every enabled lane.

The relock counter (``RELOCK_CYCLES``) starts when the last word of the packet is accepted and stops when the first aligned row after the flush is read, so the aligned rows of the drain do not stop it.
At the block's pins it reads o − a − 7 for a first aligned row on the merged output in cycle o.
Relock finishes within 4,096 cycles of that packet for PCIe, and for Ethernet within 4,096 cycles of the second alignment marker after it.
For PCIe the bound assumes that the link partner's training sequence, with EIEOS and then SDS, arrives within that window and that its SDS reaches the pins after ``ctl_stop`` has fallen, because an SDS at the pins while ``ctl_stop`` is high is not written.
A lane locks on the first alignment marker that it finds, even during the drain, and the pairing rule moves lanes that caught the first marker on to the second.
A new write to ``MODE`` or ``LANE_ENABLE`` during a mode change restarts the sequence and the counter.

Configuration
-------------

The die controller reads and writes registers by packets on the 32-bit request stream and receives answers on the response stream.
The decoder handles one packet at a time and accepts no new header until the previous packet's response has been accepted.
It reaches the partitions' registers over a register bus to each partition.
The packet format and every register are in the interface document.

Pipeline
========

The table gives the edge at which each stage is registered, counting the edge that registers the word at the partition pins as edge 1.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work done in the cycle before the edge
   * - 1
     - I
     - ``phy_data`` and ``phy_valid`` registered at the partition pins
   * - 2
     - G1
     - pointer, word-ready and shift select; search compares
   * - 3
     - G2
     - coarse select; search result registered; SKP tracker
   * - 4
     - G3
     - fine select, header and block start split off
   * - 5
     - D
     - descramble, marker detect, drop, sidecar built; ``sts_ready`` registered at the pin
   * - 6
     - W
     - SRAM and sidecar written
   * - 6
     - S
     - spine station registers ``sts_*``
   * - 7
     - C
     - controller decides reads
   * - 8
     - R
     - ``ctl_read`` registered at the partition pin
   * - 9
     - R
     - SRAM read, sidecar read
   * - 10
     - O
     - read data and sidecar registered at the partition's spine-side pins
   * - 11
     - S
     - spine station, one register per lane for inner and outer partitions alike
   * - 12
     - X
     - lane reorder and reversal crossbar
   * - 13
     - M
     - merge, registered at the block's output pins

Latency is counted from the cycle in which the last lane word that contributes to a merged word is at its partition pin.
At 8 GT/s a payload word waits eight cycles for its second input word, so no pipeline could count from the first.
The steady-state latency is 13 cycles, against a bound of 16.
A lane word that completes a payload word is read in the same cycle as the other lanes' words of its row when it is the last, so aligning adds no dwell to the last lane.

The ready loop is three edges: a row whose last word is written at edge 6 is read at edge 9 at the earliest.
A word is therefore never read before its write, and the testbench asserts this on every read.

Reset
=====

There is one reset, ``rst_n``, active low and synchronous to ``clk``, because ASAP7's scan flops have no asynchronous reset.
It is registered at the top, and again inside each partition.
The top's register holds a reset of one cycle at the pin for a second cycle, because otherwise the spine would leave reset in the cycle in which the partitions enter it, so a one-cycle reset acts exactly as a reset of two cycles.
A reset clears every register to the value in the interface document, drops lock on every lane, empties every buffer and returns the mode sequencer to waiting for lock.
The lanes' search windows are cleared too, and a lane takes no pattern that includes bits from before the reset.
From the cycle after ``rst_n`` is first sampled low until 3 cycles after it rises at the pin (4 after a one-cycle reset), ``cfg_req_ready``, ``cfg_rsp_valid``, ``out_valid`` and the row's other valids and marks are low, and the words that the lanes hold are lost.
These outputs are cleared from the pin as well as from the registered reset, so none of them is still active in the first cycle of a reset.
A request that is presented in the first cycle after ``rst_n`` rises is held by the controller until ``cfg_req_ready`` rises, and is then handled normally.
A packet that was cut by a reset is lost, and the decoder expects a header after the reset.
The RTL's own checks (``read_after_write`` and the ring checks, the deskew controller's fill checks, ``one_state`` and ``half_rate``) arm at the end of every reset, as the integration notes describe.

Floorplan
=========

The figures here are first estimates, taken at about 0.16 um² a cell (scan flops 0.36 um²) and 52% utilization in the partitions, and are replaced by measured ones in the run records.

.. list-table::
   :header-rows: 1

   * - item
     - size (estimate)
     - placement
   * - die
     - about 423 × 121 um (3.5:1)
     -
   * - partition
     - about 72.6 × 116 um (1:1.6)
     - four in a row on the south edge: ``u_pair0`` (MY), channel, ``u_pair1`` (MY), spine, ``u_pair2`` (R0), channel, ``u_pair3`` (R0)
   * - channel between partitions
     - 10 um, at most 12
     - plain, no cells but top buffers
   * - spine
     - about 105 × 117 um
     - centre, full height
   * - SRAM
     - 8.36 × 33.6 um, 2 per partition
     - flush against the partition's outer edge, stacked, pins facing the spine side, above the gearboxes

At RTL freeze (commit ``671d0f6``) the partition's cells take 3,407 um² with every flop at the size of its scan twin, and its two SRAMs 562 um².
Three faults found after the freeze changed the RTL by a few flops (design review V1 to V3), and the outline stayed as it was.
At 52% utilization and about 1:1.6 this gives a partition outline of 69.120 × 110.160 um (52.1%), with the width a multiple of 0.432 um and the height a multiple of 2.16 um.
The die is then 402.624 × 118.800 um (3.39:1), with channels of 10.368 um and a spine of 105.384 um.

Inside a partition the data flows from the PHY pins on the south edge north through each lane's gearbox, past the descrambler to the SRAMs on the outer edge, and back as read data to the registers and pins on the spine-side edge.
The spine holds the stations, the deskew controller and crossbar, and the merge registers along its north edge under the output pins.
The channels carry soft placement blockages, so that global placement keeps logic out of them and repair can still put buffers there.
Every partition pin has a top buffer (BUFx6f in RVT) beside it, so that the pin sees an edge no slower than the budget's driver gives and a load within the budget's 10 fF, and the net between that buffer and the pin is kept from repair.
The buffers of the outer partitions stand in the channels, and repair buffers the crossing between them and the spine.
The PHY pins' buffers stand in the south strip.
A pin buffer with a slow input edge, at the end of a long crossing or of the reset tree, gives its pin more slew than the budget's driver does, whatever its size.
The ECO stage therefore compares each partition input's slew at SS and FF with the budget's driver (BUFx4 in RVT with an ideal edge) at the pin's load, and puts a second BUFx6f right ahead of every pin buffer that keeps less than 2 ps.
A pin buffer with a sharp edge keeps about 2.5 ps, and the stage's own new route took 1.3 ps off ``u_pair0/rst_n`` at FF in run r17.
At the top, global route gives M5 to M7 their full capacity, since they carry little but the crossings' via stacks and straight runs. With a quarter held back, as on the lower layers, only about half of the crossings found a way up at the spine's edge, and the rest went round the inner partition through the strips on M2 and M3 (run r11).
The configuration decoder sits at the north edge beside its pins.

The platform's vertical tracks start a quarter pitch in, so a mirrored pin lands half a pitch off track, and no single origin can put M3, M5 and M7 on track after mirroring.
South-edge pins are therefore on M5 only.
The partition width is a multiple of 0.432 um (the M5 pitch and the 0.054 um site), the R0 instances sit on the top's M5 grid, and the MY instances are placed 0.024 um (half an M5 pitch) off it, which puts every mirrored M5 pin on a track.
Pins on the spine-side edge are on M4, which is horizontal, so mirroring keeps their y.

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1 to M5
     - the partition's own
     - spine only
   * - M6
     - the partition's own outside the crossing band, which is about 40% of the partition's height around its middle and holds no partition signal wires, only the partition's M6 straps
     - spine, and the band over every partition
   * - M7
     - none
     - signals and power straps
   * - M8, M9
     - none
     - power only

The outer partitions' read buses and controls cross the inner partitions in the M6 band, with M7 for the vertical jogs, and have one station in the spine.
Each outer read bus is 2 × (64 + 5) = 138 bits plus 8 status bits.
The spine-side pins lie within the band's height, so these wires run straight.
The outer edge of every partition has no pins.

Clocking
========

There is one clock, ``clk``, at 1.0 GHz, and no other clock or asynchronous input.
There are two timing modes: ``func`` (``clk`` at 1.0 ns, ``scan_en`` held at 0) and ``shift`` (``clk`` at 10 ns, ``scan_en`` held at 1).
The protocol is configuration and not a timing mode.

``clk`` enters on the south edge at the spine axis.
The top's tree runs a trunk up the spine and balanced branches to the four partition clock pins, with the outer branches crossing the inner partitions in the band.
The spine's registers are clocked later by the partition's own insertion delay, so registers on both sides of every boundary see the clock within 30 ps.
Each partition's timing views come with the clock arrival at its port registers, per port and corner, for an ideal edge and for a 40 ps edge at its clock pin.
The partition's first clock buffers take about 0.3 ps longer for each ps of transition at the pin, and the top's branches deliver 10 to 25 ps, so the top interpolates at the transition that it measures there.
The tree builder aims every branch so that the range of skews over the register pairs of that partition's edge is centred on zero at SS and at FF.
It measures a pair as the flat timing script does: each register at the mean of its early and late arrival at one corner, and only the registers that the crossing joins through buffers and inverters, towards the loads or back to the driver.
It does so on placement estimates, which put the spine's registers up to 20 ps later than extraction, so it aims 5 ps early.
The ECO stage then reads the same range on the extracted parasitics, moves a whole delay buffer (about 20 ps at SS) into or out of a branch where that gains more than 5 ps, and picks the threshold voltage of the branch's buffers, which moves the clock by a few ps without new wires.
When the stage routes the top again, the new clock wires move the edges by up to 9 ps (run r15), so it picks the branches' threshold voltages once more on the routed parasitics, for the worst register pair of each edge.
Every register's clock pin must see at most 60 ps of slew at TT.
The tree builder can leave a register on a branch net whose far end lies across the north strip (``u_cfg_decoder/cfg_rsp_data[23]``, 62.6 ps in run r17), so the ECO stage also times TT and gives every register over 55 ps its own BUFx2 beside it.
Inside the partition the SRAM clock pins hang on the register tree.

Clock gates (``pcs_clock_gate``, ASAP7's ICG with its test enable on ``scan_en``) sit on five groups of data registers, each opened only when a word moves through it.

.. list-table::
   :header-rows: 1

   * - gated registers
     - open when
   * - each lane's descrambler output, LFSR state, ordered-set phase and kind, and 64b/66b history
     - a payload word reaches D, a reset, a flush
   * - each lane's sidecar
     - a word is written, a reset, a flush
   * - each lane's read data register behind the SRAM
     - the SRAM has just been read, a reset, a flush
   * - the crossbar's data and sidecar of each slot
     - the slot is read, a reset
   * - the merge's data of each slot
     - the slot carries a word, a reset

The lanes' gates open for the lane's reset and ``ctl_flush`` and the spine's for the spine's reset, so every gated flop is cleared by the reset, and those in the lanes by the flush as well.
The gearbox window, the lanes' control and status flops and the merge's valids and marks are not gated.

Partition budgets
=================

Every partition port is registered on both sides, so each crossing is one register-to-register path that the partition and the top share.
The partition is closed alone against input and output delays that stand for the top's part of that path, and the top is closed against the partition's Liberty views.
Like the top's port budgets, they count from the mean clock arrival at the registers, here the partition's own.
The budget is the top's share of the cycle, and the partition keeps what is left after the 30 ps setup uncertainty.
A budget is chosen at least as large as the top's worst part, so a partition that meets its budgets leaves the top's side enough time.

.. list-table:: Shares of the cycle (ps from the partition's mean clock arrival)
   :header-rows: 1

   * - ports
     - direction
     - mode
     - top's share
     - partition's share
     - minimum
   * - ``phy_data``, ``phy_valid``
     - in
     - func
     - 520
     - 450
     - −20
   * - ``rst_n``, ``ctl_*``, ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``scan_in``
     - in
     - func
     - 600
     - 370
     - 0
   * - ``scan_en``
     - in
     - func
     - 200
     - 770
     - 0
   * - ``rd_data``, ``rd_side``, ``sts_*``, ``reg_rvalid``, ``reg_rdata``, ``scan_out``
     - out
     - func
     - 600
     - 370
     - −30
   * - ``phy_data``, ``phy_valid``
     - in
     - shift
     - 4000
     - 5970
     - −20
   * - every other port except ``clk``
     - both
     - shift
     - 4000
     - 5970
     - 0 in, −30 out

The spine-side ports get 600 ps, which covers the longest crossing (the reset to ``u_pair0``) with 147 ps to spare and leaves the partition 370 ps for its pin-side register, its port buffer and its hold buffers.
The PHY inputs get 520 ps, the die's 400 ps, the late edge of the top's reference register and the top's port path, which leaves the partition 450 ps.
They had 480 ps until run r13, in which the channel buffer under each PHY pin brought them up to 18.9 ps past it (``u_pair0/phy_data[12]``).
Their minimum of −20 ps is explained under Hold.
Sign-off holds ``scan_en`` by case analysis in both modes and never times it, but the flow times it free so that repair buffers it and sees the shift paths.
Its 200 ps in func leave the flow room for a buffer tree to every scan flop.
In shift every port gets 4.0 ns, the die's 3.0 ns at the north edge and the wire from there to the spine-side pins.

Setup
-----

The table gives the top's part of every crossing in the layouts of run r10.
It was measured at each partition pin of the routed top, with the top's sign-off parasitics and the partitions' Liberty views, and is counted from the partition's mean register arrival in the flat timing of run r10.
For an input it is the arrival at the pin, and for an output the time from the pin to the station's setup.
The partition's part is its share less its worst slack in its own sign-off (run r09, on the layout of run r08).
Each figure is the worst of its group, at SS and then at FF.

.. list-table:: Parts of the cycle (ps from the partition's mean clock arrival, SS / FF)
   :header-rows: 1

   * - ports
     - top's share
     - ``u_pair0``, outer, MY
     - ``u_pair1``, inner, MY
     - ``u_pair2``, inner, R0
     - ``u_pair3``, outer, R0
     - partition's share
     - partition's part
   * - ``phy_*``
     - 480
     - 478.6 / 434.4
     - 468.1 / 430.8
     - 463.8 / 428.6
     - 467.1 / 425.9
     - 490
     - 188.7 / 90.7
   * - ``rst_n``
     - 600
     - 453.1 / 276.6
     - 375.4 / 212.6
     - 229.4 / 138.7
     - 296.9 / 196.4
     - 370
     - 157.3 / 77.8
   * - ``ctl_*``
     - 600
     - 331.6 / 215.2
     - 174.5 / 88.2
     - 139.1 / 66.0
     - 369.1 / 224.6
     - 370
     - 163.2 / 83.9
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 600
     - 373.5 / 256.5
     - 126.9 / 62.9
     - 113.0 / 57.4
     - 352.8 / 196.0
     - 370
     - 174.6 / 87.4
   * - ``scan_in``
     - 600
     - 292.3 / 244.8
     - 312.1 / 260.7
     - 294.2 / 251.8
     - 285.1 / 239.1
     - 370
     - 172.1 / 85.9
   * - ``rd_*``
     - 600
     - 260.1 / 178.0
     - 82.6 / 46.9
     - 100.2 / 64.3
     - 340.9 / 230.0
     - 370
     - 208.4 / 100.5
   * - ``sts_*``
     - 600
     - 191.4 / 131.8
     - 62.5 / 37.3
     - 55.7 / 33.7
     - 288.2 / 206.3
     - 370
     - 228.0 / 105.7
   * - ``reg_rvalid``, ``reg_rdata``
     - 600
     - 320.1 / 215.4
     - 79.7 / 42.8
     - 88.2 / 48.8
     - 206.2 / 136.0
     - 370
     - 167.7 / 82.0
   * - ``scan_out``
     - 600
     - 279.8 / 247.6
     - 273.2 / 251.2
     - 342.2 / 292.6
     - 307.8 / 271.8
     - 370
     - 189.9 / 92.9

Both sides carry the 5% derates as sign-off applies them.
With those and the driving cell, the partition's sign-off sees an input arrive up to 14.5 ps later than the face value of its budget at SS (8.7 ps at FF), and up to as much earlier.

Apart from the reset, the inner partitions' station crossings take at most 174.5 ps at SS, and the outer ones up to 373.5 ps (the register bus to ``u_pair0``), which leaves 226.5 ps of the 600.
The reset is the longest crossing, 453.1 ps to ``u_pair0``, because the reset pipeline's register stands by the ``rst_n`` pin east of the spine's axis.
The scan ports' parts hold the die's 200 ps at the north edge.
A PHY input reaches ``u_pair0`` 478.6 ps after that partition's mean arrival.
The die's 400 ps count from the top's reference register, whose late edge comes 24.2 ps after ``u_pair0``'s mean, and the port, a hold buffer and the input buffer add 1.4, 30.1 and 22.8 ps.
That is 1.4 ps inside the face value of 480 ps and 15.9 ps inside the derated one.
The partition's own part is at most 228.0 ps at SS (``sts_ready``), 142 ps inside its share.
In shift the top's part is at most 3,142.3 ps at SS (``u_pair2/scan_out[3]``) against 4,000 ps, and the partition's at most 228.0 ps against 5,970 ps.

The crossing geometry is symmetric.
Each outer partition's spine-side edge lies 79.488 um from the spine and each inner one abuts it, and the MY copies are mirror images of the R0 copies but for the 0.024 um grid offset.
The measured parts are not symmetric.
On station crossings the two outer copies differ by up to 114 ps (read buses 260.1 ps on ``u_pair0`` and 340.9 ps on ``u_pair3``, register answers 320.1 and 206.2 ps), because the stations and the repair buffers along each crossing sit differently on the two sides of the spine.
For example, the register that drives ``u_pair0/reg_wdata[10]`` stands at x 240.2 um, 39 um east of the spine's axis.
Neither orientation is worse in every group, and every budget holds for the worse side.

Driver and load
---------------

The partition's sign-off drives every input from a BUFx4_ASAP7_75t_R and loads every output with 10 fF, as the block's own ports are.
The driver sets the slew with which the partition's input paths are timed (15 to 29 ps at SS), and the 10 fF is the load that its port buffers are sized for.
Both are limits on the top's side.
An input edge slower than the buffer's, or an output load above 10 fF, makes the partition's part longer than its sign-off saw, and neither share covers the difference.
This is why every partition pin has a buffer of the top's beside it.
The budget's driver is timed with an ideal input edge, and a BUFx4 fed with a real edge of 20 to 90 ps gives a pin 1 to 3 ps more slew than that, so the top's pin buffers are BUFx6f, whose edge is faster than the ideal-input BUFx4's at every load up to 3 fF.

The layouts of run r10 do not yet meet both limits.
The outer partitions' inputs cross the inner partition without a channel buffer and arrive with slews above 320 ps on 29 pins, up to 608 ps at SS (``u_pair0/reg_addr[6]``).
The partition's part for ``ctl_*`` on ``u_pair0`` grows from 163.2 ps in its own sign-off to 230.2 ps in the flat timing of run r10.
On 33 outputs of the inner partitions the load is above 10 fF, up to 17.3 fF (``u_pair2/rd_data[47]``).
Flat timing sees the real slews and loads and passes, with 306.8 ps of setup at SS on the paths from the spine into ``u_pair0`` (run r10).
The top's sign-off sees the loads through the output tables of the partition's Liberty view, but not the slews, because that view's input constraints are scalars and its pins carry no slew limit.

Hold
----

An input minimum of 0 tells the partition's sign-off that new data can reach the pin at its mean clock arrival, and that check carries the partition's own 8 ps of hold uncertainty.
The top therefore has to hold each input only until the partition's mean arrival.
A station launches on its own clock, which the boundary skew limit allows up to 30 ps before the partition's registers, so the station's clock-to-output and the wire after it must cover that lead.
SDFHx1, the stations' flop, takes 29.9 ps from clock to output at FF with the early derate (``u_station2/ctl_flush``, run r10).
At the full limit the flop and the 8.7 ps early allowance leave the top 8.6 ps, plus the wire and any gate after the flop.
In run r10 the station behind ``u_pair2/ctl_flush`` clocks 25.9 ps before that partition's mean arrival at FF, and that pin is still the earliest of all station-driven inputs, changing 10.2 ps after the mean.

An output minimum of −30 ps tells the partition's sign-off to hold each output 30 ps past its mean arrival, again with its own 8 ps of uncertainty, so the output holds for 38 ps.
After the derates its sign-off requires 29.3 ps at FF (run r09).
A station clocked up to 30 ps after the partition's registers needs the old value for its own hold time and the top's 8 ps of uncertainty after its clock.
The two 8 ps cancel and the 30 ps covers the skew limit, so the top's margin is the wire from the pin less the station's hold time, which is 4.6 ps for SDFHx1 at FF (run r10).

.. list-table:: Earliest change at the partition's input pins at FF, against a budget of 0 (ps after the partition's mean arrival, run r10)
   :header-rows: 1

   * - ports
     - ``u_pair0``
     - ``u_pair1``
     - ``u_pair2``
     - ``u_pair3``
     - partition's hold slack
   * - ``phy_*``
     - −8.5
     - −12.2
     - −14.5
     - −17.0
     - 6.0
   * - ``rst_n``
     - 210.9
     - 153.3
     - 85.3
     - 137.6
     - 14.8
   * - ``ctl_*``
     - 55.9
     - 17.4
     - 10.2
     - 22.4
     - 15.8
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 35.9
     - 17.1
     - 11.5
     - 33.4
     - 15.6
   * - ``scan_in``
     - 0.2
     - 2.3
     - 12.8
     - 2.6
     - 8.4

.. list-table:: Latest hold that the stations need at the partition's output pins at FF, against 29.3 ps guaranteed (ps after the partition's mean arrival, run r10)
   :header-rows: 1

   * - ports
     - ``u_pair0``
     - ``u_pair1``
     - ``u_pair2``
     - ``u_pair3``
     - partition's earliest change
   * - ``rd_*``
     - −2.5
     - 19.6
     - 14.7
     - −32.4
     - 48.6
   * - ``sts_*``
     - −24.6
     - 7.6
     - 8.9
     - −23.7
     - 48.8
   * - ``reg_rvalid``, ``reg_rdata``
     - −70.6
     - 22.3
     - 17.6
     - −10.7
     - 50.7
   * - ``scan_out``
     - −58.0
     - −51.8
     - −65.3
     - −67.3
     - 57.1

The partition's hold slack and its earliest output change come from its own sign-off (run r09).
The outputs hold at least 7.0 ps beyond what any station needs, counted against the 29.3 ps that the budget guarantees at FF (``u_pair1/reg_rdata[13]``).
The station-driven inputs and the scan inputs meet the budget.

The PHY inputs did not, and their minimum is −20 ps for that reason.
They come from the die's ports, whose minimum of 0 counts from the top's reference register, through the port buffer and the channel buffer under the pin and nothing else, and the partitions' registers are clocked up to 13.6 ps after the spine's (226.5 against 212.9 ps at FF, run r10).
With the port buffer alone they reached ``u_pair3`` 17.0 ps before its mean arrival at FF (run r10).
An RVT BUFx4 as the channel buffer brought the earliest change to 7.6 ps after the mean (run r13), but that cell's edge is slower than the budget's driver gives and it cost the late side about 20 ps.
The BUFx6f that replaced it is about 7 ps faster at FF, which would leave the PHY inputs at the mean with no margin.
The partition therefore holds them from 20 ps before its mean arrival.
Its PHY registers stand at the pins, so the hold buffers that this needs cost it little of its 450 ps.
In run r14 the earliest PHY change at FF comes 1.2 ps before the mean (``u_pair3/phy_data[125]``), 18.0 ps inside the budget, and the latest arrival at SS 485.2 ps after it (``u_pair0/phy_data[10]``), 36.2 ps inside.
In shift the PHY inputs had the minimum of 0 of every other port until release 1.0, and those of ``u_pair3`` changed up to 1.9 ps before it at FF (run r14), so they now have the func minimum of −20 ps in shift too, and in runs r17 and r19 no PHY input is outside its budget in shift.

The budgets are kept once, as ``[[timing.port]]`` entries in nanoseconds in the partition's budget file, which the partition's sign-off configuration includes and its SDC reads.
The partition's timing views are written from the same SDC without its driving cell, so the top sees the partition's own arcs.

Power
=====

The partition grid has M1 and M2 followpins, M5 vertical straps on a 5.4 um pitch and M6 horizontal straps on a 5.4 um pitch, with its supply pins on the M6 straps.
The M6 straps cross the band at full width.
A top wire that crosses a partition in the band also passes over that partition's SRAM column, where straps are needed anyway because the SRAMs overlap the band, so full-width straps cost the top no whole track.
Their offset keeps every pair wholly inside or outside the band, which leaves 584 of the partition's 1,721 M6 tracks free for the top, against the 574 that make a third.
A track counts as free when its centre is at least 0.088 um from a strap, which is the 0.072 um spacing to a wide wire and half the width of the top's wire.
The first routed partition had M6 straps in the band only over the SRAM column, and its rails at the spine-side edge, fed over M5 alone for about 22 um, dropped 5.09% (run r05).

The spine repeats the partition's pattern.
In the south strip under each partition, the die's M5 straps stand at the x positions of the partition's own straps, mirrored with it, because the partition's PHY pins keep clear of those tracks and the die's own strap pitch would cross them.
M7 vertical straps on a 5.4 um pitch cross the whole die and reach the partitions' M6 pins, and M8 and M9 carry the die grid in straps 2.0 um wide, the widest those layers allow, on an 8 um pitch.
The M7 pitch puts a whole VDD and VSS pair over every SRAM column in both orientations.
This matters because the partition's own IR analysis feeds each M6 strap along its whole length, while the die feeds it only where M7 crosses.
Supply is fed on M9 at the die's micro-bumps, modelled as VDD and VSS bumps alternating on a 40 um grid, each bump a 16 um pad of feed points on the straps under it.
The static drop limit of 2.5% per rail is shared as 1.0% inside a partition and 1.5% at the top, since the drops of the two levels add.
Each SRAM is taken as 2.0 mW at full activity, an estimate from its abstract model.

Test
====

Every flop is swapped to SDFH (ASAP7's scan flop, which has only QN, so chains invert) and stitched by location after global placement.
Each partition has 4 chains and the top has 4 of its own.
The partition chains are brought to their own top ports, which gives ``scan_in[19:0]`` and ``scan_out[19:0]``.
Shift runs at 100 MHz.

The primary threshold voltage is LVT, for flops and clock buffers.
SLVT is limited to 32% of cells.

Verification
============

The top-level testbench ``threadfin_pcs_tb`` checks the block against the reference model and tests the partitions where they stand.
The sustained flit-mode workload prints ``FIGURE merged_bits_per_cycle`` and ``FIGURE latency_cycles``, and the mode-change run prints the worst ``FIGURE relock_cycles`` over every transition.
The partition is signed off alone first, then the top with the partition as a hardened macro from its own views.
The project's flat timing script then times all four instances with their extracted parasitics at SS and FF in both modes.

The RTL is frozen at commit ``671d0f6``.
From then on an RTL change needs a reason from a report, a review or a failing test, and the run record that gives it is named in the commit.
