Clock figures of release 2.0 at one corner per session
======================================================

``make clock-figures`` used to time the slow and the fast corner in one openroad session. On release 2.0's final layout its slow-corner mean over the ``clk_sample`` registers read 2.728 ns, 0.14 ns after sign-off's clock arrival of 2.589 ns (*The stitch changes of e809aff in a full run, run r13*, section Sign-off). Since 1625923 the target runs one session per corner, as sign-off and the views step do, and joins the two reports of each kind into the same format as before. This run takes the changed target to release 2.0's final layout and sets its figures beside sign-off's. Nothing in the design, the flow stages or the layout was changed.

Inputs
------

The inputs were copied from the release run's build of 1484942 (*Release 2.0 run*) into a build folder of this branch: the final stage of the second ECO round (``base_eco2``: ``6_final.odb``, equal byte for byte to the layout that sign-off read, and ``6_final.sdc``), the tree stage's ``4_cts.odb`` and ``4_cts.sdc``, the slow and fast SPEF files of sign-off's extraction of the final layout, sign-off's ``report.json``, and the timing facts (``sta.tsv``) of mode ``func`` at the slow and fast corners. The flow's input manifest came along too. Its stage key equals that of this commit, whose stage inputs are those of 1484942, so the target's input step kept the copied databases.

Run
---

.. code-block:: text

   make clock-figures FLOW_VARIANT=base_eco2 CLOCK_STAGE=6_final FLOW_CORES=2 CLOCK_SPEF_DIR=<build>/signoff/rel20/parasitics
   make clock-figures FLOW_CORES=2

The first command timed the final layout on sign-off's extraction in 96 s for both sessions, and the second the tree stage on placement parasitics in 69 s. Each report came out equal byte for byte to that of the two-corner script of b92bb23 on the same database. On the tree stage this holds only because the fast session sets the hold wire figures itself. Alone in its session, the fast corner would otherwise take the setup figures that the flow's wire model gives a session without both corners, and its ``clk_sample`` skew read 0.920 ns instead of 0.524 ns in a first attempt.

.. code-block:: text

   corner clock      registers    mean   early    late    skew
   slow   clk_sample      7998   2.728   2.175   3.550   1.375
   fast   clk_sample      7998   1.238   0.977   1.813   0.836

With ``CLOCK_SPEF_DIR`` naming a folder without SPEF files the target stopped in the first session (``clock_figures: no .../slow_1p08V_125C.spef``, exit status 2) and left no report behind.

Against sign-off
----------------

Sign-off's figures are those of the release run: the clock arrivals, ``clock_skew_ns`` and the port skew items of ``report.json``, and the arrival of every clock sink in ``sta.tsv``. The flip-flop columns below take the sinks without the lockup latches, which are the registers that the script counts.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - script, slow
     - sign-off, slow
     - script, fast
     - sign-off, fast
   * - ``clk_sample``, 7,998 flip-flops: mean, earliest to latest, skew
     - 2.728, 2.175 to 3.550, 1.375
     - 2.598, 2.071 to 3.381, 1.310
     - 1.238, 0.977 to 1.813, 0.836
     - 1.179, 0.930 to 1.727, 0.797
   * - ``apb_pclk``, 85 flip-flops: mean, skew
     - 1.044, 0.375
     - 0.995, 0.357
     - 0.440, 0.159
     - 0.419, 0.151
   * - ``jtag_tck``, 341 flip-flops: mean, skew
     - 1.345, 0.414
     - 1.281, 0.394
     - 0.588, 0.199
     - 0.560, 0.189
   * - ``clk_sample``, all 9,159 sinks with the 1,161 lockup latches: clock arrival, skew
     - (not reported)
     - 2.589, 1.391
     - (not reported)
     - 1.176, 0.823
   * - port registers of the functional interfaces, worst offset: ``clk_sample``
     - 0.106 (``port_open_q[6]`` at 2.837)
     - 0.112 (``port_open_q[6]`` at 2.702)
     - 0.074 (``start_q`` at 1.293)
     - 0.056 (``start_q`` at 1.232)
   * - the same, ``apb_pclk``
     - 0.018 (``addr_p_q[0]`` at 1.082)
     - 0.064 (``addr_p_q[0]`` at 1.030)
     - 0.014
     - 0.024
   * - the same, ``jtag_tck``
     - 0.024 (``ir_q[0]`` at 1.521)
     - 0.175 (``ir_q[0]`` at 1.448)
     - 0.022
     - 0.089

The remaining difference on the ``clk_sample`` flip-flop mean is 0.130 ns at the slow corner and 0.059 ns at the fast corner. Against sign-off's clock arrival of 2.589 ns it is 0.139 ns.

Cause
-----

The corners were never the cause. The figures differ in three ways, and none of them depends on the session.

Every arrival of the script is 1.05 times sign-off's, within the rounding of the reports. The flow's constraints derate cell and net delays by 5% early and late, and the script takes each clock pin's latest arrival, which carries the late derate. Sign-off takes the middle of the early and the late arrival, which with equal derates is the arrival without derate. A trial session of the same script with ``unset_timing_derate`` ahead of the reports, not committed, read sign-off's flip-flop figures at both corners to the picosecond (2.598 ns mean, 2.071 to 3.381 ns and 1.310 ns skew at the slow corner) and the latest port registers at sign-off's times (2.702, 1.030 and 1.448 ns). So 0.130 ns of the slow mean is the derate.

Sign-off's clock arrival and ``clock_skew_ns`` count every sink of the clock, the lockup latches of the scan chains included, while the script counts the flip-flops. The ``clk_sample`` latches sit earlier (2.532 ns mean, earliest 1.990 ns), which moves the mean by 0.009 ns and widens the spread from 1.310 to 1.391 ns.

The script measures a port interface against the mean of its clock's port registers, and sign-off's port skew measures it against the clock's arrival over all its sinks. For ``jtag_tck`` the port registers lie about 0.15 ns after the clock's mean (1.425 ns without derate against 1.273 ns), so the script reads 0.024 ns where sign-off reads 0.175 ns. The worst register of each clock at the slow corner is the same in both.

Still open
----------

The script still reports late-derated arrivals over the flip-flops and measures port offsets against the port registers' own mean, so that its figures stay comparable with those of runs ``r8`` to ``r13``. Its arrival and report procedures are shared with the tree stage and the ECO rounds, so a change there would rebuild every stage. The typical corner and the test modes were not timed by the script, and sign-off's figures of the other modes were not set beside it.
