==================================================================
r24: make signoff of the descrambler repair from a clean clone
==================================================================

Run r24 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5`` in a fresh clone at commit ``35fd2f6`` with an empty ``build/``.
It took about 1 h 37 min.
The RTL carries both repairs of this release: the gearbox passes every payload word of a lock or pending lock's boundary to the descrambler, written or not, and the count of words skipped after the lock EIEOS travels with the first of them, so a pattern that stays on the lane's boundary no longer changes it.
The testbenches of ``35fd2f6`` were those of release 1.2, whose partition model still predicted the old descrambling, so the partition's bench checks were expected to fail, and run r25 ran the sign-off again with the final benches.
The run was made without ``--record``, so the record check compared the new figures with release 1.2's file and failed on the figures that the repair moved.

Result
------

::

  pcs_lane_pair: SIGNOFF FAIL pcs_lane_pair (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults
  threadfin_pcs: SIGNOFF FAIL threadfin_pcs (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The partition's bench failed in the runs ``p130``, ``flit``, ``flush``, ``modes`` and ``stop``, each on words written after a stop or a pending lock, and ``coverage``, ``mutants`` and ``gatesim`` failed with it.
The top failed ``levels`` because the partition was not signed off, and ``record`` on its setup slack and wire length.
Its bench passed with release 1.2's top model, which shows that no top test of that release checked words after a pending lock in the PCIe modes.
Every check that judges the layout passed at both levels, and so did every project script: flat timing, boundary skew, the budget check, the IR sum, scan shift, the four-state reset check, the floorplan checks, the cell count and the pin files.

Partition
---------

The new registers (the follow flags and the skipped-word count in G1 and G2, the seed stepped once and twice, the descrambler's own SKP and SDS state) and the descrambler's own SKP and SDS compares add 843 cells to the synthesized netlist (28,309 to 29,152).
Setup at SS rose from +88.5 ps to +129.6 ps, with the worst path now inside the deskew buffer (write pointer into a sidecar flop).
The flow's global route showed +97.8 ps, and detailed routing ended with no violation::

  5_1_grt SS: worst setup slack 97.8 ps, worst hold slack 32.9 ps
  6_final SS: worst setup slack 129.6 ps, worst hold slack 29.4 ps
  6_final FF: worst setup slack 269.0 ps, worst hold slack 12.4 ps

Top
---

The top's RTL did not change, but its flow ran again on the new partition views.
Its ECO stage routed again for 836 s and left no slew, capacitance or fanout violation::

  6_final SS: worst setup slack 68.2 ps, worst hold slack 26.1 ps
  6_final FF: worst setup slack 219.4 ps, worst hold slack 8.8 ps
  eco after: worst register clock pin slew 38.0 ps at TT

Its worst setup path in sign-off runs from ``scan_in[2]`` into ``u_station1/reg_rvalid`` (+65.7 ps), and the path from ``rst_n`` into the merge's valid flops, the worst in run r22, is no longer the worst.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r22
     - r24
   * - partition setup at SS, sign-off
     - +88.5 ps
     - +129.6 ps
   * - partition hold at SS and FF
     - +28.0 ps, +13.0 ps
     - +29.4 ps, +12.4 ps
   * - top setup at SS, sign-off
     - +43.7 ps
     - +65.7 ps
   * - top hold at SS and FF
     - +24.4 ps, +8.2 ps
     - +28.3 ps, +10.3 ps
   * - flat setup and hold, func
     - +50.1 ps (SS), +10.8 ps (FF)
     - +65.1 ps (SS), +10.7 ps (FF)
   * - worst boundary skew
     - 22.6 ps (FF)
     - 21.0 ps (FF, ``u_pair3``)
   * - IR sum, VDD and VSS
     - 2.34%, 2.21%
     - 2.21%, 2.09%
   * - power at TT, partition and top
     - 30.4 mW, 135.3 mW
     - 30.5 mW, 135.6 mW
   * - cells as placed, all levels
     - 132,270
     - 135,491
   * - SLVT share as placed, partition and all levels
     - 26.7%, 26.6%
     - 22.8%, 23.2%
   * - clock pin slew at TT, partition and top
     - 19.1 ps, 50.2 ps
     - 17.1 ps, 38.1 ps

Not checked here: the partition's bench, mutants, coverage and gate-level runs on the final testbench, which run r25 made.
