===============================
Threadfin-PCS 1.1 release notes
===============================

Release 1.1 of Threadfin-PCS is the block at the commit that adds these notes, built by run r19.
Run r19 is ``make signoff`` from a clean checkout, cloned at commit ``5ceb224`` and moved to ``3535c2a`` before either commit's differences were read.
It rebuilt both levels from the RTL to GDS with their ECO stages, ran ``signoff run`` on the partition and then on the top, and then the project's own checks.
The commits after ``3535c2a`` change the documents, the run records and the final verdict step of ``make signoff``, none of which the flow builds from.
Release 1.0 was built by run r14.

Sign-off
========

Both levels give SIGNOFF PASS in run r19, with 29 checks passed at the partition and 30 at the top, and every project script passes on the final layouts.
``signoff run --release`` on r19's databases gives:

  SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block is **signed off** by run r19.

.. list-table:: Sign-off figures of run r19
   :header-rows: 1

   * - figure
     - ``pcs_lane_pair``
     - ``threadfin_pcs``
   * - setup at SS
     - +100.4 ps
     - +149.3 ps
   * - hold at SS and FF
     - +27.6 ps, +6.4 ps
     - +33.1 ps, +10.5 ps
   * - worst clock pin slew at TT
     - 22.0 ps
     - 35.2 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.78%, 0.74%
     - 1.45%, 1.29%
   * - power on the ``workload`` run at TT (estimate)
     - 30.1 mW
     - 134.2 mW, the four partitions included
   * - mutants, all and control
     - 96.7%, 95%
     - 100%, 95%
   * - coverage, lines and branches
     - 100%, 99.6%
     - 99.9%, 99.0%
   * - cells as placed (project count)
     - 27,013
     - 19,868 of its own, 127,920 with the partitions
   * - SLVT share as placed
     - 26.0%
     - 26.5% of its own, 26.1% of all levels

Flat timing
===========

``scripts/flat_timing.sh`` times both levels together, with each level's sign-off parasitics, in one session for each mode and corner.

.. list-table:: Flat timing of run r19 (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``func``
     - +103.3
     - +30.1
     - +291.1
     - +11.2
   * - ``shift``
     - +6,640.1
     - +30.1
     - +6,774.2
     - +11.2

Every partition edge keeps the registers on its two sides within 23.2 ps at SS and 20.7 ps at FF (``u_pair0``), against 30 ps.
Every partition port lies within its budget at SS and FF in both modes.
The two levels' static IR drops add up to 2.23% (VDD) and 2.03% (VSS) against 2.5%.

Changes since 1.0
=================

- The top's ECO stage centres each partition edge on the same measure as flat timing (run r16), which took the worst boundary skew from 25.8 ps to 23.2 ps.
- The ECO stage puts a second buffer ahead of every pin buffer whose partition pin keeps less than 2 ps of slew margin against the budget, which cleared the 18 budget misses at SS of release 1.0.
- The PHY inputs have the func minimum of −20 ps in shift too, which cleared the 130 shift misses at FF.
- The ECO stage times the clock pins at TT and buffers a register over 55 ps, which took the top's worst clock pin from 62.6 ps (run r17) to 35.2 ps.
- ``make signoff`` judges its final verdict with ``scripts/verdict.sh``. Its earlier step failed every passing run, and r19 exited with status 1 for that reason alone. With the new step, ``make signoff`` on r19's databases ended with status 0 (run r20).

Hand-off views
==============

``make views`` builds the views of both levels from the final databases into ``build/views``, and *Threadfin-PCS hand-off* lists each view with the command that makes it.
The views of this release were built by ``make views`` from r19's final databases, and their sizes are in runs/r19_views.txt.

- ``pcs_lane_pair``: GDS, LEF abstract (open on M6 in the crossing band), Liberty at SS, TT and FF, netlist, SPEF, SDC for ``func`` and ``shift``, the pin file and the budget file.
- ``threadfin_pcs``: GDS with the partition merged, LEF abstract with the M9 straps as supply pins, Liberty at SS, TT and FF, netlist, SPEF, SDC for ``func`` and ``shift``, and its pin file.
- Flat timing summaries at SS and FF in both modes.

The kit has one set of extraction rules, so each level has one SPEF for every corner.

Known limits
============

- Every power and IR figure, and the timing of the paths into and out of the SRAMs, rests on the SRAM's typical-only timing view and its estimated 2.0 mW, so those figures are estimates.
- Crosstalk, dynamic IR drop and current density were not analysed at either level.
- About one crossing in five runs round the inner partition through the strips on M2 and M3 rather than over it on M6 (run r11). It meets timing and the slew limit, but it uses the strips that the die might want.
- A pending lock that moves the block boundary during a short stop leaves the words in mid-block with the old boundary's header. The specification leaves that case open and no test reaches it.
- The partition's two surviving mutants (a scrambler reset constant and the gearbox's SKP correction) and the top's one surviving control mutant are listed in the sign-off reports of run r19.
- The kit's ``make lvs`` does not run as installed. Sign-off's own LVS passed at both levels.
