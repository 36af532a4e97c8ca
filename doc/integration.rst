===========================
gnss_rre integration notes
===========================

``gnss_rre`` is delivered as one hard block of 3056.16 x 2037.42 um for the instrument's chip. Its neighbours are the front end and the DAC interface on the west, the host DMA on the east and the chip's control and test logic on the north. The sample-clock PLL belongs to the chip and sits in a keep-out at the block's north-east corner. The block runs from one 1.2 V supply on ``VDD`` and ``VSS``. Sizes, positions and budgets are derived in *gnss_rre specification*, and every port and register is described in *gnss_rre interface*. Figures measured on a layout name their run or release. Where a section says the released layout, it means that of release 1.1 (*gnss_rre releases*, section Release 1.1): the layout of release 1.0 (run r5) with its supply taps drawn as TopMetal2 stubs to the die edge by a metal-only ECO (run r6), built and signed off from a clean checkout of the release commit, and figures without a run name come from that sign-off. The changes of release 2.0 and release 2.1 and their figures are given in the sections on swapping releases and on the layout's checks. Neither release 2.0 nor release 2.1 is signed off, because the scan stitch misses its 3% of routed wire once the scan enable tree is counted (section Checks on the layout).

Ports and budgets
=================

Pins sit on three edges. The west edge carries capture, the replay start strobe and the DAC outputs, and the east edge carries both host streams below the keep-out, all on Metal3. The north edge, west of the keep-out, carries the clocks and resets, APB, JTAG and the test pins on Metal2. The south edge carries only supply taps, and the north edge carries two taps of each rail beside its signal pins. The pin counts and the placement of each group are in the specification's section Pins, and the abstract gives the shape of every pin.

Every budget counts from the mean clock arrival at the block's registers of that clock, which is listed under Clocks and the PLL keep-out. An input budget is the latest time after the clock edge at which the chip's signal may arrive at the pin. The block checks hold as if an input could change at the edge itself (minimum delay 0), so the chip must hold an input until that edge. An output budget is the time that the chip's path from the pin to its own register may take, setup included, and an output keeps its value until after the edge (minimum delay 0). The block is timed with an ``sg13g2_buf_4`` driving every input, the clock ports included, 20 fF on every output and derates of 5% early and late on cells and nets.

A difference between the chip's clock arrival at its own registers and the block's mean arrival adds to the chip's path or takes from it. The chip should therefore either balance the clock of the front end, the DAC interface and the host DMA to the block's insertion delay or count the difference in its own budget. The timing models carry the insertion delay of each clock port for this.

The capture and DAC paths carry no back-pressure and move one sample in every cycle. The host DMA must follow the replay stream's sending rule in the interface's section Host sending rule, since a transfer started for a band without a free bank blocks the whole stream.

In ``shift`` and ``capture`` every budget below applies against the 40 ns test clock, except that the JTAG ports take 16 ns (40% of the period) and the scan ports are timed as listed under Test ports.

Capture and replay start
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - driver or load
   * - ``cap_valid``, ``cap_band[1:0]``, ``cap_i[11:0]``, ``cap_q[11:0]``
     - in
     - west
     - ``clk_sample`` rise
     - 3.4 ns
     - ``sg13g2_buf_4``
   * - ``replay_start``
     - in
     - west
     - ``clk_sample`` rise
     - 3.4 ns
     - ``sg13g2_buf_4``

The block keeps 4.78 ns from the pin to its input register. In the released layout the capture pins lie between y = 90 and 205 um, and ``replay_start`` at y = 755.6 um, just south of the DAC pins.

DAC
---

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - driver or load
   * - ``dac_valid``, ``dac_band[1:0]``, ``dac_i[13:0]``, ``dac_q[13:0]``
     - out
     - west
     - ``clk_sample`` rise
     - 3.8 ns
     - 20 fF

The block keeps 4.38 ns from the clock to the pin. In the released layout the DAC pins lie between y = 789 and 1019 um.

Record stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - driver or load
   * - ``rec_axis_tdata[63:0]``, ``rec_axis_tvalid``, ``rec_axis_tlast``
     - out
     - east
     - ``clk_sample`` rise
     - 4.4 ns
     - 20 fF
   * - ``rec_axis_tready``
     - in
     - east
     - ``clk_sample`` rise
     - 4.4 ns
     - ``sg13g2_buf_4``

The block keeps 3.78 ns on each side. ``rec_axis_tready`` acts in the cycle in which it is sampled, and the host may take one word in every cycle. In the released layout the record pins lie between y = 740 and 814 um.

Replay stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - driver or load
   * - ``rpl_axis_tdata[63:0]``, ``rpl_axis_tvalid``, ``rpl_axis_tlast``, ``rpl_axis_tdest[1:0]``
     - in
     - east
     - ``clk_sample`` rise
     - 4.4 ns
     - ``sg13g2_buf_4``
   * - ``rpl_axis_tready``
     - out
     - east
     - ``clk_sample`` rise
     - 4.4 ns
     - 20 fF

``rpl_axis_tready`` comes from a register and does not depend on the band of the word offered in the same cycle. In the released layout the replay pins lie between y = 856 and 1137 um.

APB
---

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - driver or load
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - north
     - ``apb_pclk`` rise
     - 8.0 ns
     - ``sg13g2_buf_4``
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - north
     - ``apb_pclk`` rise
     - 8.0 ns
     - 20 fF

The block keeps 11.4 ns on each side. ``apb_penable`` and ``apb_paddr[1:0]`` are not read, so they have no timing arc. Every transfer completes after 1 to 8 wait states at the rated clock frequencies, and more when ``clk_sample`` is slower. In the released layout the APB pins lie between x = 1253 and 2138 um.

JTAG
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - driver or load
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - north
     - ``jtag_tck`` rise
     - 20 ns
     - ``sg13g2_buf_4``
   * - ``jtag_trst_n``
     - in
     - north
     - ``jtag_tck`` rise, recovery and removal
     - 20 ns
     - ``sg13g2_buf_4``
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - out
     - north
     - launched on the ``jtag_tck`` fall, taken on the next rise
     - 20 ns
     - 20 fF

