# Threadfin-PCS

Threadfin-PCS is the receive PCS for one x8 lane group of a chiplet I/O die, in ASAP7 at 1.0 GHz.
Eight PHY lanes of 64 bits enter on the south edge, and the block locks, descrambles and deskews them and delivers one merged 512-bit word per cycle on the north edge, for PCIe 128b/130b, PCIe flit mode, Ethernet 64b/66b and 256b/257b.
It is built as four identical hardened lane-pair partitions (`pcs_lane_pair`, two lanes and two `fakeregfile_128x64` SRAMs each, the west pair mirrored) beside a central spine (`threadfin_pcs`).

![Routed top level (run r14): the four partitions as solid black boxes on the south edge, all four drawn alike though the outer two are mirrored, and the top's own wiring on M1 (grey), M4 (blue) and M5 (orange); the crossings over the inner partitions run on M6 and M7, which the picture leaves out](runs/layout.png)

Run r14, one `make signoff` from a clean checkout of commit `09e0f3c`, built both levels to GDS with their ECO stages.
`pcs_lane_pair` gives **SIGNOFF PASS** (29 checks).
`threadfin_pcs` passed every check but the record, whose figures had moved with the run's changes, and gives **SIGNOFF PASS** with the record renewed from the same layout.
Both levels pass `signoff run --release` on r14's databases (29 and 30 checks).
Flat timing of both levels passes at SS and FF in both modes, every partition edge keeps its registers within 25.8 ps, and the two levels' IR drops add up to 2.23% and 2.03% of the 2.5% limit.
The design is **not signed off**, because the partition budget check of the flat script fails at 18 of 1,408 partition ports (pin slew up to 3.6 ps over the budget's driver), and at 130 more in shift at FF (see Status and `signoff/pending`).

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them.
Run r14 is `make signoff NUM_CORES=8 JOBS=8 PAIR_SIGNOFF_JOBS=6` from a clean checkout of commit `09e0f3c` ([runs/r14_make_signoff.rst](runs/r14_make_signoff.rst)).
The commits after it change the hand-off script, the documents and the records, which `make signoff` does not build from.
The RTL is that of commit `5091240`: the RTL frozen at `671d0f6` with the three fixes of design review V1 to V3.

| target | specification | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition PASS (29 checks); top FAIL on the record check alone, PASS with the record renewed | r14 |
| clock, setup | 1.0 GHz at SS with 5% OCV and 30 ps | partition +100.4 ps, top +145.9 ps (sign-off); flat +103.3 ps | r14 |
| hold | SS and FF, 8 ps | partition +27.6 ps (SS), +6.4 ps (FF); top +33.0 ps, +7.8 ps; flat +30.1 ps, +9.4 ps | r14 |
| shift mode, 100 MHz | setup and hold | flat setup +6,651.6 ps (SS), hold +9.4 ps (FF) | r14 |
| boundary skew | registers on both sides of a partition edge within 30 ps | 25.8 ps at SS and 24.1 ps at FF at worst (`u_pair3`) | r14 |
| partition budgets | the top's side of every partition port within its budget | 18 of 1,408 ports outside at func SS, 13 at FF, 143 in shift at FF (miss) | r14 |
| throughput | 512 bits a cycle | 512 | top bench `workload`, r14 |
| latency | at most 16 cycles | 13 | top bench `workload`, r14 |
| relock | within 4,096 cycles | 201 at worst over every mode transition | top bench `modes`, r14 |
| deskew depth | 64 to 128 words | 72 (absorbs 64 words) | r01 |
| partition utilization | 52% at RTL freeze | 50.1% of the outline from the netlist | r14 |
| partition outline | about 1:1.6 | 69.120 × 110.160 um | r14 |
| die outline | about 3.5:1 | 402.624 × 118.800 um (3.39:1) | r14 |
| channels | at most 12 um | 10.368 um | r14 |
| M6 share for the top | a third of the partition's tracks | 584 of 1,721 | r14 |
| SLVT share | at most 32% of cells | 26.0% (partition), 26.5% (top's own), 26.1% (all levels), placed | r14 |
| size | about 111,000 cells as placed | 127,920 cells and 8 SRAMs (27,013 a partition, 19,868 in the spine); sign-off's count 112,216 | r14 |
| static IR drop | 2.5% per rail, 1.0% in a partition and 1.5% at the top | partition 0.78% and 0.74%, top 1.45% and 1.29%, both levels 2.23% and 2.03% | r14 |
| slew, capacitance | Liberty's and 320 ps | 0 pins over at both levels | r14 |
| routing | no overflow, no DRC | 0 and 0 at both levels | r14 |
| mutants | 85% of all, 70% of control | top 100% and 95%; partition's own draw 96.7% and 95% | r14 |
| coverage | 90% of lines and branches | top 99.9% and 99.0%, partition 100% and 99.6% | r14 |

IR-drop figures rest on the SRAMs' estimated 2.0 mW each and their typical-only timing view, so they and the SRAM paths' timing are estimates.

## Status

Closed in r14: one `make signoff` from a clean checkout built both levels with their ECO stages, the partition passed sign-off, and the top passed every check but the record, which moved with the run's changes and was renewed from the same layout.
The PHY budget now covers the top's side (520 ps, with the partition holding the PHY inputs from 20 ps ahead of its clock), every partition pin has a BUFx6f of the top beside it, the reset pins of `u_pair2` and `u_pair3` have their own buffers, and the partition budget check fell from 561 ports outside to 18.
Flat timing, boundary skew, the IR sum, scan shift (2,521 partition and 12,657 top scan flops), the four-state reset check, the floorplan checks, the pin files and the cell counts pass on r14's layouts.
`signoff run --release` passed on both levels' r14 databases (29 and 30 checks), and the hand-off views were built from them by `make views` (runs/r14_views.txt, release notes in doc/release.rst).

Open, with the misses listed in `signoff/pending`:
- the partition budget check: 18 spine-side inputs at SS (13 at FF) see up to 3.6 ps more slew than the budget's ideal-input BUFx4_R, where the edge that reaches their pin buffer across a long crossing is slower than about 100 ps; and in shift at FF the PHY inputs of `u_pair3` change up to 1.9 ps before their shift minimum of 0, since the PHY minimum of −20 ps is set for func only;
- the single `make signoff` that gives SIGNOFF PASS at both levels with those scripts passing is still owed.

After release 1.0 (the figures above are r14's, at commit `09e0f3c`), the top's ECO stage puts a second buffer ahead of every pin buffer whose input edge is slower than 80 ps and chooses the clock branches' flavours again after its route, and the PHY inputs' shift budget takes the func minimum of −20 ps.
Run r15 tried the ECO stage's two steps on a copy of r14's routed top ([runs/r15_eco_pin_buffers.rst](runs/r15_eco_pin_buffers.rst)): flat timing then had no partition port outside its budget but the 130 PHY inputs of `u_pair3` in shift at FF (0.7 ps early against the old shift minimum), and every edge within 30 ps (29.0 ps at worst, `u_pair0` at SS).
None of these changes has been through `make signoff`, and the top's sign-off was not run on r15's layout.

Noticed and left alone:
- about one crossing in five still goes round the inner partition through the strips on M2 and M3 rather than over it on M6 (run r11);
- the ECO stage's own estimate of `u_pair3`'s edge pairs (−34.4 ps at SS) is 9 ps wider than flat timing's (−25.8 ps);
- a pending lock that moves the block boundary during a short stop leaves mid-block words with the old boundary's header, which the specification leaves open and no test reaches;
- the partition's two surviving mutants (a scrambler reset constant, the gearbox's SKP correction) and the top's one control survivor are listed in run r14's reports.

## Use

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and ORFS, Yosys, Verilator, Icarus Verilog and KLayout, all with the ASAP7 platform.

    make test          # CI: benches, mutants, coverage, partition through placement, floorplan check, early sign-off, reset check
    make signoff       # both levels from the committed files to GDS with their ECO stages, signoff on each, then the project's own checks (hours)
    make views         # hand-off views of both levels into build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin files
    make flat          # flat timing, boundary skew and the partition budget check on the two levels' sign-off runs

`make pair-gds pair-views` and `make top-gds` rebuild one level into `build/flow/`, one database per stage, and a stage is rebuilt only when the content of its inputs changes.
`make ir-sum` adds the two levels' IR drops, `make cell-count` counts the cells of every level and their threshold mix, `make pin-file` writes the pin files, and `make picture` draws the layout picture.
`scripts/scan_shift.sh` shifts a pattern through every chain of both levels, and `scripts/reset_xprop.sh` is the four-state reset check.
`doc/plan.rst` is the specification, `doc/interface.rst` the ports and registers, `doc/design_review.rst` the review table, `doc/integration.rst` the notes for the die's integrator and `doc/handoff.rst` the list of hand-off views.
