======================================================
r25: make signoff again on r24's databases, signed off
======================================================

Run r25 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` in run r24's checkout and build folder, moved to commit ``edb86d5``.
Between ``35fd2f6`` and ``edb86d5`` only testbenches, documents and run records changed, so no flow stage was built again, and the run took about 45 minutes.
The partition bench now follows the interface's descrambling rules and holds ``scramble_stop``, and the top bench holds ``retrain_scramble``.

Result
------

::

  pcs_lane_pair: SIGNOFF PASS pcs_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  threadfin_pcs: SIGNOFF PASS threadfin_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project script passed, with the same figures as in run r24::

  FLAT PASS func SS: setup WNS 65.1 ps, TNS 0.0 ps, hold WNS 29.3 ps
  FLAT PASS func FF: setup WNS 212.2 ps, TNS 0.0 ps, hold WNS 10.7 ps
  IR PASS VDD: partition 0.74% + top 1.47% = 2.21% (limit 2.5%)
  IR PASS VSS: partition 0.79% + top 1.30% = 2.09% (limit 2.5%)
  XPROP PASS: 64 cycles, no control output unknown after reset

The record check was not compared, since ``--record`` wrote the new figures to ``runs/signoff.csv``.

The new tests
-------------

Both tests were run on release 1.2's RTL (commit ``28f4d12``) in a scratch copy, and both fail there:

.. list-table::
   :header-rows: 1

   * - test
     - release 1.2
     - release 1.3
   * - top ``retrain_scramble``, run alone
     - 1,406 of 2,084 training-set words and 29,040 of 38,400 data words wrong
     - 0 and 0
   * - partition ``scramble_stop``, pending locks
     - 1,515 of 1,875 words wrong
     - 0
   * - partition ``scramble_stop``, stops of a locked lane
     - 1,582 of 1,594 words wrong
     - 0
   * - partition ``scramble_stop``, own-boundary pattern after a pending lock
     - 744 of 1,734 words wrong, the all-ones word read as ``f83cb0fb3e8a95af``
     - 0
   * - partition ``scramble_stop``, a locked lane's pattern meeting a stop at V
     - 297 of 687 words wrong
     - 0

The partition's figures on release 1.2 were taken with ``scramble_stop`` run alone and without an error limit, so the random content differs a little from the passing runs.

Figures
-------

Throughput 512 bits a cycle, latency 13 cycles, relock 202 cycles at worst (PCIe, mode 1 to 0), and Ethernet 13 cycles at worst after the second marker.
Mutants: top 93.3% of all and 90% of control, partition 93.3% and 100%.
Coverage: top 99.9% of lines and 99.1% of branches, partition 100% and 100%.
The partition's two survivors are the SKP tracker's E1h constant with bit 7 inverted and ``match_mode == path_mode`` stuck at 1 in ``take_lock``, both on lane 1.

Not checked here: the partition bench does not run a locked lane's short stop at V before SDS, and runs no such corner in the Ethernet modes.
