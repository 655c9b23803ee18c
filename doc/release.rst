===============================
Threadfin-PCS 1.4 release notes
===============================

Release 1.4 of Threadfin-PCS is the block at the commit that adds these notes, built by run r26 and signed off by runs r26 and r27.
Run r26 is ``make signoff`` from a clean checkout at commit ``bdc323b``, which rebuilt both levels from the RTL to GDS with their ECO stages, and whose RTL and testbenches are those of this release.
Release 1.3 was built by run r24, release 1.2 by run r22, release 1.1 by run r19 and release 1.0 by run r14.

Sign-off
========

Both levels give SIGNOFF PASS in run r26, with 28 checks passed at the partition and 29 at the top, and every project script passes on the final layouts.
Run r26 wrote its figures with ``--record``, because the new layouts moved them, so the record check was not compared.
Run r27 is ``make signoff`` again on r26's databases at commit ``550e6ea``, whose changes are documents and run records. It built no stage again, and both levels give SIGNOFF PASS with the record check compared (29 checks at the partition and 30 at the top), with every project script passing and the same figures.

The block is **signed off** by runs r26 and r27.

.. list-table:: Sign-off figures of run r26
   :header-rows: 1

   * - figure
     - ``pcs_lane_pair``
     - ``threadfin_pcs``
   * - setup at SS
     - +78.5 ps
     - +57.3 ps
   * - hold at SS and FF
     - +23.6 ps, +4.4 ps
     - +26.1 ps, +9.1 ps
   * - worst clock pin slew at TT
     - 17.3 ps
     - 31.8 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.89%, 0.96%
     - 1.48%, 1.31%
   * - power on the ``workload`` run at TT (estimate)
     - 30.8 mW
     - 136.7 mW, the four partitions included
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 90%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.9%, 99.1%
   * - cells as placed (project count)
     - 29,194
     - 19,920 of its own, 136,696 with the partitions
   * - SLVT share as placed
     - 24.1%
     - 26.0% of its own, 24.3% of all levels

The relock figure of the top testbench is 202 cycles at worst over every mode transition, counted from the packet for PCIe and from the second alignment marker after it for Ethernet.

Flat timing
===========

``scripts/flat_timing.sh`` times both levels together, with each level's sign-off parasitics, in one session for each mode and corner.

.. list-table:: Flat timing of run r26 (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``func``
     - +57.3
     - +26.2
     - +217.0
     - +11.6
   * - ``shift``
     - +6,607.3
     - +26.2
     - +6,767.0
     - +11.6

Every partition edge keeps the registers on its two sides within 22.5 ps at SS and 26.5 ps at FF (both ``u_pair0``), against 30 ps.
Every partition port lies within its budget at SS and FF in both modes.
The two levels' static IR drops add up to 2.37% (VDD) and 2.27% (VSS) against 2.5%.

Changes since 1.3
=================

- In flit mode a word of a SKP ordered set is never descrambled. Before, when a stop covered the first words of a SKP ordered set after SDS, the set's last word, which the lane then writes as data, was XORed with the keystream, and so was a middle word that holds AAh in symbol 0 only. The descrambler's state was right and stays so.

Hand-off views
==============

``make views`` builds the views of both levels from the final databases into ``build/views``, and *Threadfin-PCS hand-off* lists each view with the command that makes it.
The views of this release were built by ``make views`` from r26's final databases in that run's checkout, and their sizes are in runs/r26_views.txt.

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
- The surviving mutants of both levels are listed in the sign-off reports of run r26.
- Run r26's layouts keep less margin than release 1.3's in places that the repair did not touch: the partition's hold at FF is +4.4 ps on a PHY input, and its IR drop is 0.96% of its 1.0% share at a clock buffer beside the upper SRAM.
- The kit's ``make lvs`` does not run as installed. Sign-off's own LVS passed at both levels.
