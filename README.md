# gnss_rre

`gnss_rre` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands of 12-bit I/Q from the front end, packs them in block floating point and streams them to the host DMA over a 64-bit AXI4-Stream. In the other direction it takes host data per band, resamples it with a polyphase FIR under a 40-bit timing accumulator, rotates it with a 32-bit carrier NCO and drives 14-bit I/Q to the DAC, one complex sample per cycle each way at 118.668 MHz. Production test is built in: full scan, March C- memory BIST on all 15 SRAM macros through collars, and an IEEE 1149.1 TAP. Configuration and status are on a 32-bit APB.

![routed gnss_rre](doc/figures/final.png)

The picture is the routed design of run `r4` after its ECO round (3056.16 x 2037.42 um, drawn by `scripts/plot_layout.py`, fill cells left out): the two macro towers in blue with their pin edges in red facing the spines, standard cells in green, and the PLL keep-out at the north-east corner in pink.

## Status

The design is not signed off. The die is fixed at 3056.16 x 2037.42 um (3:2), the outline that 52% utilization gives for the measured cell area with the scan flip-flops (0.937 mm2) and the macros (2.084 mm2), with the keep-out of one fifth of the width by one quarter of the height at the north-east corner. The RTL was frozen at 65b9e62, and two changes came after the freeze, each for a finding of run `r2` (`runs/rtl_freeze.rst`): the coefficient taps are interleaved over the two macros, and `rec_axis_tready` only selects between next values formed from registers.

