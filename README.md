# gnss_rre

`gnss_rre` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands of 12-bit I/Q from the front end, packs them in block floating point and streams them to the host DMA over a 64-bit AXI4-Stream. In the other direction it takes host data per band, resamples it with a polyphase FIR under a 40-bit timing accumulator, rotates it with a 32-bit carrier NCO and drives 14-bit I/Q to the DAC, one complex sample per cycle each way at 118.668 MHz. Production test is built in: full scan, March C- memory BIST on all 15 SRAM macros through collars, and an IEEE 1149.1 TAP. Configuration and status are on a 32-bit APB.

![routed gnss_rre](doc/figures/final.png)

The picture is the routed design of release 2.0 (3056.16 x 2037.42 um, drawn by `scripts/plot_layout.py`, fill cells left out): the two macro towers in blue with their pin edges in red facing the spines, standard cells in green, and the PLL keep-out at the north-east corner in pink. `doc/figures/tap.png` shows one of the supply stub positions, which are release 1.1's.

## Status

Release 2.1 (commit 943e5e4, *gnss_rre releases*, section Release 2.1, and *Release 2.1 run*) is the current release. It is not signed off, and neither is release 2.0, because the scan stitch misses the specification's 3% of routed wire once the scan enable tree is counted. On release 2.1's layout the stitch adds 7.51%, so `make scan-check` fails, and the miss is listed in `signoff/pending` and under Open items.

Release 2.1 is one ECO on release 2.0's routed database that adds two DAC format fields to `RPL_CTRL` (offset binary and I/Q swap) and arms replay only once the run before has presented its last sample on the DAC outputs, so that an arming no longer changes the band enables under samples of a stopped run still in flight. Ports, pins, outline, placement of release 2.0's cells and the supply stubs are release 2.0's (frozen check, 0 changes). Its release run's `make signoff` read SIGNOFF FAIL on `rebuilt` alone, against run `d5`'s views that were committed then, and every own check passed but the scan check. With the run's own views committed, `signoff run signoff/gnss_rre_dac.toml --release` read SIGNOFF PASS (31 passed; not applicable: lock, levels, faults). `views/` holds the release run's views.

Release 2.0 (commit 1484942, *gnss_rre releases*, section Release 2.0, and *Release 2.0 run*) gates the clocks of idle register groups (142 clock gates over 5,486 of the 8,424 flip-flops) and builds the clock tree for the gates, and draws 79.3 mW over the workload's window against release 1.1's 112.3 mW, as a drop-in for release 1.1: the function, ports, modes, outline and keep-out, macro placement, pin positions and the ten supply stubs are release 1.1's, and `make abstract-compare` holds the abstract to release 1.1's pin by pin.

Each release is built with `make signoff` in a clean checkout of its commit with `build/` an empty folder or link.

