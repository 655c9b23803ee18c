======================
Threadfin-PCS hand-off
======================

The hand-off views of both levels are built from the final databases by ``make views``, which writes them into ``build/views/pcs_lane_pair`` and ``build/views/threadfin_pcs``.
``build/`` is never committed, so none of these files is in the repository, and each one is rebuilt from the committed flow.
``make views`` first rebuilds any stage whose inputs have changed, which can mean the whole flow of both levels.
The run column names the run whose layouts a view was built from. The views of run r26 were built by ``make views`` on that run's final databases, in its own checkout.

Each corner's Liberty view is written by ``flow/tcl/handoff.tcl`` in a session of its own, from the level's SDC without its driving cell, because ``write_timing_model`` would otherwise add the driver's delay to every arc.
Each mode's SDC is written flat by the same script, so it stands without the budget files, and it keeps the drivers, the loads and the derates.
Its port delays refer to a register clock pin that was chosen at SS as lying at the mean clock arrival.
The kit has one set of extraction rules, so each level has one SPEF, which serves every corner.

Partition
=========

.. list-table::
   :header-rows: 1

   * - view
     - file
     - command
     - run
   * - GDS
     - ``build/views/pcs_lane_pair/pcs_lane_pair.gds``
     - ``make pair-gds``, gathered by ``make views``
     - r26
   * - LEF abstract, open on M6 in the crossing band
     - ``build/views/pcs_lane_pair/pcs_lane_pair.lef``
     - ``make pair-views`` (``flow/tcl/pair_views.tcl``), gathered by ``make views``
     - r26
   * - Liberty at SS, TT and FF
     - ``build/views/pcs_lane_pair/pcs_lane_pair_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make pair-handoff``
     - r26
   * - netlist
     - ``build/views/pcs_lane_pair/pcs_lane_pair.v``
     - ``make pair-final``, gathered by ``make views``
     - r26
   * - SPEF, every corner
     - ``build/views/pcs_lane_pair/pcs_lane_pair.spef``
     - ``make pair-final``, gathered by ``make views``
     - r26
   * - SDC, func and shift
     - ``build/views/pcs_lane_pair/pcs_lane_pair_func.sdc``, ``_shift.sdc``
     - ``make pair-handoff``
     - r26
   * - pin file
     - ``build/reports/pcs_lane_pair.pins``
     - ``make pin-file`` (``scripts/pin_file.tcl``)
     - r26
   * - budget file
     - ``build/views/pcs_lane_pair/pcs_lane_pair.budget.toml``
     - copied from ``flow/pcs_lane_pair/pcs_lane_pair.budget.toml`` by ``make views``
     - r26

The abstract is the one that the top was built with.
It blocks M1 to M5 and M6 outside the crossing band, and leaves a 0.3 um strip open on M4 along the spine side and on M5 along the south edge, so that the top reaches the pins.
``flow/tcl/handoff.tcl`` also writes an abstract that blocks every layer, and ``make views`` replaces it with this one.
The netlist leaves out the fillers and the taps.
The pin file gives every partition pin with its track at the top in each of the four copies, and ``make views`` does not gather it.

Top
===

.. list-table::
   :header-rows: 1

   * - view
     - file
     - command
     - run
   * - GDS, partitions merged
     - ``build/views/threadfin_pcs/threadfin_pcs.gds``
     - ``make top-gds``, gathered by ``make views``
     - r26
   * - LEF abstract
     - ``build/views/threadfin_pcs/threadfin_pcs.lef``
     - ``make top-handoff``
     - r26
   * - Liberty at SS, TT and FF
     - ``build/views/threadfin_pcs/threadfin_pcs_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make top-handoff``
     - r26
   * - netlist
     - ``build/views/threadfin_pcs/threadfin_pcs.v``
     - ``make top-final``, gathered by ``make views``
     - r26
   * - SPEF, every corner
     - ``build/views/threadfin_pcs/threadfin_pcs.spef``
     - ``make top-final``, gathered by ``make views``
     - r26
   * - SDC, func and shift
     - ``build/views/threadfin_pcs/threadfin_pcs_func.sdc``, ``_shift.sdc``
     - ``make top-handoff``
     - r26
   * - pin file
     - not written yet
     - none
     - r26

The top's GDS is streamed from its final DEF with the partition's GDS merged, so it holds all four copies.
Its abstract blocks every layer from M1 to M9 over the outline, with the signal pins on M5.
Its supply pins are the 50 M9 straps of each net, where the die's bumps feed the block, beside the grid's edge stubs on M1, M2, M6 and M8.
The top's netlist instantiates ``pcs_lane_pair`` four times and needs the partition's netlist beside it, and the same holds for the SPEF.

Flat timing
===========

``make flat`` runs ``scripts/flat_timing.sh`` on both levels' final netlists with the parasitics that their sign-off runs extracted, one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - report
     - file
     - command
     - run
   * - summary at SS and FF, func and shift
     - ``build/flat/flat_func_SS.txt``, ``flat_func_FF.txt``, ``flat_shift_SS.txt``, ``flat_shift_FF.txt``
     - ``make flat``
     - r26
   * - five worst paths each way
     - ``build/flat/flat_func_SS.paths`` and the same for each mode and corner
     - ``make flat``
     - r26
   * - boundary skew, port by port, at SS and FF
     - ``build/flat/skew_SS.txt``, ``skew_FF.txt``
     - ``make flat``
     - r26
   * - partition budgets against the top's side of each crossing
     - ``build/flat/budget_func_SS.txt`` and the same for each mode and corner
     - ``make flat``
     - r26

The summaries hold the verdicts and the worst slack between every pair of regions, and the path reports give the clock paths in full.
