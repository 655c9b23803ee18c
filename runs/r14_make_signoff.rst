===================================
r14: make signoff at commit 09e0f3c
===================================

Run r14 is ``make signoff NUM_CORES=8 JOBS=8 PAIR_SIGNOFF_JOBS=6`` in a fresh clone of commit ``09e0f3c``, with ``build/`` an empty folder, started at 12:24.
It is the first single ``make signoff`` whose ECO stages write their databases before extraction, and it carries three changes made for the partition budget check, which failed at 561 of 1,408 ports in run r13.

Changes
-------

The budget check of run r13 failed on three counts, each with its own cause.

- The PHY inputs reached the partition up to 18.9 ps after their 480 ps budget at SS (``u_pair0/phy_data[12]``). The budget had been derived in run r10, before the top had a buffer under each PHY pin, and that RVT BUFx4 added about 35 ps at SS. The PHY budget is now 520 ps, which leaves the partition 450 ps against a part of its own near 190 ps.
- Most pins saw an edge 1 to 10 ps slower than the budget's driver, a BUFx4_R timed with an ideal input edge. From the Liberty tables, a BUFx4 of any flavour fed with a real edge of 20 to 90 ps gives up to 3.4 ps more slew than that reference at loads up to 3 fF, and the wire adds a little more. A BUFx6f gives less at every such load, so every pin buffer is now a BUFx6f in RVT. It is also about 7 ps faster at FF than the RVT BUFx4 that held the PHY inputs' early side, so the partition now holds its PHY inputs from 20 ps before its mean clock arrival (input minimum −20 ps).
- ``rst_n`` of ``u_pair2`` and ``u_pair3`` had no pin buffer at all. The reset register stands in the north strip east of the spine, and the pin-buffer pass of ``flow/tcl/top_cts.tcl`` buffered a pin only when the far end of its net lay inside the spine. It now buffers every pin whose net has a cell of the top at its far end. In r14 the tree stage buffered 1,412 pins, ``rst_n`` of all four partitions among them.

A trial of the top with the placed partition's views, through global route, showed the reset pins of ``u_pair2`` and ``u_pair3`` driven by their own BUFx6f and PHY pin slews of 9.6 ps at SS under placement parasitics, before the run was started.

Partition
---------

.. list-table:: Stage times at 8 threads (s)
   :header-rows: 1

   * - level
     - synthesis
     - floorplan to placement
     - tree and repair
     - global route
     - detailed route
     - ECO
     - final and GDS
   * - ``pcs_lane_pair``
     - 161
     - 363
     - 195
     - 315
     - 2,455
     - 2,337
     - 122
   * - ``threadfin_pcs``
     - 99
     - 469
     - 512
     - 393
     - 2,932
     - 2,900
     - 108

The partition's detailed route and ECO took about twice as long as in run r12, because a trial run and the CI run shared the machine for the first hour.
The partition's repair after the tree inserted 2,194 hold buffers. How many of them serve the PHY inputs' new minimum was not counted.
Its ECO stage found 28 slew, capacitance and fanout misses in the extracted layout, all on one net in lane 1's gearbox as in run r12, gave that net a BUFx16f and routed the partition again::

  eco before func SS: worst setup slack 101.5 ps, worst hold slack 27.2 ps
  eco before: 28 slew, capacitance and fanout violations
  eco: added BUFx16f_ASAP7_75t_R g_lane\[1\].u_lane/u_front/u_gearbox/wire4214
  eco after func SS: worst setup slack 100.4 ps, worst hold slack 27.6 ps
  eco after: 0 slew, capacitance and fanout violations

The partition's sign-off ran beside the top's flow and passed, the record check among its checks::

  SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The tree stage buffered 1,412 partition pins, took out 345 buffers that placement had left on those nets and moved 13 station inverters back into the spine::

  cts: 1412 partition pins buffered, 345 earlier buffers removed, 13 inverters moved into the spine
  cts: 712 nets into partition pins kept from repair

After repair the top held +76.7 ps of setup at SS and +15.0 ps of hold at FF under placement parasitics, and +84.7 and +14.1 ps after global route.
Its ECO stage found no miss on the extracted layout and centred the edges again.
It took one delay buffer out of the branch of ``u_pair3``, which stood 16.8 ps late at SS and 24.9 ps at FF, and chose the flavours of every branch's buffers.
A buffer that comes out is a change of wires, so every signal wire was taken off and the top routed again, which took most of the stage's 2,900 s::

  eco: u_pair3 centred at +16.8 ps (SS) and +24.9 ps (FF) on 2 delay buffers of 20.6 and 11.0 ps; -1 buffers
  eco: u_pair3 centred at -9.4 ps (SS) and +11.8 ps (FF) after the ECO, pairs from -34.4 to +15.6 ps (SS) and -4.5 to +28.2 ps (FF)

