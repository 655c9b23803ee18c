===============================
Threadfin-PCS 1.3 release notes
===============================

Release 1.3 of Threadfin-PCS is the block at the commit that adds these notes, built by run r24 and signed off by run r25.
Run r24 is ``make signoff`` from a clean checkout at commit ``35fd2f6``, which rebuilt both levels from the RTL to GDS with their ECO stages.
Run r25 is ``make signoff`` again in r24's checkout and build folder, moved to commit ``edb86d5``, whose changes are testbenches, documents and run records, so it built no stage again and ran ``signoff run`` on both levels and the project's own checks with the final testbenches.
Release 1.2 was built by run r22, release 1.1 by run r19 and release 1.0 by run r14.

Sign-off
========

Both levels give SIGNOFF PASS in run r25, with 28 checks passed at the partition and 29 at the top, and every project script passes on the final layouts.
Run r25 wrote its figures with ``--record``, because the repairs moved them, so the record check was not compared.

The block is **signed off** by run r25.

.. list-table:: Sign-off figures of runs r24 and r25
   :header-rows: 1

   * - figure
     - ``pcs_lane_pair``
     - ``threadfin_pcs``
   * - setup at SS
     - +129.6 ps
     - +65.7 ps
   * - hold at SS and FF
     - +29.4 ps, +12.4 ps
     - +28.3 ps, +10.3 ps
   * - worst clock pin slew at TT
     - 17.1 ps
     - 38.1 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.74%, 0.79%
     - 1.47%, 1.30%
   * - power on the ``workload`` run at TT (estimate)
     - 30.5 mW
     - 135.6 mW, the four partitions included
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 90%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.9%, 99.1%
   * - cells as placed (project count)
     - 28,902
     - 19,883 of its own, 135,491 with the partitions
   * - SLVT share as placed
     - 22.8%
     - 26.0% of its own, 23.2% of all levels

The relock figure of the top testbench is 202 cycles at worst over every mode transition, counted from the packet for PCIe and from the second alignment marker after it for Ethernet.

Flat timing
===========

``scripts/flat_timing.sh`` times both levels together, with each level's sign-off parasitics, in one session for each mode and corner.

.. list-table:: Flat timing of run r24 (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``func``
     - +65.1
     - +29.3
     - +212.2
     - +10.7
   * - ``shift``
     - +6,615.1
     - +29.3
     - +6,762.2
     - +10.7

Every partition edge keeps the registers on its two sides within 19.4 ps at SS (``u_pair0``) and 21.0 ps at FF (``u_pair3``), against 30 ps.
Every partition port lies within its budget at SS and FF in both modes.
The two levels' static IR drops add up to 2.21% (VDD) and 2.09% (VSS) against 2.5%.

Changes since 1.2
=================

- In 128b/130b and flit mode the descrambler follows every payload word on the boundary of a lock or pending lock, also the words that a stop or an unconverted pending lock keeps from being written, and a pending lock counts the words skipped after the lock EIEOS as a lock does. After a ``MODE`` write whose stop meets the partner's EIEOS, and after a stop of a locked lane, the training sets and data are written as sent.
- A lock pattern on the lane's own boundary no longer changes the descrambling of a first written word still in the pipeline.
- A flush no longer clears the PCIe descrambler state, which a pending lock goes on following through the flush.

Hand-off views
==============

``make views`` builds the views of both levels from the final databases into ``build/views``, and *Threadfin-PCS hand-off* lists each view with the command that makes it.
The views of this release were built by ``make views`` from r24's final databases in run r25's checkout, and their sizes are in runs/r25_views.txt.

- ``pcs_lane_pair``: GDS, LEF abstract (open on M6 in the crossing band), Liberty at SS, TT and FF, netlist, SPEF, SDC for ``func`` and ``shift``, the pin file and the budget file.
- ``threadfin_pcs``: GDS with the partition merged, LEF abstract with the M9 straps as supply pins, Liberty at SS, TT and FF, netlist, SPEF, SDC for ``func`` and ``shift``, and its pin file.
- Flat timing summaries at SS and FF in both modes.

The kit has one set of extraction rules, so each level has one SPEF for every corner.

Known limits
============

- Every power and IR figure, and the timing of the paths into and out of the SRAMs, rests on the SRAM's typical-only timing view and its estimated 2.0 mW, so those figures are estimates.
- Crosstalk, dynamic IR drop and current density were not analysed at either level.
- About one crossing in five runs round the inner partition through the strips on M2 and M3 rather than over it on M6 (run r11). It meets timing and the slew limit, but it uses the strips that the die might want.
- The descrambler takes the one or two words skipped after a flit-mode lock EIEOS as words of a training set, as they are in PCIe training, so a SKP ordered set directly after the lock EIEOS would leave the state wrong until the next EIEOS.
- In 64b/66b the descrambler's history follows only the written words, so after a stop of the partition without a flush the first 58 bits of the next written word are descrambled against the bits from before the stop, as the interface states. The spine always flushes after a stop.
- The top's surviving mutants include two from release 1.2, the one-cycle reset stretch and the fourth cycle of the relock's mask on older checks, which no test yet kills.
- The surviving mutants of both levels are listed in the sign-off reports of run r25.
- The kit's ``make lvs`` does not run as installed. Sign-off's own LVS passed at both levels.
