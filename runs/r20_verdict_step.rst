=====================================================================
r20: make signoff again on r19's layouts, with its verdict step fixed
=====================================================================

Run r19 gave SIGNOFF PASS at both levels and passed every project script, yet ``make signoff`` ended with status 1.
Its last step compared each level's whole verdict line with the bare words ``SIGNOFF PASS``, so no run could have passed it.
Commit ``614d266`` replaced the step with ``scripts/verdict.sh``, and run r20 checked the change end to end.

Run r20 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5`` in r19's checkout and build folder, moved to commit ``6b1a000``.
No file that a flow stage reads changed between ``3535c2a`` and ``6b1a000``, so no stage was built again.
The two sign-off runs and the project's scripts ran again on r19's final databases, and the run took 4,628 s (77 min).
It ran at a lower priority beside a CI run in its first 17 minutes.

::

  pcs_lane_pair: SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  threadfin_pcs: SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with status 0, and the step printed nothing for ``tests/cases/verdict``, which it must reject first.
Every sign-off figure and every flat timing summary came out as in run r19, the four summaries byte for byte.
