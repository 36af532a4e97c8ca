# gnss_rre

`gnss_rre` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands of 12-bit I/Q from the front end, packs them in block floating point and streams them to the host DMA over a 64-bit AXI4-Stream. In the other direction it takes host data per band, resamples it with a polyphase FIR under a 40-bit timing accumulator, rotates it with a 32-bit carrier NCO and drives 14-bit I/Q to the DAC, one complex sample per cycle each way at 118.668 MHz. Production test is built in: full scan, March C- memory BIST on all 15 SRAM macros through collars, and an IEEE 1149.1 TAP. Configuration and status are on a 32-bit APB.

![routed gnss_rre](doc/figures/final.png)

The picture is the routed design of release 2.0 (3056.16 x 2037.42 um, drawn by `scripts/plot_layout.py`, fill cells left out): the two macro towers in blue with their pin edges in red facing the spines, standard cells in green, and the PLL keep-out at the north-east corner in pink. `doc/figures/tap.png` shows one of the supply stub positions, which are release 1.1's.

## Status

Release 2.0 is the signed-off release (commit 1484942, `doc/release.rst`, `runs/release_2_0.rst`). It gates the clocks of idle register groups (142 clock gates over 5,486 of the 8,424 flip-flops) and builds the clock tree for the gates, and draws 79.3 mW over the workload's window against release 1.1's 112.3 mW, as a drop-in for release 1.1: the function, ports, modes, outline and keep-out, macro placement, pin positions and the ten supply stubs are release 1.1's, and `make abstract-compare` holds the abstract to release 1.1's pin by pin. Its release run was one `make signoff` in a clean checkout of 1484942 with `build/` an empty link, at 8 threads: 262 minutes (139 for the stages, 55 for the two timing ECO rounds, 14 for the views, 47 for the whole sign-off run beside the BIST run and 7 for the own checks), ending with SIGNOFF PASS and every own check passing. `signoff run signoff/gnss_rre.toml --release` in the same checkout then read SIGNOFF PASS (29 minutes).

Release 1.1 (commit 483ce12, `runs/release_1_1.rst`) stays buildable from its own commit: in a clean checkout of 483ce12 with an empty `build/`, `make signoff` builds release 1.0's layout through its timing ECO, the tap ECO and release 1.1's views, and runs both configurations and every own check, as that commit's README gives (207 minutes for the stages and ECO rounds and 85 minutes for the rest in its release run). Its tap ECO and `signoff/gnss_rre_taps.toml` are not part of this commit.

The release 2.0 column comes from the release run (`runs/release_2_0.rst`); the tree-stage and pre-ECO clock figures, which the run does not print, from run `r13` (`runs/r13.rst`), whose every stage's database the release run rebuilt bit for bit, including both ECO rounds and every hand-off file.

