# gnss_rre

`gnss_rre` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands of 12-bit I/Q from the front end, packs them in block floating point and streams them to the host DMA over a 64-bit AXI4-Stream. In the other direction it takes host data per band, resamples it with a polyphase FIR under a 40-bit timing accumulator, rotates it with a 32-bit carrier NCO and drives 14-bit I/Q to the DAC, one complex sample per cycle each way at 118.668 MHz. Production test is built in: full scan, March C- memory BIST on all 15 SRAM macros through collars, and an IEEE 1149.1 TAP. Configuration and status are on a 32-bit APB.

![routed gnss_rre](doc/figures/final.png)

The picture is the routed design of release 1.1 (3056.16 x 2037.42 um, drawn by `scripts/plot_layout.py`, fill cells left out): the two macro towers in blue with their pin edges in red facing the spines, standard cells in green, and the PLL keep-out at the north-east corner in pink. Release 1.1 is release 1.0's layout with its supply taps drawn as TopMetal2 stubs to the die edge; `doc/figures/tap.png` shows one tap position.

## Status

Release 1.1 is signed off (`doc/release.rst`). The release run built every stage from an empty build folder at 8 threads (`make eco` in a clean clone of dae337c, whose flow inputs are those of the release commit), and in a clean checkout of the release commit 483ce12 `make signoff`, with no variables, ran the tap ECO, built the hand-off views, and gave SIGNOFF PASS for `gnss_rre` (release 1.0's layout) and for `gnss_rre-taps` (release 1.1's) with every own check passing; `signoff run signoff/gnss_rre_taps.toml --release` gave SIGNOFF PASS (`runs/release_1_1.rst`). Release 1.0's layout stays buildable with `make eco`, which rebuilt it bit for bit, and `signoff/gnss_rre.toml` still signs it off. Release 1.1 is that layout with the tap ECO of `eco/taps.tcl` (`runs/eco_taps.rst`), which changes only TopMetal2, TopVia2 and the supply pins, so every timing figure is release 1.0's. The hand-off views under `views/` are release 1.1's and equal the views that the release run built. The die is fixed at 3056.16 x 2037.42 um (3:2) with the keep-out of one fifth of the width by one quarter of the height at the north-east corner. The RTL was frozen at 65b9e62, with two changes after the freeze, each for a finding of run `r2` (`runs/rtl_freeze.rst`).

