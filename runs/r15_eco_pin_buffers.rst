=============================================
r15: the top's ECO stage again on r14's route
=============================================

Run r15 tried the two fixes that run r14 left open in the top's ECO stage, on a copy of r14's routed top with r14's partition.
It ran the stage scripts by hand, not through ``make signoff``, and judged the result with sign-off's extraction (``signoff run --only parasitics``) and the project's flat script only.
The top's full sign-off was not run on it.

Pin buffers with a slow input edge
----------------------------------

In r14 the budget check found 18 spine-side inputs at SS whose pin sees up to 3.6 ps more slew than the budget's ideal-input BUFx4_R, each at the end of a crossing whose edge reaches the pin buffer slower than about 100 ps.
The ECO stage now puts a second BUFx6f right ahead of every pin buffer whose input edge is slower than 80 ps at SS, and routes the top again::

  eco: 26 pin buffers with an input edge slower than 80 ps
  eco: removed BUFx2_ASAP7_75t_L clkbuf_delay2730
  eco: 26 cells added, 0 resized, 5 of another threshold voltage, 1 removed

The stage took 4,669 s at 8 threads, most of it in the new detailed route, and about 27 minutes of that it was held stopped while the release runs of 1.0 had the machine.
Flat timing then had no partition port outside its budget in any of the four sessions.
The worst slew margin at SS is +1.7 ps on ``u_pair0`` and +2.8 ps on ``u_pair3`` (``rst_n``).

The new route moved the clock wires as well, and the edge of ``u_pair3`` failed the boundary skew at SS::

  SKEW FAIL u_pair3 SS: worst skew -35.1 ps (limit 30 ps, partition side later when positive) between u_station3/rd_data[99]$_DFF_P_ and u_pair3/g_lane[1].u_lane/u_deskew_buffer/read_data[35]$_SDFF_PP0_

The ECO stage centres the edges before it routes, and its own measure after the route showed the same shift (``u_pair3`` from −9.4 ps to −18.5 ps at SS).

Centring again after the route
------------------------------

The ECO stage now chooses the flavours of each branch's clock buffers again once the new route is extracted, for the worst register pair rather than the centre of the range, and writes the swaps into a fresh copy of its database.
A flavour shares its cell's footprint and pins, so no wire changes.
This step was run on r15's ECO database by a scratch session made of the stage's own commands, then the final stage, sign-off's extraction and the flat script::

  eco: clkbuf_u_pair0 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R after the route
  eco: clkbuf_delay2729 from BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_R after the route
  eco: clkbuf_u_pair3 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL after the route

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15, before the step
     - r15, after the step
   * - worst boundary skew, SS
     - −25.8 ps (``u_pair3``)
     - −35.1 ps (``u_pair3``)
     - +29.0 ps (``u_pair0``)
   * - worst boundary skew, FF
     - +24.1 ps (``u_pair3``)
     - +21.1 ps (``u_pair0``)
     - +23.4 ps (``u_pair0``)
   * - partition ports outside the budget, func SS and FF
     - 18 and 13
     - 0 and 0
     - 0 and 0
   * - partition ports outside the budget, shift SS and FF
     - 18 and 143
     - 0 and 0
     - 0 and 130
   * - flat setup and hold, func SS
     - +103.3 ps, +30.1 ps
     - +103.3 ps, +30.1 ps
     - +103.3 ps, +30.1 ps
   * - flat hold, func FF
     - +9.4 ps
     - +8.8 ps
     - +8.8 ps

The step brought every edge inside 30 ps, though ``u_pair0`` keeps only 1.0 ps at SS, and the stage's own measure of that edge (+20.9 ps) is 8 ps short of flat timing's.
It also clocked ``u_pair3`` later again, and its 130 PHY inputs then changed up to 0.7 ps before their shift minimum of 0 at FF (``phy_data[53]``), as in r14.
The PHY inputs' shift budget now has the func minimum of −20 ps too, since the top's path to them is as short in shift.
That changes the partition's constraints, so it takes a new build of the partition and was not run here.

Not run
-------

Both changes, the ECO stage's two steps and the PHY inputs' shift minimum, are committed after release 1.0 and have not been through ``make signoff``.
The top's sign-off was not run on r15's layout, and neither were the scan, reset, IR and cell-count scripts.
