First whole run of the gated layout, run r11: ECO rounds, views and sign-off on r10's stages
==========================================================================================

Run ``r11`` is ``make signoff`` in a clean clone of 7b6cb87, at 8 threads, with ``build/`` a copy of ``r10``'s build folder (*Third gated pass, run r10*). The flow code of 7b6cb87 up to the final stage equals that of b170994, which built ``r10``, so the flow found every stage up to date by content and redid only the GDS merge. The ECO rounds, the views, the whole sign-off run beside the BIST run and every own check ran from 7b6cb87, whose only change to the flow is the clock-pin slew step of the ECO round. It is not a release run (RV-18): the stages were not built in this checkout.

The target took 133 minutes: 7 for the GDS merge, 49 for the two ECO rounds with their extractions and reports, 23 for the views, 45 for the whole run beside the BIST run (the DRC deck alone 49 minutes of the run's threads) and 6 for the own checks.

ECO rounds
----------

Each round reads sign-off's extraction of the layout before it. The figures before and after are the round's own timing, sign-off's extraction on unchanged nets and estimates on the changed ones.

.. list-table::
   :header-rows: 1

   * - 
     - first round
     - second round
   * - setup and hold before
     - -0.23 and -0.21 ns
     - +0.07 and -0.02 ns
   * - clock nets over the fanout of 8, split
     - 17: the collars' and history gates' read-clock roots (16 sinks) and two leaves (12)
     - 0
   * - port subtrees re-tapped
     - 1: ``clkport_dac_clk_sample``, 31 registers at 3.044 ns against the clock's mean of 2.671 ns, tapped on a tree net 271 um away, 2.622 ns on the estimate
     - 0
   * - port subtrees delayed
     - ``rpl_stream`` and ``rec_ready``, one buffer each
     - ``rec_ready``, one buffer
   * - buffers on overloaded nets (at macro inputs)
     - 38 (16)
     - 2 (0)
   * - clock-slew buffers
     - 20
     - 6
   * - ports given a buffer of their own
     - 23, the scan ports
     - 0
   * - setup and hold repair
     - 7 cells resized, 60 hold buffers
     - none needed
   * - nets routed again
     - 357
     - 37
   * - setup and hold after
     - +0.23 and +0.05 ns
     - +0.20 and +0.05 ns

The re-tap moved one port subtree (RV-19, DR-24): the DAC port registers came 0.373 ns after the clock's register mean on the extraction, beyond the round's 0.25 ns, although the tree stage's port leaf step had put them within 0.03 ns of it on its wire estimate. The tree stage's wire estimate for that subtree fell short by that much. Sign-off's reading of the routed layout before the round (*Third gated pass, run r10*) met port skew in every mode: 0.376 ns in the functional modes, from these DAC registers (limit 0.5 ns), and 0.501 ns in ``shift`` and ``capture`` (limit 1.2 ns). The re-tap acts from 0.25 ns, inside sign-off's limit, so it moved a subtree that sign-off would have passed.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed; ``slack`` and ``clocks`` failed; ``rebuilt`` and ``record`` are open on the pending list (``views/`` and ``runs/signoff.csv`` are still release 1.1's); ``lock`` had no lock to compare in the clone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``r11``
   * - power over the workload's window (goal at most 95.0 mW)
     - 112.31 mW
     - 82.26 mW
   * - clock network, sequential, combinational, macros
     - 40.23, 34.86, 18.89, 18.34 mW
     - 25.26, 21.68, 16.99, 18.34 mW
   * - static IR drop, VDD and VSS
     - 0.688% and 0.692%
     - 0.557% and 0.678% (8.13 mV)
   * - setup, slow, typical and fast corner, ``func``, ``bist`` and ``jtag``
     - +0.243 ns at the slow corner
     - +0.142, +1.685 and +2.414 ns
   * - setup, ``shift`` and ``capture``
     - +0.830 ns at the slow corner
     - +0.165, +1.193 and +1.707 ns
   * - hold, ``func``, ``bist`` and ``jtag``
     - +0.204 and +0.007 ns at the slow and fast corners
     - +0.063, +0.070 and +0.046 ns
   * - hold, ``shift`` and ``capture``
     - 
     - -0.071, -0.059 and -0.067 ns, 3 endpoints
   * - port skew, functional modes, slow corner
     - 0.314 ns
     - ``clk_sample`` 0.153 ns, ``apb_pclk`` 0.419 ns (limit 0.6), ``jtag_tck`` 0.041 ns
   * - port skew, ``shift`` and ``capture`` (limit 1.2 ns)
     - 
     - 0.492 ns
   * - clock latency and skew (sign-off's figures)
     - 
     - 2.55 ns and 1.71 ns
   * - clock-pin slew, typical corner (limit 150 ps)
     - met
     - 153.3 ps on ``scan_lockup_3_26/GATE_N``, 6 of 10,307 pins over
   * - electrical, antenna, DRC, LVS, gate-level runs
     - pass
     - pass
   * - wire, cells, utilization by sign-off's count
     - 
     - 5,212,675 um, 70,655 placed cells, 53.95%

The hold misses are three clock-gate enables in the register file, on ``clk_sample``, driven from ``u_bridge.reg_write`` on ``apb_pclk``, in ``shift`` and ``capture`` only. In ``capture`` the tester pulses one clock per capture cycle, and the constraints already cut hold between clocks for registers on that ground; in ``shift`` every gate is held open by ``scan_en``, so its enable's hold check is void. Both reasons cover the gates' enables too, which the constraints did not list, since release 1.1 had no gate on a crossing path. ebf2fcd adds them (``gate_enable_pins`` in ``constraints/ports.tcl``); OpenSTA on ``r11``'s layout with sign-off's extraction then reads hold +0.063 ns at the slow corner and +0.046 ns at the fast corner in both modes, as in ``func``.

The six clock-pin slew misses are pins that the first round's slew step had put on one buffer at the middle of a net's late pins, up to 800 um apart. 8bb4a33 gives late pins a buffer only within 60 um of one another, at most 8 to a buffer; run ``r11b`` (the ECO rounds again on ``r10``'s stages at 4 threads, from 93fd0f9) tries it.

The BIST run on the same layout draws 76.63 mW, 0.931 times the workload's power (at most 1.25), 32.08 mW of it in the macros, with a static drop of 0.566% on VDD and 0.649% on VSS.

Own checks
----------

Every own check passed but the scan check:

* floorplan, utilization freeze and utilization; TopMetal2 spacing; reset check; scan shift of all 12 chains (702 flops each, 1,468 shift cycles); scan capture on each clock (24,824 bits compared, 0 mismatches, 4,253 flops held by a closed gate); BIST power (0.931); hand-off constraints against sign-off, 15 of 15 within 2 ps; tap currents; abstract against release 1.1's, 6 of 6.
* ``make scan-check`` fails on the stitch share: 3.74% of routed signal wire (scan-only nets 0.72%, added to functional nets 3.02%), against the 3% target. Chains, lengths and their definition pass.

The largest tap current is 16.53 mA at the workload (VSS, north edge) and 16.75 mA in the BIST run, 3.44 and 3.49 mA per um of the 4.8 um stubs, against the process specification's 16 mA per um for TopMetal2.

Run r11b: the ECO rounds again with grouped clock-slew buffers
-------------------------------------------------------------

Run ``r11b`` is ``make eco FLOW_CORES=4`` in a clean clone of 93fd0f9 on a copy of ``r10``'s build folder, then ``signoff run signoff/gnss_rre.toml --only parasitics,slack,clocks,electrical -j 4`` with the constraints of ed87d46, in 88 minutes. The thread count differs from ``r11``'s, so its route differs too.

The first round gave 33 clock-slew buffers, each on late pins within 60 um of one another, 38 buffers on overloaded nets, 23 port buffers, 7 resized cells and 59 hold buffers, and re-tapped the same DAC port subtree as ``r11``. The second round gave no clock-slew buffer, 2 overload buffers, 2 resized cells and 5 hold buffers. Sign-off's four groups then passed: ``slack`` 105 of 105, ``clocks`` 55 of 55 and ``electrical`` 46 of 46.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r11b``
   * - setup, slow and fast corner, ``func``, ``bist``, ``jtag``
     - +0.096 and +2.415 ns
   * - setup, ``shift`` and ``capture``
     - +0.275 and +1.717 ns
   * - hold, slow and fast corner, every mode
     - +0.063 and +0.055 ns
   * - port skew, functional modes, slow corner
     - ``clk_sample`` 0.154 ns, ``apb_pclk`` 0.238 ns, ``jtag_tck`` 0.041 ns
   * - port skew, every mode
     - 0.487 ns (``shift`` and ``capture``, limit 1.2 ns)
   * - clock latency and skew
     - 2.55 ns and 1.71 ns
   * - clock-pin slew, typical corner
     - 119.7 ps

What ``r11`` leaves open
------------------------

* The stitch share (3.74%). The ordering alone reaches 3.82% on the tree-stage estimate at best (4.18% before); the gated branches lie interleaved in the placement, so the chains keep crossing them (1,883 lockups). A placement that keeps each branch together is being tried.
* The clock-pin slew step's grouping (8bb4a33) and the constraints' gate enables (ebf2fcd) passed sign-off's slack, clocks and electrical groups in ``r11b``, but have not been in a whole run.
* The views are ``r11``'s and are not committed: the release's views come from the run of the release's own code.
