===================================================
r26: make signoff from a clean checkout, signed off
===================================================

Run r26 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` from a clean checkout at commit ``bdc323b``, with an empty build folder.
It rebuilt both levels from the RTL to GDS with their ECO stages and took 1 h 45 min.
The commit holds release 1.3 with one change in the descrambler: the symbol mask clears for every word that the descrambler's own flit-mode SKP tracking marks, so a SKP word that the write path takes for data after a stop is written as received.
The partition bench adds SKP sets cut by a stop to ``scramble_stop``.

Result
------

::

  pcs_lane_pair: SIGNOFF PASS pcs_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  threadfin_pcs: SIGNOFF PASS threadfin_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project script passed::

  FLAT PASS func SS: setup WNS 57.3 ps, TNS 0.0 ps, hold WNS 26.2 ps
  FLAT PASS func FF: setup WNS 217.0 ps, TNS 0.0 ps, hold WNS 11.6 ps
  BUDGET PASS func SS: 0 of 1408 partition ports outside the budget of pcs_lane_pair.budget.toml
  IR PASS VDD: partition 0.89% + top 1.48% = 2.37% (limit 2.5%)
  IR PASS VSS: partition 0.96% + top 1.31% = 2.27% (limit 2.5%)
  XPROP PASS: 64 cycles, no control output unknown after reset

The record check was not compared, since ``--record`` wrote the new figures to ``runs/signoff.csv``.
``make views picture`` then built the hand-off views (runs/r26_views.txt) and the layout picture from r26's databases.

Run r27 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5`` in r26's checkout and build folder, moved to commit ``550e6ea``, which adds this record, r26's figures in runs/signoff.csv and the documents' figures from r26.
No flow stage was built again, and it took 47 min::

  pcs_lane_pair: SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  threadfin_pcs: SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels (15 of 15 figures at the partition within 2% of r26's), and every project script gave r26's figures again.

The new test
------------

The partition bench with the new cases was run on release 1.3's RTL (commit ``798f825``) in a scratch copy, with ``signoff run signoff/pcs_lane_pair.toml --only lock,design,bench``.
Lane 0 is locked in flit mode and past SDS at full rate, at lock phases 0, 21, 44 and 63.
At each phase ten SKP sets of 2 to 6 words meet ``ctl_stop``, five over every word but the last and five, whose middle words hold AAh in symbol 0 only, over their first word alone.
Data words and a whole SKP set follow each cut set, so that every later set starts a flit.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3
     - release 1.4
   * - ``stop,scramble_stop``, SKP sets cut by a stop
     - 80 of 398 words differ from the words sent, all 80 written SKP words, and 160 bench errors
     - 0 of 398
   * - ``stop,scramble_stop``, earlier parts
     - 0 wrong
     - 0 wrong

The first miss on release 1.3::

  BENCH ERROR: cycle 14010: rd_data[lane 0] expected 41af281ff062bfe1, got 3bf28489bd961739
  flit mode, SKP sets cut by a stop, lock at phase 0: lane 0: 20 of 20 U_SKP words differ from the words sent

The top bench passed unchanged on the new RTL, as did the CI runs of commits ``363c380`` and ``550e6ea`` (``.ci/run`` in a clean clone with an empty home, about 15 min each).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (release 1.3)
     - r26 (release 1.4)
   * - partition setup at SS
     - +129.6 ps
     - +78.5 ps (``u_regs/am_code[1]`` to a descrambler data register)
   * - partition hold at SS, FF
     - +29.4 ps, +12.4 ps
     - +23.6 ps, +4.4 ps (FF: ``phy_data[84]`` to ``in_data[20]``)
   * - top setup at SS
     - +65.7 ps
     - +57.3 ps (``rst_n`` to ``u_merge/out_marker[5]``)
   * - top hold at SS, FF
     - +28.3 ps, +10.3 ps
     - +26.1 ps, +9.1 ps
   * - flat setup, hold (func)
     - +65.1 ps SS, +10.7 ps FF
     - +57.3 ps SS, +11.6 ps FF
   * - boundary skew, worst
     - 19.4 ps SS, 21.0 ps FF
     - 22.5 ps SS, 26.5 ps FF
   * - IR drop, partition and sum (VDD, VSS)
     - 0.74%, 0.79%; 2.21%, 2.09%
     - 0.89%, 0.96%; 2.37%, 2.27%
   * - cells as placed, partition and all levels
     - 28,902; 135,491
     - 29,194; 136,696
   * - SLVT, all levels
     - 23.2%
     - 24.3%
   * - mutants, partition and top
     - 93.3%/100%, 93.3%/90%
     - 93.3%/100%, 93.3%/90%

The mask on the SKP word grew the partition's synthesized netlist by 316 cells (29,152 to 29,468) and its placed count by 292.
The other moves come from a new placement and route of both levels, not from paths that the repair touched, and every figure stays inside its limit.
The partition's IR drop peaks at a clock buffer beside the upper SRAM (``clkbuf_sram_0``), and its FF hold at a PHY input register.
The surviving mutants are those of runs r23 and r25: at the partition the SKP tracker's E1h constant with bit 7 inverted and ``match_mode == path_mode`` stuck at 1 in ``take_lock``, at the top ``!pin_q2`` and ``age[3]`` stuck at 0 and two control mutants in the SKP tracker's step and the descrambler's EIEOS match.

Not checked here: the pointer loop's own slack was not measured again on this layout (+297.5 ps on r24's), and the bench does not run a stop over a SKP set's first word that lets a later all-AAh word of the set through.
``signoff run --release`` was not run.
