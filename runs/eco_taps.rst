Tap access ECO, run r6
======================

Run ``r6`` is the metal-only ECO of release 1.1 on the hand-off layout of release 1.0 (run ``r5``). Each supply tap becomes a TopMetal2 stub from its own strap to the die edge, the outer strap of each position is opened around the inner rail's stub, and the ten stubs replace every ``VDD`` and ``VSS`` block pin (specification, section Power). The frozen flow, its RTL, constraints and scripts are those of release 1.0, so ``make eco`` still builds release 1.0's layout and ``signoff/gnss_rre.toml`` still signs it off. The ECO is ``eco/taps.tcl`` on that layout, run by ``make taps`` in the variant ``base_taps`` after the timing ECO's second round, and ``signoff/gnss_rre_taps.toml`` signs its result off with the same locked limits and a ``[frozen]`` table against release 1.0's layout.

The run took a build folder holding release 1.0's second ECO round (the files of run ``r5``), ran ``make taps-round`` in 8 minutes (15 s for the edit, 6 minutes for the flow's final report and 1 minute for the GDS), and then ``signoff run signoff/gnss_rre_taps.toml --only frozen,layout,decks,timing`` (56 minutes, most of it DRC), ``make views-taps``, the whole sign-off run with ``--record`` and the BIST power run beside it.

What the ECO changed
--------------------

``eco/taps.tcl`` finds every shape by query: the TopMetal2 straps and TopMetal1 straps of both nets, the keep-out's hard blockage, the TopMetal1 pair nearest each tap position of release 1.0 (W/6, W/2 and 5W/6 on the south edge, W/5 and 3W/5 on the north edge), the layer's spacing from the technology and the grid's own TopMetal1 to TopMetal2 via. It stops if a stub leaves its own TopMetal1 strap or enters the keep-out, if an opening meets a via or TopMetal1 strap of the outer rail, or if a via array's TopMetal1 plate leaves its strap.

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - TopMetal2 stubs, 4.8 um wide (5 per rail)
     - 10
   * - outer straps opened, 8.8 um each (``VSS`` at y = 28.94 to 33.74 um on the south edge, ``VDD`` at y = 2018.94 to 2023.74 um on the north edge)
     - 5 strap shapes replaced by 10 pieces
   * - TopVia2 arrays from each stub to its own TopMetal1 strap (2 columns, 7 to 19 rows)
     - 10 arrays, 274 cuts
   * - ``VDD`` pin shapes removed (every TopMetal2 strap over its whole length, and the strap ends on TopMetal1 and TopMetal2 at the die edge)
     - 124
   * - ``VSS`` pin shapes removed
     - 124
   * - block pins created, one box each, the stub itself
     - 10

Lines of the ECO's log for the south-west position:

.. code-block:: text

   taps: south edge at x = 509.360, VSS strap opened at 485.680 28.940 494.480 33.740 around the VDD stub
   taps: VDD stub on the south edge at 487.680 0.000 492.480 43.740, via taps_via_2x19_38940 at (490.080, 19.470)
   taps: VSS stub on the south edge at 477.680 0.000 482.480 33.740, via taps_via_2x14_28940 at (480.080, 14.470)

.. figure:: ../doc/figures/tap.png

   The south-west tap position of the ECO's GDS, 460 to 510 um by 0 to 50 um, drawn by ``scripts/plot_tap.py``: TopMetal1 in orange, TopMetal2 in purple, TopVia2 in black. The ``VSS`` stub on the left runs from the die edge to the outer ``VSS`` strap, and the ``VDD`` stub on the right passes through the opening in that strap to the ``VDD`` strap above it.

Sign-off
--------

.. code-block:: text

   PASS  grid         7 of 7 items passed, 188 s
   PASS  frozen       20 of 20 items passed, 307 s
           note: layer/TopMetal1: frozen.except allows 2 changes
   PASS  routing      6 of 6 items passed, 789 s
   PASS  ir           2 of 2 items passed, 1076 s
           note: static, with ideal supplies: VSS at the 5 points of power.sources; VDD at the 5 points of power.sources
   PASS  lvs          12 of 12 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 3350 s

The frozen check found no change in the ports, the netlist, the clock tree, the placement, the cells and fill, the signal pins, the pin order or the outline, and none on any layer from Metal1 to TopVia1. It counted the two supply nets as rerouted, and their TopMetal1 as changed, which the ``except`` entry for ``VDD`` and ``VSS`` allows with its reason. That change is the bottom plate of each new TopVia2 array, which lies inside the TopMetal1 strap under it, so the TopMetal1 shapes of the GDS cover the same area as before. The routing check traced every net with no short across an opening. The kit's DRC deck ran its 862 rules on the ECO's GDS with no marker, and LVS matched every pin and port.

