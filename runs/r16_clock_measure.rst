=====================================================
r16: the ECO stage's skew measure against flat timing
=====================================================

Run r15 left ``u_pair0`` at +29.0 ps of boundary skew at SS in flat timing, where the ECO stage's own measure of the same layout said +20.9 ps.
Run r16 looked for the cause on r15's layout before the next ``make signoff``.
It consisted of short sessions only: OpenROAD sessions that read r15's final top database and SPEF as the ECO stage reads them, a sta session made of the flat timing script's loading steps, and the partition's views written again from r14's routed partition.
Nothing was routed, and neither sign-off nor the flat script was run on a new layout.

Three causes
------------

The worst pair of ``u_pair0`` in flat timing is ``u_station0/reg_wdata[20]`` against ``u_pair0/u_regs/access_data[20]``.
Its terms at SS, in ps:

.. list-table::
   :header-rows: 1

   * - term
     - ECO stage (r15 code)
     - flat timing
   * - station register
     - 346.6 (late edge, derates off)
     - 341.3 (mean of 318.6 early and 364.0 late)
   * - partition clock pin
     - 189.6 (late edge, derates off)
     - 189.5 at the first buffer inside
   * - pin to register, inside the partition
     - 177.9 (views, ideal edge at the pin)
     - 180.8, with a 24 ps edge at the first buffer
   * - skew
     - +20.9
     - +29.0

The flat script and the partition's views count each register at the mean of its early and late arrival at one corner.
The ECO stage took the late edge with the derates off, and the early edge at SS is not the late one scaled by the derates, so the deep spine registers came out 5 ps late.

The views were written with an ideal edge at the clock pin.
The partition alone at SS gives this register a mean arrival of 177.9, 180.8, 183.9, 187.0 and 189.6 ps for 0, 10, 20, 30 and 40 ps of transition at ``clk``, about 0.3 ps for each ps, and the top's branches deliver 12 to 25 ps.

The search for the registers behind a partition pin went both ways from every net on its path.
From a station register's output it also reached the scan input of the next flop in the chain, and through a shared buffer a register of another station.
Such pairs made the ECO stage's worst pair of ``u_pair3`` +30.2 ps, against +15.8 ps without them, and they stretched the negative side of ``u_pair0`` to −23.8 ps, so the stage centred that edge between a false pair and a real one.

Fix
---

``flow/tcl/clock_offset.tcl`` now takes each arrival from ``report_arrival -scene`` as the mean of the early and late edge at that corner, with the SDC's derates in place.
``flow/tcl/edge_registers.tcl`` writes the edge arrivals for an ideal and for a 40 ps edge at ``clk``, and the top interpolates at the transition it measures at each partition pin.
Its register search follows a crossing only towards the loads or back to the driver, as the flat script's does.

On r15's layout, with the partition's views written again by the new code, the measure now agrees with flat timing within 1 ps at every edge and corner:

.. list-table:: Worst pair of each edge, ps (range of the ECO stage's measure, low to high)
   :header-rows: 1

   * - edge
     - r15 code, SS
     - new code, SS
     - flat, SS
     - r15 code, FF
     - new code, FF
     - flat, FF
   * - ``u_pair0``
     - −23.8 to +20.9
     - −12.1 to +30.0
     - +29.0
     - −4.4 to +23.1
     - −5.1 to +23.7
     - +23.4
   * - ``u_pair1``
     - −15.3 to +9.5
     - −5.9 to +12.6
     - +11.7
     - −2.7 to +17.0
     - −3.6 to +11.4
     - +11.2
   * - ``u_pair2``
     - −14.5 to +8.8
     - −5.4 to +15.2
     - +14.3
     - −4.0 to +16.4
     - −4.6 to +13.7
     - +13.4
   * - ``u_pair3``
     - −28.2 to +22.1
     - −19.5 to +15.8
     - −20.2
     - −5.1 to +27.7
     - −5.1 to +23.2
     - +23.2

The views now count 353 port registers where they counted 521. Flat timing counts 347 registers inside each partition's edge. Which ports account for the six between them was not looked at.
In the same session, changing ``clkbuf_u_pair0`` from SLVT to LVT moved that edge to −20.0 to +22.1 ps at SS, which the ECO stage's flavour choice will now find.

The first part of the ECO stage, up to its centring plan, was run once with the new code on r14's routed top and r15's partition views written again, and planned the same delay-buffer change as in r14 (one buffer out of ``u_pair3``'s branch).