| target | specification | release 1.1 | release 2.0 |
|---|---|---|---|
| record and replay throughput | 1.0 sample per cycle | 1.0 | 1.0 |
| replay start to first DAC sample | at most 18 cycles, identical every run | 11 in every replaying run | 11 in every replaying run |
| bench runs | all pass | 16 of 16 items | 16 of 16 items, locked bench unchanged |
| mutants | 85% of 30 and 70% of 20 in control logic | 96.7% and 100% | 93.3% (28 of 30) and 100% (20 of 20) by the locked bench alone; 30 of 30 and 20 of 20 with the corner bench |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.9% by the locked bench alone; 100% and 100% with the corner bench |
| gate-level runs | BIST of all 15 macros, IDCODE and BYPASS on the final netlist | 22 of 22 items | 22 of 22 items |
| power over the workload's window | at most 95.0 mW (the project's goal) | 112.3 mW | 79.3 mW: clock network 22.4, flip-flops 21.5, combinational 17.0, macros 18.3 mW |
| setup and hold, every mode and corner | met | +0.243 ns, +0.007 ns | +0.258 ns (slow), +0.052 ns (fast) |
| scan chains | 12, balanced to one flop, stitching under 3% of routed wire | 700 and 701 flops, 2.68% routed | 702 flops each, 1,190 lockups, 2.93% routed |
| port skew, functional modes, slow corner | within 0.5 ns of the register mean (0.6 ns `apb_pclk`, 1.5 ns `jtag_tck`) | 0.314 ns | 0.112 ns `clk_sample`, 0.064 ns `apb_pclk`, 0.175 ns `jtag_tck`; the ECO round's re-tap moved nothing |
| clock insertion delay and skew over the registers, `clk_sample`, slow corner | (reported, RV-19) | 2.8 to 3.0 ns, 0.8 to 0.9 ns (`r1`, `r2`) | tree stage 3.248 ns mean, 1.230 ns skew; routed before any ECO round 2.705 ns, 1.427 ns; after the ECO rounds 2.728 ns, 1.375 ns |
| clock-pin slew, typical corner | at most 150 ps | met | 99.7 ps |
| static IR drop per rail, from the stub ends | 1.6% at the workload's power | 0.69% | 0.62% VSS, 0.56% VDD |
| BIST power | at most 1.25 times the workload's | 0.989, IR 0.69% | 0.951 (75.4 mW), IR 0.53% VSS and 0.50% VDD |
| largest supply stub current | stated against the kit's rule (RV-20) | 4.9 mA per um at the workload, 5.3 in the BIST run | 3.35 and 3.43 mA per um, against 16 mA per um at 105 C |
| DRC, LVS, routing, antenna | clean | clean | clean (862 rules of the kit's deck) |
| hand-off constraints | plain SDC, equal to sign-off's slack within 2 ps | 15 files, equal | 15 files, equal |
| die, keep-out, macros, pins and stubs | release 1.1's | fixed at RTL freeze | equal to release 1.1's (`make floorplan-check`, `make abstract-compare`) |
| utilization (cells and macros over core less keep-out) | reported (DR-25) | 51.94% at RTL freeze | 51.36% on the floorplan database, 52.97% at placement, 55.87% on the final layout |
| cell count (no buffers or ties) | about 32,000 (estimate) | 46,733 at synthesis | 42,537 at synthesis, 4,196 fewer without the feedback muxes |

`make signoff` runs release 2.0's flow: the stages from the sources to GDS with the stubs drawn at the grid stage, the timing ECO, the views, the whole `signoff run signoff/gnss_rre.toml` beside the BIST power run, and every own check.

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
| `views/` | the committed hand-off views of release 2.0 (abstract, a timing model per corner, plain constraints per mode and corner, chain and BIST definitions), generated by `make views` and copied by `make views-commit`; `views/release_1_1/` keeps release 1.1's abstract as the reference of `make abstract-compare` |
| `scripts/` | the project's own checks, the hand-off constraint writer, the tap currents, the power measurements and estimate, and the layout pictures |
| `doc/` | specification, interface, design review, ownership model, integration notes, release notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with the slang front end, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model` needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI (`.ci/run`): cases against their generators, `signoff` lock, design and bench, mutants, coverage, the same for release 2.1's DAC format ECO with its bench on release 2.0's RTL, the flow through global placement with the scan stitch, `signoff --early` on the placed database, the floorplan and scan check, and the own checks and the BIST definition on their bad inputs |
| `make signoff` | takes no variable: the flow from the sources to GDS with the supply stubs drawn at the grid stage, the timing ECO, the hand-off views of its layout, the whole `signoff run signoff/gnss_rre.toml` beside the BIST power run at half its threads, and the own checks below on that layout (floorplan, utilization, TopMetal2 spacing, reset check, scan check, shift and capture, BIST power, hand-off constraints, tap currents, abstract against release 1.1's); every step runs and the target fails at the end if one failed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the whole run. The release run took 262 minutes at 8 threads |
| `make floorplan-check`, `utilization-freeze`, `utilization` | the placed database against the floorplan rules, the scan chains and release 1.1's floorplan (`flow/gnss_rre/floorplan_1_1.txt`: die, core, keep-out, macros, signal pins, and the supply stubs once the grid draws them); `utilization-freeze` holds the floorplan database's die, keep-out and macros to it. Each reports the utilization by the plan and by sign-off's count, which is no longer held to 52% since release 2.0 keeps release 1.1's die. `make floorplan-reference RELEASE_1_1_BUILD=...` writes the reference from a build of release 1.1 |
| `make tm2-spacing` | TopMetal2 spacing of lines wider than 5 um on the final database (`DB` names another) |
| `make reset-xcheck` | four-state Icarus run of the final netlist; no control output unknown in or after reset |
| `make scan-check`, `scan-shift` | chain balance and stitch wire share on the routed database; flush of every chain of the final netlist |
| `make scan-capture`, `scan-capture-cases` | one capture on each clock of the final netlist, each flop's unloaded bit against its D before the pulse; the same on a small netlist and on faulty definitions |
| `make bist-power` | power and IR drop of the BIST run on the main layout, against the workload's power of the whole run |
| `make cases` | writes `tests/cases/` from the model (`TAPS=4`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only` those checks |
| `make dac-bench`, `dac-mutants`, `dac-coverage` | the same checks of release 2.1's DAC format ECO (`signoff/gnss_rre_dac.toml`) on copies of `rtl/` and `tb/` patched by `eco/dac_format_rtl.patch` and `eco/dac_format_tb.patch` (`make eco-sources`); `dac-mutants` also mutates each line that the RTL patch adds (`scripts/eco_mutants.py`) |
| `make dac-bench-old` | the patched bench on release 2.0's RTL, which passes only when the format checks fail there and nothing else does |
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

None of these is a miss of a sign-off bar.

- The skew over all `clk_sample` registers is 1.2 to 1.4 ns at the slow corner (1.375 ns after the ECO rounds), against 0.8 to 0.9 ns in release 1.1: the gated subtrees reach their registers up to 0.8 ns after the mean. Setup and hold are met with it, and the port registers are balanced at the tree stage.
- In the flow, the `scan_en` net into the clock gates' test enables is a chain of `sg13g2_buf_1` fanout buffers that misses setup by up to 5.4 ns at the tree stage before its repair (`runs/branch_rings.rst`); the repair after the tree clears it and sign-off meets it in every mode, but its cause at placement is not fixed.
- At a release the locked bench alone leaves two mutants and one branch (`rtl/bfp_encoder.sv:371`, else) uncaught. The corner bench (`tb/gnss_rre_corner_tb.sv`), which sign-off runs beside the locked bench for coverage and mutants, catches them: `test=band_order` reaches bit 3 of the constant in `done_q == 4'b1110` of the encoder's block sequence enable, and `test=tap_status` the TAP's Capture-DR survivor of release 1.0, which loads the shared DR one TCK edge early and shows only when the BIST status changes while TCK is stopped. The mutant figures depend on the proof time limit (93.3% to 96.7% seen on release 1.1).
- The stitch share is met with 0.07 points to spare (2.93%); the chains cross the gates' branches 1,190 times, against 647 lockups in release 1.1.
- The global route needed two fixes on the gated layout (613e2ea, 67a96cc): one Metal5 gcell of overflow stopped the stage twice in run `r13`.
- The stubs are not checked for current at 125 C, since the kit's process specification gives no TopMetal2 rule there (*gnss_rre integration notes*, section Power taps).

Open from release 1.1: hold repair at global route sweeps the failing endpoints once, the merged mode is kinder than `capture` on the scan inputs whose chain head sits on `apb_pclk`, the hand-off constraints come as one file per mode and corner, and the own checks of the final netlist read the flow's netlist, which has the same logic as the hand-off netlist without its antenna diodes.