The inputs keep 28.5 ns to the rising edge. TDO leaves on the falling edge, so an output budget of 20 ns leaves the block 3.5 ns from the falling edge (2.8 ns in ``shift`` and ``capture``). In the released layout the six JTAG pins lie together at x = 1217 to 1222 um.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - driver or load
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - none, static
     - not timed
     - ``sg13g2_buf_4``
   * - ``scan_in[11:0]``
     - in
     - north
     - ``clk_sample`` fall, ``shift`` and ``capture``
     - 16 ns after the falling edge
     - ``sg13g2_buf_4``
   * - ``scan_out[11:0]``
     - out
     - north
     - ``clk_sample`` rise, ``shift`` and ``capture``
     - 16 ns
     - 20 fF

Every mode holds ``test_mode`` and ``scan_en`` by case analysis, so no path from them is timed. The functional, BIST and JTAG modes also hold ``scan_in`` at 0, and ``scan_out`` is 0 while ``test_mode`` is 0. The scan ports of every chain count from ``clk_sample``, because every chain ends on a ``clk_sample`` flip-flop. A ``scan_in`` that changes 16 ns after the falling edge leaves 2.8 ns to the next rising edge, and ``scan_out`` keeps 22.8 ns from the rising edge. In the released layout ``test_mode`` is at x = 1008.5 um, ``scan_en`` at x = 1007.5 um and the scan ports between x = 106 and 2301 um, each chain's pair at the top of its strip, or just west of the keep-out for a strip under it.

Clocks and the PLL keep-out
===========================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - setup uncertainty
     - mean arrival, slow, typical, fast (ns)
     - load on the pin, fast to slow (fF)
   * - ``clk_sample``
     - 118.668 MHz (8.4268 ns)
     - 0.25 ns
     - 2.59, 1.69, 1.18
     - 91 to 108
   * - ``apb_pclk``
     - 50 MHz (20 ns)
     - 0.6 ns
     - 0.97, 0.61, 0.41
     - 105 to 127
   * - ``jtag_tck``
     - 20 MHz (50 ns)
     - 1.5 ns
     - 1.27, 0.82, 0.56
     - 128 to 156

The mean arrival is the clock's insertion delay from its pin to the block's registers, as sign-off of release 2.0's layout measured it with the extraction of each corner (run ``r13``), and it is the same in every mode. Release 1.1's were 2.32, 1.55 and 1.11 ns on ``clk_sample``, 1.02, 0.65 and 0.44 ns on ``apb_pclk`` and 1.09, 0.71 and 0.49 ns on ``jtag_tck``. The load is the clock pin's capacitance in the timing models of the fast and slow corners. Hold uncertainty is 0.05 ns on every clock. The block is timed at these frequencies, so none of the clocks may run faster.

``clk_sample`` is four times the band rate and must run for record, replay and BIST. ``apb_pclk`` must run for register access and ``jtag_tck`` for the TAP, and the sample and APB domains need their clocks running to leave reset. The three clocks are asynchronous to each other in the functional modes, and the block needs no phase or frequency relation between them. Every crossing inside the block is a handshake or a qualified copy, bounded to 8.0 ns. In ``shift`` and ``capture`` the tester drives one 25 MHz waveform (40 ns, edges at 0 and 20 ns) onto all three clock ports, timed with 1.2 ns of setup uncertainty.

The keep-out is one fifth of the die width by one quarter of its height at the north-east corner, and its exact position in the released layout is given under Abstract. The block has no cells, macros, signal routing or supply shapes there on any layer, TopMetal2 included, and its own shapes end at the boundary with the layer's spacing. The chip may place the PLL there and route the PLL's supply and its output to the ``clk_sample`` pin, which sits on the north edge 20.16 um west of the keep-out in the released layout (x = 2424.48 um), with ``rst_sample_n`` at x = 2325.60 um. The chip should keep its own TopMetal2 mesh out of the keep-out too, since the block's grid and its IR figures assume none there.

Rows, and so taps and fill, end short of the keep-out's west and south edges by the kit's N-well spacing (NW.b1, 1.8 um) beyond the cells' own N-well, so that the PLL may draw its wells up to the keep-out's edge. The released layout keeps this rule, and ``scripts/check_floorplan.py`` holds it on the floorplan (``make floorplan-check``).

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
     - clears
   * - ``rst_sample_n``
     - 85 ns (10 ``clk_sample`` periods)
     - second or third ``clk_sample`` edge after the rise
     - datapath, buffers, registers, BIST, the sample side of the bridge
   * - ``apb_presetn``
     - 85 ns
     - second or third ``apb_pclk`` edge after the rise
     - APB side of the bridge and its request stage in the sample domain
   * - ``jtag_trst_n``
     - 50 ns (one TCK period)
     - at the rise
     - TAP to Test-Logic-Reset, instruction IDCODE

The minimum lengths are those of the interface's section Resets, where the effect of each reset alone is also given. Assertion is asynchronous and needs no clock. The resets may be asserted in any order and together, and a shorter pulse is not supported.

``rst_sample_n`` and ``apb_presetn`` are released through a ``reset_sync`` of each domain they reach, so their release need not be timed to a clock. Only their wire delay is bounded (8.0 ns from the pin), and they have no hold check. ``jtag_trst_n`` reaches the TAP without a synchronizer and is timed like ``jtag_tms``, with recovery and removal checks against ``jtag_tck``, so the chip releases it from a TCK-timed source or while TCK is stopped.

Power taps
==========

The block's grid is fed from the chip's TopMetal2 mesh through five taps per rail, three on the south edge and two on the north edge west of the keep-out. Each tap is a TopMetal2 stub, 4.8 um wide, that runs from the rail's own strap to the die edge, and the ten stubs are the block's only ``VDD`` and ``VSS`` pins. The chip's TopMetal2 line must meet each stub at the die edge, no wider than the stub where it enters the block's outline, and it must cross no other net's shape on the way. At each position the ``VDD`` and ``VSS`` stubs stand 10 um apart centre to centre, 5.2 um apart edge to edge, so the chip's two lines keep the layer's 2.0 um spacing if each is centred on its stub. The layout of the stubs is derived in the specification's section Power, and the abstract gives their shapes (see Abstract below).

