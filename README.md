# gnss_rre

`gnss_rre` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands of 12-bit I/Q from the front end, packs them in block floating point and streams them to the host DMA over a 64-bit AXI4-Stream. In the other direction it takes host data per band, resamples it with a polyphase FIR under a 40-bit timing accumulator, rotates it with a 32-bit carrier NCO and drives 14-bit I/Q to the DAC, one complex sample per cycle each way at 118.668 MHz. Production test is built in: full scan, March C- memory BIST on all 15 SRAM macros through collars, and an IEEE 1149.1 TAP. Configuration and status are on a 32-bit APB.

![routed gnss_rre](doc/figures/final.png)

The picture is the routed design of run `r1` (3056.16 x 2037.42 um, drawn by `scripts/plot_layout.py`, fill cells left out): the two macro towers in blue with their pin edges in red facing the spines, standard cells in green, and the PLL keep-out at the north-east corner in pink.

## Status

The design is not signed off. The RTL is frozen at commit 65b9e62, and the die is fixed at 3056.16 x 2037.42 um (3:2), the outline that 52% utilization gives for the measured cell area with the scan flip-flops (0.937 mm2) and the macros (2.084 mm2), with the keep-out of one fifth of the width by one quarter of the height at the north-east corner. Run `r1` reached GDS and went through a whole `signoff run` in all five modes at three corners: 21 checks pass and six fail (slack, electrical, routing, lvs, drc, crossings). Their causes are in `runs/r1.rst` and their figures in `signoff/pending`. The fixes for the short, the abutted macros, the crossing and the scan port hold are committed and have not been through a routed run yet; setup, hold and the electrical limits need an ECO round on the routed database. The layout of `r1` was built from a checkout that moved forward between stages, as its record states.

