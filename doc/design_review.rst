=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
A second review of the plan added cases S1 to S4, and a review of the power grid after the first routed partition added P1 to P3.
Cases V1 to V3 were found after RTL freeze by the partition's own testbench and new cases of the top's, and each changed the RTL or the specification.
Cases V4 to V11 were found in release 1.1, V12 and V13 in release 1.2 and V14 in release 1.3, by driving the block and the partition at their ports, and each changed the RTL and the documents.
Each row gives the failing case, its severity, the fix or the reason for none, and the testbench run or script that covers it.
Run names are the testbench's ``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ethernet relock misses 4,096 cycles when the first alignment marker after the packet arrives during drain and flush: the lane would lock on the second marker and confirm on the third, a whole marker spacing later.
     - high
     - The new mode reaches the lanes' pattern search at once, and the search is never flushed. A lane locks and takes its deskew mark on the first marker that it finds, and confirmation never holds output.
     - ``modes`` (first marker one cycle after the packet, and a marker inside the flush, at a spacing above 5,000 cycles), which counts each Ethernet relock from the second marker after the packet: 13 cycles at worst in run r23
   * - R2
     - A 128b/130b SKP ordered set of 8, 12, 20 or 24 symbols moves every later block boundary by 32 bits when the pointer wraps at a fixed 130, so lock is lost at every SKP.
     - high
     - The SKP tracker finds SKP_END and loads the true block length through the pointer's registered load port.
     - ``p130`` (every legal SKP length at several bit phases)
   * - R3
     - Gated crossbar and merge flops hold ``out_valid`` across a gap, so a word is delivered twice, and gated flops miss the synchronous reset, so ``out_valid`` is unknown after reset.
     - high
     - ``out_valid``, ``out_aligned``, the lane valids and the marks are on ungated flops. Every gate enable includes the local reset and flush.
     - ``ethernet`` (64b/66b with gaps, no repeated word), ``reset``, and the four-state reset simulation
   * - R4
     - Periodic EIEOS lets lanes pair different copies of the pattern, so a lane lagging by 10 words can be aligned 56 words the wrong way.
     - high
     - PCIe deskews on SDS, and EIEOS serves only block lock. Marks are paired only within the skew limit, which is below half of any marker period.
     - ``skew`` (EIEOS every 33 blocks, skews of 10 and 60 words)
   * - R5
     - PCIe in L0 sends no EIEOS, so a missed-pattern rule would drop lock on every lane, and flit mode had no other lock-loss rule.
     - high
     - A missing EIEOS never costs lock. 128b/130b keeps lock by sync headers and flit mode by SKP ordered sets on flit boundaries.
     - ``lockloss`` (long L0 run in both PCIe modes, misplaced SKPs in flit mode)
   * - R6
     - The deskew ring holds fewer words of skew than its depth, because the alignment loop adds words to the early lane, so 64 entries would absorb less than 64 ns.
     - medium
     - The specification derives ``SKEW_WORDS = DESKEW_DEPTH − 8`` and the pairing rule enforces it. ``DESKEW_DEPTH`` stays at 72 or more.
     - ``skew`` (skew of exactly ``SKEW_WORDS`` aligns, one word more gives a deskew error)
   * - R7
     - Mirrored partitions put the south pins half a track off, and no single origin puts M3, M5 and M7 on track at once.
     - medium
     - South pins are on M5 only, the partition width is a multiple of 0.432 um, and the MY instances are placed 0.024 um off the R0 grid.
     - floorplan check script (every partition pin on a top track in both orientations)
   * - R8
     - The lower SRAM lies inside the M6 band, and feeding its 2.0 mW over M5 alone drops about 2.1% against the partition's share of 1.0%.
     - high
     - Partition M6 straps cross the band over the SRAM column only, and the band is about 40% of the height so a third of the M6 tracks stay free for the top.
     - partition ``signoff run`` (ir), top global route of the crossing nets; the first routed partition dropped 5.09% at the spine-side edge of the band, so this fix was replaced by P1
   * - R9
     - Latency counted from the first contributing word is 19 cycles at 8 GT/s, which no pipeline can meet.
     - medium
     - Latency is counted from the last lane word that contributes to the merged word.
     - every run checks each merged word against 16 cycles; ``workload`` prints the worst
   * - R10
     - Delaying the spine's registers by the partition insertion delay seemed to leave −5 ps on ``cfg_rsp_data``.
     - not a fault
     - None needed, because the budgets count from the mean clock arrival at the port registers.
     - top ``signoff run`` (sdc, clocks), flat timing script
   * - S1
     - At 32 GT/s an 8-symbol SKP that ends at a word boundary is found too late to correct the pointer for the next word, and the early word-ready cannot be withdrawn, so one lane gains a word.
     - high
     - ``sts_ready`` is raised from stage D, after SKP words are dropped, and the SKP tracker corrects the pointer one cycle after G1, which is before the next valid word in 128b/130b.
     - ``p130`` (8-symbol SKP ending at a word end and mid-word)
   * - S2
     - PCIe training sets never reach the output because reads start only at SDS, so the link controller never sees TS2 and the partner never sends SDS.
     - high
     - Words written before a lane's first mark are delivered per lane with ``out_aligned`` low and the lane's bit in ``out_lane_valid``.
     - ``training``
   * - S3
     - A flit-mode SKP ordered set of five words breaks a fixed every-fourth-word flit rule, so later flit starts are wrong and good SKPs count as misplaced.
     - high
     - The flit count stops during SKP words and restarts after them. Flit-mode SKP lengths of 3 to 7 words are specified.
     - ``flit_skp``
   * - S4
     - A mode change flushes words that have already arrived, so the flit layer gets a flit start and loses the rest of the flit.
     - high
     - Only the pattern search takes the new mode at once. The data path keeps the old mode, and the controller drains every complete row before the flush.
     - ``modes`` (no word lost or repeated in the drain)
   * - P1
     - With M6 straps only over the SRAM column, the rails at the spine-side edge of the band hang on 0.12 um M5 straps for about 22 um, and the partition drops 5.09% (35.6 mV) against its 1.0% share.
     - high
     - The partition's M6 straps cross the band at full width. A crossing wire of the top passes over the SRAM column of the partition that it crosses, where the straps stand anyway, so no whole track is lost. The strap offset keeps every pair wholly inside or outside the band, which leaves 584 of the partition's 1,721 M6 tracks free for the top (a third is 574).
     - partition ``signoff run`` (ir), floorplan check script (band), top route of the crossing nets
   * - P2
     - The band check counted a track as free up to 0.032 um from a strap, where a top wire needs 0.088 um (0.072 um spacing to a wide wire and half its own width), so it overstated the free tracks by 20.
     - medium
     - The check takes 0.088 um.
     - floorplan check script (band)
   * - P3
     - The partition's own IR analysis feeds every M6 strap along its length, but the die feeds it only where an M7 strap crosses. With M7 on a 10.8 um pitch, the run from the nearest M7 strap to the SRAM column (up to 6.8 um) was seen at neither level, about 0.5% of drop.
     - medium
     - The die's M7 straps are on a 5.4 um pitch, which puts a whole VDD and VSS pair over every SRAM column in both orientations.
     - top ``signoff run`` (grid, ir)
   * - V1
     - In flit mode, after a lock loss while the lanes are aligned, lanes that relock at different bit offsets start on different words, and the controller kept pairing them by count: from then on every row mixed word N and N + 1 with ``out_aligned`` high, and the next SDS did not realign them.
     - high
     - A lock loss of an enabled lane while aligned ends alignment as an overflow does, without a deskew error, and every lane waits for its next mark (the specification, Deskew). The spine keeps a station copy of ``sts_error`` for the deskew controller.
     - ``realign``, ``lockloss``
   * - V2
     - Disabling a lane dropped the lock state one cycle before the last word taken under lock reached the marker stage, so that word lost its ``flit_start`` mark (and a SKP word in that position was written).
     - medium
     - The marker stage clears its lock state one cycle after lock falls.
     - partition ``disable``, ``flush``
   * - V3
     - After ``ctl_stop`` falls, the first word written in the middle of a block whose first payload word completed during the stop carried the header of the last block written before the stop (128b/130b and 256b/257b).
     - medium
     - A block start that arrives during the stop still carries its header down the gearbox, though its words are not delivered, so every payload word written after the stop carries its own block's header. A locked lane that takes a pending lock and sees ``ctl_stop`` low again in cycle v + 2 writes on without a break (the interface, Stop and pending lock).
     - partition ``stop``
   * - V4
     - The output valids and ``cfg_req_ready`` were cleared by the registered reset, so in the first cycle of a reset ``cfg_rsp_valid`` and ``out_valid`` were still high and a request word was taken by a decoder already in reset.
     - medium
     - ``rst_n`` at the pin also clears ``cfg_req_ready``, ``cfg_rsp_valid`` and the merge's valids and marks, so they are low from the cycle after it is first sampled low.
     - ``reset_outputs`` (in the ``reset`` run)
   * - V5
     - A reset of one cycle reached the spine and the partitions in different cycles, so the spine read rings that the partitions had just emptied, or the lanes kept the old mode and never aligned again.
     - high
     - A reset of one cycle at the pin is held for a second cycle at the top, so it acts exactly as a reset of two.
     - ``reset_short`` (in the ``reset`` run)
   * - V6
     - A lock pattern whose last word arrived while the lane was disabled was still taken.
     - medium
     - The search compare is qualified with the lane's enable of its own cycle.
     - partition ``disabled_pattern`` (in the ``disable`` run)
   * - V7
     - The last words taken under lock before a disable were written without their header, SKP or marker checks, so a fatal fault was neither counted nor dropped.
     - medium
     - The checks follow the words taken under a lock until a loss, a flush or a new lock, and a flush discards the words still in the pipeline with their faults.
     - partition ``disable_faults`` (in the ``lock`` run)
   * - V8
     - After a reset the search took the cleared window as received zeros, so a flit-mode lane could lock on a word of ones and, with no loss rule before SDS, never leave that lock. A 64b/66b marker, which contains a 256b/257b marker pattern, gave the same lock without exit after a change to 256b/257b, which missed the relock bound by several thousand cycles.
     - high
     - Bits not received since the reset never complete a pattern, and a locked lane that has not yet written a deskew mark moves to a pattern on another block boundary.
     - partition ``pcie_relock`` (in the ``reset`` run) and ``eth_relock`` (in the ``e257`` run), top ``flit_offset`` (in the ``realign`` run) and ``relock_old_markers`` (in the ``modes`` run)
   * - V9
     - The PCIe descrambler loaded its seed at SDS and stepped only on data words, so every data word after SDS and every training set was written wrong.
     - high
     - The descrambler follows the PCI Express scrambling rules: the seed after every EIEOS, symbol masks for TS1 and TS2, every ordered set but SKP stepping the state, and in flit mode a count of the words skipped after the lock EIEOS.
     - partition ``scramble`` (in the ``registers`` run), and every PCIe run of both benches, whose stimulus is scrambled by those rules
   * - V10
     - The RTL's own checks armed only after 32 reset cycles, so after the documented 16-cycle reset they never ran.
     - medium
     - The checks arm at the end of any reset of two cycles or more.
     - ``scripts/checks_armed.sh`` (a read of an empty ring after resets of 16 and 2 cycles must stop on ``read_after_write``)
   * - V11
     - The top testbench measured the Ethernet relock from the marker on which the lanes paired, whichever it was, so a transition that paired a marker spacing late still passed.
     - high
     - The bench counts the Ethernet relock from the second marker after the packet at the lanes' pins, and its wait for alignment fails at 4,096 cycles.
     - ``modes``, ``p130``, ``ethernet``, ``training``
   * - V12
     - After a pending lock, and across a stop of a locked lane, the PCIe descrambler started from an assumed state, because the words that completed while ``ctl_stop`` was high neither stepped the state nor moved the flit-mode set phase, and a pending lock counted no skipped words. After a ``MODE`` write whose stop met the partner's EIEOS, every training set and data word of the retraining left the block wrong.
     - high
     - The gearbox passes every payload word on the boundary of a lock or pending lock to the descrambler, written or not, and a pending lock counts the skipped words as a lock does. The descrambler keeps its own flit-mode SKP and SDS state over those words.
     - partition ``scramble_stop`` (in the ``stop`` run), top ``retrain_scramble``
   * - V13
     - A lock pattern on the lane's own boundary reloaded the count of words skipped after the lock EIEOS, so a first written word still in the pipeline was descrambled from the wrong state (an EIEOS's all-ones word read back as ``f83cb0fb3e8a95af``).
     - medium
     - The count travels down the gearbox with the first followed word, and a pattern that stays on the boundary leaves it alone.
     - partition ``scramble_stop`` (in the ``stop`` run), top ``retrain_scramble``
   * - V14
     - After SDS in flit mode, a stop over the first words of a SKP ordered set left the write path to take the set's last word for data, and the descrambler XORed the keystream into it although it held the state (an E1h word ``3dd8bd1c5f83c2e1`` read back as ``4785118a12776a39``). Only a stop without a flush reaches it, which the spine never drives.
     - low
     - The descrambler leaves every word that its own SKP tracking marks as received, whether the write path drops it or writes it.
     - partition ``scramble_stop`` (in the ``stop`` run)