Run `r4` is the last run that reached sign-off (`runs/r4.rst`). It took the current flow from an empty build through GDS, the timing ECO round and a whole `signoff run` in all five modes at three corners, and every own check passed. Setup is met in every mode and corner (+0.122 ns at the slow corner), and slew, capacitance, fanout, port buffers, crossings, LVS, IR drop, stitch share and BIST power are within their limits. It misses on two items, both left by the ECO round's clock edits: hold by 0.117 ns at the fast corner in every mode (17 endpoints in `func`, 0.085 ns on 2 at the slow corner), the worst on paths into the port subtrees that the round delayed, and port skew by 0.052 ns on the one replay start register, whose subtree the flow's estimate tapped 0.55 ns late. Run `r3` and its ECO repeat `r3b` are the runs that found and checked the clock edits (`runs/r3.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| record throughput | 1.0 sample per cycle | 1.0 | bench `test=workload`, sign-off of `r4` |
| replay throughput | 1.0 sample per cycle | 1.0 | bench `test=workload`, sign-off of `r4` |
| replay start to first DAC sample | at most 18 cycles, identical every run | 11 in every replaying run | bench, sign-off of `r4` |
| bench runs | all pass | 16 of 16 items (11 runs, the interleaved coefficient map's `coef_map` among them) | sign-off of `r4` |
| mutants | 85% of 30 and 70% of 20 in control logic | 93.3% (28 of 30) and 95% (19 of 20) | sign-off of `r4` |
| coverage | 90% of lines and branches | 100% and 100%, six unreachable points excluded with reasons | sign-off of `r4` |
| gate-level runs | every run on both netlists, BIST of all 15 macros, IDCODE and BYPASS | pass, 22 items | sign-off of `r4` |
| utilization at RTL freeze (cells and macros over core less keep-out) | 52% | 51.94% (sign-off's whole-core count 49.39%) | `make utilization-freeze`, `r4` |
| setup, every mode and corner | met | +0.122 ns (`func`, `bist`, `jtag` at the slow corner) | sign-off of `r4` |
| hold, every mode and corner | met | missed: -0.117 ns at the fast corner (17 endpoints in `func`), -0.085 ns at the slow corner | sign-off of `r4` |
| port skew | each port register within 0.5 ns of its clock's register mean | missed: 0.552 ns on `u_resampler.start_q` (1 of 580 registers) | sign-off of `r4` |
| slew, capacitance, fanout, port buffers | met | met | sign-off of `r4` |
| static IR drop | 1.6% per rail at the workload's power | 0.63% at 112.3 mW | sign-off of `r4` |
| DRC and LVS | clean | clean, 862 rules of the kit's deck | sign-off of `r4` |
| scan chains | 12, balanced to one flop, stitching under 3% of routed wire | 700 and 701 flops, 2.67% routed | `make scan-check`, `r4` |
| scan shift and capture of the final netlist | every chain flushes at its length, every captured bit matches | pass, 12 chains; 24,267 bits compared, 0 mismatches | `make scan-shift`, `make scan-capture`, `r4` |
| BIST power | at most 1.25 times the workload's | 0.989, IR 0.65% | `make bist-power`, `r4` |
| cell count (no buffers or ties) | about 32,000 (estimate) | 45,689 at synthesis for TAPS 4, the nearest of TAPS 4 to 8; 46,733 with the current RTL | `runs/synth_taps_sweep.rst`, 0d78eda; `r4` |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and its pending list |
| `model/` | the bit-exact Python reference model, the case generator, and the Murphi models of bank ownership (`model/ownership/`) |
| `tests/cases/` | cases written by the model and the bench case generator (generated, do not edit), and the own checks' bad inputs |
| `constraints/` | one SDC per mode (`func`, `bist`, `jtag`, `shift`, `capture`) and the shared port and clock definitions |
| `flow/` | the flow settings by stage and the block's Tcl scripts: floorplan, pins, power grid, scan flip-flops and stitching, clock tree, routing, final netlist, timing ECO |
| `signoff/` | the sign-off configuration, the crossing schemes, the specification's locked limits and the pending list of open items |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, ownership model, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with the slang front end, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model` needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI (`.ci/run`): cases against their generators, `signoff` lock, design and bench, mutants, coverage, the flow through global placement with the scan stitch, `signoff --early` on the placed database, the floorplan and scan check, and the own checks and the BIST definition on their bad inputs |
| `make signoff` | the flow from the sources to GDS, the timing ECO, the whole `signoff run` with the BIST power run beside it, and the own checks below; every step runs and the target fails at the end if one failed (about four hours at 8 threads in run `r4`) |
| `make utilization-freeze`, `utilization` | utilization by the plan and by sign-off's count, held to 52% on the floorplan database |
| `make tm2-spacing` | TopMetal2 spacing of lines wider than 5 um on the final database |
| `make reset-xcheck` | four-state Icarus run of the final netlist; no control output unknown in or after reset |
| `make scan-check`, `scan-shift` | chain balance and stitch wire share on the routed database; flush of every chain of the final netlist |
| `make scan-capture`, `scan-capture-cases` | one capture on each clock of the final netlist, each flop's unloaded bit against its D before the pulse; the same on a small netlist and on faulty definitions |
| `make bist-power` | power and IR drop of the BIST run on the final layout, against the workload's |
| `make cases` | writes `tests/cases/` from the model (`TAPS=4`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only` those checks |
| `make model` | the Murphi ownership models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, databases under `build/flow/`, hand-off files under `build/gnss_rre/` |
| `make eco` | sign-off's extraction of the routed layout, then one round of slew, setup and hold repair with those parasitics and an incremental route, in the variant `FLOW_VARIANT_eco`, whose layout becomes the hand-off; `make eco-round` repeats the round on existing parasitics (`ECO_PARASITICS`) |
| `make views` | the hand-off set of the routed layout under `build/gnss_rre/views/`: abstract, a timing model per corner, parasitics, netlist, GDS, constraints per mode, chain and BIST definitions; `make views-notes` then writes the integration notes' model check table (`doc/generated/model_check.rst`) |

`build/` may be a link to a cache folder. Every stage rebuilds from the committed files, and a stage is redone when the content of its inputs changes, not their dates.

## Open items

- Hold after the ECO round's clock edits: the round delays early port subtrees and then repairs hold on its own timing of the edited clock, which read +0.05 ns; sign-off of `r4` reads -0.117 ns. A second repair pass on an extraction made after the edits are routed is the planned fix and is not yet in the flow.
- Port skew of a late subtree: the replay start register lies 0.552 ns after its clock's register mean in `r4`, and the ECO round only delays early subtrees. The cause lies at the tree stage, where subtrees are tapped on the flow's estimate of the wire, and is not yet fixed there.
- Hold repair at global route makes one sweep over the failing endpoints whatever its pass bound, since the repair counts each endpoint as a pass, so a macro address pin that needs two delay cells keeps one (`runs/r3.rst`). The ECO round gives such endpoints a delay cell of its own; a loop of sweeps at global route is not yet tried.
- The routed layout against the estimate: on `r3` the extraction before the ECO round reads setup 0.54 ns below the last estimate of the repair at global route and 0.29 ns below an estimate on the routed layout, against the 0.15 ns aimed for, and there are 51 slew misses before the ECO round (`runs/correlation.rst`, *After the new figures*). Most of the gap comes from the stage's own route and antenna diodes after its repair and from small cells driving long Metal5 nets.
- The merged mode remains kinder than `capture` on the scan inputs whose chain head sits on `apb_pclk` (+0.632 ns against +0.392 ns in `r2`), and it does not time hold between the clocks, which `shift` checks on its one waveform.
- Two mutants survive over all modules in the mutant runs of cb91913 and of `r4`'s sign-off: the TAP's Capture-DR decode, which captures one state earlier within the status age the interface allows, and a replay collar's BIST activity term, whose equivalence proof did not finish in its time limit. In control logic `!block` held at 1 in a replay collar's enable survives there for the same reason, where another run proved it equivalent. All three leave every port unchanged, as the specification's collar section and the interface's JTAG section state.
- The chip-level TopMetal2 lines to the supply taps: VDD's outermost south strap lies north of VSS's and VSS's north strap under VDD's, so a line from the edge crosses the other rail to reach an inner tap. The specification fixes the taps on the outermost straps; this needs a decision there.
- Hand-off and release: `make views` builds and checks the abstract (notch drawn in OVERLAP rectangles) and the three timing models against the layout's own port timing, and `make views-commit` keeps the small views in `views/`. On `r4`'s layout the abstract passes its 9 checks and each model matches the block's own port timing within 3 ps on 852 arcs per corner. No release set exists, since no layout is signed off, and the committed views are not yet named in `signoff/gnss_rre.toml`.