| release | commit | release run |
|---|---|---|
| 2.1 | 943e5e4 | one clean clone at 8 threads: `make eco` from aff8305 (326 minutes, release 2.0's stages), then `make signoff SIGNOFF_FLAGS=--record` from 0d66031 (259 minutes), SIGNOFF FAIL only on `rebuilt` against run `d5`'s views and every own check passing but the stitch share; with the run's views committed, `signoff run signoff/gnss_rre_dac.toml --release` read SIGNOFF PASS (31 passed; not applicable: lock, levels, faults) (34 minutes) |
| 2.0 | 1484942 | one `make signoff` at 8 threads, 262 minutes, SIGNOFF PASS and every own check of that commit passing, whose scan check counted the chain links alone; `signoff run signoff/gnss_rre.toml --release` in the same checkout then read SIGNOFF PASS (29 minutes) |
| 1.1 | 483ce12 | `make signoff` builds release 1.0's layout through its timing ECO, the tap ECO and release 1.1's views, and runs both configurations and every own check, as that commit's README gives (207 minutes for the stages and ECO rounds and 85 minutes for the rest, *Release 1.1 run*) |

Release 1.1's tap ECO and `signoff/gnss_rre_taps.toml` are not part of this commit.

The release 2.1 column comes from its release run (*Release 2.1 run*), except the bench, mutant and coverage rows, which come from `make dac-bench`, `make dac-mutants` and `make dac-coverage`, and the release 2.0 scan figures, which come from run `d5`'s rebuild of release 2.0's layout. The release 2.0 column comes from the release run; the tree-stage and pre-ECO clock figures, which the run does not print, from run `r13` (*The stitch changes of e809aff in a full run, run r13*), whose every stage's database the release run rebuilt bit for bit, including both ECO rounds and every hand-off file.

| target | specification | release 1.1 | release 2.0 | release 2.1 (release run) |
|---|---|---|---|---|
| record and replay throughput | 1.0 sample per cycle | 1.0 | 1.0 | 1.0 |
| replay start to first DAC sample | at most 18 cycles, identical every run | 11 in every replaying run | 11 in every replaying run | 11 in every replaying run |
| bench runs | all pass | 16 of 16 items | 16 of 16 items, locked bench unchanged | 17 of 17 items of the patched bench (`make dac-bench`); on release 2.0's RTL it fails only in the format and band enable checks (`make dac-bench-old`) |
| mutants | 85% of 30 and 70% of 20 in control logic | 96.7% and 100% | 93.3% (28 of 30) and 100% (20 of 20) by the locked bench alone; 30 of 30 and 20 of 20 with the corner bench | 93.3% and 95.0% by the patched bench alone, and 18 of 18 mutants in the patches' lines (`make dac-mutants`) |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.9% by the locked bench alone; 100% and 100% with the corner bench | 7 of 7 items, branches 99.9% by the patched bench alone (`make dac-coverage`) |
| gate-level runs | BIST of all 15 macros, IDCODE and BYPASS on the final netlist | 22 of 22 items | 22 of 22 items | 24 of 24 items |
| power over the workload's window | at most 95.0 mW (the project's goal) | 112.3 mW | 79.3 mW: clock network 22.4, flip-flops 21.5, combinational 17.0, macros 18.3 mW | 79.5 mW: clock network 22.5, flip-flops 21.6, combinational 17.1, macros 18.3 mW |
| setup and hold, every mode and corner | met | +0.243 ns, +0.007 ns | +0.258 ns (slow), +0.052 ns (fast) | +0.101 ns (slow), +0.050 ns (fast) |
| scan chains | 12, balanced to one flop, stitching under 3% of routed wire | 700 and 701 flops, 2.68% routed in the chain links | 702 flops each, 1,190 lockups; missed at 7.61% routed: the chain links 2.93% and the scan enable tree 4.68% (`make scan-check` on the rebuild in `d5`) | 703 flops in chains 0 and 3, 702 in the others, 1,191 lockups; missed at 7.51% routed: the chain links 2.89% and the scan enable tree 4.62% (`make scan-check`) |
| scan enable tree, pin to every scan flip-flop and clock gate enable | within the tester's settle time of 20 ns (*gnss_rre integration notes*, Test) | not measured | 7.239 ns slow, 2.542 ns fast, both at a clock gate's test enable in the resampler (`make scan-enable-timing` on the rebuild in `d5`) | 7.270 ns slow, 2.554 ns fast, both at the same clock gate's test enable (`make scan-enable-timing`) |
| port skew, functional modes, slow corner | within 0.5 ns of the register mean (0.6 ns `apb_pclk`, 1.5 ns `jtag_tck`) | 0.314 ns | 0.112 ns `clk_sample`, 0.064 ns `apb_pclk`, 0.175 ns `jtag_tck`; the ECO round's re-tap moved nothing | 0.108 ns `clk_sample`, 0.064 ns `apb_pclk`, 0.173 ns `jtag_tck` |
| clock insertion delay and skew over the registers, `clk_sample`, slow corner | (reported, RV-19) | 2.8 to 3.0 ns, 0.8 to 0.9 ns (`r1`, `r2`) | tree stage 3.248 ns mean, 1.230 ns skew; routed before any ECO round 2.705 ns, 1.427 ns; after the ECO rounds 2.728 ns, 1.375 ns | after the ECO and its rounds 2.737 ns, 1.380 ns (`make dac-clock-figures`) |
| clock-pin slew, typical corner | at most 150 ps | met | 99.7 ps | 99.7 ps |
| static IR drop per rail, from the stub ends | 1.6% at the workload's power | 0.69% | 0.62% VSS, 0.56% VDD | 0.62% VSS, 0.57% VDD |
| BIST power | at most 1.25 times the workload's | 0.989, IR 0.69% | 0.951 (75.4 mW), IR 0.53% VSS and 0.50% VDD | 0.950 (75.5 mW), IR 0.54% VSS and 0.50% VDD |
| largest supply stub current | stated against the kit's rule (RV-20) | 4.9 mA per um at the workload, 5.3 in the BIST run | 3.35 and 3.43 mA per um, against 16 mA per um at 105 C | 3.36 and 3.44 mA per um, against 16 mA per um at 105 C |
| DRC, LVS, routing, antenna | clean | clean | clean (862 rules of the kit's deck) | clean (862 rules of the kit's deck) |
| hand-off constraints | plain SDC, equal to sign-off's slack within 2 ps | 15 files, equal | 15 files, equal | 15 files, equal |
| die, keep-out, macros, pins and stubs | release 1.1's | fixed at RTL freeze | equal to release 1.1's (`make floorplan-check`, `make abstract-compare`) | equal to release 1.1's (`make floorplan-check-final`, `make abstract-compare`); the frozen check finds 0 changes to ports, pins, outline, placement, TopVia2 and TopMetal2 |
| utilization (cells and macros over core less keep-out) | reported (DR-25) | 51.94% at RTL freeze | 51.36% on the floorplan database, 52.97% at placement, 55.87% on the final layout | 55.93% on the final layout |
| cell count (no buffers or ties) | about 32,000 (estimate) | 46,733 at synthesis | 42,537 at synthesis, 4,196 fewer without the feedback muxes | 43,076 at synthesis of the patched copy |

