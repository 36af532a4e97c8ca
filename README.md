# gnss_rre

`gnss_rre` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands of 12-bit I/Q from the front end, packs them in block floating point and streams them to the host DMA over a 64-bit AXI4-Stream. In the other direction it takes host data per band, resamples it with a polyphase FIR under a 40-bit timing accumulator, rotates it with a 32-bit carrier NCO and drives 14-bit I/Q to the DAC, one complex sample per cycle each way at 118.668 MHz. Production test is built in: full scan, March C- memory BIST on all 15 SRAM macros through collars, and an IEEE 1149.1 TAP. Configuration and status are on a 32-bit APB.

![routed gnss_rre](doc/figures/final.png)

The picture is the routed design of release 1.1 (3056.16 x 2037.42 um, drawn by `scripts/plot_layout.py`, fill cells left out): the two macro towers in blue with their pin edges in red facing the spines, standard cells in green, and the PLL keep-out at the north-east corner in pink. `doc/figures/tap.png` shows one of its supply stub positions.

## Status

Release 1.1 is the signed-off release (commit 483ce12, `doc/release.rst`, `runs/release_1_1.rst`). It stays buildable from its own commit: in a clean checkout of 483ce12 with an empty `build/`, `make signoff` builds release 1.0's layout through its timing ECO, the tap ECO and release 1.1's views, and runs both configurations and every own check, as that commit's README gives (207 minutes for the stages and ECO rounds and 85 minutes for the rest in its release run).

Release 2.0 is under way on this branch and is not signed off. It gates the clocks of idle register groups and builds the clock tree for the gates, to bring the workload's power from 112.3 mW to at most 95.0 mW, as a drop-in for release 1.1's abstract (*gnss_rre specification*, section Clock gating). Its power was measured on release 1.1's layout before the RTL changed (`runs/power_recovery.rst`), the RTL gates 142 groups over 5,486 of the 8,424 flip-flops, the grid stage draws release 1.1's ten supply stubs, and the main flow's views and sign-off configuration are release 1.1's stub forms. The figures below come from run `r11` (`runs/r11.rst`): `make signoff` from 7b6cb87 on the stages of run `r10` (`runs/r10.rst`, which gives the tree stage's figures), through both ECO rounds, the views, the whole sign-off run beside the BIST run and every own check, in 133 minutes. Sign-off read `SIGNOFF FAIL` there, on hold in `shift` and `capture` and on clock-pin slew, which ebf2fcd and 8bb4a33 address, and the scan check failed on the stitch share. It was not a release run: its stages came from another clone (RV-18). Since c3a09e1 the flow also holds each gated branch together in global placement and places the lockups at the tree stage, to bring the stitch share under 3%; run `r12` (`runs/r12.rst`) is the first full run of that flow, and was stopped in its detailed route. e809aff strengthens the same changes, and no full run has been made of it.

| target | specification | release 1.1 | release 2.0, run `r11` |
|---|---|---|---|
| record and replay throughput | 1.0 sample per cycle | 1.0 | 1.0 (bench, RTL) |
| replay start to first DAC sample | at most 18 cycles, identical every run | 11 in every replaying run | 11 (bench, RTL) |
| bench runs | all pass | 16 of 16 items | 16 of 16 items, locked bench unchanged |
| mutants | 85% of 30 and 70% of 20 in control logic | 96.7% and 100% | 93.3% (28 of 30) and 100% (20 of 20) |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.9% (873 of 874 branches) |
| power over the workload's window | at most 95.0 mW (the project's goal) | 112.3 mW | 82.3 mW: clock network 25.3, flip-flops 21.7, combinational 17.0, macros 18.3 mW |
| setup and hold, every mode and corner | met | +0.243 ns, +0.007 ns | setup +0.142 ns; hold +0.046 ns in `func`, `bist` and `jtag`, -0.071 ns in `shift` and `capture` on three gate enables, +0.063 ns with ebf2fcd's constraints on the same layout |
| scan chains | 12, balanced to one flop, stitching under 3% of routed wire | 700 and 701 flops, 2.68% routed | 702 flops each, 1,883 lockups, 3.74% routed: misses |
| port skew | each port register within 0.5 ns of its clock's register mean | 0.314 ns | 0.419 ns (`apb_pclk`, limit 0.6), 0.153 ns (`clk_sample`); 0.376 ns before any ECO round |
| clock insertion delay and skew, `clk_sample`, slow corner | (reported, RV-19) | 2.8 to 3.0 ns, 0.8 to 0.9 ns over the registers (`r1`, `r2`) | tree stage (`r10`): mean 3.39 ns, 2.93 to 4.19 ns, 1.26 ns over the registers; sign-off: 2.55 ns latency and 1.71 ns skew |
| clock-pin slew, typical corner | at most 150 ps | met | 153.3 ps on a lockup latch, 6 of 10,307 pins over |
| static IR drop per rail, from the stub ends | 1.6% at the workload's power | 0.69% | 0.56% VDD, 0.68% VSS |
| BIST power | at most 1.25 times the workload's | 0.989, IR 0.69% | 0.931 (76.6 mW), IR 0.57% VDD and 0.65% VSS |
| die, keep-out, macros, pins and stubs | release 1.1's | fixed at RTL freeze | equal to release 1.1's (`make floorplan-check`, `make abstract-compare`) |
| utilization (cells and macros over core less keep-out) | 52% at release 1.0's RTL freeze | 51.94% | reported only (DR-25): 53.95% by sign-off's count on the routed layout |
| cell count (no buffers or ties) | about 32,000 (estimate) | 46,733 at synthesis | 42,537 at synthesis, 4,196 fewer without the feedback muxes |

