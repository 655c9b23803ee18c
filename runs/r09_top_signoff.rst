===============================================
r09: top clock tree, stations and flat timing
===============================================

The top was rebuilt against the partition of run r08 and judged by sign-off, and both levels were then timed flat by ``scripts/flat_timing.sh``.
Three faults of the top's layout came to light on the way, and one of its sign-off set-up.

West clock branch around the inner partition
--------------------------------------------

The first rebuild reported hold slack of −90.7 ps at FF after global route, against +15.0 ps when repair finished a few lines before::

  u_pair0/phy_data[97] (pcs_lane_pair)  308.94  218.24  -90.70 (VIOLATED)
       1    9.29   20.79  147.76  227.98 ^ clkbuf_u_pair0/Y (BUFx12_ASAP7_75t_L)

The global route guides of ``clknet_branch_west`` showed the cause.
Global route's incremental pass after repair had rerouted the branch to the outer west partition on M2 and M3 through the south strip, around the inner partition, where the first pass had crossed it in the M6 band as the east branch still did.
The branch's delay rose from 34 ps to 148 ps at FF.
The tree's buffers and gates are now fixed in place once the tree is built, so that later legalizing leaves their nets alone, and the next global route reported +14.4 ps of hold at FF.

Stations in the channels
------------------------

A clock estimate on the global-routed top gave the registers of the outer stations arrivals from 355 ps to 435 ps at SS, against 342 ps for their partition's registers.
36 of the 209 registers of ``u_station0`` and 17 of ``u_station3`` had been placed in the channels, and their leaf clock crossed the inner partition.
The channels now carry soft placement blockages, so that global placement keeps logic out and repair can still put buffers there.
A fence for the stations along the spine's edges was tried first, and global placement diverged on it (GPL-0305).

The tree now balances each partition against its own station instead of all partitions against the spine's mean.
Flat timing of that layout (run r09a) then gave these skews at the partition edges, the partition side later when positive:

.. list-table::
   :header-rows: 1

   * - partition
     - SS, lowest and highest over the edge's ports
     - FF
   * - ``u_pair0``
     - −3.2 ps, +38.2 ps (miss)
     - −1.1 ps, +24.9 ps
   * - ``u_pair1``
     - +2.0 ps, +20.7 ps
     - +1.8 ps, +15.7 ps
   * - ``u_pair2``
     - +2.4 ps, +23.5 ps
     - +2.2 ps, +18.9 ps
   * - ``u_pair3``
     - +4.8 ps, +27.6 ps
     - +7.0 ps, +22.8 ps

Every edge came out late on the partition side, by 11 to 19 ps at SS and 7 to 15 ps at FF against the placement estimate that the tree had balanced.
The tree now aims the estimate 14 ps (SS) and 11 ps (FF) early, which centers each edge on zero.

Sign-off of run r09a
--------------------

The top's sign-off of run r09a passed 26 checks, among them gatesim, rtl, grid, drc, electrical and slack, which had failed in run r08.
Setup slack was +182.2 ps at SS and hold +9.9 ps at FF::

  FAIL  structure    constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": cfg_rsp_data[27]
  FAIL  ir           drop/VDD: 1.8469 % (at most 1.5), 12.9 mV at hold3334 (400.059, 0.27)
                     drop/VSS: 3.3733 % (at most 1.5), 23.6 mV at output861 (203.877, 118.26)
  FAIL  levels       pcs_lane_pair: no run of its own has judged this GDS
  SIGNOFF FAIL threadfin_pcs (not signed off): 26 passed; failed: structure, ir, levels, record

Bit 27 of the response is zero by the packet format, and is now listed under ``[[allow]]``.
The top's run had started a minute after the partition's, which empties its folder first, and its levels check found no partition run of that GDS, so the two now run one after the other.
The IR analysis fed the grid over the M8 pin stubs that pdngen leaves at the die's east and west edges, because the bump model's feed points were never handed to sign-off.
They now stand in ``signoff/threadfin_pcs.power.toml``.
With them, the same layout reads 2.51% on VDD and 2.10% on VSS (run ``--only ir``), and the drop has two places:

- The south strip under the partitions holds 520 PHY input buffers, about 130 hold buffers and the clock's first trunk buffer. Its M5 straps were taken out because they cross the PHY pins' tracks, so its rails are fed along M1 and M2 from the channels and the spine, up to 35 um away (17.5 mV at the south-east corner).
- The middle of the band over the partitions, where the partitions draw their current from the die's M7 straps (10.8 mV at VDD).

Neither is fixed in this run.
The strip could take M5 straps at the x positions of the partition's own straps, which its PHY pins already keep clear of, and the die's M8 and M9 straps could be widened towards their 2.0 um limit.

Partition mutants
-----------------

