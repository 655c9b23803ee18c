===================================
r17: make signoff at commit e709ba2
===================================

Run r17 is ``make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5`` in a fresh clone of commit ``e709ba2``, with ``build/`` an empty folder.
It took 14,064 s (3 h 54 min), with the machine otherwise quiet but for a CI run in the first 21 minutes.
It is the first ``make signoff`` with the top's ECO stage of run r15 (a second buffer ahead of slow pin buffers, the branches' flavours chosen again after the route), the PHY inputs' shift minimum of −20 ps, and the skew measure of run r16.
A ``make signoff`` of the commit before it (``6e989d7``) had been started and was stopped at the partition's detailed route when r16's finding changed the top's stages.

Result
------

::

  SIGNOFF PASS pcs_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL threadfin_pcs (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels, so every figure stayed within 2% of runs/signoff.csv.
Two misses remain, one clock pin of the top and one partition pin in the budget check, both described below.

Partition
---------

The partition's layout came out the same as in run r14, to the last reported figure.
Its flow reads the func budgets only, so the new shift minimum changes the partition's sign-off constraints and not its layout.
The ECO stage again gave the one overloaded gearbox net of lane 1 a BUFx16f and routed the partition again (2,171 s).
The views now hold the edge arrivals for 0 and 40 ps at ``clk``::

  views: 353 port registers on 352 ports, clock at 169.69/181.17 to 188.53/200.23 ps for transitions of 0/40 ps

Top
---

The ECO stage planned each edge on the new measure, added 29 second buffers ahead of slow pin buffers, put one delay buffer into the branch of ``u_pair1``, routed the top again and chose three branch flavours once more after the route::

  eco: u_pair1 centred at -13.5 ps (SS) and -6.0 ps (FF) on 2 delay buffers of 19.2 and 10.7 ps; +1 buffers
  eco: 29 pin buffers with an input edge slower than 80 ps
  eco: clkbuf_u_pair1 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL after the route
  eco: u_pair0 centred at -1.7 ps (SS) and +5.3 ps (FF) after the ECO, pairs from -22.7 to +19.3 ps (SS) and -10.1 to +20.7 ps (FF)

Flat timing then put every edge within 23.5 ps, and the stage's last measure of each edge's worst pair lay within 1.0 ps of flat timing's at every edge and corner.

Sign-off failed the clock slew at TT on one register::

  fail slew/func/TT: 62.605 ps (at most 60), u_cfg_decoder/cfg_rsp_data[23]$_DFFE_PP_/CLK; 1 of 2573 pins over

The pin hangs on ``clknet_4_15_0_clk_regs``, which one BUFx12 in LVT drives over 13 loads, from the spine's middle at y = 92.9 um up to six leaf buffers and this register in the north strip at y = 115 to 117 um.
The slew is 22 to 36 ps at the near loads and 57 to 63 ps at the far ones, so the wire's resistance sets it, not the driver.
In run r14 the same pin had 59.0 ps, so the net was already at the limit, and the new route of r17 lengthened its wire.
The ECO stage does not see the miss, because it times SS and FF only and the limit is at TT.
A flavour of the same footprint does not cure it: in a session on r17's layout at TT the far slew was 64.9 ps with the RVT buffer and 61.1 ps with the SLVT one, and 59.0 ps only with a BUFx16f in SLVT, which has another footprint.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan checks, partition and top
     - pass
   * - power sources against the grid
     - pass
   * - scan shift (``scripts/scan_shift.sh``)
     - pass, 4 partition chains with 2,521 flops and 20 top chains with 12,657
   * - four-state reset (``scripts/reset_xprop.sh``)
     - pass, no control output unknown over 64 cycles
   * - flat timing, four sessions
     - pass
   * - boundary skew
     - pass, −23.5 ps at SS and +20.6 ps at FF at worst, both on ``u_pair0``
   * - partition budgets
     - fail, 1 of 1,408 ports at FF in both modes (``u_pair0/rst_n``, slew 7.6 ps against 7.0 ps), none at SS
   * - IR sum
     - pass, 2.23% (VDD) and 2.03% (VSS) of 2.5%
   * - cell count, pin file, layout picture
     - pass

The budget miss is the pin buffer of ``u_pair0/rst_n``, whose input edge from the reset register in the north strip stays under the ECO stage's 80 ps threshold at SS, where the pin keeps 0.7 ps of margin, but leaves the pin 0.6 ps over its budget at FF.
The threshold was taken from run r14's misses at SS alone.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r14
     - r17
   * - partition ports outside the budget, func SS and FF
     - 18 and 13
     - 0 and 1
   * - partition ports outside the budget, shift SS and FF
     - 18 and 143
     - 0 and 1
   * - worst boundary skew, SS and FF
     - −25.8 ps, +24.1 ps
     - −23.5 ps, +20.6 ps
   * - worst pair, ECO stage's measure against flat timing
     - −34.4 against −25.8 ps (``u_pair3``, SS)
     - −22.7 against −23.5 ps (``u_pair0``, SS)
   * - top setup at SS, hold at SS and FF (sign-off)
     - +145.9, +33.0, +7.8 ps
     - +150.0, +33.6, +11.4 ps
   * - flat setup and hold, func SS; hold, func FF
     - +103.3, +30.1; +9.4 ps
     - +103.3, +30.1; +11.4 ps
   * - worst clock slew at TT, top
     - 59.0 ps
     - 62.6 ps (fail)

Next
----

Both misses are in the top's ECO stage and need a new ``make signoff`` to close.
The clock net wants a second buffer among its far loads in the north strip, and the ECO stage should time TT as well so that it sees the limit.
The pin-buffer rule should judge each pin's own slew against its budget at SS and FF, rather than the input edge at SS alone.
