# Threadfin-PCS

Threadfin-PCS is the receive PCS for one x8 lane group of a chiplet I/O die, in ASAP7 at 1.0 GHz.
Eight PHY lanes of 64 bits enter on the south edge, and the block locks, descrambles and deskews them and delivers one merged 512-bit word per cycle on the north edge, for PCIe 128b/130b, PCIe flit mode, Ethernet 64b/66b and 256b/257b.
It is built as four identical hardened lane-pair partitions (`pcs_lane_pair`, two lanes and two `fakeregfile_128x64` SRAMs each, the west pair mirrored) beside a central spine (`threadfin_pcs`).

![Routed top level (run r13): the four partitions as solid black boxes on the south edge, and the top's own wiring on M1 (grey), M4 (blue) and M5 (orange); the crossings over the inner partitions run on M6 and M7, which the picture leaves out](runs/layout.png)

Both levels are routed to GDS and give **SIGNOFF PASS** in run r13: `pcs_lane_pair` with 28 checks passed and `threadfin_pcs` with 29, each with five not applicable, and again with `signoff run --release` (29 and 30 passed).
Flat timing of both levels passes at SS and FF in both modes, every partition edge keeps its registers within 22.5 ps, and the two levels' IR drops add up to 2.23% and 2.02% of the 2.5% limit.
The design is **not signed off** all the same: the partition budget check of the flat script fails (561 of 1,408 partition ports at func SS, PHY late arrival and pin slew, see Status), and r13 is not a single `make signoff`: it repeated r12's ECO stage onward with a corrected ECO stage.

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them.
Run r12 is `make signoff` from a clean checkout of commit `30f089c`, and run r13 is its ECO stage onward again, with the corrected ECO stage of commit `6430802`, on r12's routed databases, judged by `signoff run --record` at both levels.
The RTL is that of commit `5091240`: the RTL frozen at `671d0f6` with the three fixes of design review V1 to V3.

| target | specification | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition PASS (28 checks), top PASS (29 checks) | r13 |
| clock, setup | 1.0 GHz at SS with 5% OCV and 30 ps | partition +103.9 ps, top +171.3 ps (sign-off); flat +106.8 ps | r13 |
| hold | SS and FF, 8 ps | partition +27.2 ps (SS), +5.6 ps (FF); top +32.3 ps, +9.7 ps; flat +29.7 ps, +9.7 ps | r13 |
| shift mode, 100 MHz | setup and hold | flat setup +6,645 ps (SS), hold +9.7 ps (FF) | r13 |
| boundary skew | registers on both sides of a partition edge within 30 ps | 20.6 ps at SS and 22.5 ps at FF at worst (`u_pair0`) | r13 |
| partition budgets | the top's side of every partition port within its budget | 561 of 1,408 ports outside at func SS (miss) | r13 |
| throughput | 512 bits a cycle | 512 | top bench `workload`, r13 |
| latency | at most 16 cycles | 13 | top bench `workload`, r13 |
| relock | within 4,096 cycles | 201 at worst over every mode transition | top bench `modes`, r13 |
| deskew depth | 64 to 128 words | 72 (absorbs 64 words) | r01 |
| partition utilization | 52% at RTL freeze | 50.1% of the outline from the netlist, 54.4% routed | r13 |
| partition outline | about 1:1.6 | 69.120 × 110.160 um | r13 |
| die outline | about 3.5:1 | 402.624 × 118.800 um (3.39:1) | r13 |
| channels | at most 12 um | 10.368 um | r13 |
| M6 share for the top | a third of the partition's tracks | 584 of 1,721 | r13 |
| SLVT share | at most 32% of cells | 26.0% (partition), 26.5% (top's own), 26.1% (all levels), placed | r13 |
| size | about 111,000 cells as placed | 127,909 cells and 8 SRAMs (27,013 a partition, 19,857 in the spine); sign-off's count 112,216 | r13 |
| static IR drop | 2.5% per rail, 1.0% in a partition and 1.5% at the top | partition 0.78% and 0.73%, top 1.45% and 1.28%, both levels 2.23% and 2.02% | r13 |
| slew, capacitance | Liberty's and 320 ps | 0 pins over at both levels | r13 |
| routing | no overflow, no DRC | 0 and 0 at both levels | r13 |
| mutants | 85% of all, 70% of control | top 100% and 95%; partition's own draw 96.7% and 95% | r13 |
| coverage | 90% of lines and branches | top 99.9% and 99.0%, partition 100% and 99.6% | r13 |

IR-drop figures rest on the SRAMs' estimated 2.0 mW each and their typical-only timing view, so they and the SRAM paths' timing are estimates.

## Status

Closed in r13: both levels at SIGNOFF PASS, the partition's own bench at its ports (`pcs_lane_pair_tb`, 12 runs, every output in every cycle), three RTL faults that the benches found (design review V1 to V3), every partition pin buffered at the top, the edge clocks centred from the partition's views and again in the ECO stage on extracted parasitics, the ECO stage of both levels (`make pair-eco top-eco`), flat timing, boundary skew, IR sum, scan shift (2,521 partition and 12,657 top scan flops), the four-state reset check, the floorplan checks, the pin files and the cell counts.

Open, with the misses listed in `signoff/pending`:
- the partition budget check: the PHY inputs arrive up to 18.9 ps later at SS than the 480 ps of the partition's budget allows (the RVT buffer under each PHY pin, added for the hold side, costs about 20 ps), and the pins see slews up to 134 ps above those of an ideal-input BUFx4, the budget's driver (the top's pin buffers get real input slews, 1 to 10 ps over; `rst_n` of `u_pair2` and `u_pair3`, 36 and 134 ps over, is driven by one repair buffer, 15 and 61 ps of wire away, instead of a planned pin buffer each, for a cause not yet found);
- r13 is not a single `make signoff` run: r12 (`make signoff` at `30f089c`) wrote both levels' ECO databases after extraction, which broke their routing, and r13 repeated the ECO stage onward with the corrected stage on r12's routed databases. `make signoff` has to run once more from a clean checkout at the current commit.

Noticed and left alone:
- about one crossing in five still goes round the inner partition through the strips on M2 and M3 rather than over it on M6 (run r11);
- the top's LEF abstract has no M9 supply pins, though the die feeds the block on M9;
- the hand-off views of r13 were built with the stage commands of `make views`, not through it, and there are no release notes yet;
- a pending lock that moves the block boundary during a short stop leaves mid-block words with the old boundary's header, which the specification leaves open and no test reaches;
- the partition's two surviving mutants (a scrambler reset constant, the gearbox's SKP correction) and the top's one control survivor are listed in run r13's reports.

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
