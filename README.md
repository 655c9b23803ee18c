# Threadfin-PCS

Threadfin-PCS is the receive PCS for one x8 lane group of a chiplet I/O die, in ASAP7 at 1.0 GHz.
Eight PHY lanes of 64 bits enter on the south edge, and the block locks, descrambles and deskews them and delivers one merged 512-bit word per cycle on the north edge, for PCIe 128b/130b, PCIe flit mode, Ethernet 64b/66b and 256b/257b.
It is built as four identical hardened lane-pair partitions (`pcs_lane_pair`, two lanes and two `fakeregfile_128x64` SRAMs each, the west pair mirrored) beside a central spine (`threadfin_pcs`).

![Routed top level: the four partition abstracts on the south edge (black), the spine in the middle with its M4 (blue) and M5 (orange) wiring](runs/layout.png)

The design is **not signed off**. Both levels are routed to GDS and judged by `signoff`. The partition passes every check but its own mutant draw (SIGNOFF OPEN, run r09). The top passes 27 checks and misses the slew limit at one pin by 2.5 ps (SIGNOFF FAIL, run r10). Flat timing of both levels passes at SS and FF in both modes, every partition edge keeps its registers within 30 ps, and the two levels' IR drops add up to 2.18% and 2.06% of the 2.5% limit.

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them. Both runs used the RTL of commit `671d0f6`, at which the RTL is frozen. The partition's layout is that of run r08, which a resynthesis of the frozen RTL left unchanged, and the top's is that of run r10, built with the flow of the commit that records it.

| target | specification | result | run |
|---|---|---|---|
| clock, setup | 1.0 GHz at SS with 5% OCV and 30 ps | partition +133.7 ps, top +165.0 ps (sign-off), flat +136.7 ps | r09, r10 |
| hold | SS and FF, 8 ps | partition +25.5 ps (SS), +6.0 ps (FF); top +33.0 ps, +6.6 ps; flat +28.1 ps, +6.6 ps | r09, r10 |
| shift mode, 100 MHz | setup and hold | flat setup +6,635 ps (SS), hold +6.6 ps (FF) | r10 |
| boundary skew | registers on both sides of a partition edge within 30 ps | 27.6 ps at worst (`u_pair2`, SS) | r10 |
| throughput | 512 bits a cycle | 512 | bench `workload` |
| latency | at most 16 cycles | 13 | bench `workload` |
| relock | within 4,096 cycles | 201 at worst over every mode transition | bench `modes` |
| deskew depth | 64 to 128 words | 72 (absorbs 64 words) | r01 |
| partition utilization | 52% at RTL freeze | 52.1% at the floorplan, 54.4% routed | r08 |
| partition outline | about 1:1.6 | 69.120 × 110.160 um | r08 |
| die outline | about 3.5:1 | 402.624 × 118.800 um (3.39:1) | r10 |
| channels | at most 12 um | 10.368 um | r10 |
| M6 share for the top | a third of the partition's tracks | 584 of 1,721 | r08 |
| SLVT share | at most 32% of cells | 25.6% (partition), placed | r08 |
| size | about 111,000 cells as placed | 111,673 cells and 8 SRAMs | r10 |
| static IR drop | 2.5% per rail, 1.0% in a partition and 1.5% at the top | partition 0.79% and 0.82%, top 1.40% and 1.24%, both levels 2.18% and 2.06% | r09, r10 |
| slew | 320 ps | partition 0 pins over; top 1 pin at 322.5 ps (miss) | r09, r10 |
| routing | no overflow, no DRC | 0 and 0 at both levels | r09, r10 |
| mutants | 85% of all, 70% of control | top 96.7% and 95%; partition's own draw 73.3% (miss) and 90% | r09, r10 |
| coverage | 90% of lines and branches | 99.9% and 99.0% (top), 100% and 100% (partition) | r09, r10 |

IR-drop figures rest on the SRAMs' estimated 2.0 mW each and their typical-only timing view, so they and the SRAM paths' timing are estimates. The bench figures come from the sign-off runs of r09 and r10.

## Status

Closed: the specification, interface and review (`doc/`), the RTL of both levels (frozen at `671d0f6`), the reference model and testbench (12 runs), constraints and partition budgets, floorplan, power grid, scan, clock trees, routing and GDS of both levels, the hand-off views of both levels (`make views`), flat timing, and the boundary-skew, IR-sum, scan-shift, four-state reset and floorplan checks.

Open, with the misses listed in `signoff/pending`:
- slew of 322.5 ps against 320 ps at one pin, where a station drives the register-bus data of `u_pair3` across `u_pair2` (the outer partitions' outputs are buffered in the channels, their inputs not yet);
- the partition's own mutant draw, 22 of 30 against 26, where the survivors that remain change nothing that a test at the block's ports can see (run r09 lists them).

`make signoff` has not yet run end to end as one command, and its parts were run one by one for runs r09 and r10.
Not judged by `signoff` and covered only by the project's scripts: flat timing, boundary skew and insertion delay, the sum of the two levels' IR drop, scan shift, the four-state reset check and the floorplan targets.
The bench's model does not predict a deskew overflow that comes from skew drifting during traffic (r03).

## Use

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and ORFS, Yosys, Verilator, Icarus Verilog and KLayout, all with the ASAP7 platform.

    make test          # CI: bench, mutants, coverage, partition through placement, floorplan check, early sign-off, reset check
    make signoff       # both levels from the committed files to GDS, signoff on each, then the project's own checks (hours)
    make views         # hand-off views of both levels into build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode

`make pair-gds pair-views` and `make top-gds` rebuild one level into `build/flow/`, one database per stage, and a stage is rebuilt only when the content of its inputs changes.
`make flat` runs `scripts/flat_timing.sh` (flat timing and boundary skew) on the two levels' sign-off runs, and `make ir-sum` adds their IR drops.
`scripts/scan_shift.sh` shifts a pattern through every chain of both levels, and `scripts/reset_xprop.sh` is the four-state reset check.
`doc/plan.rst` is the specification, `doc/interface.rst` the ports and registers, and `doc/design_review.rst` the review table.