The clock insertion and skew figures come from `make clock-figures`, which reads each flip-flop's latest arrival under the flow's 5% late derate. In the release run sign-off read 2.589 ns and 1.391 ns over every sink of `clk_sample` without it (*Clock figures of release 2.0 at one corner per session*).

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with the slang front end, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model` needs the Debian package `rumur`.

## Main targets

| command | what it does |
|---|---|
| `make test` | the test command, run by CI (`.ci/run`) |
| `make signoff` | release 2.1's flow with no variable: release 2.0's stages and timing ECO rounds held to release 2.0's digests, beside the synthesis of the patched copy; the ECO of the DAC format and the band enable mend and its three timing rounds, the views, the whole `signoff run signoff/gnss_rre_dac.toml` beside the BIST power run, and every own check on the ECO's layout |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, with the databases under `build/flow/` |
| `make eco`, `make views` | the two timing ECO rounds on the routed layout, and the hand-off views |
| `make dac-eco`, `make dac-timing` | the DAC format ECO on release 2.0's final layout, and its timing rounds with the final files under `build/gnss_rre_dac/` |
| `make bench`, `mutants`, `coverage` | `signoff run --only` those checks |
| `make dac-bench`, `dac-mutants`, `dac-coverage`, `dac-bench-old` | the same checks of release 2.1's DAC format ECO on patched copies of `rtl/` and `tb/`, and its bench on release 2.0's RTL, where it must fail |
| `make scan-check`, `make scan-enable-timing` | on a final layout: the chains against their definition and the stitch share with the scan enable tree counted, and the tree's delay from `scan_en` at the slow and fast corners against the tester's settle time |

The repository's folders, the build folder's rules and every command with its variables are described in *gnss_rre flow*.

## Open items

The stitch share, the first item, misses a target of the specification that an own check holds, and it keeps release 2.0 and release 2.1 from sign-off. No other item misses a sign-off bar. Those left from release 1.1 are listed in *gnss_rre releases*, section Release 2.0, Open items.

- The stitch share is missed. Counted as the specification words it, with the scan enable tree that the stitch connects, it is 7.61% on release 2.0's layout against 3% (chain links 2.93%, tree 4.68%) and 7.51% (chain links 2.89%, tree 4.62%) on release 2.1's (its release run). The release runs of releases 1.0 to 2.0 counted the chain links alone, and the share with the tree has not been measured on the layouts of releases 1.0 and 1.1. `make scan-check` fails on it, so `make signoff` ends with that one failure, and `signoff/pending` lists the miss. Neither the chains nor the tree has been changed to bring it under 3%. Release 2.0's chains cross the gates' branches 1,190 times, against 647 lockups in release 1.1.
- Release 2.1's timing rounds may size a release 2.0 cell in place where its net reaches an ECO cell (3 in runs `d2`, `d4` and `d5`, 2 in the release run; which ones has not been read from the frozen check's report); the frozen placement holds, and sign-off's timing meets it. The rounds skip a net that a buffer drives, and buffer a net over its limit behind a locked driver that is not the ECO's (ca90fdc). In the release run that rule put two `sg13g2_buf_8` in series at `u_regfile.last_count_q[10]`, a release 2.0 register, on a slew estimate at an antenna diode before the ECO nets were routed; sign-off finds the net within its limits, but one buffer would likely have served.
- The band enable mend holds arming while a sample is in the tag stages, the filter's output stage, the rotate stage or the sum stage. The terms of the filter output and the rotate stage are redundant by reasoning (a run's samples fill whole rounds of consecutive cycles, so while one of them is in either stage another is in a tag or the sum stage); no mutant is drawn for them, since each would survive as equivalent, and no proof of that has been run.
- The skew over all `clk_sample` registers is 1.2 to 1.4 ns at the slow corner (1.375 ns after the ECO rounds), against 0.8 to 0.9 ns in release 1.1: the gated subtrees reach their registers up to 0.8 ns after the mean. Setup and hold are met with it, and the port registers are balanced at the tree stage.
- In the flow, the `scan_en` net into the clock gates' test enables is a chain of `sg13g2_buf_1` fanout buffers that misses the merged mode's 8.0 ns bound from the pin by up to 5.4 ns at the tree stage before its repair (*Gated branches held together in global placement*). The repair after the tree clears the bound, but its cause at placement is not fixed.
- No sign-off mode times the scan enable tree, since every mode holds `scan_en` by case analysis, and the merged mode's bound guides repair only. `make scan-enable-timing`, one of `make signoff`'s own checks, times it on the final layout at the slow and fast corners against the tester's settle time of 20 ns (*gnss_rre integration notes*, section Test): 7.239 ns and 2.542 ns on release 2.0's layout, 7.270 ns and 2.554 ns on release 2.1's (its release run). The timing models carry no arc from `scan_en`, so the chip's timing cannot check it; the settle time stands in.
- At a release the locked bench alone leaves two mutants and one branch uncaught, which the corner bench catches (*gnss_rre flow*, section Test and sign-off). The mutant figures depend on the proof time limit (93.3% to 96.7% seen on release 1.1).
- The global route needed two fixes on the gated layout (613e2ea, 67a96cc): one Metal5 gcell of overflow stopped the stage twice in run `r13`.
- The stubs are not checked for current at 125 C, since the kit's process specification gives no TopMetal2 rule there (*gnss_rre integration notes*, section Power taps).
