===================================
r19: make signoff at commit 3535c2a
===================================

Run r19 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5`` in a fresh clone with ``build/`` an empty folder.
It took 14,196 s (3 h 57 min).
The clone was made at commit ``5ceb224`` and moved to ``3535c2a`` while the partition's ECO stage ran, before the partition's sign-off.
The two commits differ in ``doc/plan.rst`` and in ``signoff/pending``, which run r18 had emptied, and no stage of the flow reads either file.
In its first hour it shared the machine with run r18's ECO stage, sign-off and flat timing and with a CI run, and in its last 90 minutes with the release runs of ``signoff run --release``.
A ``make signoff`` of ``df52048`` had been started first and was stopped after 14 minutes, at the partition's global route, because it could only repeat run r17.

Result
------

::

  SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass sign-off, and every project script passes on the final layouts.
The record check passed at both levels, so every main figure lies within 2% of runs/signoff.csv.

``make signoff`` itself still exited with status 1.
Its last step compared each level's whole verdict line with the bare words ``SIGNOFF PASS``, so no run could have passed it, and the failing top had hidden this in every earlier run.
The step is now ``scripts/verdict.sh``, which requires ``SIGNOFF PASS`` followed by the level's name.
On r19's sign-off logs it exits 0, and ``make signoff`` first runs it on ``tests/cases/verdict``, whose top log is r17's failing verdict, where it exits 1.

Partition
---------

The partition's routed, final and view files are the same as in run r17, byte for byte for ``6_final.def`` (dates aside) and the Liberty views.
The ECO stage again gave the gearbox net of lane 1 a BUFx16f and routed the partition again (1,917 s).

Top
---

The top's routed database ``5_2_route.odb`` is byte for byte r17's, and the ECO stage made the same choices as in run r18::

  eco: u_cfg_decoder/cfg_rsp_data[23]$_DFFE_PP_/CLK at 60.4 ps at TT
  eco: 92 pin buffers with less than 2 ps of slew margin at their partition pin
  eco: 94 cells added, 0 resized, 6 of another threshold voltage, 0 removed
  eco after: worst register clock pin slew 35.2 ps at TT
  eco: u_pair0 centred at -1.5 ps (SS) and +5.5 ps (FF) after the ECO, pairs from -22.4 to +19.4 ps (SS) and -9.8 to +20.8 ps (FF)

Sign-off's worst clock pin at TT is 35.2 ps (``clock_slew_ps``), against 62.6 ps in run r17.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan checks, partition and top
     - pass (10 and 6 targets)
   * - power sources against the grid
     - pass
   * - scan shift (``scripts/scan_shift.sh``)
     - pass, 4 partition chains with 2,521 flops and 20 top chains with 12,657
   * - four-state reset (``scripts/reset_xprop.sh``)
     - pass, no control output unknown over 64 cycles
   * - flat timing, four sessions
     - pass
   * - boundary skew
     - pass, −23.2 ps at SS and +20.7 ps at FF at worst, both on ``u_pair0``
   * - partition budgets
     - pass, 0 of 1,408 ports outside in every mode and corner; worst slew margin +1.2 ps at FF (``u_pair3/reg_wdata[10]``)
   * - IR sum
     - pass, 2.23% (VDD) and 2.03% (VSS) of 2.5%
   * - cell count, pin file, layout picture
     - pass

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r17
     - r19
   * - verdicts, partition and top
     - PASS, FAIL (clocks)
     - PASS, PASS
   * - worst clock slew at TT, top
     - 62.6 ps
     - 35.2 ps
   * - partition ports outside the budget, SS and FF
     - 0 and 1
     - 0 and 0
   * - top setup at SS, hold at SS and FF (sign-off)
     - +150.0, +33.6, +11.4 ps
     - +149.3, +33.1, +10.5 ps
   * - flat setup and hold, func SS; setup and hold, func FF
     - +103.3, +30.1; +291.4, +11.4 ps
     - +103.3, +30.1; +291.1, +11.2 ps
   * - flat setup SS and hold FF, shift
     - +6,644.5, +11.4 ps
     - +6,640.1, +11.2 ps
   * - worst boundary skew, SS and FF
     - −23.5 ps, +20.6 ps
     - −23.2 ps, +20.7 ps
   * - top cells in the final layout
     - 22,903
     - 22,967
   * - top power on ``workload`` (estimate)
     - 134.2 mW
     - 134.2 mW

Not checked
-----------

``make views`` was not part of the run.
Crosstalk, dynamic IR drop and current density were not analysed, as before.