New sections of the bench runs (256b/257b lock loss with no marker after the lock marker, three more mode changes, the reversed lane map in training) catch partition mutants 28 and 97 and top mutants 22 and 26.
The partition's draw stands at 22 of 30 (bar 26), the top's at 29 of 30.
No test at the block's ports was found for the other partition survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port-level test tells it apart
   * - 2
     - SKP_END compare held constant for one candidate (``end_at[9]``)
     - the candidate is only used when a word starts 89 bits or more into a block, where the SKP block has already ended in the word before; a monitor saw it unused in p130, training and lockloss over three seeds
   * - 4
     - descrambler state reset value
     - the first word written after a reset or flush loads the state
   * - 5
     - ``reg_rvalid`` also pulses on writes
     - the decoder listens only while it waits for a read, at least 3 cycles after a write's pulse
   * - 6, control 110
     - read data reset value, ``read_issued`` stuck at 1
     - they change ``rd_data`` only between a reset or flush and the next read, and the spine passes a lane's data on only for a read
   * - 14
     - ``!flush`` taken out of ``g2_deliver``
     - flush rises only after 10 or more cycles of stop, when the pipeline is empty
   * - 20, 22
     - sidecar reset contents or address
     - every sidecar slot is written before it is read
   * - control 91
     - SKP load keeps a ``load_last`` one cycle old
     - it changes only which words inside an SKP block are taken, and those are dropped
   * - 12
     - ``load_last[2]`` stuck at 0
     - for some lock offsets in flit mode the lane starts writing one block later, still within the three blocks after the lock pattern that the specification allows

The new sections also showed that the ``half_rate`` assertion in the lane front fired when a new stream starts before its mode change reaches a 128b/130b lane, which is the review's first-marker case (R1) run from 128b/130b.
The flush discards those words, and the bench passes with assertions off.
The assertion now reports a word without its idle cycle only when no mode change or stop reaches the lane within the 8 cycles after it, and the bench's ``modes`` run covers 128b/130b to 256b/257b with the marker in the cycle after the packet.

Final layout of this run
------------------------

With the station balancing aimed early, the top was rebuilt from its clock tree by ``make top-gds`` (flow and RTL of this commit), and both levels were judged in turn, the partition first.
The partition's run gave SIGNOFF OPEN, with only its mutant draw open, and recorded its figures in ``runs/signoff.csv``.
The top's run passed 26 checks and recorded its figures::

  FAIL  electrical   slew/func/SS: 5 pins over; worst place2344/A 0.5049 ns (at most 0.32), place2252/A 0.5002 ns (at most 0.32)
  FAIL  ir           drop/VDD: 1.5387 % (at most 1.5), 10.8 mV at u_pair3 (368.064, 58.148)
                     drop/VSS: 1.5807 % (at most 1.5), 11.1 mV at input64 (1.269, 0.54)
  OPEN  levels       build/signoff/pcs_lane_pair/report.json says OPEN
  SIGNOFF FAIL threadfin_pcs (not signed off): 26 passed; failed: ir, electrical; open: levels

The two slew misses of 500 ps are read-data bits of ``u_pair3``, whose first buffer was placed near the crossbar, up to 145 um from the partition's pin and its driver, which is sized for the 10 fF load of the partition's budget.
The IR misses lie where ``u_pair3`` draws its current from the die's M7 straps and in the south strip.
With the partition's own drop the rails reach 2.32% (VDD) and 2.40% (VSS) of the 2.5% limit, by ``scripts/ir_sum.sh``.
All three stand in ``signoff/pending``.

The project's own scripts on the final layouts of both levels:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/flat_timing.sh``, func
     - setup +136.8 ps (SS) and +291.6 ps (FF), hold +28.1 ps (SS) and +6.9 ps (FF), TNS 0
   * - ``scripts/flat_timing.sh``, shift
     - setup +6641.9 ps (SS) and +6782.2 ps (FF), hold +28.1 ps (SS) and +6.9 ps (FF)
   * - boundary skew, SS (limit 30 ps)
     - ``u_pair0`` −23.3 ps, ``u_pair1`` +18.1 ps, ``u_pair2`` +19.7 ps, ``u_pair3`` −17.3 ps
   * - boundary skew, FF
     - +16.7 ps, +14.2 ps, +16.4 ps, +9.9 ps
   * - insertion delay at SS
     - spine registers 361.0 ps, partition registers 358.3 to 370.7 ps, of which 178.5 to 191.3 ps up to the partitions' clock pins
   * - ``scripts/ir_sum.sh``
     - VDD 0.79% + 1.54% = 2.32%, VSS 0.82% + 1.58% = 2.40% (limit 2.5%)
   * - ``scripts/scan_shift.sh`` on the final databases
     - 2,515 partition and 12,625 top scan flops on their chains, inversion as expected
   * - ``scripts/reset_xprop.sh`` on the final netlists
     - no control output unknown after reset, 64 cycles
   * - floorplan check
     - 10 of 10 targets, 584 of 1,721 M6 tracks free for the top, SLVT 25.6%

The four sessions of flat timing took about 3 minutes each.
All levels hold 111,673 cells as placed, against the plan's 111,000.