| target | specification | measured | run, commit |
|---|---|---|---|
| record throughput | 1.0 sample per cycle | 1.0 | bench `test=workload`, bd24e31 |
| replay throughput | 1.0 sample per cycle | 1.0 | bench `test=workload`, bd24e31 |
| replay start to first DAC sample | at most 18 cycles, identical every run | 11 in every replaying run | bench, bd24e31 |
| bench runs | all pass | 10 of 10 | sign-off of `r1`, bd24e31 |
| mutants | 85% of 30 and 70% of 20 in control logic | 86.7% (26 of 30) and 85% | sign-off of `r1`, bd24e31 |
| coverage | 90% of lines and branches | 100% and 100%, five unreachable points excluded with reasons | sign-off of `r1`, bd24e31 |
| gate-level runs | every run on both netlists, BIST of all 15 macros, IDCODE and BYPASS | pass, from three random starts and from all ones | sign-off of `r1` |
| utilization at RTL freeze (cells and macros over core less keep-out) | 52% | 51.94% (sign-off's whole-core count 49.39%) | `make utilization-freeze`, `r1` |
| setup, every mode and corner | met | -1.655 ns in `func`, `bist`, `jtag` at the slow corner (128 endpoints); met in `shift` and `capture` | sign-off of `r1` |
| hold, every mode and corner | met | -0.196 ns at the slow corner (17 macro enable pins), -0.030 ns at the fast corner | sign-off of `r1` |
| static IR drop | 1.6% per rail at the workload's power | 0.63% at 110.0 mW | sign-off of `r1` |
| DRC and LVS | clean | 3 NW.b1 markers and one VDD to VSS short, both at the aligner's abutment with record macro 0 | sign-off of `r1` |
| scan chains | 12, balanced to one flop, stitching under 3% of routed wire | 700 and 701 flops; 3.10% | `make scan-check`, `r1` |
| scan shift simulation of the final netlist | every chain flushes at its defined length | pass, 12 chains | `make scan-shift`, `r1` |
| cell count (no buffers or ties) | about 32,000 (estimate) | 45,689 at synthesis for TAPS 4, the nearest of TAPS 4 to 8 | `runs/synth_taps_sweep.rst`, 0d78eda |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and its pending list |
| `model/` | the bit-exact Python reference model, the case generator, and the Murphi models of bank ownership (`model/ownership/`) |
| `tests/cases/` | cases written by the model and the bench case generator (generated, do not edit), and the own checks' bad inputs |
| `constraints/` | one SDC per mode (`func`, `bist`, `jtag`, `shift`, `capture`) and the shared port and clock definitions |
| `flow/` | the flow settings by stage and the block's Tcl scripts: floorplan, pins, power grid, scan flip-flops and stitching, clock tree, routing, final netlist, timing ECO |
| `signoff/` | the sign-off configuration, the crossing schemes, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, ownership model, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with the slang front end, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model` needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI (`.ci/run`): cases against their generators, `signoff` lock, design and bench, mutants, coverage, the flow through global placement with the scan stitch, `signoff --early` on the placed database, the floorplan and scan check, and the own checks and the BIST definition on their bad inputs |
| `make signoff` | the flow from the sources to GDS, the timing ECO, the whole `signoff run`, and the own checks below; every step runs and the target fails at the end if one failed (hours) |
| `make utilization-freeze`, `utilization` | utilization by the plan and by sign-off's count, held to 52% on the floorplan database |
| `make tm2-spacing` | TopMetal2 spacing of lines wider than 5 um on the final database |
| `make reset-xcheck` | four-state Icarus run of the final netlist; no control output unknown in or after reset |
| `make scan-check`, `scan-shift` | chain balance and stitch wire share on the routed database; flush of every chain of the final netlist |
| `make cases` | writes `tests/cases/` from the model (`TAPS=4`) |
| `make bench`, `mutants`, `coverage` | `signoff run --only` those checks |
| `make model` | the Murphi ownership models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, databases under `build/flow/`, hand-off files under `build/gnss_rre/` |
| `make eco` | sign-off's extraction of the routed layout, then one round of slew, setup and hold repair with those parasitics and an incremental route, in the variant `FLOW_VARIANT_eco`, whose layout becomes the hand-off; `make eco-round` repeats the round on existing parasitics (`ECO_PARASITICS`) |
| `make views` | the hand-off set of the routed layout under `build/gnss_rre/views/`: abstract, a timing model per corner, parasitics, netlist, GDS, constraints per mode, chain and BIST definitions |

`build/` may be a link to a cache folder. Every stage rebuilds from the committed files, and a stage is redone when the content of its inputs changes, not their dates.

## Open items

- Setup misses by 1.655 ns at the slow corner in `func`, `bist` and `jtag` (128 endpoints into `rec_axis_tdata` behind `u_buffers.issue3_macro_q`), hold by 0.196 ns at the slow corner on 17 macro enable pins and by 0.030 ns at the fast corner, and 169 pins exceed the slew limit after routing (run `r1`). The flow repaired hold only inside its 0.05 ns margin. These call for an ECO round on the routed database (`flow/gnss_rre/eco.tcl`, not yet run).
- The layout of `r1` has a VDD to VSS short where the aligner abutted record macro 0, and the deck found spacing markers along the abutted macro edges. The floorplan now keeps 2 um between macros stacked back to back (862e953).
- Two synchronizer first stages fed lockup latches in `r1`, and seven chains ended on `apb_pclk` or `jtag_tck` flops, which failed `scan_out` hold in the scan modes. The stitch now follows each first stage with its own second stage and ends every chain on `clk_sample` (f8b0443, 8453c11), checked on the placement only.
- The stitch adds 3.10% to the routed signal wire against 3%. The count includes the wire that scan loads add to functional nets, and the scan enable tree (4.40%) is reported beside it.
- The BIST run draws 115.26 mW against the workload's 110.01 mW on the routed netlist of `r1` (`runs/bist_power.rst`), 1.048 times, where the specification expects it below the workload. The hand-off views (LEF, Liberty, SPEF, SDC per mode) and the BIST definition are not yet built.
- Four mutants survive over all modules: the TAP's Capture-DR decode (captured one state earlier, within the status age the interface allows), a coefficient macro's BIST enable (that macro holds only unused taps at TAPS 4), the band 3 port-open count (visible only in the cycle a bank returns), and a collar's BIST activity term.
