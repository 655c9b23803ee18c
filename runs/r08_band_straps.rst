=================================================
r08: top sign-off of r07, partition band straps
=================================================

The routed top of run r07 was judged by ``signoff run signoff/threadfin_pcs.toml`` against the partition views of run r05.
It failed seven checks::

  FAIL  gatesim      final/test=*: pcs_deskew_buffer.sv:125: Assertion failed in
                     threadfin_pcs_tb.dut.u_u_pair1.g_lane[0].u_lane.u_deskew_buffer.read_after_write
                     (seeds 2 and 3, two cycles in)
  FAIL  rtl          random: 1 differences from the RTL in 64 random runs of 20000 cycles:
                     cfg_rsp_data[27] in cycle 0
  FAIL  grid         connected/VDD: 16 pins and shapes are cut off: M6 (0.000um, 38.553um) - (0.032um, 38.841um) ...
  ERROR ir           VDD is not in one piece; see the check grid
  FAIL  drc          rule/M6.W.5: 8 of 'Min. horizontal width of M6 : 44nm' at (402.59, 70.71) ...
  FAIL  electrical   slew/func/SS: 7 pins over; worst u_station0/reg_rdata[0]$_DFF_P_/D 0.3543 ns (at most 0.32)
  FAIL  levels       pcs_lane_pair: report says OPEN

Its timing passed: setup +86.1 ps at SS, hold +8.4 ps at FF and +31.0 ps at SS, port skew 19.6 ps.

Causes and fixes:

- The gate-level runs start from random states. The reset pipeline gave one false reset cycle before the real one, which armed the RTL assertions over random ring state. The assertions now arm only after 32 cycles of reset that follow a cycle without it, and the bench's first reset lasts 40 cycles. Gate-level simulation of the same netlist then passed 24 of 24.
- No response word sets bit 27, so the flattened RTL folds that response flop to 0, while the decoder's own synthesis kept a flop that can power up at 1. The decoder now clears the bit itself.
- pdngen puts a supply pin at the die's edge on the end of every strap, and those of the spine's M6 straps that are cut back at the outer partitions stood alone (grid) and were narrower than M6's minimum width (drc). They are now taken out.
- Repair after global route used 10% slew margin, and the long crossings came out up to 34 ps over. It now uses 30%.

The partition's IR drop of run r05 (5.09%) came from rails at the spine-side edge of the crossing band that were fed over M5 straps alone for about 22 um.
The partition's M6 straps now cross the band at full width, with an offset that keeps every pair wholly inside or outside the band (review row P1).
The floorplan check counts 584 of 1,721 M6 tracks free for the top at the 0.088 um clearance that the kit's spacing needs (row P2).
The die's M7 straps moved from a 10.8 um to a 5.4 um pitch so that a whole pair stands over every SRAM column (row P3).

The partition was rebuilt from its grid by ``make pair-gds pair-views`` with the RTL of commit ``c356c05`` and judged by ``signoff run signoff/pcs_lane_pair.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - static IR drop, VDD and VSS
     - 5.09%, 4.96%
     - 0.79%, 0.82% (5.7 mV at the SRAM clock buffer)
   * - setup slack at SS
     - +98.5 ps
     - +133.7 ps
   * - hold slack at SS, FF
     - +30.1 ps, +10.0 ps
     - +25.5 ps, +6.0 ps (a ``scan_in`` input path)
   * - cells (synthesis, placed)
     - 27,162, 28,267
     - 27,077, 28,232
   * - standard-cell area
     - 3,550 um²
     - 3,547 um²
   * - global route overflow, router and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - power on the ``workload`` run
     - 29.3 mW
     - 29.1 mW, 15.1 mW of it in the two SRAMs

The partition's sign-off now passes every check but its own mutant draw (21 of 30, bar 26), which stands in ``signoff/pending``, and the record of its figures::

  PASS  ir           drop/VDD: 0.78543 % (at most 1), 5.5 mV at clkbuf_sram_0 (58.374, 108.27)
  FAIL  ir           pending/drop/VDD: nothing fails under the pending row pcs_lane_pair:ir:drop/VDD: remove the row
  SIGNOFF FAIL pcs_lane_pair (not signed off): 25 passed; failed: ir; open: mutants, record

The two pending rows for the drop were then removed.
The drop is an estimate, because each SRAM is taken at 2.0 mW from its abstract model.
