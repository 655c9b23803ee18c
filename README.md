# Threadfin-PCS

Threadfin-PCS is the receive PCS for one x8 lane group of a chiplet I/O die, in ASAP7 at 1.0 GHz.
Eight PHY lanes of 64 bits enter on the south edge, and the block locks, descrambles and deskews them and delivers one merged 512-bit word per cycle on the north edge, for PCIe 128b/130b, PCIe flit mode, Ethernet 64b/66b and 256b/257b.
It is built as four identical hardened lane-pair partitions (`pcs_lane_pair`, two lanes and two `fakeregfile_128x64` SRAMs each, the west pair mirrored) beside a central spine (`threadfin_pcs`).

![Routed top level (run r24): the four partitions as solid black boxes on the south edge, all four drawn alike though the outer two are mirrored, and the top's own wiring on M1 (grey), M4 (blue) and M5 (orange); the crossings over the inner partitions run on M6 and M7, which the picture leaves out](runs/layout.png)

Release 1.3 is release 1.2 with two repairs of the PCIe descrambler: every payload word on the boundary of a lock or pending lock now steps it, also the words that a stop keeps from being written, and a lock pattern on the lane's own boundary no longer changes the descrambling of a first word still in the pipeline.
After a `MODE` write whose stop meets the partner's EIEOS, the training sets and data of the retraining now leave the block as sent.
Run r24, one `make signoff` from a clean checkout, built both levels to GDS with their ECO stages in about 1 h 37 min, and every check that judges the layout passed at both levels, as did every project script.
Its testbenches were still those of release 1.2, so run r25 ran `make signoff` again on r24's databases with the final testbenches and `--record`, building no stage again.
In run r25 both `pcs_lane_pair` (28 checks) and `threadfin_pcs` (29 checks) give **SIGNOFF PASS**, `make signoff` ended with status 0, and every project script passes on the final layouts: flat timing of both levels at SS and FF in both modes, boundary skew (every partition edge within 21.0 ps), the partition budget check at all 1,408 ports, the IR sum (2.21% and 2.09% of 2.5%), scan shift, the four-state reset check, the floorplan checks, the cell count and the pin files.
The design is therefore signed off by run r25. Release 1.3 ([doc/release.rst](doc/release.rst)) is built from r24's databases, and `make views` built its hand-off views from them in r25's checkout.

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them.
Run r24 is `make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5` from a clean checkout at commit `35fd2f6` ([runs/r24_layout.rst](runs/r24_layout.rst)), and run r25 is the same command with `SIGNOFF_FLAGS=--record` in r24's checkout and build folder moved to commit `edb86d5`, which changes only testbenches, documents and run records ([runs/r25_make_signoff.rst](runs/r25_make_signoff.rst)).
The RTL is that of commit `35fd2f6`.

| target | specification | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition PASS (28 checks), top PASS (29 checks) | r25 |
| clock, setup | 1.0 GHz at SS with 5% OCV and 30 ps | partition +129.6 ps, top +65.7 ps (sign-off); flat +65.1 ps | r24 |
| hold | SS and FF, 8 ps | partition +29.4 ps (SS), +12.4 ps (FF); top +28.3 ps, +10.3 ps; flat +29.3 ps, +10.7 ps | r24 |
| shift mode, 100 MHz | setup and hold | flat setup +6,615.1 ps (SS), hold +10.7 ps (FF) | r24 |
| clock slew | 60 ps at registers' clock pins, TT | partition 17.1 ps, top 38.1 ps | r24 |
| boundary skew | registers on both sides of a partition edge within 30 ps | 19.4 ps at SS (`u_pair0`) and 21.0 ps at FF (`u_pair3`) at worst | r24 |
| partition budgets | the top's side of every partition port within its budget | 0 of 1,408 ports outside in both modes at SS and FF | r24 |
| throughput | 512 bits a cycle | 512 | top bench `workload`, r25 |
| latency | at most 16 cycles | 13 | top bench `workload`, r25 |
| relock | within 4,096 cycles of the packet (Ethernet: of the second alignment marker after it) | 202 at worst over every mode transition (PCIe, mode 1 to 0, from the packet); Ethernet 13 at worst after the second marker, and 9 from 64b/66b to 256b/257b with 64b/66b markers still on the line | top bench `modes`, r25 |
| deskew depth | 64 to 128 words | 72 (absorbs 64 words) | r01 |
| partition utilization | 52% at RTL freeze | 53.7% of the frozen outline from the netlist | r24 |
| partition outline | about 1:1.6 | 69.120 × 110.160 um, fixed at RTL freeze | r24 |
| die outline | about 3.5:1 | 402.624 × 118.800 um (3.39:1) | r24 |
| channels | at most 12 um | 10.368 um | r24 |
| M6 share for the top | a third of the partition's tracks | 584 of 1,721 | r24 |
| SLVT share | at most 32% of cells | 22.8% (partition), 26.0% (top's own), 23.2% (all levels), placed | r24 |
| size | about 111,000 cells as placed | 135,491 cells and 8 SRAMs (28,902 a partition, 19,883 in the spine); sign-off's count 119,407 | r24 |
| static IR drop | 2.5% per rail, 1.0% in a partition and 1.5% at the top | partition 0.74% and 0.79%, top 1.47% and 1.30%, both levels 2.21% and 2.09% | r24 |
| slew, capacitance | Liberty's and 320 ps | 0 pins over at both levels | r24 |
| routing | no overflow, no DRC | 0 and 0 at both levels | r24 |
| mutants | 85% of all, 70% of control | top 93.3% and 90%; partition's own draw 93.3% and 100% | r25 |
| coverage | 90% of lines and branches | top 99.9% and 99.1%, partition 100% and 100% | r25 |

IR-drop figures rest on the SRAMs' estimated 2.0 mW each and their typical-only timing view, so they and the SRAM paths' timing are estimates.

## Status

Closed in r24 and r25: both descrambler repairs of release 1.3 are in the RTL, each with tests that fail on release 1.2 and pass now (partition `scramble_stop`, top `retrain_scramble`), and the interface, the specification and the integration notes state the repaired behaviour.
One `make signoff` from a clean checkout (r24) built both levels, and the same command on its databases with the final testbenches (r25) gives SIGNOFF PASS at both levels, with every project script passing and the figures recorded in runs/signoff.csv.
The new layout needs no ECO script or metal patch of its own; the ECO stages are part of the flow that `make signoff` runs.
`signoff/pending` is empty.

Open: nothing from the specification's targets. Two of the top's surviving mutants from release 1.2 still need better tests: the one-cycle reset stretch (`!pin_q2` stuck at 0, which lengthens every reset by a cycle) and the fourth cycle of the relock's mask on older SKP and marker checks (`age[3]` stuck at 0).

Noticed and left alone:
- in 64b/66b the descrambler's history follows only the written words, so after a stop without a flush (the partition alone; the spine always flushes) the first 58 bits of the first word written after the stop are descrambled against the bits from before it, as the interface states;
- the partition's flit count does not move during a stop, so a stop of the partition alone that is not a whole number of flits puts later SKP ordered sets off their flit boundary and can cost lock, as the interface states;
- the descrambler takes the one or two words skipped after a flit-mode lock EIEOS as words of a training set, so a SKP ordered set directly after the lock EIEOS would leave the state wrong until the next EIEOS;
- the partition bench does not run the short-stop pending lock of a locked lane before SDS, where the all-ones word in the stop would reload the old lock's seed, nor that corner in the Ethernet modes;
- the partition's surviving mutants are the SKP tracker's SKP_END constant (bit 7 of E1h, lane 1) and `match_mode == path_mode` stuck at 1 in the block lock's `take_lock` (lane 1), which needs a locked lane without a mark that sees a pattern of a new mode with `ctl_stop` low; no test drives that case;
- the partition's synthesized netlist grew by 843 cells (3%) with the descrambler's own SKP and SDS state, and it fills 53.7% of the frozen outline;
- `AM_CODE`'s reset value stands for the marker M0 21h, M1 68h, M2 C1h, which is IEEE 802.3's PCS lane 0 marker with M0 and M2 swapped; the register is written by the die controller, and the value was left as it is;
- between a false lock on a 64b/66b marker and the move to the first 256b/257b marker, the top bench's `relock_old_markers` accepts any word content, so only the relock bound and the words after the move are checked there;
- about one crossing in five still goes round the inner partition through the strips on M2 and M3 rather than over it on M6 (run r11).

## Use

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and ORFS, Yosys, Verilator, Icarus Verilog and KLayout, all with the ASAP7 platform.

    make test          # CI: benches, mutants, coverage, check arming, partition through placement, floorplan check, early sign-off, reset check
    make signoff       # both levels from the committed files to GDS with their ECO stages, signoff on each, then the project's own checks (hours)
    make views         # hand-off views of both levels into build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin files
    make flat          # flat timing, boundary skew and the partition budget check on the two levels' sign-off runs

`make pair-gds pair-views` and `make top-gds` rebuild one level into `build/flow/`, one database per stage, and a stage is rebuilt only when the content of its inputs changes.
`make ir-sum` adds the two levels' IR drops, `make cell-count` counts the cells of every level and their threshold mix, `make pin-file` writes the pin files, and `make picture` draws the layout picture.
`scripts/scan_shift.sh` shifts a pattern through every chain of both levels, `scripts/reset_xprop.sh` is the four-state reset check, and `scripts/checks_armed.sh` shows that the RTL's own checks run after a reset of 16 or 2 cycles.
`doc/plan.rst` is the specification, `doc/interface.rst` the ports and registers, `doc/design_review.rst` the review table, `doc/integration.rst` the notes for the die's integrator and `doc/handoff.rst` the list of hand-off views.