The stage's own estimate put one pair of ``u_pair3`` at −34.4 ps at SS, where flat timing, with both levels' extracted layouts, gives −25.8 ps at worst.
The top's sign-off then failed the record check alone.
The 1,412 BUFx6f pin buffers (0.146 um² against 0.102 um² for a BUFx4) grew the top's cell area by 2.4%, and its setup slack fell by 25.4 ps, both beyond what the record allows::

  fail cell_area_um2: 2538.1, recorded as 2479.6 (within 49.6)
  fail setup_slack_ns: 0.14593, recorded as 0.1713 (within 0.02)
  SIGNOFF FAIL threadfin_pcs (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record was renewed from the same layout with ``signoff run --record --only parasitics,slack,size,placement``, which wrote the top's cell area and its setup and hold slack into runs/signoff.csv and changed nothing else.
``signoff run --release`` then judged both levels on r14's databases::

  SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project scripts
---------------

``make signoff`` took 17,488 s in all and exited with an error, for the top's record check and the budget check.
Its detailed routes and ECO stages took about twice as long as in run r12, since a trial of the top and the CI run shared the machine for the first hour, and each ECO stage routed its level again.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan checks, partition and top
     - pass
   * - power sources against the grid
     - pass
   * - scan shift (``scripts/scan_shift.sh``)
     - pass, 4 partition chains with 2,521 flops and 20 top chains with 12,657
   * - four-state reset (``scripts/reset_xprop.sh``)
     - pass, no control output unknown over 64 cycles
   * - flat timing, four sessions
     - pass
   * - boundary skew
     - pass, −25.8 ps at SS and +24.1 ps at FF at worst, both on ``u_pair3``
   * - partition budgets
     - fail, 18 of 1,408 ports at func SS, 13 at func FF, 18 in shift at SS and 143 in shift at FF
   * - IR sum
     - pass, 2.23% (VDD) and 2.03% (VSS) of 2.5%
   * - cell count and threshold mix
     - pass, 127,920 cells as placed, SLVT 26.0% (partition), 26.5% (top's own), 26.1% (all levels)
   * - pin file
     - pass, 0 of 1,416 landings off the top's tracks
   * - layout picture
     - drawn (runs/layout.png)

The budget check's misses are of two kinds (runs/r14_flat_timing.txt).

- 18 pins at SS are 0.2 to 3.6 ps over the slew of the budget's ideal-input BUFx4_R, ``u_pair0/reg_wdata[2]`` the worst at 18.1 against 14.5 ps. All of them are spine-side inputs of a partition (``reg_addr``, ``reg_wdata``, ``ctl_*``, ``scan_in``) at the end of a crossing whose edge reaches the pin buffer slower than about 100 ps. From the Liberty tables, a BUFx6f stays under the reference only for input edges up to about 100 ps (0.8 ps of margin at 100 ps, −1.5 ps at 150 ps), and no size does much better, because the crossings are repaired only to the 320 ps limit.
- In shift at FF the 130 PHY inputs of ``u_pair3`` change up to 1.9 ps before their minimum of 0 (``phy_data[53]``). The PHY minimum of −20 ps applies in func only, and the shift budget of every port keeps a minimum of 0. The ECO stage's centring clocked ``u_pair3`` about 8 ps later at FF than the other copies (230.4 against 219.7 to 222.2 ps), which used up the small margin left in shift.

Neither miss is a timing failure, since flat timing passes in all four sessions with +9.4 ps of hold at FF, but each puts a partition pin outside what the partition was signed off against.
The fix for the first is a second buffer ahead of each pin buffer whose input edge is slower than 80 ps, and for the second a PHY entry with the minimum of −20 ps in shift too, which the partition's own sign-off then holds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup at SS, partition and top (sign-off)
     - +103.9 ps, +171.3 ps
     - +100.4 ps, +145.9 ps
   * - hold at FF, partition and top (sign-off)
     - +5.6 ps, +9.7 ps
     - +6.4 ps, +7.8 ps
   * - flat setup and hold, func SS
     - +106.8 ps, +29.7 ps
     - +103.3 ps, +30.1 ps
   * - flat setup and hold, func FF
     - +295.2 ps, +9.7 ps
     - +288.4 ps, +9.4 ps
   * - flat setup and hold, shift SS and FF
     - +6,645 ps, +9.7 ps
     - +6,651.6 ps, +9.4 ps
   * - worst boundary skew, SS and FF
     - −20.6 ps, +22.5 ps
     - −25.8 ps, +24.1 ps
   * - partition ports outside their budget, func SS and FF
     - 561 and 617 of 1,408
     - 18 and 13 of 1,408
   * - latest PHY arrival at SS, against the budget
     - 18.9 ps over 480 ps
     - 36.2 ps inside 520 ps (``u_pair0/phy_data[10]``)
   * - earliest PHY change at FF, from the partition's mean
     - +7.6 ps, against a minimum of 0
     - −1.2 ps (``u_pair3/phy_data[125]``), 18.0 ps inside a minimum of −20 ps
   * - worst pin slew over the budget's driver at SS
     - 133.7 ps (``u_pair3/rst_n``)
     - 3.6 ps (``u_pair0/reg_wdata[2]``)
   * - static IR drop, both levels added, VDD and VSS
     - 2.23%, 2.02%
     - 2.23%, 2.03%
   * - top's cell area
     - 2,480 um²
     - 2,538 um²
   * - cells as placed, all levels
     - 127,909
     - 127,920
   * - mutants, partition and top (all, control)
     - 96.7% and 95%, 100% and 95%
     - 96.7% and 95%, 100% and 95%
