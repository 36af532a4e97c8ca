# gnss_rre

`gnss_rre` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands of 12-bit I/Q from the front end, packs them in block floating point and streams them to the host DMA over a 64-bit AXI4-Stream. In the other direction it takes host data per band, resamples it with a polyphase FIR under a 40-bit timing accumulator, rotates it with a 32-bit carrier NCO and drives 14-bit I/Q to the DAC, one complex sample per cycle each way at 118.668 MHz. Production test is built in: full scan, March C- memory BIST on all 15 SRAM macros through collars, and an IEEE 1149.1 TAP. Configuration and status are on a 32-bit APB.

![placed gnss_rre](doc/figures/placed.png)

The picture is the placed design of run `final` at commit 2dfb4d2 (3024 x 2016 um, drawn by `scripts/plot_layout.py`): the two macro towers in blue with their pin edges in red facing the spines, standard cells in green, and the PLL keep-out at the north-east corner in pink.

## Status

The design is not signed off. The full-size RTL, the testbench, the reference model, the ownership models, the constraints of all five modes and the flow through detailed placement are in place, and every bench run passes. Placed timing meets every path at the slow corner in `func` at 2d08801, but one path (`bist_busy` to the replay arming, below) is sensitive to placement. The mutant score over all modules is 83.3% against 85%. Clock tree closure, scan stitching, routing and a whole `signoff run` are the next work. Misses of the sign-off command stand in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| record throughput | 1.0 sample per cycle | 1.0 | bench `test=workload`, 2d08801 |
| replay throughput | 1.0 sample per cycle | 1.0 | bench `test=workload`, 2d08801 |
| replay start to first DAC sample | at most 18 cycles, identical every run | 11 in every replaying run | bench, 2d08801 |
| bench runs | all pass | 9 of 9 | `make bench`, 2d08801 |
| mutants | 85% of 30 and 70% of 20 in control logic caught | 83.3% (25 of 30) and 75% (15 of 20); the first is open | `make mutants`, 2d08801 |
| coverage | 90% of lines and branches, from RTL freeze | not run | |
| cell count (no buffers or ties) | about 32,000 (estimate), TAPS 4 to 8 | 45,705 at TAPS 4, the nearest of the five values; 46,226 at 2dfb4d2 | `runs/synth_taps_sweep.rst`, 0d78eda |
| utilization (cells and macros over core less keep-out) | 52% at RTL freeze | 52% synthesized, 55.0% placed (whole core 52.3%) | run `final`, 2dfb4d2 |
| placed WNS, `func`, slow corner | within 5% of the period (-0.42 ns) | +0.038 ns, TNS 0 (run `final2`); -0.618 ns on the RTL of 2dfb4d2 (run `final`) | run `final2`, 2d08801 |
| setup and hold in every mode and corner | met | not measured (no routed database) | |
| static IR drop | 1.6% at the workload's power | not measured | |
| scan chains balanced, stitching under 3% of wirelength | met | not built (chains not stitched) | |
| BIST and IDCODE/BYPASS on the routed netlist | pass | not run (no routed netlist) | |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and its pending list |
| `model/` | the bit-exact Python reference model, the case generator, and the Murphi models of bank ownership (`model/ownership/`) |
| `tests/cases/` | cases written by the model (generated, do not edit) |
| `constraints/` | one SDC per mode (`func`, `bist`, `jtag`, `shift`, `capture`) and the shared port and clock definitions |
| `flow/` | the flow settings by stage and the block's Tcl scripts: floorplan, pins, power grid, scan flip-flops, clock tree |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, ownership model, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with the slang front end, OpenROAD, Verilator and Python 3. `make model` needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, run by CI (`.ci/run`): cases against the model, `signoff` lock, design and bench, mutants, the flow through global placement, `signoff --early` on the placed database, and the floorplan check (about 30 minutes) |
| `make cases` | writes `tests/cases/` from the model (`TAPS=4`) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the Murphi ownership models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, databases under `build/flow/` |
| `make place-timing REPORT_MODE=func` | placed timing at the slow corner in one mode |

`build/` may be a link to a cache folder. Every stage rebuilds from the committed files.

## Open items

- Placed timing in `func` at the slow corner is WNS +0.038 ns at 2d08801 (run `final2`) and was -0.618 ns at 2dfb4d2 (run `final`). The failing path starts at the record buffer's credit counter, goes through record empty, record idle and the BIST accept into `bist_busy`, and fans out in the same cycle to the decoder's bookkeeping and the resampler's arming (`u_resampler.band_active`). Its slack moved between -0.62 and +1.87 ns from one placement to the next, and the RTL with the last buffer-manager and bridge fixes met every path. The fix is to register the BIST accept inputs, which moves the accept cycle by one and needs a line in the interface description first.
- Mutants run in CI from 2d08801, the first commit at which every bench run passes. Five of the 30 mutants over all modules survive (the BIST collar's block term, the TAP's Capture-DR decode, a coefficient macro's BIST enable, the decoder's pick of the other block, the port-open count of band 3), so the score is 83.3% against 85% and stands in `signoff/pending` until the bench has sharper cases for them. Coverage joins CI at RTL freeze.
- The clock tree was built once, as a trial (WNS -0.54 ns after repair, 386 hold buffers). Scan chains are not stitched, and nothing is routed, so setup and hold in every mode, IR drop, DRC, LVS, the scan shift simulation and the gate-level runs are still to come.