`make signoff` runs release 2.0's flow: the stages from the sources to GDS with the stubs drawn at the grid stage, the timing ECO, the views, the whole `signoff run signoff/gnss_rre.toml` beside the BIST power run, and every own check. `r11` is the first run of it to its end on release 2.0, on stages built by `r10`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the locked self-checking top-level testbench, and the corner bench that sign-off runs beside it for coverage and mutants |
| `model/` | the bit-exact Python reference model, the case generator, and the Murphi models of bank ownership (`model/ownership/`) |
| `tests/cases/` | cases written by the model and the bench case generator (generated, do not edit), and the own checks' bad inputs |
| `constraints/` | one SDC per mode (`func`, `bist`, `jtag`, `shift`, `capture`) and the shared port and clock definitions |
| `flow/` | the flow settings by stage and the block's Tcl scripts: floorplan, pins, power grid with its supply stubs, scan flip-flops and stitching, clock tree, routing, final netlist, timing ECO, the hand-off abstract and netlist writers, and release 1.1's floorplan as the floorplan check's reference |
| `signoff/` | the sign-off configuration of the main flow's layout (`gnss_rre.toml`, with the project's power goal), the crossing schemes, the specification's locked limits, the rebuilt entries of the hand-off views and the pending list of open items; release 1.1's tap ECO configuration stays in its release commit |
| `views/` | the committed hand-off views of release 1.1 (abstract, a timing model per corner, plain constraints per mode and corner, chain and BIST definitions), generated by `make views` and copied by `make views-commit`, until release 2.0's replace them; `views/release_1_1/` keeps release 1.1's abstract as the reference of `make abstract-compare` |
| `scripts/` | the project's own checks, the hand-off constraint writer, the tap currents, the power measurements and estimate, and the layout pictures |
| `doc/` | specification, interface, design review, ownership model, integration notes, release notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with the slang front end, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model` needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI (`.ci/run`): cases against their generators, `signoff` lock, design and bench, mutants, coverage, the flow through global placement with the scan stitch, `signoff --early` on the placed database, the floorplan and scan check, and the own checks and the BIST definition on their bad inputs |
| `make signoff` | takes no variable: the flow from the sources to GDS with the supply stubs drawn at the grid stage, the timing ECO, the hand-off views of its layout, the whole `signoff run signoff/gnss_rre.toml` beside the BIST power run at half its threads, and the own checks below on that layout (floorplan, utilization, TopMetal2 spacing, reset check, scan check, shift and capture, BIST power, hand-off constraints, tap currents, abstract against release 1.1's); every step runs and the target fails at the end if one failed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the whole run. It has not been run to its end on release 2.0 |
| `make floorplan-check`, `utilization-freeze`, `utilization` | the placed database against the floorplan rules, the scan chains and release 1.1's floorplan (`flow/gnss_rre/floorplan_1_1.txt`: die, core, keep-out, macros, signal pins, and the supply stubs once the grid draws them); `utilization-freeze` holds the floorplan database's die, keep-out and macros to it. Each reports the utilization by the plan and by sign-off's count, which is no longer held to 52% since release 2.0 keeps release 1.1's die. `make floorplan-reference RELEASE_1_1_BUILD=...` writes the reference from a build of release 1.1 |
| `make tm2-spacing` | TopMetal2 spacing of lines wider than 5 um on the final database (`DB` names another) |
| `make reset-xcheck` | four-state Icarus run of the final netlist; no control output unknown in or after reset |
| `make scan-check`, `scan-shift` | chain balance and stitch wire share on the routed database; flush of every chain of the final netlist |
| `make scan-capture`, `scan-capture-cases` | one capture on each clock of the final netlist, each flop's unloaded bit against its D before the pulse; the same on a small netlist and on faulty definitions |
| `make bist-power` | power and IR drop of the BIST run on the main layout, against the workload's power of the whole run |
| `make cases` | writes `tests/cases/` from the model (`TAPS=4`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only` those checks |
| `make model` | the Murphi ownership models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, databases under `build/flow/`, hand-off files under `build/gnss_rre/` |
| `make abstract-compare`, `abstract-compare-cases` | the built abstract (`ABSTRACT`, by default the one of `make views`) against release 1.1's (`ABSTRACT_REFERENCE`), pin by pin: every pin's direction, use, layers and rectangles, the supply stubs included, the size, the outline and nothing in the notch; the obstructions are not compared. The cases pass it on release 1.1's abstract and fail it on copies with a pin or a stub moved |
| `make sdc-check`, `sdc-check-cases` | each hand-off SDC read in OpenSTA with only the views, the netlist and the extraction, against sign-off's worst setup and hold slack of its mode and corner within 2 ps; the text check on release 1.0's constraints, which must fail |
| `make tap-currents` | the current of each tap from sign-off's IR run, the taps of a rail added up against its current |
| `make power-groups`, `power-groups-cases` | power of a signed-off layout (`POWER_RUN`, `POWER_NETLIST`, release 1.1's by default) by group, by unit and by register group that shares one enable, each enable's duty from the workload on the RTL as Yosys reads it, the saving if each group were gated and the leaf buffers' power at smaller cells, against `POWER_GOAL_MW`; the cases pass on an eight-cell layout and fail where its power table misses 2% of the total (`runs/power_recovery.rst`) |
| `make power-estimate` | power of a placed or tree-stage database (`ESTIMATE_DB`, the tree stage's by default) at the bench's activity: sign-off's power check simulates the workload on the database's own netlist and stops at its extraction, and `scripts/power_estimate.tcl` takes that activity with the flow's wire figures at the typical corner; on release 1.1's tree stage it read 111.2 mW against sign-off's 112.3 mW on the routed layout |
| `make clock-figures` | insertion delay and skew over every flip-flop of each clock and the port interfaces' spread at both repair corners, on a stage's database (`CLOCK_STAGE`, `4_cts` by default) with placement parasitics or the SPEF files of `CLOCK_SPEF_DIR` |
| `make supply-compare` | the supply's TopMetal2 and TopVia2 shapes and supply pins of a database (`DB`) against another (`SUPPLY_REFERENCE`), such as release 1.1's layout |
| `make eco` | two ECO rounds on the routed layout, each on sign-off's extraction of the layout before it: clock fanout, port subtree taps and delays, port buffers, slew, setup and hold repair and an incremental route, in the variants `FLOW_VARIANT_eco` and `FLOW_VARIANT_eco2`; the second round's layout becomes the hand-off. The rounds are redone only when their inputs' content changes; `make eco-round` runs one round on existing parasitics (`ECO_PARASITICS`) |
| `make views` | the hand-off set of the routed layout under `build/gnss_rre/views/`, from an extraction of its own: abstract with the supply stubs and its stub check, a timing model per corner, plain SDC per mode and corner, netlist with its antenna diodes, GDS and SPEF with a fixed date, chain and BIST definitions; `make views-notes` writes the integration notes' model check table, `make views-commit` copies the small views into `views/`, and `make views-release` writes the release notes' file table with SHA-256 |

`build/` may be a link to a cache folder. Every stage rebuilds from the committed files, and a stage is redone when the content of its inputs changes, not their dates. The flow's make rules do not name the hook scripts that the stages source, so `scripts/flow_inputs.py` also keeps one key over every file that a stage reads and removes the built stages when it changes (`make flow-inputs-cases`); the ECO rounds keep a key of their own. Before 1465cb6 a changed hook script alone left the built stages in place.

## Open items

Release 2.0 is not signed off, and release 1.1 stays the signed-off release. Open for release 2.0:

- The stitch wire share misses the 3% target: 3.74% of routed signal wire in `r11` (release 1.1: 2.68%). The chains cross the gates' branches 1,883 times, against 647 lockup latches in release 1.1, because each gated branch's flip-flops lie interleaved with other branches' in the placement. The plain links are as long as in release 1.1; the lockups' input, output and tie nets are the difference. Orderings alone reach 3.73 to 3.82% on the tree-stage estimate, against 4.18% with `r11`'s flow. Since c3a09e1 global placement holds each gated branch together through a ring of its scan pins, and the tree stage places each lockup at its link with a tie of its own: on `r10`'s netlist the tree stage then has 1,196 lockups and a share of 3.30% by the estimate (`runs/branch_rings.rst`), which at the 0.90 ratio of the routed figure seen so far would route at about 2.97%, with no margin. Run `r12`, `make signoff` from an empty build folder on c3a09e1, reads 1,206 lockups and 3.31% at its tree stage (`runs/r12.rst`), routed globally with no overflow and was stopped in its detailed route, so it gives no routed share. Since e809aff the gated flip-flops without a reset also share one reset tie per branch through global placement, a lockup is valued at 15 um with 20,000 ordering steps per strip, and a lockup whose clock has no leaf with room gets a leaf buffer of its own: trials on `r10`'s netlist then read 1,049 to 1,187 lockups and 3.15 to 3.19% at the tree stage, with setup at placement -0.270 ns instead of -3.19 ns (`runs/branch_rings.rst`), about 2.84% routed at the same ratio; no full run has been made of this commit; until a routed share under 3% is read, release 2.0 cannot pass its own scan check (`runs/r11.rst`, section Own checks; `runs/r8.rst`, section Scan stitch).
- `r11`'s sign-off failed on hold in `shift` and `capture` (-0.071 ns on three register-file gate enables driven from the APB bridge) and on clock-pin slew (153.3 ps, 6 pins). The constraints of ebf2fcd cut the gate enables' hold for the reasons that already cut it for registers, and read +0.063 ns on `r11`'s layout. With them and the grouped clock-slew buffers of 8bb4a33, run `r11b` (the ECO rounds again on `r10`'s stages, at 4 threads) passed sign-off's slack, clocks and electrical groups: setup +0.096 ns, hold +0.055 ns, clock-pin slew 119.7 ps. Neither change has been in a whole run yet.
- The ECO round's re-tap moved one port subtree in `r11`: the DAC port registers, 0.373 ns after the clock's mean on the extraction, against the re-tap's 0.25 ns and sign-off's 0.5 ns. The tree stage's wire estimate for that subtree fell short (RV-19).
- The tree's skew over the `clk_sample` registers reads 1.26 ns at the slow corner at `r10`'s tree stage, against 0.8 to 0.9 ns in release 1.1: the gated subtrees reach their registers up to 0.6 ns after the mean.
- The two mutant survivors of `r11` are caught by the corner bench (`tb/gnss_rre_corner_tb.sv`), which sign-off runs beside the locked bench for coverage and mutants but not at a release. `test=band_order` reaches bit 3 of the constant in `done_q == 4'b1110` of the encoder's block sequence enable, which matters only for rounds that end on band 0 after a capture band-order error. `test=tap_status` reaches the TAP's Capture-DR survivor of release 1.0, which loads the shared DR one TCK edge early and shows only when the BIST status changes while TCK is stopped. The interface now gives the flags' capture point in TCK edges, since its bound of 4 TCK periods also admitted the early load. On c26d63f, `signoff run --only mutants` read 30 of 30 and 20 of 20 with both benches, against 93.3% and 100% by the locked bench alone, which is what binds at a release, and coverage read 100% of lines and branches, against 99.9% of branches by the locked bench alone (`rtl/bfp_encoder.sv:371`, else). The mutant figures depend on the proof time limit, as before (93.3% to 96.7% seen on release 1.1).
- The stubs' current density (3.44 mA per um at the workload and 3.49 in the BIST run in `r11`) meets the kit's TopMetal2 rule of 16 mA per um, which the process specification gives for 11 years at 105 C; it gives no rule at 125 C, so the stubs are not checked there (*gnss_rre integration notes*, section Power taps).
- The views under `views/` and `runs/signoff.csv` are release 2.0's, from run `r13` (`runs/r13.rst`), and `signoff/pending` is empty. The release needs a whole run of its own commit in a clean checkout (RV-18), which has not been made yet.

Open from release 1.1, unchanged by release 2.0's work so far: hold repair at global route sweeps the failing endpoints once, the merged mode is kinder than `capture` on the scan inputs whose chain head sits on `apb_pclk`, the hand-off constraints come as one file per mode and corner, and the own checks of the final netlist read the flow's netlist, which has the same logic as the hand-off netlist without its antenna diodes.
