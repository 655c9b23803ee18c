# Threadfin-PCS

Threadfin-PCS is the receive PCS for one x8 lane group of a chiplet I/O die, in ASAP7 at 1.0 GHz.
Eight PHY lanes of 64 bits enter on the south edge, and the block locks, descrambles and deskews them and delivers one merged 512-bit word per cycle on the north edge, for PCIe 128b/130b, PCIe flit mode, Ethernet 64b/66b and 256b/257b.
It is built as four identical hardened lane-pair partitions (`pcs_lane_pair`, two lanes and two `fakeregfile_128x64` SRAMs each, the west pair mirrored) beside a central spine (`threadfin_pcs`).

![Routed top level (run r26): the four partitions as solid black boxes on the south edge, all four drawn alike though the outer two are mirrored, and the top's own wiring on M1 (grey), M4 (blue) and M5 (orange); the crossings over the inner partitions run on M6 and M7, which the picture leaves out](runs/layout.png)

Release 1.4 is release 1.3 with one repair of the flit-mode descrambler: a word of a SKP ordered set is never descrambled, also when a stop over the set's first words leaves the lane to write the set's last word as data.
Run r26, one `make signoff` from a clean checkout at commit `bdc323b`, built both levels to GDS with their ECO stages in 1 h 45 min, and gives **SIGNOFF PASS** for both `pcs_lane_pair` (28 checks) and `threadfin_pcs` (29 checks), with `make signoff` ending with status 0.
Every project script passes on its layouts: flat timing of both levels at SS and FF in both modes, boundary skew (every partition edge within 26.5 ps), the partition budget check at all 1,408 ports, the IR sum (2.37% and 2.27% of 2.5%), scan shift, the four-state reset check, the floorplan checks, the cell count and the pin files.
Run r27 ran `make signoff` again on r26's databases at commit `550e6ea`, whose changes after `bdc323b` are documents and run records, so it built no stage again and compared the figures with the record that r26 wrote: **SIGNOFF PASS** for both levels (29 checks at the partition and 30 at the top, the record check included), every project script passing with the same figures, and status 0.
The design is signed off by runs r26 and r27 ([runs/r26_make_signoff.rst](runs/r26_make_signoff.rst)). Release 1.4 ([doc/release.rst](doc/release.rst)) is built from r26's databases, and `make views` built its hand-off views from them.
Since the release the top bench has one more test, `reset_errors`, which resets the block inside a run of deskew errors. Run r28, `make signoff` from a clean checkout at commit `d846b16` with that bench and the release's RTL, gives **SIGNOFF PASS** at both levels (29 and 30 checks, the record compared) with every project script passing and every figure as in r26 ([runs/r28_make_signoff.rst](runs/r28_make_signoff.rst)).

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them.
Run r26 is `make signoff NUM_CORES=10 JOBS=10 PAIR_SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record` from a clean checkout at commit `bdc323b`, and its RTL and testbenches are those of the release.

| target | specification | result | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition PASS (28 checks), top PASS (29 checks); with the record compared 29 and 30 | r26, r27, r28 |
| clock, setup | 1.0 GHz at SS with 5% OCV and 30 ps | partition +78.5 ps, top +57.3 ps (sign-off); flat +57.3 ps | r26 |
| hold | SS and FF, 8 ps | partition +23.6 ps (SS), +4.4 ps (FF); top +26.1 ps, +9.1 ps; flat +26.2 ps, +11.6 ps | r26 |
| shift mode, 100 MHz | setup and hold | flat setup +6,607.3 ps (SS), hold +11.6 ps (FF) | r26 |
| clock slew | 60 ps at registers' clock pins, TT | partition 17.3 ps, top 31.8 ps | r26 |
| boundary skew | registers on both sides of a partition edge within 30 ps | 22.5 ps at SS and 26.5 ps at FF (`u_pair0`) at worst | r26 |
| partition budgets | the top's side of every partition port within its budget | 0 of 1,408 ports outside in both modes at SS and FF | r26 |
| throughput | 512 bits a cycle | 512 | top bench `workload`, r26 |
| latency | at most 16 cycles | 13 | top bench `workload`, r26 |
| relock | within 4,096 cycles of the packet (Ethernet: of the second alignment marker after it) | 202 at worst over every mode transition (PCIe, mode 1 to 0, from the packet); Ethernet 13 at worst after the second marker, and 9 from 64b/66b to 256b/257b with 64b/66b markers still on the line | top bench `modes`, r26 |
| deskew depth | 64 to 128 words | 72 (absorbs 64 words) | r01 |
| partition utilization | 52% at RTL freeze | 53.8% of the frozen outline from the netlist | r26 |
| partition outline | about 1:1.6 | 69.120 × 110.160 um, fixed at RTL freeze | r26 |
| die outline | about 3.5:1 | 402.624 × 118.800 um (3.39:1) | r26 |
| channels | at most 12 um | 10.368 um | r26 |
| M6 share for the top | a third of the partition's tracks | 584 of 1,721 | r26 |
| SLVT share | at most 32% of cells | 24.1% (partition), 26.0% (top's own), 24.3% (all levels), placed | r26 |
| size | about 111,000 cells as placed | 136,696 cells and 8 SRAMs (29,194 a partition, 19,920 in the spine); sign-off's count 120,655 | r26 |
| static IR drop | 2.5% per rail, 1.0% in a partition and 1.5% at the top | partition 0.89% and 0.96%, top 1.48% and 1.31%, both levels 2.37% and 2.27% | r26 |
| slew, capacitance | Liberty's and 320 ps | 0 pins over at both levels | r26 |
| routing | no overflow, no DRC | 0 and 0 at both levels | r26 |
| mutants | 85% of all, 70% of control | top 93.3% and 90%; partition's own draw 93.3% and 100% | r26, r28 |
| coverage | 90% of lines and branches | top 99.9% and 99.1%, partition 100% and 100% | r26 |

IR-drop figures rest on the SRAMs' estimated 2.0 mW each and their typical-only timing view, so they and the SRAM paths' timing are estimates.

## Status

Closed in r28: the spine's deskew error counter is tested across a reset. The top bench's `reset_errors` resets the block 3 to 20 cycles after the first of seven deskew errors in consecutive cycles, and `DESKEW_ERRORS` must read 0 after each reset. With the reset of the counter's increment register taken out of the RTL, 7 of those 18 resets leave a count of 1 and the bench fails, and on the RTL as it stands the bench passes.
The interface's ordering table states that a reset loses the deskew errors in flight.

Closed in r26 and r27: the repair of release 1.4 is in the RTL, with a test that fails on release 1.3 and passes now (partition `scramble_stop`, SKP sets cut by a stop: 80 of 398 compared words wrong on 1.3, none now), and the interface, the specification and the design review state the repaired behaviour.
One `make signoff` from a clean checkout (r26) gives SIGNOFF PASS at both levels, with every project script passing and the figures recorded in runs/signoff.csv, and the same command on its databases at the documents' commit (r27) passes again with the record compared.
The new layout needs no ECO script or metal patch of its own; the ECO stages are part of the flow that `make signoff` runs.
`signoff/pending` is empty.

Open: nothing from the specification's targets. Two of the top's surviving mutants from release 1.2 still need better tests: the one-cycle reset stretch (`!pin_q2` stuck at 0, which lengthens every reset by a cycle) and the fourth cycle of the relock's mask on older SKP and marker checks (`age[3]` stuck at 0).

Noticed and left alone:
- in 64b/66b the descrambler's history follows only the written words, so after a stop without a flush (the partition alone; the spine always flushes) the first 58 bits of the first word written after the stop are descrambled against the bits from before it, as the interface states;
- the partition's flit count does not move during a stop, so a stop of the partition alone that is not a whole number of flits puts later SKP ordered sets off their flit boundary and can cost lock, as the interface states;
- the descrambler takes the one or two words skipped after a flit-mode lock EIEOS as words of a training set, so a SKP ordered set directly after the lock EIEOS would leave the state wrong until the next EIEOS;
- the partition bench does not run the short-stop pending lock of a locked lane before SDS, where the all-ones word in the stop would reload the old lock's seed, nor that corner in the Ethernet modes, nor a stop that covers a SKP ordered set's first word and lets a later all-AAh word of the set through;
- the partition's surviving mutants are the SKP tracker's SKP_END constant (bit 7 of E1h, lane 1) and `match_mode == path_mode` stuck at 1 in the block lock's `take_lock` (lane 1), which needs a locked lane without a mark that sees a pattern of a new mode with `ctl_stop` low; no test drives that case;
- the layout of r26 has less margin than r24's in places that the repair did not touch: partition setup +78.5 ps (r24 +129.6 ps), partition hold at FF +4.4 ps on a PHY input (r24 +12.4 ps), and the partition's IR drop 0.96% of its 1.0% share at a clock buffer beside the upper SRAM (r24 0.79%); the mask on the SKP word grew the partition's synthesized netlist by 316 cells (1%) and its placed count by 292;
- the pointer-loop slack in the integration notes (+297.5 ps) was measured on r24's layout and was not measured again on r26's; the partition's worst setup path in r26 (+78.5 ps) is outside the loop;
- `AM_CODE`'s reset value stands for the marker M0 21h, M1 68h, M2 C1h, which is IEEE 802.3's PCS lane 0 marker with M0 and M2 swapped; the register is written by the die controller, and the value was left as it is;
- between a false lock on a 64b/66b marker and the move to the first 256b/257b marker, the top bench's `relock_old_markers` accepts any word content, so only the relock bound and the words after the move are checked there;
- the four-state reset check judges control outputs only and reads no register, so a register that a reset leaves unknown behind the configuration port is shown only by the benches;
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