| target | specification | release 1.1 |
|---|---|---|
| record throughput | 1.0 sample per cycle | 1.0 |
| replay throughput | 1.0 sample per cycle | 1.0 |
| replay start to first DAC sample | at most 18 cycles, identical every run | 11 in every replaying run |
| bench runs | all pass | 16 of 16 items (11 runs) |
| mutants | 85% of 30 and 70% of 20 in control logic | 96.7% (29 of 30) and 100% (20 of 20), 93.3% and 95% in run r6 |
| coverage | 90% of lines and branches | 100% and 100%, six unreachable points excluded with reasons |
| gate-level runs | every run on both netlists, BIST of all 15 macros, IDCODE and BYPASS | pass, 22 items |
| utilization at RTL freeze (cells and macros over core less keep-out) | 52% | 51.94% (sign-off's whole-core count 49.39%) |
| setup, every mode and corner, at 118.668 MHz | met | +0.243 ns (`func`, `bist`, `jtag` at the slow corner) |
| hold, every mode and corner | met | +0.007 ns (fast corner) |
| port skew | each port register within 0.5 ns of its clock's register mean | 0.314 ns (`u_rotator.dac_i[5]`) |
| slew, capacitance, fanout, port buffers | met | met |
| supply taps | five per rail from the chip's TopMetal2 mesh | ten TopMetal2 stubs, each from its strap to the die edge |
| static IR drop | 1.6% per rail at the workload's power, from the taps | 0.69% per rail at 112.3 mW, from the stub ends |
| DRC and LVS | clean | clean, 862 rules of the kit's deck |
| scan chains | 12, balanced to one flop, stitching under 3% of routed wire | 700 and 701 flops, 2.68% routed |
| scan shift and capture of the final netlist | every chain flushes at its length, every captured bit matches | pass, 12 chains; 24,267 bits compared, 0 mismatches |
| BIST power | at most 1.25 times the workload's | 0.989, IR 0.69% |
| hand-off constraints | plain SDC, read with no file outside the views | 15 files, each mode at each corner equal to sign-off's slack in OpenSTA (`make sdc-check`) |
| cell count (no buffers or ties) | about 32,000 (estimate) | 46,733 at synthesis for TAPS 4, the nearest of TAPS 4 to 8 (`runs/synth_taps_sweep.rst`) |

Every figure in the table comes from the release 1.1 run (`runs/release_1_1.rst`) unless it names another source. The mutant figures depend on the time limit of the equivalence proofs of two survivors, which end at that limit, so they move between runs of the same commit: 93.3% to 96.7% over all modules and 95% to 100% in control logic have been seen (release 1.0's run, a rebuild of its release commit, and the runs of release 1.1).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and its pending list |
| `model/` | the bit-exact Python reference model, the case generator, and the Murphi models of bank ownership (`model/ownership/`) |
| `tests/cases/` | cases written by the model and the bench case generator (generated, do not edit), and the own checks' bad inputs |
| `constraints/` | one SDC per mode (`func`, `bist`, `jtag`, `shift`, `capture`) and the shared port and clock definitions |
| `flow/` | the flow settings by stage and the block's Tcl scripts: floorplan, pins, power grid, scan flip-flops and stitching, clock tree, routing, final netlist, timing ECO; frozen at release 1.0 |
| `eco/` | the tap ECO of release 1.1 on release 1.0's layout, and the abstract and netlist writers of its hand-off |
| `signoff/` | the sign-off configurations of release 1.0's layout (`gnss_rre.toml`) and of the tap ECO's (`gnss_rre_taps.toml`), the crossing schemes, the specification's locked limits, the rebuilt entries of the hand-off views and the pending list of open items |
| `views/` | the committed hand-off views of release 1.1 (abstract, a timing model per corner, plain constraints per mode and corner, chain and BIST definitions), generated by `make views-taps` and copied by `make views-taps-commit`; `views/release_1_1/` keeps release 1.1's abstract as the reference of `make abstract-compare` |
| `scripts/` | the project's own checks, the hand-off constraint writer, the tap currents and the layout pictures |
| `doc/` | specification, interface, design review, ownership model, integration notes, release notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with the slang front end, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model` needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI (`.ci/run`): cases against their generators, `signoff` lock, design and bench, mutants, coverage, the flow through global placement with the scan stitch, `signoff --early` on the placed database, the floorplan and scan check, and the own checks and the BIST definition on their bad inputs |
| `make signoff` | takes no variable: the flow from the sources to GDS (release 1.0's layout), the timing ECO, the tap ECO, the hand-off views of the tap ECO's layout, the whole `signoff run` of `signoff/gnss_rre.toml` and of `signoff/gnss_rre_taps.toml` side by side with the BIST power run of the tap ECO's layout, and the own checks below on that layout; every step runs and the target fails at the end if one failed. In the release run, from an empty build folder at 8 threads, the flow and the timing ECO took 207 minutes (as `make eco` of a commit with the same flow inputs) and `make signoff` then took 85 minutes for the tap ECO, the views, both whole runs and the own checks, about 4 hours 52 minutes in all (`runs/release_1_1.rst`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from release 1.1's run |
| `make floorplan-check`, `utilization-freeze`, `utilization` | the placed database against the floorplan rules, the scan chains and release 1.1's floorplan (`flow/gnss_rre/floorplan_1_1.txt`: die, core, keep-out, macros, signal pins, and the supply stubs once the grid draws them); `utilization-freeze` holds the floorplan database's die, keep-out and macros to it. Each reports the utilization by the plan and by sign-off's count, which is no longer held to 52% since release 2.0 keeps release 1.1's die. `make floorplan-reference RELEASE_1_1_BUILD=...` writes the reference from a build of release 1.1 |
| `make tm2-spacing` | TopMetal2 spacing of lines wider than 5 um on the final database (`DB` names another) |
| `make reset-xcheck` | four-state Icarus run of the final netlist; no control output unknown in or after reset |
| `make scan-check`, `scan-shift` | chain balance and stitch wire share on the routed database; flush of every chain of the final netlist |
| `make scan-capture`, `scan-capture-cases` | one capture on each clock of the final netlist, each flop's unloaded bit against its D before the pulse; the same on a small netlist and on faulty definitions |
| `make bist-power` | power and IR drop of the BIST run on the layout of `CONFIG`, against the workload's; `make signoff` runs it with `CONFIG=signoff/gnss_rre_taps.toml` |
| `make cases` | writes `tests/cases/` from the model (`TAPS=4`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only` those checks |
| `make model` | the Murphi ownership models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, databases under `build/flow/`, hand-off files under `build/gnss_rre/` |
| `make taps` | the tap ECO (`eco/taps.tcl`) on the timing ECO's second round, in the variant `FLOW_VARIANT_taps`, with its report and GDS; its layout goes to `build/gnss_rre_taps/`. It is redone only when its inputs' content changes |
| `make views-taps` | release 1.1's hand-off set under `build/gnss_rre_taps/views/` from an extraction of the tap ECO's layout: abstract with its stub check, timing models, plain SDC per mode and corner, netlist with its antenna diodes, GDS and SPEF with a fixed date, chain and BIST definitions; `make views-taps-commit` copies the small views into `views/`, `make views-taps-release` writes the release notes' file table |
| `make abstract-compare`, `abstract-compare-cases` | the built abstract (`ABSTRACT`, by default the one of `make views-taps`) against release 1.1's (`ABSTRACT_REFERENCE`), pin by pin: every pin's direction, use, layers and rectangles, the supply stubs included, the size, the outline and nothing in the notch; the obstructions are not compared. The cases pass it on release 1.1's abstract and fail it on copies with a pin or a stub moved |
| `make sdc-check`, `sdc-check-cases` | each hand-off SDC read in OpenSTA with only the views, the netlist and the extraction, against sign-off's worst setup and hold slack of its mode and corner within 2 ps; the text check on release 1.0's constraints, which must fail |
| `make tap-currents` | the current of each tap from sign-off's IR run, the taps of a rail added up against its current |
| `make power-groups`, `power-groups-cases` | power of a signed-off layout (`POWER_RUN`, `POWER_NETLIST`, release 1.1's by default) by group, by unit and by register group that shares one enable, each enable's duty from the workload on the RTL as Yosys reads it, the saving if each group were gated and the leaf buffers' power at smaller cells, against `POWER_GOAL_MW`; the cases pass on an eight-cell layout and fail where its power table misses 2% of the total (`runs/power_recovery.rst`) |
| `make eco` | two ECO rounds on the routed layout, each on sign-off's extraction of the layout before it: clock fanout, port subtree taps and delays, port buffers, slew, setup and hold repair and an incremental route, in the variants `FLOW_VARIANT_eco` and `FLOW_VARIANT_eco2`; the second round's layout becomes the hand-off. The rounds are redone only when their inputs' content changes; `make eco-round` runs one round on existing parasitics (`ECO_PARASITICS`) |
| `make views` | release 1.0's hand-off set of its routed layout under `build/gnss_rre/views/`: abstract, a timing model per corner, parasitics, netlist, GDS, constraints per mode, chain and BIST definitions; `make views-notes` then writes the integration notes' model check table (`doc/generated/model_check.rst`), `make views-commit` copies the small views into `views/`, and `make views-release` writes the release notes' file table with SHA-256 (`doc/generated/release_files.rst`) |

`build/` may be a link to a cache folder. Every stage rebuilds from the committed files, and a stage is redone when the content of its inputs changes, not their dates.

## Open items

None of these is a miss of a sign-off bar; `doc/release.rst` lists them with the release.

- Hold is met by 0.007 ns at the fast corner on `u_decoder.first_mantissa_q[2]`, which the second ECO round's repair left above zero and under its 0.05 ns margin. The tap ECO changed no slack.
- Port skew is met through the ECO round's new taps for the replay start and DAC subtrees (0.58 ns late in `r4`, 0.17 and 0.31 ns in `r5`). The cause lies at the tree stage: every tree net within 700 um of the west port subtrees comes 0.2 ns or more after the clock's mean, and the tree stage tapped the one-register replay start subtree 815 um away on its estimate. No tree-stage change has been run.
- Hold repair at global route makes one sweep over the failing endpoints whatever its pass bound, since the repair counts each endpoint as a pass, so a macro address pin that needs two delay cells keeps one (`runs/r3.rst`). The ECO rounds give such endpoints a delay cell of their own; a loop of sweeps at global route is not tried.
- The routed layout against the estimate: on `r3` the extraction before the ECO round reads setup 0.54 ns below the last estimate of the repair at global route and 0.29 ns below an estimate on the routed layout, against the 0.15 ns aimed for, and there are 51 slew misses before the ECO round (`runs/correlation.rst`, *After the new figures*). Most of the gap comes from the stage's own route and antenna diodes after its repair and from small cells driving long Metal5 nets; the ECO rounds close it.
- The merged mode remains kinder than `capture` on the scan inputs whose chain head sits on `apb_pclk` (+0.632 ns against +0.392 ns in `r2`), and it does not time hold between the clocks, which `shift` checks on its one waveform.
- Two mutants survive over all modules in release 1.0's mutant check: the TAP's Capture-DR decode, which captures one state earlier within the status age the interface allows, and a replay collar's BIST activity term, whose equivalence proof did not finish in its time limit. In control logic `!block` held at 1 in a replay collar's enable survives for the same reason, where another run proved it equivalent. All three leave every port unchanged, as the specification's collar section and the interface's JTAG section state. Which of them survive depends on the proof time limit (see the table above).
- The hand-off constraints come as one file per mode and corner, because the register nearest a clock's mean arrival differs between corners and one register for all three moved port paths by up to 8.9 ps against sign-off. The block's own `constraints/` still take the sign-off tool's `sdc.tcl` for the mean arrival, as sign-off asks.
- Release 1.0's hand-off netlist (the flow's `6_final.v`) leaves out the antenna diodes that its SPEF names; release 1.1's keeps them. The own checks of the final netlist (scan shift and capture, reset check) still read the flow's netlist, which has the same logic.
- The stages of the release run were built from an empty build folder by `make eco` in a clone of dae337c, whose flow inputs equal the release commit's, and `make signoff` in the clean checkout of the release commit found them up to date by content (`runs/release_1_1.rst`).