.. list-table::
   :header-rows: 1

   * - position
     - ``VDD`` stub, x by y (um)
     - ``VSS`` stub, x by y (um)
     - ``VDD`` current
     - ``VSS`` current
   * - south, W/6
     - 487.68 to 492.48 by 0 to 43.74
     - 477.68 to 482.48 by 0 to 33.74
     - 18.9 mA
     - 14.6 mA
   * - south, W/2
     - 1567.68 to 1572.48 by 0 to 43.74
     - 1557.68 to 1562.48 by 0 to 33.74
     - 19.3 mA
     - 17.1 mA
   * - south, 5W/6
     - 2557.68 to 2562.48 by 0 to 43.74
     - 2547.68 to 2552.48 by 0 to 33.74
     - 15.8 mA
     - 14.8 mA
   * - north, W/5
     - 577.68 to 582.48 by 2018.94 to 2037.42
     - 567.68 to 572.48 by 2008.94 to 2037.42
     - 19.5 mA
     - 23.5 mA
   * - north, 3W/5
     - 1837.68 to 1842.48 by 2018.94 to 2037.42
     - 1827.68 to 1832.48 by 2008.94 to 2037.42
     - 20.0 mA
     - 23.6 mA

The currents are those of the workload's window (concurrent full-rate record and replay, typical corner at 1.2 V and 25 C, extracted parasitics, no glitch power), at which sign-off of the released layout puts the block's power at 112.3 mW, 93.6 mA into ``VDD`` and out of ``VSS``. ``make tap-currents`` takes each tap's current from the segment currents of sign-off's static IR run, and the five taps of each rail add up to the rail's current. The grid is sized for 1.25 times the workload's power, which is 117 mA per rail, and the largest tap carries 23.6 mA at the workload's power. The BIST run drew 111.1 mW on the released layout, 0.989 times the workload's power (``make bist-power``), and its largest tap carried 25.4 mA.

Current density
---------------

The stubs are 4.8 um wide, so the largest tap current of release 1.1 is 4.9 mA per um of width at the workload's power (23.6 mA) and 5.3 mA per um in the BIST run (25.4 mA). The kit's technology LEF gives TopMetal2 an average DC current density of 16 mA per um (``DCCURRENTDENSITY AVERAGE 16``) and states no temperature. The kit's *SG13G2 Process Specification* (Rev. 1.2, section 2.15 Maximum Current Densities, and its note A.v) gives the same 16 mA per um (JMAXM7, average) as the density for under 0.01% failures in 11 years at 105 C, and 10 mA per via for TopVia2. It gives no figure at 125 C for this process; the 125 C figure in its note belongs to a radiation-hard variant of the process. Both stub figures meet the 105 C rule with a factor of three. Release 2.0 draws less: on its layout (run ``r13``, ``scripts/tap_currents.py`` on the sign-off reports of the workload and of the BIST run) the largest stub carries 16.09 mA at the workload (``VSS`` at (570.08, 2035.02) um) and 16.47 mA in the BIST run (``VSS`` at (1830.08, 2035.02) um), 3.35 and 3.43 mA per um. They are typical-corner currents at 25 C. The stubs have not been checked at 125 C, since the specification has no rule there: a chip team that signs off electromigration at 125 C needs a derated rule from the foundry and its own currents. The specification ships as a PDF; its text was read with a short Python reader of the file's compressed streams, which is not part of the repository.

