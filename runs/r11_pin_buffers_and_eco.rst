=====================================================
r11: partition pins buffered, edge centring, ECO stage
=====================================================

Run r11 rebuilt the top from the placed database of r10 (same netlist, same partition views) four times, each time from the clock tree on, to close three things that r10 left: the slew miss on a crossing into an outer partition, the top's side of the partition budgets, and a clock aim at the partition edges that was taken from one run's flat result.
The budget check of the flat script, run on r10, had found 554 of 1,408 partition ports outside their budget at func SS: every spine-driven input by slew (up to 609 ps against 15 ps), 33 inner-partition outputs by load (up to 17.3 fF against 10 fF), and the PHY inputs by early arrival (up to 13.9 ps before the partition's mean clock).

r11a: outer crossings buffered at both ends
-------------------------------------------

Every net between an outer partition and the spine got a buffer in the channel beside the pin and one at the spine's end of the crossing, in both directions.
The tree aimed each partition at the middle of the skew range over its edge's register pairs, from a new file written with the partition's views that gives the clock arrival at every port register, and the new ECO stage chose the threshold voltage of each branch's delay buffers on extracted parasitics.
Flat timing passed (setup +136.8 ps at SS, hold +28.1 ps at SS and +7.8 ps at FF) and the worst boundary skew was +25.9 ps (``u_pair0``, SS), but the budget check still found 682 ports outside at func SS.
Two faults of the flow were behind that:

- A pin name such as ``u_pair0/reg_addr[1]``, passed to ``get_pins`` inside a Tcl list of escaped names, matched nothing, so no bus pin had been buffered. Names are now passed one at a time, and a pin that is not found stops the stage.
- The ECO swapped the flavours after ``global_route -start_incremental``, and the router then took the wires off the 16 clock nets of the four partition branches, with no detailed route after it. Flat timing stopped on "16 loaded nets have no parasitics". Flavours are now chosen before the incremental mode starts, and the stage fails if any net is left without wires.

r11b: every pin buffered, crossings kept from repair
----------------------------------------------------

With every pin buffered (1,404 pins) and the crossings kept from repair, global route sent a third to a half of the crossings round the inner partition through the south or north strip on M2 and M3, and 44 pins were over the slew limit at global route (479 ps at worst)::

  u_station3/chanbuf4504/A              320.00  479.05 -159.05 (VIOLATED)

Before the crossings were kept from repair, repair had taken an 80 um crossing for a long wire and put its buffer in the north strip, the only free site, and eight such buffers had 560 to 890 ps at their input.
Global routes of the same placement, counted over the 424 crossing nets:

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - crossings with M6 in their route
   * - 0.25 on M2 to M7 (the flow's setting)
     - 170 of 424
   * - 0.25, and 0 for M6 over the inner partitions
     - 163 of 424
   * - 0.25 on M2 to M4, 0 on M5 to M7
     - 336 of 424

So the limit was not the M6 band but the way up to it at both ends: with a quarter of M5 held back, a crossing found no M5 at the spine's edge or in the channel.
The same holds for r10, whose global route gave none of its 350 buffered crossings a wire above M4.
Those left round the partition were spread evenly over the band's height, strap or no strap.

r11c: the flow as committed
---------------------------

The top keeps a buffer beside every partition pin (BUFx4, RVT under the PHY pins, which reach the partition too early for the hold side of the budget), and keeps only the net from that buffer into the pin from repair.
The crossing between an outer partition's channel buffers and the spine is left to repair again, and global route gives M5 to M7 their full capacity at the top.
Global route then had no pin over the slew limit and no overflow, and detailed route finished with 0 violations in 1,360 s.

The ECO stage found a hold miss of 2.3 ps at FF in both modes, at ``u_station0/reg_wdata[22]$_DFF_P_/SI``, and 0 slew, capacitance and fanout violations.
Its detailed route after two hold buffers, with only the changed nets' wires taken off, stopped with::

  Error: cfg_req_data[14] 2 pin not visited #guides = 12

on a net that it had not touched.
The stage now takes every signal wire off and routes every net again from its guides when it changes the netlist, and it judges misses with ``scan_en`` held at 0 and at 1, as sign-off does.

Not checked
-----------

None of the r11 layouts went through ``signoff run``, since r11 used the netlist of r10 and the RTL has changed since (design review V1 to V3).
The flat results of r11a used the flow's own extraction for the top.
