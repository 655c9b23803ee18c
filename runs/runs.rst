====
Runs
====

Every run of the flow that decided something, with the figures of its last stage.
Slack is at SS with 5% derates and 30 ps uncertainty, from placement parasitics with ideal clocks until a tree is built, and from sign-off's extraction once routed.
Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - `r01 <r01_first_synthesis.rst>`_
     - ``ed34b02`` with ``DESKEW_DEPTH`` 128
     - ``pcs_lane_pair``
     - placement
     - +117
     - 0
     - not timed (no tree)
     - not routed
     - not routed
     - 3,619 at synthesis
   * - `r01 <r01_first_synthesis.rst>`_
     - ``ed34b02`` with ``DESKEW_DEPTH`` 128
     - ``threadfin_pcs``
     - placement
     - +155
     - 0
     - not timed (no tree)
     - not routed
     - not routed
     - 2,167 at synthesis
   * - `r02 <r02_trial_placement.rst>`_
     - ``8bc8ad2``
     - ``pcs_lane_pair``
     - placement
     - +133
     - 0
     - not timed (no tree)
     - not routed
     - not routed
     - 3,343
   * - `r02 <r02_trial_placement.rst>`_
     - ``8bc8ad2``
     - ``threadfin_pcs``
     - placement
     - +172
     - 0
     - not timed (no tree)
     - not routed
     - not routed
     - 2,220
   * - `r05 <r05_partition_signoff.rst>`_
     - ``34a5ed1``
     - ``pcs_lane_pair``
     - GDS and sign-off
     - +98.5
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 3,550
   * - `r06 <r06_top_first_route.rst>`_
     - ``34a5ed1``
     - ``threadfin_pcs``
     - detailed route (8 violations)
     - +4.9 at global route
     - 0
     - +10.2 (FF, global route)
     - 0
     - 8
     - not measured
   * - `r07 <r07_top_routed.rst>`_
     - ``34a5ed1``
     - ``threadfin_pcs``
     - GDS
     - +74.2 (flow)
     - 0
     - +0.1 (FF, flow)
     - 0
     - 0
     - not measured
   * - `r08 <r08_band_straps.rst>`_
     - ``34a5ed1``
     - ``threadfin_pcs`` (layout of r07)
     - sign-off (7 checks failed)
     - +86.1
     - 0
     - +8.4 (FF)
     - 0
     - 8 (M6.W.5)
     - 2,496
   * - `r08 <r08_band_straps.rst>`_
     - ``c356c05``
     - ``pcs_lane_pair``
     - GDS and sign-off
     - +133.7
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 3,547
   * - `r09 <r09_top_signoff.rst>`_
     - ``671d0f6``
     - ``pcs_lane_pair`` (layout of r08)
     - sign-off OPEN (mutants)
     - +133.7
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 3,547
   * - `r09 <r09_top_signoff.rst>`_
     - ``671d0f6``
     - ``threadfin_pcs``
     - GDS and sign-off (ir, electrical failed)
     - +165.5
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 2,458
   * - `r09 <r09_top_signoff.rst>`_
     - ``671d0f6``
     - both, flat
     - flat timing
     - +136.8
     - 0
     - +6.9 (FF)
     - as above
     - as above
     - as above
   * - `r10 <r10_top_strip_and_crossings.rst>`_
     - ``671d0f6``
     - ``threadfin_pcs``
     - GDS and sign-off (electrical failed, 1 pin)
     - +165.0
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 2,449
   * - `r10 <r10_top_strip_and_crossings.rst>`_
     - ``671d0f6``
     - both, flat
     - flat timing
     - +136.7
     - 0
     - +6.6 (FF)
     - as above
     - as above
     - as above
   * - `r11 <r11_pin_buffers_and_eco.rst>`_
     - ``671d0f6``
     - ``threadfin_pcs``
     - routed (from r10's placement, four times)
     - +136.8 (flat, r11a)
     - 0
     - +28.1 (flat SS), +7.8 (flat FF)
     - 0
     - not judged
     - —
   * - `r12 <r12_make_signoff.rst>`_
     - ``5091240``
     - ``pcs_lane_pair``
     - sign-off (routing broken by the ECO stage)
     - +103.9
     - 0
     - +5.6
     - 0
     - routing, drc and lvs fail
     - 3,546
   * - `r12 <r12_make_signoff.rst>`_
     - ``5091240``
     - ``threadfin_pcs``
     - sign-off stopped at 794 s
     - slack check passed, no figure written
     - 0
     - slack check passed
     - 0
     - routing and lvs fail
     - 2,480
   * - `r13 <r12_make_signoff.rst>`_
     - ``5091240``
     - ``pcs_lane_pair``
     - SIGNOFF PASS
     - +103.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,546
   * - `r13 <r12_make_signoff.rst>`_
     - ``5091240``
     - ``threadfin_pcs``
     - SIGNOFF PASS
     - +171.3
     - 0
     - +9.7
     - 0
     - 0
     - 2,480
   * - `r14 <r14_make_signoff.rst>`_
     - ``5091240``
     - ``pcs_lane_pair``
     - SIGNOFF PASS
     - +100.4
     - 0
     - +6.4
     - 0
     - 0
     - 3,565
   * - `r14 <r14_make_signoff.rst>`_
     - ``5091240``
     - ``threadfin_pcs``
     - SIGNOFF FAIL (record only), PASS with the record renewed
     - +145.9
     - 0
     - +7.8
     - 0
     - 0
     - 2,538
   * - `r14 <r14_make_signoff.rst>`_
     - ``5091240``
     - both, flat
     - flat timing, budget check fails at 18 ports
     - +103.3
     - 0
     - +30.1 (SS), +9.4 (FF)
     - as above
     - as above
     - as above

   * - `r15 <r15_eco_pin_buffers.rst>`_
     - ``5091240``
     - both, flat
     - top's ECO stage again on r14's route, flat timing; budget check passes but for 130 PHY inputs in shift at FF
     - +103.3
     - 0
     - +30.1 (SS), +8.8 (FF)
     - 0
     - not judged
     - —
   * - `r16 <r16_clock_measure.rst>`_
     - ``5091240``
     - both, flat
     - short timing sessions on r15's layout: the ECO stage's skew measure against flat timing
     - —
     - —
     - —
     - —
     - —
     - —
   * - `r17 <r17_make_signoff.rst>`_
     - ``5091240``
     - ``pcs_lane_pair``
     - make signoff: SIGNOFF PASS
     - +100.4
     - 0
     - +27.6 (SS), +6.4 (FF)
     - 0
     - 0
     - 3,565
   * - `r17 <r17_make_signoff.rst>`_
     - ``5091240``
     - ``threadfin_pcs``
     - make signoff: SIGNOFF FAIL on one clock pin's slew at TT (62.6 ps against 60)
     - +150.0
     - 0
     - +33.6 (SS), +11.4 (FF)
     - 0
     - 0
     - 2,542
   * - `r17 <r17_make_signoff.rst>`_
     - ``5091240``
     - both, flat
     - flat timing passes; skew within 23.5 ps; budget check fails at 1 of 1,408 ports (FF)
     - +103.3
     - 0
     - +30.1 (SS), +11.4 (FF)
     - 0
     - not judged
     - —
   * - `r18 <r18_eco_tt_and_margins.rst>`_
     - ``5091240``
     - ``threadfin_pcs``
     - ECO stage of ``5ceb224`` on r17's routed top: sign-off clocks pass (35.2 ps at TT), budget check passes, flat timing passes
     - +157.2 (ECO stage's own timing)
     - 0
     - +33.1 (SS), +8.3 (FF)
     - 0
     - 0
     - 2,551
   * - `r19 <r19_make_signoff.rst>`_
     - ``5091240``
     - ``pcs_lane_pair``
     - make signoff: SIGNOFF PASS
     - +100.4
     - 0
     - +27.6 (SS), +6.4 (FF)
     - 0
     - 0
     - 3,565
   * - `r19 <r19_make_signoff.rst>`_
     - ``5091240``
     - ``threadfin_pcs``
     - make signoff: SIGNOFF PASS
     - +149.3
     - 0
     - +33.1 (SS), +10.5 (FF)
     - 0
     - 0
     - 2,551
   * - `r19 <r19_make_signoff.rst>`_
     - ``5091240``
     - both, flat
     - flat timing passes; skew within 23.2 ps; budget check passes at all 1,408 ports
     - +103.3
     - 0
     - +30.1 (SS), +11.2 (FF)
     - 0
     - not judged
     - —
   * - `r20 <r20_verdict_step.rst>`_
     - ``5091240``
     - both
     - make signoff again on r19's databases at ``6b1a000``: SIGNOFF PASS at both levels, every script passes, exit status 0
     - +149.3 (top)
     - 0
     - +33.1 (SS), +10.5 (FF) (top)
     - 0
     - 0
     - as r19
   * - `r21 <r21_relock_timing_and_outline.rst>`_
     - ``a8e305a``, then ``6191631``
     - ``pcs_lane_pair``
     - global route, then detailed route and sign-off; stopped twice
     - +8.7 (global route), then +30.7
     - 0
     - +33.6 (SS), then +12.0 (FF)
     - 0
     - 0
     - outline 70.416 × 112.320 um failed the die-area goal
   * - `r22 <r22_layout.rst>`_
     - ``73b28fd``
     - ``pcs_lane_pair``
     - make signoff: SIGNOFF PASS
     - +88.5
     - 0
     - +28.0 (SS), +13.0 (FF)
     - 0
     - 0
     - 3,740
   * - `r22 <r22_layout.rst>`_
     - ``73b28fd``
     - ``threadfin_pcs``
     - make signoff: layout checks pass, bench checks fail on the old top bench
     - +43.7
     - 0
     - +24.4 (SS), +8.2 (FF)
     - 0
     - 0
     - 2,578
   * - `r23 <r23_make_signoff.rst>`_
     - ``73b28fd``
     - both, flat
     - make signoff again on r22's databases at ``4f4b80c``: SIGNOFF PASS at both levels
     - +43.7 (top), flat +50.1
     - 0
     - +24.4 (SS), +8.2 (FF) (top); flat +20.1, +10.8
     - 0
     - 0
     - as r22
   * - `r24 <r24_layout.rst>`_
     - ``35fd2f6``
     - ``pcs_lane_pair``
     - make signoff: layout checks pass, bench checks fail on release 1.2's partition model
     - +129.6
     - 0
     - +29.4 (SS), +12.4 (FF)
     - 0
     - 0
     - 3,826
   * - `r24 <r24_layout.rst>`_
     - ``35fd2f6``
     - ``threadfin_pcs``
     - make signoff: every check passes but ``levels`` and ``record``
     - +65.7
     - 0
     - +28.3 (SS), +10.3 (FF)
     - 0
     - 0
     - 2,531
   * - `r25 <r25_make_signoff.rst>`_
     - ``35fd2f6``
     - both, flat
     - make signoff again on r24's databases at ``edb86d5``: SIGNOFF PASS at both levels
     - +65.7 (top), flat +65.1
     - 0
     - +28.3 (SS), +10.3 (FF) (top); flat +29.3, +10.7
     - 0
     - 0
     - as r24
   * - `r26 <r26_make_signoff.rst>`_
     - ``bdc323b``
     - ``pcs_lane_pair``
     - make signoff from a clean checkout: SIGNOFF PASS
     - +78.5
     - 0
     - +23.6 (SS), +4.4 (FF)
     - 0
     - 0
     - 3,862
   * - `r26 <r26_make_signoff.rst>`_
     - ``bdc323b``
     - ``threadfin_pcs``, flat
     - make signoff from a clean checkout: SIGNOFF PASS
     - +57.3 (top), flat +57.3
     - 0
     - +26.1 (SS), +9.1 (FF) (top); flat +26.2, +11.6
     - 0
     - 0
     - 2,562
   * - `r27 <r26_make_signoff.rst>`_
     - ``bdc323b``
     - both, flat
     - make signoff again on r26's databases at ``550e6ea``: SIGNOFF PASS at both levels, record compared
     - +57.3 (top), flat +57.3
     - 0
     - +26.1 (SS), +9.1 (FF) (top); flat +26.2, +11.6
     - 0
     - 0
     - as r26
   * - `r28 <r28_make_signoff.rst>`_
     - ``bdc323b`` (checkout ``d846b16``)
     - both, flat
     - make signoff from a clean checkout with the top bench's ``reset_errors``: SIGNOFF PASS at both levels, record compared
     - +78.5 (partition), +57.3 (top), flat +57.3
     - 0
     - +23.6, +4.4 (partition); +26.1, +9.1 (top); flat +26.2, +11.6
     - 0
     - 0
     - as r26

The testbench and mutation runs are recorded in `r03 <r03_bench_bring_up.rst>`_ and `r04 <r04_mutants.rst>`_.