Release 1.0 drew each tap as a 4.8 um square on the rail's own strap nearest the edge, so half of them lay behind the other rail's strap, which a TopMetal2 line cannot cross. Where the chip's TopMetal2 lines meet the block's, lines wider than 5 um need 5 um of spacing where they run side by side for more than 50 um (the kit's TM2.bR). The stubs and the block's straps are 4.8 um wide.

IR budget
---------

The block's static IR-drop limit is 1.6% of the supply (19.2 mV) on each rail at the workload's power, which is the specification's 2% at 1.25 times that power. The whole 1.6% belongs to the block's grid and counts from the stub ends at the die edge. The drop in the chip's mesh ahead of the taps is the chip's own share. It is not part of the block's figure and adds to it, so the chip must budget it at the chip level with the currents above.

Sign-off of the released layout measured 0.69% on each rail at 112.3 mW (8.25 mV on ``VDD``, 8.30 mV on ``VSS``), and the BIST run 0.69% on each rail at 111.1 mW, static, with the end of every stub of a rail held at one ideal voltage. Release 1.0, fed on its strap squares, read 0.63% and 0.62%. A difference between the tap voltages of one rail in the chip's mesh drives current through the block's grid and is not covered by that figure.

Test
====

Rules
-----

* In every functional, BIST and JTAG use ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. ``test_mode`` bypasses the reset synchronizers, and a ``scan_in`` that toggles outside test is not timed.
* ``test_mode`` and ``scan_en`` are static. They change only while the three clocks are stopped, and the next edge of any clock comes at least 20 ns after ``scan_en`` changes at its pin. The 20 ns are half the 40 ns shift period and more than twice the tree's slow-corner delay, which leaves room for the cells' own setup time at the enable pins.
* No mode times the scan enable tree, since every mode holds ``scan_en`` by case analysis. ``make scan-enable-timing`` measures the delay from the pin to the scan enable of every scan flip-flop and clock gate on the final layout and its extraction at the slow and fast corners, and fails where it exceeds the settle time. It read 7.270 ns at the slow corner and 2.554 ns at the fast corner on release 2.1's layout (its release run), and 7.239 ns and 2.542 ns on release 2.0's (run d5's rebuild of it), the slowest pin each time the test enable of the clock gate ``u_resampler.gen_band[0].gen_section[1].u_section_gate``. The timing models carry no arc from ``scan_en``, so the chip's timing cannot check the tree, and the settle time stands in for it.
* Shift holds ``test_mode`` at 1 and ``scan_en`` at 1 and drives one 25 MHz waveform on ``clk_sample``, ``apb_pclk`` and ``jtag_tck``.
* ``scan_in`` changes after the falling edge of the shift clock, at most 16 ns after it, and ``scan_out`` is taken up to 16 ns before the next rising edge. The TAP's falling-edge flip-flops at the head of their chain are then whole shift stages, so every chain shifts exactly as many cycles as it has flip-flops.
* Capture holds ``test_mode`` at 1 and ``scan_en`` at 0 and pulses exactly one of the three clocks in each capture cycle. The trees have very different insertion delays, so paths between the domains are timed only for one clock per cycle.
* ``rst_sample_n`` and ``apb_presetn`` change only while the clocks are stopped, because in ``shift`` and ``capture`` they reach the flip-flops through the ``test_mode`` bypass and their removal is not checked.
* Memory BIST runs at speed in the functional clocking, with ``test_mode`` and ``scan_en`` at 0 and ``clk_sample`` at its own frequency.

Chain definition
----------------

The flow writes the chain definition when it stitches the chains, and ``make final`` copies it to ``build/gnss_rre/scan_chains.json`` beside the final netlist. It is a JSON file with the scan enable and test mode pins, the shift period (40 ns) and the capture rule, and for each of the 12 chains its ``scan_in`` and ``scan_out`` pin, its length in shift cycles and its cells in shift order from ``scan_in``. Each cell entry gives the instance name as in the final netlist, its kind (``flop`` or ``lockup``), the clock port it is clocked from, its active edge (``rise``, ``fall``, or ``low`` for a lockup latch, which is transparent while its clock is low) and its clock-gate branch. A chain's length counts its flip-flops, since lockup latches add no shift stage.

In the released layout the chains hold 8,409 flip-flops, 700 or 701 in each chain, and 647 lockup latches. ``make scan-shift`` flushes every chain of the final netlist with the conditions above and the lengths from the definition, and ``make scan-capture`` loads a pattern, pulses one capture clock at a time and compares every captured bit with the flop's D input before the pulse. Both passed on the released layout (24,267 bits compared, no mismatch; 960 flops behind macro outputs are not compared).

BIST definition
---------------

``make views`` writes the BIST definition, ``gnss_rre_bist.json``, from the RTL, ``design.json``, the specification, the register table of the interface and the final netlist. The macro of each index is traced from the controller's fail bus through the units to its collar, and from the collar's parameters to the wrapper and the SRAM master. The definition gives for every macro its instance path in the final netlist, master, words and bits and group, together with the group order, the March C- elements, the run length, the start conditions, the TAP instructions with the MBIST_STATUS fields and the APB registers. The script stops if a fact cannot be found, if a macro of the netlist is missing or has another master, or if the run length differs from the specification's. ``make views-cases`` runs it on the netlist's macro list and on the same list without the aligner, where it must stop.

.. list-table::
   :header-rows: 1

   * - m
     - macro
     - instance in the released final netlist
     - master
     - group
   * - 0 to 3
     - record bank 0 low, bank 0 high, bank 1 low, bank 1 high
     - ``u_buffers.g_rec[m].u_rec_collar.g_sp512.u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 0
   * - 4
     - block aligner
     - ``u_encoder.u_aligner_collar.g_tp256.u_sram.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 0
   * - 5 to 8
     - replay band 0 bank 0, bank 1, band 1 bank 0, bank 1
     - ``u_buffers.g_rpl[m-5].u_rpl_collar.g_sp512.u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
   * - 9, 10
     - coefficient macro 0, 1
     - ``u_resampler.u_coef_collar[m-9].g_sp256.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
   * - 11 to 14
     - replay band 2 bank 0, bank 1, band 3 bank 0, bank 1
     - ``u_buffers.g_rpl[m-7].u_rpl_collar.g_sp512.u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2

The controller runs March C- over addresses 0 to 511, one operation per ``clk_sample`` cycle, on every macro of a group at once: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). Background 0 is all zeros and 1 all ones. A 256-word macro ignores addresses 256 to 511 for access and compare, and the aligner is written through port A and read through both ports, which are both compared. The groups run in the order 0, 1, 2. A run takes 15,364 ``clk_sample`` cycles (129.47 us) from the cycle in which the start is accepted to the cycle in which ``done`` rises, which is 15,360 operations and one cycle each for arming, settling, the tail and disarming.

A start is accepted only when BIST is not running, ``REC_CTRL.enable`` is 0, ``REC_STATUS.empty`` is 1 (the encoder, both record banks and the output stage are empty, taken one cycle before the start is judged) and replay is idle. Chip-level test sequences must therefore start BIST with record disabled and drained by the host and replay stopped. A start that meets these conditions flushes the replay input. While BIST runs, record enable writes of 1 fail, replay stays idle, ``rec_axis_tvalid`` and ``rpl_axis_tready`` are 0 and coefficient writes fail. At the end every replay bank is returned to the host empty, the record banks are empty and ``COEF_CTRL.valid`` is 0, because March C- leaves every macro holding zeros. A sample reset aborts a run with ``done`` at 0.

BIST from APB
-------------

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - field
     - access
   * - 0x200
     - BIST_CTRL
     - [0]
     - start, write 1
     - WO
   * - 0x204
     - BIST_STATUS
     - [0], [1], [2], [3]
     - busy, done, refused, pass (done with no fail flag)
     - RO
   * - 0x208
     - BIST_FAIL
     - [14:0]
     - fail flag of macro m at bit m
     - RO
   * - 0x240 + 4 m
     - BIST_ADDR_m
     - [8:0]
     - first failing address of macro m, m = 0 to 14
     - RO

A run from APB takes these steps:

#. Clear ``REC_CTRL.enable`` (0x004), let the host take every record word and wait for ``REC_STATUS.empty`` (0x008, bit 3). Write ``RPL_CMD.stop`` (0x024, bit 0) and wait for ``RPL_STATUS.state`` (0x028, bits [1:0]) to read 0.
#. Write 1 to ``BIST_CTRL``.
#. Read ``BIST_STATUS``. If ``refused`` is 1 a start condition was not met and nothing ran. Otherwise poll until ``done`` is 1, which takes at least 129.47 us.
#. ``pass`` at 1 means that every macro passed. Otherwise ``BIST_FAIL`` names the failing macros and ``BIST_ADDR_m`` gives each one's first failing address.
#. Before the next replay, write the coefficients again, set ``COEF_CTRL.valid`` and set ``RPL_CTRL.load_enable``.

An accepted start clears ``done``, ``refused`` and every fail flag and address.

BIST from the TAP
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0101. Test-Logic-Reset selects IDCODE. TDI and TMS are taken on the rising edge of ``jtag_tck``, and data registers shift LSB first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, the ``IDCODE`` parameter (0x10E5A0C3 by default)
   * - MBIST_START
     - 1000
     - 1 bit, captures 0, Update-IR sends one start request
   * - MBIST_STATUS
     - 1001
     - 153 bits, below
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - field
   * - [0]
     - busy
   * - [1]
     - done
   * - [2]
     - refused
   * - [17:3]
     - fail[14:0], bit m for macro m
   * - [18+9m +: 9]
     - first failing address of macro m

A run from the TAP takes these steps, with ``clk_sample`` running throughout:

#. Reset the TAP with ``jtag_trst_n`` or five TCK cycles with TMS at 1. IDCODE can then be read as a check of the chain.
#. Bring record and replay to the start conditions above, over APB or by a sample reset.
#. Load MBIST_START. Its Update-IR sends one start request to the sample domain as a four-phase handshake, which needs TCK running to close. Another Update-IR with MBIST_START while the handshake is open is ignored.
#. Load MBIST_STATUS and capture and shift its 153 bits until ``done`` is 1. ``refused`` at 1 means that the start was refused.
#. Capture once more and read the fail flags and addresses from that capture.

The busy, done and refused bits are never older than 4 TCK periods while TCK runs. Their synchronizers advance only on TCK edges, and the capture of a DR scan from Run-Test/Idle is the third edge, so a tester that stops TCK in Run-Test/Idle while it waits sees a change made during the stop in its next scan. A stop in Select-DR-Scan or Capture-DR shows the change only one scan later (*gnss_rre interface*, section JTAG). The fail flags and addresses are copied into the TCK domain only while BIST is not running, so they may be stale while ``busy`` is 1 and are current in the first capture after ``done``.

Swapping release 1.1 for release 2.0
====================================

Release 2.0 is release 1.1 with its clocks gated for power and its clock tree built for the gates. Its outline, notch, macro placement, pin positions and the ten supply stubs are those of release 1.1, and ``make abstract-compare`` holds its abstract to release 1.1's pin by pin, so the chip's floorplan, pin assignment, routing to the pins and the TopMetal2 lines to the stubs stay as they are.

A chip team that takes release 2.0 in place of release 1.1 must redo what depends on the netlist and the tree:

- timing at the chip level with the new timing models (one per corner) or with the new netlist and SPEF, since every arc and the clock insertion delay change;
- the hand-off constraints, which are written again for each mode and corner, because the register nearest each clock's mean arrival is another one;
- the chip's power and IR budget and the electromigration check of its lines to the stubs, from release 2.0's power and tap currents;
- scan pattern generation and test programs, from the new chain definition, whose chains hold the same 12 ports and the same balance but another order and more lockup latches (the chains now cross the clock gates' branches);
- gate-level simulation with the new netlist.

The BIST definition, the JTAG instructions, the register map and every port's timing budget are unchanged.

Swapping release 2.0 for release 2.1
====================================

Release 2.1 is release 2.0 with the two DAC format fields of ``RPL_CTRL`` (offset binary and I/Q swap) and with replay armed only once the run before has presented its last sample on the DAC outputs, so that a run's last samples keep the band enables of that run. Both are made as one ECO on release 2.0's routed layout. The outline, notch, macros, pins and their order, the ten supply stubs, the clock tree and every placed cell of release 2.0 stay where they are, and the frozen check of ``signoff/gnss_rre_dac.toml`` holds the ports, pins, pin order, outline, placement and the supply's TopVia2 and TopMetal2 to release 2.0's final layout. The chip's floorplan, pin assignment, routing to the pins and lines to the stubs therefore stay as they are.

A chip team that takes release 2.1 in place of release 2.0 must redo:

- timing at the chip level with the new timing models or with the new netlist and SPEF, since the DAC output registers' and ``RPL_CTRL``'s read data paths and the arming of replay are new logic;
- the hand-off constraints of each mode and corner, which are written again from the new layout;
- scan pattern generation and test programs from the new chain definition, in which two chains hold 703 flops and ten hold 702, because the two field registers join two chains;
- gate-level simulation with the new netlist;
- the driver software's view of ``RPL_CTRL``, whose bits 9 and 10 now read back and act (*gnss_rre interface*, section Registers).

With both fields at their reset value of 0 the block behaves at its ports as release 2.0, except after a run: release 2.0 could arm in the cycles before the run's last sample left and then send that run's last samples as zeros when the new enables cleared their band; release 2.1 arms when that sample is presented (*gnss_rre interface*, section Replay control). The BIST definition, the JTAG instructions, every port's timing budget, the supply stubs and the power taps are unchanged.

Hand-off views
==============

``make signoff`` writes the hand-off set of release 2.1 to ``build/gnss_rre_dac/views/`` from the ECO's layout after its timing rounds in ``build/gnss_rre_dac/`` and an extraction of its own (``build/signoff/dac-views-parasitics/``); ``make views`` writes release 2.0's set to ``build/gnss_rre/views/`` from release 2.0's layout in the same way (``build/signoff/views-parasitics/``). Release 1.1's set is built by ``make signoff`` in a checkout of its release commit, 483ce12.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``gnss_rre.lef``
     - abstract of the final database, with the ten supply stubs as ``VDD`` and ``VSS`` pins
     - ``flow/lib/views_lef.tcl``
   * - ``gnss_rre_slow.lib``, ``gnss_rre_typ.lib``, ``gnss_rre_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
     - ``flow/lib/views_liberty.tcl``
   * - ``gnss_rre_slow.spef``, ``gnss_rre_typ.spef``, ``gnss_rre_fast.spef``
     - sign-off's extraction at each corner, with a fixed ``*DATE`` line
     - ``scripts/fixed_date.py``
   * - ``gnss_rre.v``
     - final netlist with scan stitched and the antenna diodes that the extraction names, without fill
     - ``flow/lib/views_netlist.tcl``
   * - ``gnss_rre.gds``
     - final layout, with fixed time stamps
     - ``scripts/fixed_date.py``
   * - ``MODE_CORNER.sdc`` for the modes ``func``, ``bist``, ``jtag``, ``shift`` and ``capture`` and the corners ``slow``, ``typ`` and ``fast``
     - plain constraints of each mode, with the port budgets of that corner
     - ``scripts/views_sdc.tcl``
   * - ``scan_chains.json``
     - chain definition of the stitch
     - copied
   * - ``gnss_rre_bist.json``
     - BIST definition
     - ``scripts/views_bist.py``

The ``IDCODE`` parameter is set to the chip's value before synthesis, since the netlist fixes it.

The GDS and SPEF writers stamp the time of writing into their files, so two builds of one layout differ there and nowhere else. The hand-off copies carry the fixed date 2026-12-27 00:00:00 instead, and the checksums in the release notes are those of the copies, which a rebuild of the same layout gives again.

The small text views of release 2.1 (the abstract, the three timing models, the 15 mode constraints, and the chain and BIST definitions) are kept in the repository under ``views/``. ``make dac-views-commit`` copies them there from a build, and sign-off's rebuilt check in ``signoff/gnss_rre_dac.toml`` compares the committed set with the one that ``make signoff`` builds. ``make dac-views-release`` lists every hand-off file with its size and SHA-256 for the release notes. Release 1.1's abstract stays under ``views/release_1_1/`` as the reference of ``make abstract-compare``; release 1.0's, release 1.1's and release 2.0's other views are those of their release commits.

Abstract
--------

The abstract starts from OpenROAD's ``write_abstract_lef`` of the final database, whose obstructions follow the macros and the routing on Metal1 to TopMetal2. The PLL keep-out is then cut out of it as a notch, so that no obstruction, pin or supply shape of any layer lies inside the keep-out and the chip can place the PLL there and route to it. The keep-out is read from the database's hard placement blockage at the north-east corner, which in the released layout is 611.52 x 510.30 um from x = 2444.64 um and y = 1527.12 um. Obstructions that reached into it end at its edge, and the block's own shapes already end short of it by the layer's spacing.

The macro's ``SIZE`` is the whole die (3056.16 x 2037.42 um) and still covers the keep-out, so the outline is drawn in the ``OBS`` section on the kit's overlap layer, ``OVERLAP``, as two rectangles: the die south of the keep-out, and the die west of it above that. A placer takes the union of the overlap rectangles as the block's footprint and checks overlaps against it instead of the ``SIZE`` rectangle, which then serves only as the bounding box. Other instances, the PLL among them, can therefore be placed in the notch. A tool that ignores the overlap layer treats the whole ``SIZE`` rectangle as occupied.

``VDD`` and ``VSS`` are pins of five TopMetal2 stubs each, the database's own supply pins, whose shapes are listed under Power taps. Each stub is a port of its own. The rest of the grid is obstruction, and the TopMetal2 obstructions leave every stub open with the layer's spacing of 2.0 um around it, apart from the stub's own strap, which abuts it. Between each die edge and its outermost strap no obstruction remains beside the stubs, so the chip's line can reach each stub from the edge. Release 1.0's abstract had these taps instead, which ``flow/lib/views_lef.tcl`` no longer writes:

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - tap centres, x (um)
     - y (um)
   * - ``VDD``
     - south
     - 509.36, 1528.08, 2546.80
     - 38.94 to 43.74
   * - ``VDD``
     - north
     - 611.23, 1833.70
     - 2018.94 to 2023.74
   * - ``VSS``
     - south
     - 509.36, 1528.08, 2546.80
     - 28.94 to 33.74
   * - ``VSS``
     - north
     - 611.23, 1833.70
     - 2008.94 to 2013.74

The script reads the abstract back into OpenROAD and stops unless every port of the database is a pin with its direction and shapes, and every signal pin reaches the die edge. ``scripts/check_abstract.py`` then holds the abstract to the database. It stops unless the overlap rectangles cover exactly the die less the keep-out, no shape of any layer lies inside the keep-out, every routing layer has obstructions, every signal pin lies on the edge where release 1.1's floorplan reference (``flow/gnss_rre/floorplan_1_1.txt``) has it, and each rail has five TopMetal2 stubs (three on the south edge, two on the north edge) that touch their die edge and their own strap, keep the layer's spacing to every other shape of the abstract and to every other net's TopMetal2 in the database, and hold one of sign-off's IR feed points each. On release 1.1's hand-off all 16 checks pass. ``make views-abstract-taps-cases`` runs the check on a cut-down abstract of release 1.1's layout, which passes, and fails it on release 1.0's abstract, on the cut-down abstract with an obstruction between two stubs, and on the cut-down abstract against release 1.0's unopened grid; ``make views-abstract-cases`` fails it on abstracts with a shape or a pin in the notch, a missing overlap rectangle, a pin on the wrong edge and a missing stub. ``make abstract-compare`` then holds the abstract to release 1.1's committed one pin by pin (every pin's name, direction, use, layers and rectangles, the stubs included, the size, the overlap outline and the empty notch; the obstructions are counted, not compared), and ``make abstract-compare-cases`` fails it on copies of release 1.1's abstract with a pin moved, a stub moved and a pin moved into the notch.

Timing models
-------------

``make views`` writes one Liberty model per corner from the final layout and sign-off's extraction of that corner.

Each timing model comes from an OpenROAD session of its own, which reads only that corner's Liberty (standard cells and the three SRAM masters of the flow configuration) and that corner's parasitics. With several corners in one session, the fast model would take the slow clock-to-output and hide hold misses at the chip. The constraints are those of ``func`` with every ``set_driving_cell`` left out, because ``write_timing_model`` would otherwise add the input driver's delay to every arc. The script builds this variant at run time from ``constraints/func.sdc`` and ``constraints/ports.tcl`` and stops if either no longer has the expected form. Port delays, output loads and derates do not enter the model. Inputs carry setup and hold arcs and outputs clock-to-output arcs, all against the clock ports, and each clock port carries the tree's insertion delay. The supply ports are Liberty supply pins. Note that the SRAM views of the fast corner are characterized at -55 C.

Every model is read back into OpenSTA, which reports a few arcs at 20 fF per output and lists the ports without any arc. That list must be the same at all three corners. In ``func`` it holds ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``apb_penable`` and ``apb_paddr[1:0]``.

The models take the port budgets of ``constraints/func.sdc``, which counts them from the mean clock arrival at the registers. The hand-off mode constraints below give the same budgets in plain SDC.

Model check
~~~~~~~~~~~

The three timing models describe the block in the ``func`` mode. Every input carries a setup and a hold value against an edge of its clock port, and every output a clock-to-output table over its load, both counted from the edge at the clock port. The setup and hold values are scalars, so they do not depend on the slew at the input or at the clock port. The clock ports carry the tree's insertion delay as clock tree path arcs. ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` carry no arc, because ``func`` holds them constant.

``make views`` holds each model to the block's own port timing of the same layout and corner before it keeps the model. ``flow/lib/views_ports.tcl`` times the flat layout in an OpenROAD session of its own for each corner, with that corner's Liberty views (the same as the model's), sign-off's extraction from ``VIEWS_PARASITICS`` and ``constraints/func.sdc`` read from the project root after ``set ::clock_tree_built 1``, with every clock propagated as in sign-off. The session then takes the conditions under which ``write_timing_model`` builds the model. Every ``set_driving_cell`` of the constraints is left out, so that each port sees an ideal edge, and the derates are removed. Port delays, clock uncertainty and clock reconvergence pessimism enter neither side, since the chip's own constraints add them to the model's arcs.

The block's figures count from the edge at the clock port, as the model's arcs do, and not from the mean clock arrival at the registers that the port budgets use. For an input and each register it reaches, the setup requirement is the data delay from the port to the register plus the register's setup time, less the clock insertion delay from the clock port to that register. The hold requirement is the insertion delay plus the register's hold time, less the shortest data delay. Recovery and removal checks count as setup and hold, as in the model. The port's figure is the largest over its registers, for each data edge and clock edge. For an output, the figure is the latest arrival at the port after the edge at the clock port, with the 20 fF load of ``constraints/ports.tcl``. The model's table is read at the output pin's capacitance plus 20 fF, which is the load OpenSTA gives the pin at the chip.

``scripts/check_liberty.py`` compares every arc on its own, for each port and data edge. The tolerance is 2% of the clock period or 20 ps, whichever is larger, which is 0.169 ns for ``clk_sample``, 0.400 ns for ``apb_pclk`` and 1.000 ns for ``jtag_tck``. The check fails if an arc differs by more, if either side has an arc that the other lacks, if a port that the mode holds constant has an arc, if a port belongs to no group, or if a file cannot be read to its end. A figure that rests on an SRAM whose view at that corner is the typical one is marked as an estimate. In the released layout every SRAM master has a view of its own at each corner (the fast one at -55 C), no port path passes through an SRAM, and the block contains no abstract, so no figure is an estimate.

On release 2.1's layout every arc of the three models is within 3 ps of the block's own figure (852 arcs at each corner, the views of release 2.1's release run). The largest differences are on clock-to-output, where the model's table is interpolated over the load. The table gives, for each port group and corner, the largest model value and the largest block value of the group, and the largest difference between a model arc and the block's figure for the same arc.

.. include:: generated/model_check.rst

The models are written after the extraction has been read a second time. The port delays of ``func`` ask for arrivals while the 20 fF loads are set, and the nets keep the reduced parasitic model of that moment. Without the second read, every clock-to-output table counted the 20 fF twice, which in run r2 put ``dac_i[0]`` at 3.37 ns at the slow corner against the flat layout's 3.28 ns.

The models assume ideal edges at the ports. With an ``sg13g2_buf_4`` on every input, as sign-off times the block, the edges at the clock ports are slower and the block's own figures at the slow corner of run r2 move by up to 0.24 ns (0.20 ns for the capture, replay start and replay stream inputs, 0.08 ns for ``rec_axis_tready``, 0.22 ns for the APB inputs and 0.21 to 0.24 ns for clock-to-output). Hold requirements and clock-to-output grow by that amount and setup requirements shrink by it. The chip's timing must allow for the slew that its own clock tree delivers to ``clk_sample``, ``apb_pclk`` and ``jtag_tck``, for example as added hold uncertainty on the block's ports. The models carry none of sign-off's 5% derates either. At the chip, a cell derate reaches the models' clock-to-output arcs but not their setup and hold values.

``make views-cases`` runs the check on a model and port timing cut down to 17 ports from the slow corner of run r2 by ``tests/cases/liberty/cut.py``, which pass on 38 arcs. It then runs the check on a copy of that model whose ``dac_i[0]`` clock-to-output tables ``tests/cases/liberty/scale_arc.py`` has scaled by 1.2. The copy must fail, and it fails on both edges (3.937 ns against the block's 3.281 ns on the rising edge).

Mode constraints
----------------

Each mode has one plain SDC file for each corner, ``MODE_CORNER.sdc``, for timing the block flat at the chip or on its own. A file holds the clocks, their uncertainty and propagation, the case analysis of the mode, the drivers and loads, the 5% derates, the port delays and every exception with its reason as a comment, with every object named or found by a standard query (``get_ports``, ``get_pins``, ``get_cells``, ``all_registers``). It sources no file and defines no procedure. ``set_units`` and on-chip-variation analysis are stated, since sign-off times every mode that way.

Every port budget counts from the mean clock arrival at the block's registers of its clock. The block's own constraints find that register at run time with the sign-off tool's helper. In the hand-off files it is resolved to the register nearest the mean at that corner, named by ``-reference_pin`` on each ``set_input_delay`` and ``set_output_delay``, and the header of each file lists the three registers with their offsets from the mean. The register differs between corners (for ``clk_sample`` in release 2.0's layout ``u_decoder.gen_band[2].gen_block[0].data_q[100]`` at the slow corner, ``u_resampler.fir_i[8]`` at the typical one and ``u_decoder.gen_band[1].gen_block[1].data_q[115]`` at the fast one), and one register for all corners moved port paths by up to 8.9 ps in release 1.1, so the chip's STA reads the file of the corner it analyses (for example ``func_slow.sdc`` in the scenario of the ``func`` mode at the slow corner) with that corner's Liberty and ``gnss_rre_CORNER.spef``. In OpenSTA this is a ``read_sdc`` in the session of that corner.

``make sdc-check`` reads each of the 15 files in an OpenSTA session of its own with that corner's Liberty (standard cells and the three SRAM masters), the hand-off netlist ``gnss_rre.v`` and sign-off's extraction of that corner, and nothing else. The session stops if the file sources anything outside the views folder, names the sign-off tool's helper or defines a procedure, and a text check first refuses every command that is no plain SDC. The worst setup and hold slack of each mode and corner must equal sign-off's within 2 ps. On release 2.0's layout (run ``r13``) all 15 pairs are equal to sign-off's to the picosecond, with no warning from the extraction. The netlist must carry the antenna diodes for this: on release 1.1's layout, with the flow's final netlist, which leaves them out, the extraction's 5,025 diode pins found no instance and hold moved by up to 8.1 ps. The enables of the 142 clock gates, which ``shift`` and ``capture`` cut for hold, are found by a query on the gate cell's ``GATE`` pins, which the writer uses only where it finds the same pins as the constraints' own search. ``make sdc-check-cases`` runs the text check on release 1.0's mode constraints, which source the helper, and it fails on every file.

Checks on the layout
====================

Release 2.1's layout is release 2.0's with the ECO of the DAC format fields and the band enable mend; its sign-off figures and verdicts are in *gnss_rre releases*, section Release 2.1, and *Release 2.1 run*. The ECO moves no cell of release 2.0 and adds 391 cells, so the results below, which are release 2.0's, hold for release 2.1 within the differences listed there (setup +0.101 ns against +0.258 ns, hold +0.050 ns against +0.052 ns, 79.50 mW against 79.32 mW, two chains of 703 flops).

Release 2.0's layout is that of run ``r13``: the gated RTL with the flow stages of 013d889 to the tree stage and of 67a96cc from global route, and both timing ECO rounds (*The stitch changes of e809aff in a full run, run r13*). The release run, one ``make signoff`` in a clean checkout of 1484942 from an empty build folder, rebuilt that layout bit for bit; its whole ``signoff run`` read SIGNOFF PASS and the own checks of 1484942 passed, with every figure below equal to run ``r13``'s (*Release 2.0 run*). That scan check counted the chain links alone, and the stitch share with the scan enable tree misses, as the table below gives. The release verdicts are in *gnss_rre releases*, section Release 2.0.

.. list-table::
   :header-rows: 1

   * - area
     - result on release 2.0's layout
   * - function
     - bench (16 items), coverage (100% of lines and branches with the corner bench, 100% and 99.9% by the locked bench alone), mutants (30 of 30 and 20 of 20 in control logic with the corner bench, 93.3% and 100% by the locked bench alone) and equivalence (8,424 registers, 134 outputs, 4,280 macro inputs) pass. Record and replay move 1.0 sample per cycle, and the replay latency is 11 cycles in every run
   * - routed netlist in simulation
     - 22 of 22 items pass, with BIST on all 15 macros and IDCODE and BYPASS read back
   * - setup and hold
     - met in every mode and corner: setup by +0.258 ns at the slow corner, hold by +0.052 ns at the fast corner (``u_decoder.gen_band[1].gen_block[1].data_q[248]``)
   * - electrical
     - no slew, capacitance or fanout miss, and every port has a buffer
   * - clocks
     - every port register within its limit of its clock's register mean; the latest in the functional modes is ``u_buffers.port_open_q[6]``, 0.112 ns after the ``clk_sample`` mean of 2.589 ns at the slow corner; clock-pin slew at most 99.7 ps
   * - crossings
     - every crossing matches its listed scheme
   * - DRC
     - no marker from the 862 rules of the kit's deck in the whole run, and the GDS holds every shape and cell of the database
   * - LVS, routing, antenna
     - LVS clean (278,244 instances, 65,780 nets, 314 ports), no router violation, antenna clean
   * - power and IR
     - 79.3 mW over the workload's window (release 1.1: 112.3 mW), static IR drop 0.62% on ``VSS`` and 0.56% on ``VDD`` from the stub ends against 1.6%. The BIST run draws 75.4 mW, 0.951 times the workload's, with 0.53% and 0.50% of drop
   * - scan
     - chains balance (702 each) and trace in the database. The chain links add 2.93% to the routed signal wire and the scan enable tree 4.68%, so the stitch adds 7.61% against 3% and misses (``make scan-check`` with the tree counted, on the layout of release 2.0 rebuilt in run d5). ``make scan-shift`` flushes all 12 chains and ``make scan-capture`` compares 24,824 captured bits with no mismatch, 4,558 flops behind a closed gate among them
   * - other own checks
     - TopMetal2 spacing passes (61 lines of 4.80 um), the four-state reset check passes; utilization 51.36% by the plan on the floorplan database, 52.97% at placement and 55.87% on the final layout
   * - supply taps and abstract
     - the ten stubs of release 1.1 (floorplan check); the abstract equals release 1.1's in outline, notch, every pin and both supplies (``make abstract-compare``, 6 of 6); the taps of each rail carry its whole current (``make tap-currents``)
   * - hand-off constraints
     - each of the 15 plain SDC files gives sign-off's worst setup and hold slack of its mode and corner in OpenSTA, with no difference (``make sdc-check``)

Worst slack in ns by sign-off of release 2.0's layout (extraction at each corner, 5% derates, propagated clocks):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``, ``bist``, ``jtag``
     - +0.258
     - +1.779
     - +2.471
     - +0.168
     - +0.103
     - +0.052
   * - ``shift``
     - +0.462
     - +1.150
     - +1.722
     - +0.168
     - +0.103
     - +0.052
   * - ``capture``
     - +0.462
     - +1.150
     - +1.722
     - +0.168
     - +0.103
     - +0.052

Release 1.1's hold margin of 0.007 ns at the fast corner is now 0.052 ns, the ECO rounds' own margin of 0.05 ns.

The following were not run or not checked on release 2.0's layout:

* DRC and LVS inside the three SRAM masters, which are the kit's and were read as black boxes, and metal density.
* The router's own checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing instead of that rule's.
* The crossing search in ``shift``, and the shift mode's two hold exceptions inside one clock, on the scan flops' data pins and on the clock gates' enables, for which ``make scan-shift`` stands in: with ``scan_en`` high every gate passes its clock whatever its enable does, and the flush of all 12 chains of the final netlist, gated flip-flops among them, shows that.
* Equivalence and the RTL comparison with ``test_mode`` or ``scan_en`` at 1. Neither compares ``scan_out``.
* Glitch power, since the activity comes from a run without cell delays, and any dynamic IR drop.
* Extraction corners other than nominal. The kit's extraction rules are nominal only, and sign-off takes the slow and fast capacitance as 1.12 and 0.88 times it.
* The chip's TopMetal2 lines to the stubs, which belong to the chip, and the static drop with unequal tap voltages in the chip's mesh.
