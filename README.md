# Threadfin-PCS

Threadfin-PCS is the receive PCS for one x8 lane group of a chiplet I/O die, in ASAP7 at 1.0 GHz.
Eight PHY lanes of 64 bits enter on the south edge, and the block locks, descrambles and deskews them and delivers one merged 512-bit word per cycle on the north edge, for PCIe 128b/130b, PCIe flit mode, Ethernet 64b/66b and 256b/257b.
It is built as four identical hardened lane-pair partitions (`pcs_lane_pair`, two lanes and two `fakeregfile_128x64` SRAMs each, the west pair mirrored) beside a central spine (`threadfin_pcs`).

![Routed top level (run r17): the four partitions as solid black boxes on the south edge, all four drawn alike though the outer two are mirrored, and the top's own wiring on M1 (grey), M4 (blue) and M5 (orange); the crossings over the inner partitions run on M6 and M7, which the picture leaves out](runs/layout.png)

Run r17, one `make signoff` from a clean checkout of commit `e709ba2`, built both levels to GDS with their ECO stages in 3 h 54 min.
`pcs_lane_pair` gives **SIGNOFF PASS** (29 checks, the record among them).
`threadfin_pcs` passed 29 checks and failed one: a single register's clock pin has 62.6 ps of slew at TT against the 60 ps limit.
Flat timing of both levels passes at SS and FF in both modes, every partition edge keeps its registers within 23.5 ps, and the two levels' IR drops add up to 2.23% and 2.03% of the 2.5% limit.
The partition budget check fails at one of 1,408 ports, at FF only (`u_pair0/rst_n`, 0.6 ps of slew over).
The design is **not signed off** (see Status). Both misses pass on r17's routed top with the new ECO stage of commit `5ceb224` (run r18), and a full `make signoff` of that stage is owed.
Release 1.0 (doc/release.rst) was built by the earlier run r14.

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them.
Run r17 is `make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5` from a clean checkout of commit `e709ba2` ([runs/r17_make_signoff.rst](runs/r17_make_signoff.rst)).
The commits after it change the documents and the records only.
The RTL is that of commit `5091240`: the RTL frozen at `671d0f6` with the three fixes of design review V1 to V3.

| target | specification | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition PASS (29 checks); top FAIL on one clock pin's slew at TT, 29 other checks pass | r17 |
| clock, setup | 1.0 GHz at SS with 5% OCV and 30 ps | partition +100.4 ps, top +150.0 ps (sign-off); flat +103.3 ps | r17 |
| hold | SS and FF, 8 ps | partition +27.6 ps (SS), +6.4 ps (FF); top +33.6 ps, +11.4 ps; flat +30.1 ps, +11.4 ps | r17 |
| shift mode, 100 MHz | setup and hold | flat setup +6,644.5 ps (SS), hold +11.4 ps (FF) | r17 |
| clock slew | 60 ps at registers' clock pins, TT | partition 22.0 ps; top 62.6 ps at one pin (miss) | r17 |
| boundary skew | registers on both sides of a partition edge within 30 ps | 23.5 ps at SS and 20.6 ps at FF at worst (`u_pair0`) | r17 |
| partition budgets | the top's side of every partition port within its budget | 0 of 1,408 ports outside at SS; 1 at FF in both modes (miss) | r17 |
| throughput | 512 bits a cycle | 512 | top bench `workload`, r17 |
| latency | at most 16 cycles | 13 | top bench `workload`, r17 |
| relock | within 4,096 cycles | 201 at worst over every mode transition | top bench `modes`, r17 |
| deskew depth | 64 to 128 words | 72 (absorbs 64 words) | r01 |
| partition utilization | 52% at RTL freeze | 50.1% of the outline from the netlist | r17 |
| partition outline | about 1:1.6 | 69.120 × 110.160 um | r17 |
| die outline | about 3.5:1 | 402.624 × 118.800 um (3.39:1) | r17 |
| channels | at most 12 um | 10.368 um | r17 |
| M6 share for the top | a third of the partition's tracks | 584 of 1,721 | r17 |
| SLVT share | at most 32% of cells | 26.0% (partition), 26.5% (top's own), 26.1% (all levels), placed | r17 |
| size | about 111,000 cells as placed | 127,920 cells and 8 SRAMs (27,013 a partition, 19,868 in the spine); sign-off's count 112,216 | r17 |
| static IR drop | 2.5% per rail, 1.0% in a partition and 1.5% at the top | partition 0.78% and 0.74%, top 1.45% and 1.29%, both levels 2.23% and 2.03% | r17 |
| slew, capacitance | Liberty's and 320 ps | 0 pins over at both levels | r17 |
| routing | no overflow, no DRC | 0 and 0 at both levels | r17 |
| mutants | 85% of all, 70% of control | top 100% and 95%; partition's own draw 96.7% and 95% | r17 |
| coverage | 90% of lines and branches | top 99.9% and 99.0%, partition 100% and 99.6% | r17 |

IR-drop figures rest on the SRAMs' estimated 2.0 mW each and their typical-only timing view, so they and the SRAM paths' timing are estimates.

## Status

Closed in r17: one `make signoff` from a clean checkout built both levels with their ECO stages, and the partition passed sign-off with its record.
The top's ECO stage now measures each partition edge as flat timing does (run r16), and its last measure of every edge's worst pair lay within 1 ps of flat timing's, which put all four edges within 23.5 ps.
Its second buffer ahead of slow pin buffers took the budget check from 18 ports outside at SS to none, and the PHY inputs' shift minimum of −20 ps cleared the 130 shift misses at FF.
Flat timing, boundary skew, the IR sum, scan shift (2,521 partition and 12,657 top scan flops), the four-state reset check, the floorplan checks, the pin files and the cell counts pass on r17's layouts.
The hand-off views of release 1.0 (`make views`, runs/r14_views.txt) were built from r14's layouts and were not rebuilt from r17's.

Run r18 put the top's ECO stage of commit `5ceb224` on r17's routed top ([runs/r18_eco_tt_and_margins.rst](runs/r18_eco_tt_and_margins.rst)).
The stage now times TT as well and gives a register whose clock pin is over 55 ps there a BUFx2 of its own, which brought the worst clock pin at TT from 62.6 ps to 35.2 ps, and sign-off's clocks check passed.
It now puts a second buffer ahead of every pin buffer whose partition pin keeps less than 2 ps of slew margin at SS or FF against the budget, and the budget check then passed at all 1,408 ports.
`signoff/pending` was emptied on that evidence.

Open:
- the single `make signoff` that gives SIGNOFF PASS at both levels with those scripts passing, from a clean checkout of the new stage, is still owed. Until it lands, every figure in the table above is run r17's.

Noticed and left alone:
- the partition's ECO stage gives the same overloaded gearbox net of lane 1 a BUFx16f in every run and routes the partition again, which costs about 35 minutes;
- about one crossing in five still goes round the inner partition through the strips on M2 and M3 rather than over it on M6 (run r11);
- a pending lock that moves the block boundary during a short stop leaves mid-block words with the old boundary's header, which the specification leaves open and no test reaches;
- the partition's two surviving mutants (a scrambler reset constant, the gearbox's SKP correction) and the top's one control survivor are listed in run r17's reports.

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