The ECO changes no signal wire, so the extraction and every slack are those of release 1.0. Sign-off read the same worst slack in every mode and corner, to the femtosecond, and the same clock latencies, port skew, slew, capacitance and fanout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run ``r5``)
     - release 1.1 (run ``r6``)
   * - supply pins
     - one pin per rail with 124 shapes, every TopMetal2 strap over its whole length among them
     - five stubs per rail, each from its strap to the die edge
   * - taps reachable from the die edge
     - 5 of 10 (the outer rail's squares only)
     - 10 of 10
   * - sign-off's feed points
     - on the straps, 31.34 and 41.34 um from the south edge, 16.08 and 26.08 um from the north edge
     - at the stub ends, 2.4 um from the edge
   * - static IR drop, workload (112.31 mW)
     - 0.633% ``VDD``, 0.622% ``VSS``
     - 0.688% ``VDD`` (8.25 mV), 0.692% ``VSS`` (8.30 mV)
   * - static IR drop, BIST run (111.06 mW)
     - 0.65%
     - 0.69% on each rail (8.26 mV ``VDD``, 8.23 mV ``VSS``)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - router violations, shorts, opens
     - 0
     - 0
   * - TopMetal2 spacing of lines wider than 5 um
     - 46 lines, none wider, no violation
     - 61 lines, none wider, no violation

The drop rises by about 0.06 points because the feed points moved from the straps to the stub ends, and the inner rail's current now runs the stub's length to its strap. It stays well inside the 1.6% limit.

Worst slack in ns, the same on both layouts:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``, ``jtag``
     - +0.243
     - +1.948
     - +2.602
     - +0.204
     - +0.104
     - +0.007
   * - ``bist``
     - +0.243
     - +1.948
     - +2.602
     - +0.204
     - +0.122
     - +0.007
   * - ``shift``
     - +0.830
     - +1.496
     - +1.872
     - +0.204
     - +0.104
     - +0.050
   * - ``capture``
     - +0.830
     - +1.496
     - +1.872
     - +0.204
     - +0.104
     - +0.007

Tap currents
------------

``make tap-currents`` sums, for each feed point, the segment currents of sign-off's static IR run that leave the stub's TopMetal2 node there. The five taps of each rail add up to the rail's current in both runs.

.. list-table::
   :header-rows: 1

   * - position
     - ``VDD``, workload
     - ``VSS``, workload
     - ``VDD``, BIST
     - ``VSS``, BIST
   * - south, W/6
     - 18.92 mA
     - 14.60 mA
     - 17.19 mA
     - 13.04 mA
   * - south, W/2
     - 19.32 mA
     - 17.13 mA
     - 17.65 mA
     - 15.62 mA
   * - south, 5W/6
     - 15.84 mA
     - 14.84 mA
     - 15.37 mA
     - 14.22 mA
   * - north, W/5
     - 19.53 mA
     - 23.45 mA
     - 20.62 mA
     - 24.30 mA
   * - north, 3W/5
     - 19.98 mA
     - 23.58 mA
     - 21.72 mA
     - 25.36 mA
   * - sum
     - 93.59 mA
     - 93.60 mA
     - 92.54 mA
     - 92.55 mA

A first version of the script summed every segment that leaves the square of the stub's end, and read 104.17 mA for ``VSS``, 11% above the rail's current, since current can enter that square through the TopMetal1 strap underneath and leave it again on TopMetal2. Only the TopMetal2 node that sign-off feeds is counted now, and the script fails when a feed point holds no such node or the taps of a rail do not add up to its current within 2%.

Hand-off views
--------------

``make views-taps`` built the views of the ECO's layout from an extraction of its own. The abstract check passed 17 of 17 items, with five stubs per rail that reach their edge and their own strap, keep 2.0 um from every other shape and net, and hold one feed point each. The three timing models are byte for byte those of release 1.0, as the change touches no signal. ``make sdc-check`` read the 15 plain mode constraints in OpenSTA with the hand-off netlist and the extraction, and found sign-off's worst setup and hold slack in every mode and corner with no difference and no warning from the extraction.

Two faults of release 1.0's hand-off came to light on the way. The flow's final netlist leaves out the 5,025 antenna diodes, whose pins the extraction names: read together, they gave 27,717 warnings in OpenSTA and moved hold by up to 8.1 ps. The hand-off netlist now keeps every cell with a signal pin (``eco/views_netlist.tcl``). One reference register per clock for all three corners moved port paths by up to 8.9 ps against sign-off, which picks the register nearest the mean at each corner, so each mode has one plain SDC file per corner.

Not run
-------

* DRC and LVS inside the kit's SRAM masters, which are black boxes, and metal density.
* Any check of the chip's TopMetal2 lines to the stubs, which belong to the chip.
* Dynamic IR drop, and static drop with unequal tap voltages in the chip's mesh.
