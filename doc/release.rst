===============================
Threadfin-PCS 1.0 release notes
===============================

Release 1.0 of Threadfin-PCS is the block at the commit that adds these notes, built by run r14.
Run r14 is ``make signoff`` from a clean checkout of commit ``09e0f3c``, which rebuilt both levels from the RTL to GDS with their ECO stages, ran ``signoff run`` on the partition and then on the top, and then the project's own checks.
The commits after ``09e0f3c`` change the hand-off script, the documents and the run records, none of which ``make signoff`` builds from.

Sign-off
========

The partition ``pcs_lane_pair`` gives SIGNOFF PASS in run r14 with 29 checks passed.
The top ``threadfin_pcs`` passed 29 checks there and failed the record check alone, because its cell area and setup slack had moved with the run's new pin buffers by more than the record allows.
The record was renewed from the same layout, and ``signoff run --release`` on r14's databases gives:

  SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block is **not signed off**.
The project's partition budget check fails (see Pending), and the single ``make signoff`` that gives SIGNOFF PASS at both levels with every project script passing is still owed.

.. list-table:: Sign-off figures of run r14
   :header-rows: 1

   * - figure
     - ``pcs_lane_pair``
     - ``threadfin_pcs``
   * - setup at SS
     - +100.4 ps
     - +145.9 ps
   * - hold at SS and FF
     - +27.6 ps, +6.4 ps
     - +33.0 ps, +7.8 ps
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

.. list-table:: Flat timing of run r14 (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``func``
     - +103.3
     - +30.1
     - +288.4
     - +9.4
   * - ``shift``
     - +6,651.6
     - +30.1
     - +6,768.0
     - +9.4

Every partition edge keeps the registers on its two sides within 25.8 ps at SS and 24.1 ps at FF (``u_pair3``), against 30 ps.
The two levels' static IR drops add up to 2.23% (VDD) and 2.03% (VSS) against 2.5%.

Pending
=======

``signoff/pending`` holds one row, ``flat_budget``, for the partition budget check of the flat script.

- 18 spine-side partition inputs at SS (13 at FF) see up to 3.6 ps more slew than the budget's ideal-input BUFx4_R gives (``u_pair0/reg_wdata[2]``, 18.1 against 14.5 ps). Each lies at the end of a crossing whose edge reaches the top's pin buffer slower than about 100 ps, and no size of pin buffer stays under the reference with such an input edge.
- In shift at FF the 130 PHY inputs of ``u_pair3`` change up to 1.9 ps before their minimum of 0 (``phy_data[53]``), because the PHY minimum of −20 ps is set for func only.

Flat timing passes with these ports as they are.
The fixes are known and not yet run through ``make signoff``: a second buffer ahead of each pin buffer whose input edge is slower than 80 ps, in the top's ECO stage, and the PHY minimum of −20 ps in shift as well.

Hand-off views
==============

``make views`` builds the views of both levels from the final databases into ``build/views``, and *Threadfin-PCS hand-off* lists each view with the command that makes it.
The views of this release were built by ``make views`` from r14's final databases, and their sizes are in runs/r14_views.txt.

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
- The partition's two surviving mutants (a scrambler reset constant and the gearbox's SKP correction) and the top's one surviving control mutant are listed in the sign-off reports of run r14.
- The kit's ``make lvs`` does not run as installed. Sign-off's own LVS passed at both levels.
