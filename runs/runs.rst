Runs
====

Each row is one run of the flow on the full design at ``TAPS`` = 4, at the slow corner in mode ``func`` unless stated. Timing at placement uses placement parasitics and ideal clocks. A dash marks a figure that the run's last stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - die (um)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``taps4``
     - b2d9546
     - 2910 x 1940
     - detailed placement
     - -0.822
     - -9.151
     - -
     - -
     - -
     - 1,043,757
     - *Placement on the plan's die and on the measured outline*
   * - ``pd``
     - 3abed95
     - 2910 x 1940
     - detailed placement, trial tree
     - -0.080
     - -0.262
     - -
     - -
     - -
     - 1,040,000 (about)
     - *Placement on the plan's die and on the measured outline*
   * - ``m1`` first attempt
     - 2229644
     - 3024 x 2016
     - grid (stopped, PSM-0069)
     - -
     - -
     - -
     - -
     - -
     - -
     - *Placement on the plan's die and on the measured outline*
   * - ``m1``
     - 113d952 with unfinished decoder and register-file edits
     - 3024 x 2016
     - detailed placement
     - -0.306
     - -3.560
     - -
     - -
     - -
     - 1,048,442
     - *Placement on the plan's die and on the measured outline*
   * - ``final``
     - 2dfb4d2
     - 3024 x 2016
     - detailed placement
     - -0.618
     - -13.497
     - -
     - -
     - -
     - 1,048,226
     - *Placed timing after the RTL fixes*
   * - ``final2``
     - 2d08801
     - 3024 x 2016
     - detailed placement
     - +0.038
     - 0
     - -
     - -
     - -
     - -
     - *Placed timing after the RTL fixes*

The trial clock tree on ``pd`` (``make cts``) gave WNS -0.54 ns and TNS -25.8 ns after repair at the slow corner, with 386 hold buffers, and macro clock advances of 0.49 to 0.88 ns over their spines against the planned 0.7 ns. Its causes (a 32-buffer rebuffer chain from ``u_buffers.rec_host_q`` to the register file, and a hold delay cell on ``rec_axis_tready``) are open. No run has been routed.
