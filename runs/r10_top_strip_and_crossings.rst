=============================================
r10: top strip straps, wider mesh, crossings
=============================================

Run r09 left the top with three misses: the static IR drop (1.54% on VDD and 1.58% on VSS against the top's 1.5% share) and slew of up to 505 ps on five pins of nets that cross a partition.
Three changes of the top followed, each from the place that the reports named.

- The south strip under the partitions had lost its M5 straps to the PHY pins' tracks, and its rails fed 520 input buffers and about 130 hold buffers over M1 and M2 from up to 35 um away (11.1 mV on VSS at the south-west corner). The strip now takes M5 straps at the x positions of the partition's own straps, mirrored with it, which the partition's PHY pins keep clear of, each joined to the strip's rails and to the die's M6 strap by via stacks copied from the core grid.
- The worst VDD point (10.8 mV) was where ``u_pair3`` draws about 40 mA from the die's mesh. The M8 and M9 straps went from 1.6 um to 2.0 um, the widest the layers allow, on the same 8 um pitch.
- The two 505 ps pins were the first buffers on read-data bits of ``u_pair3``, placed near the crossbar up to 145 um from the partition's pin, whose driver is sized for the 10 fF load of the partition's budget. Every output of an outer partition now gets a buffer in the channel beside its pin after the clock tree is built (350 buffers).

A first layout with these changes passed ir (1.40% on VDD, 1.24% on VSS) and electrical, and failed drc::

  FAIL  drc    rule/M5.AUX.3: 4 of 'M5 may not bend' at (308.26, 0.25) in threadfin_pcs ...
               rule/V2.S.1: 42 of 'Min. spacing between V2 instances on parallel M3 tracks ...' at (308.27, 2.97) ...
               rule/V3.S.1: 42, rule/V4.S.1-2-3: 14, rule/V5.S.1-2-3: 2, all at x 308.3 and 313.7

Where a strap of the die's own pitch had stayed in the strip, because no PHY pin lay within 0.072 um of it, the new strap at the partition's position overlapped it, and so did their via stacks.
Every die strap in the strip under a partition is now taken out before the new ones go in, and a check of the grid found no two M5 strip straps closer than 0.072 um.

The top was then rebuilt from its grid by ``make top-gds`` and judged by sign-off with the partition's run of r09 beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - static IR drop, VDD and VSS (top's share 1.5%)
     - 1.54%, 1.58%
     - 1.40%, 1.24%
   * - both levels, by ``scripts/ir_sum.sh`` (limit 2.5%)
     - 2.32%, 2.40%
     - 2.18%, 2.06%
   * - pins over the 320 ps slew limit
     - 5, 505 ps at worst
     - 1, 322.5 ps
   * - setup slack at SS, hold at FF (sign-off)
     - +165.5 ps, +6.9 ps
     - +165.0 ps, +6.6 ps
   * - flat setup at SS, hold at FF, both modes
     - +136.8 ps, +6.9 ps
     - +136.7 ps, +6.6 ps
   * - worst boundary skew, SS and FF
     - 23.3 ps, 16.7 ps
     - 27.6 ps (``u_pair2``), 20.8 ps
   * - router and DRC violations
     - 0, 0
     - 0, 0

::

  FAIL  electrical   slew/func/SS: 1 pins over; worst u_station3/_261_/Y 0.3225 ns (at most 0.32)
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  levels       pcs_lane_pair: build/signoff/pcs_lane_pair/report.json says OPEN
  SIGNOFF FAIL threadfin_pcs (not signed off): 27 passed; failed: electrical; open: levels

The pending rows of the top's IR drop were removed before the run, and its electrical row named the five pins of r09, so the run read electrical as failed.
The one pin left drives bit 1 of the register-bus data of ``u_pair3`` from its station across ``u_pair2``: the outer partitions' inputs are not yet buffered in the channels as their outputs are.
It stands in ``signoff/pending``.
The skew of ``u_pair2`` at SS rose from 19.7 ps to 27.6 ps, with 2.4 ps left to the limit, because its clock pin now comes 198.6 ps after the root against 190.8 ps before.

On the final layouts of this run, ``scripts/scan_shift.sh`` found 2,515 partition and 12,625 top scan flops on their chains with the expected inversion, and ``scripts/reset_xprop.sh`` found no control output unknown after reset.
