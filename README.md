# Threadfin-PCS

Threadfin-PCS is the receive PCS for one x8 lane group of a chiplet I/O die, in ASAP7 at 1.0 GHz.
Eight PHY lanes of 64 bits enter on the south edge, and the block locks, descrambles and deskews them and delivers one merged 512-bit word per cycle on the north edge, for PCIe 128b/130b, PCIe flit mode, Ethernet 64b/66b and 256b/257b.
It is built as four identical hardened lane-pair partitions (`pcs_lane_pair`, two lanes and two `fakeregfile_128x64` SRAMs each, the west pair mirrored) beside a central spine (`threadfin_pcs`).

![Routed top level (run r19): the four partitions as solid black boxes on the south edge, all four drawn alike though the outer two are mirrored, and the top's own wiring on M1 (grey), M4 (blue) and M5 (orange); the crossings over the inner partitions run on M6 and M7, which the picture leaves out](runs/layout.png)

Run r19, one `make signoff` from a clean checkout, built both levels to GDS with their ECO stages in 3 h 57 min.
Both `pcs_lane_pair` (29 checks) and `threadfin_pcs` (30 checks) give **SIGNOFF PASS**, and every project script passes on the final layouts: flat timing of both levels at SS and FF in both modes, boundary skew (every partition edge within 23.2 ps), the partition budget check at all 1,408 ports, the IR sum (2.23% and 2.03% of 2.5%), scan shift, the four-state reset check, the floorplan checks, the cell count and the pin files.
The design is therefore signed off by run r19, and release 1.1 (doc/release.rst) is built from it: `signoff run --release` passes at both levels on r19's databases, and `make views` rebuilt the hand-off views from them (runs/r19_views.txt).
The run's own exit status was 1, from a fault in its final verdict step; with the step fixed, `make signoff` on the same databases ended with status 0 (run r20).

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them.
Run r19 is `make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5` from a clean checkout ([runs/r19_make_signoff.rst](runs/r19_make_signoff.rst)), cloned at commit `5ceb224` and moved to `3535c2a`, which changes only a document and the pending list, before either was read.
The commits after it change the documents, the records and the final verdict step of `make signoff`.
The RTL is that of commit `5091240`: the RTL frozen at `671d0f6` with the three fixes of design review V1 to V3.

| target | specification | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition PASS (29 checks), top PASS (30 checks) | r19 |
| clock, setup | 1.0 GHz at SS with 5% OCV and 30 ps | partition +100.4 ps, top +149.3 ps (sign-off); flat +103.3 ps | r19 |
| hold | SS and FF, 8 ps | partition +27.6 ps (SS), +6.4 ps (FF); top +33.1 ps, +10.5 ps; flat +30.1 ps, +11.2 ps | r19 |
| shift mode, 100 MHz | setup and hold | flat setup +6,640.1 ps (SS), hold +11.2 ps (FF) | r19 |
| clock slew | 60 ps at registers' clock pins, TT | partition 22.0 ps, top 35.2 ps | r19 |
| boundary skew | registers on both sides of a partition edge within 30 ps | 23.2 ps at SS and 20.7 ps at FF at worst (`u_pair0`) | r19 |
| partition budgets | the top's side of every partition port within its budget | 0 of 1,408 ports outside in both modes at SS and FF | r19 |
| throughput | 512 bits a cycle | 512 | top bench `workload`, r19 |
| latency | at most 16 cycles | 13 | top bench `workload`, r19 |
| relock | within 4,096 cycles | 201 at worst over every mode transition | top bench `modes`, r19 |
| deskew depth | 64 to 128 words | 72 (absorbs 64 words) | r01 |
| partition utilization | 52% at RTL freeze | 50.1% of the outline from the netlist | r19 |
| partition outline | about 1:1.6 | 69.120 × 110.160 um | r19 |
| die outline | about 3.5:1 | 402.624 × 118.800 um (3.39:1) | r19 |
| channels | at most 12 um | 10.368 um | r19 |
| M6 share for the top | a third of the partition's tracks | 584 of 1,721 | r19 |
| SLVT share | at most 32% of cells | 26.0% (partition), 26.5% (top's own), 26.1% (all levels), placed | r19 |
| size | about 111,000 cells as placed | 127,920 cells and 8 SRAMs (27,013 a partition, 19,868 in the spine); sign-off's count 112,216 | r19 |
| static IR drop | 2.5% per rail, 1.0% in a partition and 1.5% at the top | partition 0.78% and 0.74%, top 1.45% and 1.29%, both levels 2.23% and 2.03% | r19 |
| slew, capacitance | Liberty's and 320 ps | 0 pins over at both levels | r19 |
| routing | no overflow, no DRC | 0 and 0 at both levels | r19 |
| mutants | 85% of all, 70% of control | top 100% and 95%; partition's own draw 96.7% and 95% | r19 |
| coverage | 90% of lines and branches | top 99.9% and 99.0%, partition 100% and 99.6% | r19 |

IR-drop figures rest on the SRAMs' estimated 2.0 mW each and their typical-only timing view, so they and the SRAM paths' timing are estimates.

## Status

Closed in r19: one `make signoff` from a clean checkout gives SIGNOFF PASS at both levels, and every project script passes.
The top's ECO stage now times TT as well and gives a register whose clock pin is over 55 ps there a BUFx2 of its own, which took the worst clock pin from 62.6 ps (run r17) to 35.2 ps.
It puts a second buffer ahead of every pin buffer whose partition pin keeps less than 2 ps of slew margin against the budget at SS or FF, and the budget check passes at every port.
Both fixes were tried first on r17's routed top (run r18, [runs/r18_eco_tt_and_margins.rst](runs/r18_eco_tt_and_margins.rst)), and r19 repeated that layout exactly.
`signoff/pending` is empty.

Closed after r19: `make signoff` exited with status 1 in r19 although both verdicts and every script passed, because its last step compared the whole verdict line with `SIGNOFF PASS`. The step is now `scripts/verdict.sh`, and run r20, `make signoff` again on r19's databases with the fixed step ([runs/r20_verdict_step.rst](runs/r20_verdict_step.rst)), ended with status 0 and the same figures.

Open: nothing from the specification's targets.

Noticed and left alone:
- the partition's ECO stage gives the same overloaded gearbox net of lane 1 a BUFx16f in every run and routes the partition again, which costs about 35 minutes;
- about one crossing in five still goes round the inner partition through the strips on M2 and M3 rather than over it on M6 (run r11);
- a pending lock that moves the block boundary during a short stop leaves mid-block words with the old boundary's header, which the specification leaves open and no test reaches;
- the partition's two surviving mutants (a scrambler reset constant, the gearbox's SKP correction) and the top's one control survivor are listed in run r19's sign-off reports.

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
