===========================================================
r28: make signoff with the top bench's reset_errors test
===========================================================

Run r28 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5`` from a clean checkout at commit ``d846b16``, with an empty build folder.
It rebuilt both levels from the RTL to GDS with their ECO stages and took 1 h 50 min.
The RTL and the flow are those of release 1.4 (run r26).
The commit adds one test to the top bench and one row to the interface's ordering table.

Cause
-----

No test reset the block while a deskew error was on its way to ``DESKEW_ERRORS``.
The spine's error counter takes a lane's error in three registers (the lanes that erred, their count, and the sum), and a reset clears all three.
With the count's reset left out (``error_step`` in ``pcs_deskew_ctrl``), the errors of the cycle before a reset are added to the counter after it, and every earlier test still passed, since none of their resets came within a few cycles of a deskew error.

The new test
------------

``reset_errors`` runs in the top bench's ``reset`` run, after ``reset_short``.
Lane 0 leads, and lanes 1 to 7 trail it by SKEW_WORDS + 1 to SKEW_WORDS + 7 words (65 to 71), so lane 0 drops its mark and then the seven trailing lanes drop theirs in consecutive cycles.
The model now keeps the pin cycle of every deskew error that it predicts.
A reset of 4 cycles starts 3, 4, ... 20 cycles after the first trailing lane's error at the pins, one reset for each link, and ``DESKEW_ERRORS`` must read 0 after it.
A last link without a reset must count all 8 errors, and the trailing lanes' errors must fall in consecutive cycles.

The test was run on the RTL with the count's reset taken out (``rtl/pcs_deskew_ctrl.sv`` line 214 made an empty statement, in a scratch copy) with ``signoff run signoff/threadfin_pcs.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - run
     - count not reset
     - RTL as it is
   * - ``reset,reset_outputs,reset_short`` (the bench before this change)
     - pass
     - pass
   * - ``reset_errors``, resets 3 to 6 cycles in
     - 0 read, pass
     - 0 read, pass
   * - ``reset_errors``, resets 7 to 13 cycles in
     - 1 read after each, 7 bench errors
     - 0 read, pass
   * - ``reset_errors``, resets 14 to 20 cycles in
     - 0 read, pass
     - 0 read, pass

The first miss::

  BENCH ERROR: cycle 11594: register 0/06 DESKEW_ERRORS after a reset 7 cycles into the errors reads 00000001, expected 00000000 (mask 0000ffff)

Result
------

::

  pcs_lane_pair: SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  threadfin_pcs: SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels (15 of 15 figures at the partition and 17 of 17 at the top), and every figure of runs/signoff.csv came out as in r26.
Every project script passed with r26's figures::

  FLAT PASS func SS: setup WNS 57.3 ps, TNS 0.0 ps, hold WNS 26.2 ps
  FLAT PASS func FF: setup WNS 217.0 ps, TNS 0.0 ps, hold WNS 11.6 ps
  BUDGET PASS func SS: 0 of 1408 partition ports outside the budget of pcs_lane_pair.budget.toml
  IR PASS VDD: partition 0.89% + top 1.48% = 2.37% (limit 2.5%)
  IR PASS VSS: partition 0.96% + top 1.31% = 2.27% (limit 2.5%)
  XPROP PASS: 64 cycles, no control output unknown after reset

The top's mutant figures are those of r26 (93.3% of all, 90% of control), with the same four survivors, and its coverage is 99.9% of lines and 99.1% of branches.
The signoff command's draw did not hold the count's missing reset, so the mutant check gives no figure for it.

Not run
-------

``make views picture`` was not run on r28's databases, and ``signoff run --release`` was not run.
The four-state reset check reads no register, so it would not show the missing reset either, although the count would start unknown in it.
