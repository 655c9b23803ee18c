=================================================
r12: make signoff from a clean checkout, and r13
=================================================

Run r12 is ``make signoff NUM_CORES=8 JOBS=8 PAIR_SIGNOFF_JOBS=6`` in a fresh clone of commit ``30f089c``, with ``build/`` an empty folder, started at 08:50 with the RTL fixes of design review V1 to V3.
It rebuilt both levels from synthesis to GDS, ran the partition's sign-off beside the top's flow, and then the top's.
Run r13 repeated the ECO stage onward on r12's routed databases with the corrected ECO stage of commit ``6430802``, and judged both levels again.

r12
---

Stage times, in seconds at 8 threads:

.. list-table::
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
     - 115
     - 239
     - 144
     - 196
     - 1,259
     - 1,373
     - 77
   * - ``threadfin_pcs``
     - 51
     - 199
     - 237
     - 240
     - 1,436
     - 84
     - 79

The partition's ECO stage found 54 pins over the slew limit (369.6 ps at worst), all loads of one net in lane 1's gearbox, and gave it a BUFx16f.
Because it changed the netlist, it took every signal wire off and routed the partition again from its guides, and then wrote the database after extracting it.
Sign-off failed the partition on routing, drc and lvs, for what the extraction had taken off the wires::

  fail rules/Min_Area/M2: 7004 in .../routing/violations.txt: _00_ at 4.833 60.795 um, ...
  fail rule/V1.M2.EN.2: 10551 of 'enclosure of V1 by M2 on one side : 5nm' ...
  fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 17.163 um, ...

Its other 25 checks passed, the record check aside, whose figures had moved (setup 103.9 ps against the recorded 133.7 ps, and the bench's read figure in place of the top's three).
The final stage's comment had said it (extraction drops the router's patches), and the ECO stage had not followed it.
The top's ECO stage changed no wires, only the threshold voltage of 5 clock buffers, and it wrote its database after extraction too, so its layout has the same fault.
The top's sign-off run failed routing (1,202 M3 corner-spacing errors among others) and lvs (2 wires missing from the GDS) for the same reason, and was stopped by hand at 794 s, with 23 checks passed and the drc still running, when a command meant for r13 matched it; it gave no verdict.

r13
---

The ECO stage now writes the database straight after the detailed route, or, when it changes no wires, a fresh copy of the routed database with its threshold-voltage swaps, and extracts only after that.
Run r13 ran the corrected stage, the final stage and the GDS of both levels on r12's routed databases (the partition at 7 threads), then ``signoff run --record`` on the partition and on the top.

The partition's stage, with its BUFx16f and a new route, took 1,475 s at 7 threads; the top's stage changed no wires and wrote a copy of r12's routed top with 5 clock buffers of another threshold voltage.
Both levels then passed sign-off::

  SIGNOFF PASS pcs_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS threadfin_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the moved figures into runs/signoff.csv, which is why the record check is not applicable in these two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 and r10
     - r13
   * - setup at SS (partition, top)
     - +133.7 ps, +165.0 ps
     - +103.9 ps, +171.3 ps
   * - hold at FF (partition, top)
     - +6.0 ps, +6.6 ps
     - +5.6 ps, +9.7 ps
   * - slew misses at the top
     - 1 (322.5 ps)
     - 0
   * - static IR drop VDD, partition and top
     - 0.79%, 1.40%
     - 0.78%, 1.45%
   * - mutants, partition and top
     - 73.3%, 96.7%
     - 96.7%, 100%
   * - flat setup and hold, func SS
     - +136.7 ps, +28.1 ps
     - +106.8 ps, +29.7 ps
   * - flat hold, func FF
     - +6.6 ps
     - +9.7 ps
   * - worst boundary skew, SS and FF
     - +27.6 ps, +20.8 ps
     - -20.6 ps, +22.5 ps
   * - partition ports outside their budget, func SS
     - 554 of 1,408
     - 561 of 1,408

The partition's setup fell by 30 ps with the RTL fixes; its worst path is inside a lane and holds +103.9 ps.
The project's scripts on r13's layouts: flat timing passes in all four sessions, boundary skew passes at every edge, the IR sum is 2.23% (VDD) and 2.02% (VSS), scan shift passes on all 4 partition and 20 top chains (2,521 and 12,657 flops), the four-state reset check passes, both floorplan checks pass, the pin file puts all 1,416 landings on the top's tracks, the cell count gives 127,909 cells as placed, and the power sources match the grid.
The budget check fails, and its worst ports are in runs/r13_flat_timing.txt:

- The PHY inputs now meet the hold side (early arrival +7.6 ps at worst, at FF), but the RVT buffer under each PHY pin costs about 20 ps at SS, and they arrive up to 18.9 ps later than the 480 ps of the budget (``u_pair0/phy_data[12]``).
- Pin slews are 1 to 10 ps above what an ideal-input BUFx4_R gives for most pins, because the top's pin buffers get real input slews. ``rst_n`` of ``u_pair2`` and ``u_pair3`` (36 and 134 ps over) is driven by one repair buffer, 15 and 61 ps of wire away, instead of a planned pin buffer each; the cause is not yet found.


Not run
-------

``make signoff`` took 8,012 s in all and exited with an error.
Its project scripts ran on r12's layouts: the floorplan checks, scan shift, the four-state reset check, the cell count and the pin file passed, flat timing passed with the same figures as r13 (the wires that the extraction dropped carry no timing), and the budget check failed as in r13.
The IR sum failed with "no report at build/signoff/threadfin_pcs/report.json", since the top's sign-off had been stopped.
The scripts of r13 were run one by one on r13's databases with the commands that ``make signoff`` uses, not through ``make signoff``.
The hand-off views of both levels were then built from r13's final databases with the stage commands of ``make views`` (runs/r13_views.txt), and ``signoff run --release`` judged both levels on r13's layouts at commit ``7a02916``::

  SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS threadfin_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars of the command pass, but the project's budget check does not, so neither r13 nor this release run signs the design off.
