====================================================================
r18: the top's ECO stage with TT clock pins and pin-buffer margins
====================================================================

Run r17 left two misses, both in the top's ECO stage.
Sign-off failed ``slew/func/TT`` and ``slew/shift/TT`` at 62.6 ps against 60 ps on ``u_cfg_decoder/cfg_rsp_data[23]$_DFFE_PP_/CLK``, and the budget check failed ``u_pair0/rst_n`` at FF with 7.6 ps of slew against 7.0 ps.
Run r18 tried the new ECO stage (commit ``5ceb224``) on r17's routed top before the next ``make signoff``.
The stage ran on a copy of r17's ``5_2_route.odb`` with r17's partition views, at 10 threads as in ``make signoff``, followed by ``final.tcl``, ``signoff run --only parasitics,clocks`` on the top and ``scripts/flat_timing.sh`` with r17's partition sign-off.
The rest of sign-off was not run on this layout.

Causes
------

The register ``cfg_rsp_data[23]`` hangs directly on ``clknet_4_15_0_clk_regs``, which a BUFx12 drives from the spine's middle (y 92.9 um) to six leaf buffers and this register in the north strip (y 115 to 117 um).
It had 60.4 ps at TT before the ECO stage and 62.6 ps after the stage's new route.
The stage timed SS and FF only, so it never saw the figure.

``u_pair0/rst_n`` is fed by a BUFx6f pin buffer at the end of the reset tree.
Before the ECO stage its pin had 6.3 ps at FF, 0.6 ps under the budget's reference, and its input edge of 61 ps at SS was under the 80 ps rule for a second buffer, which had been set from r14's misses at SS alone.
The stage's new route then slowed that input edge to 97 ps at SS and 89 ps at FF, and the pin reached 7.6 ps.

Fix
---

At the top the ECO stage now loads TT beside SS and FF.
Every register clock pin over 55 ps at TT gets a BUFx2 of its own beside the register, and the stage reports the worst clock pin at TT after its route.
The 80 ps rule was replaced by each partition input's own slew margin at SS and FF, the budget's driver (BUFx4 in RVT, ideal edge) at the pin's load less the pin's slew, and a second buffer goes ahead of every pin buffer with less than 2 ps.
The Liberty look-ups that the budget check used were moved to ``flow/tcl/liberty_tables.tcl`` so that both read the same tables.
The flat script, run again on r17's layout with the moved code, wrote budget listings byte for byte equal to r17's.

A first try kept 3 ps of margin and picked 710 pin buffers, almost every PHY pin among them.
A pin buffer with a sharp input edge keeps about 2.5 ps at FF, so a second buffer cannot help there, and the run was stopped before its route.
With 2 ps the stage picked 92 pin buffers, 21 of them below zero before the route.

Result
------

.. code-block:: text

   eco: u_cfg_decoder/cfg_rsp_data[23]$_DFFE_PP_/CLK at 60.4 ps at TT
   eco: 92 pin buffers with less than 2 ps of slew margin at their partition pin
   eco: 94 cells added, 0 resized, 6 of another threshold voltage, 0 removed
   eco after func FF: worst setup slack 298.0 ps, worst hold slack 8.3 ps
   eco after: worst register clock pin slew 35.2 ps at TT
   PASS  clocks       11 of 11 items passed (the stale pending row aside)
   BUDGET PASS func FF: 0 of 1408 partition ports outside the budget of pcs_lane_pair.budget.toml

.. list-table:: r17 against r18, the same routed top before the ECO stage
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - worst register clock pin slew at TT
     - 62.6 ps
     - 35.2 ps
   * - cells added by the ECO stage
     - 30
     - 94
   * - ECO stage's worst hold slack at FF after its route
     - +10.1 ps
     - +8.3 ps
   * - ``u_pair0/rst_n`` slew at FF (budget 7.0 ps)
     - 7.6 ps
     - 4.7 ps
   * - worst budget slew margin, FF
     - −0.6 ps (``u_pair0/rst_n``)
     - +1.2 ps (``u_pair3/reg_wdata[10]``)
   * - worst budget slew margin, SS
     - +0.7 ps
     - +3.1 ps
   * - ports outside the budget
     - 1 of 1,408 (FF)
     - 0
   * - flat func SS setup / hold
     - +103.3 / +30.1 ps
     - +103.3 / +30.1 ps
   * - flat func FF setup / hold
     - +291.4 / +11.4 ps
     - +291.1 / +11.2 ps
   * - worst boundary skew SS / FF
     - −23.5 / +20.6 ps
     - −23.2 / +20.7 ps

Sign-off's clocks check failed only on the pending row for the TT slew, because nothing failed under it any more, and the row was removed with the budget row.
These figures come from r17's layout with the new stage and stand until the full run of the same commit, r19, repeats them.
