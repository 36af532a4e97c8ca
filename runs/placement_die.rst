Placement on the plan's die and on the measured outline
=======================================================

The first placements of the full design at TAPS 4 ran on the plan's die of 2910 x 1940 um (``make place``, variants ``taps4`` and ``pd``, commits 3ce45aa to 3abed95). The floorplan came out as planned: both towers of eight and seven macros with every pair facing its spine, the keep-out empty on every layer, and all pins on their interface's side. ``scripts/check_floorplan.py`` failed on one item::

    cells 1043757 um2, macros 2083857 um2, core 5537803 um2, core less keep-out 5267513 um2
    FAIL  utilization by the plan 59.4% (whole core 56.5%): target 52.0 +- 5.0 points

The cause is the cell area. The plan estimated 0.70 mm2 of cells, and the counted area at TAPS 4 is 0.875 mm2 (45,705 cells, scan flip-flops at their own size, no buffers or ties). The synthesis step prints the outline that 52% implies from that count::

    die for 52%: 3023 x 2016 um (DIE_WIDTH, DIE_HEIGHT)

The die was moved to 3024 x 2016 um (commit 2229644), the nearest outline on the placement grid. The first attempt also widened the channels to 550 and 250 um in the plan's ratio. That left a 40 um strip of rows between tower B and the keep-out which no TopMetal strap crossed, and the floorplan's grid check stopped the run::

    [ERROR PSM-0069] Check connectivity failed on VSS.
    ERROR: check_power_grid -net VSS -floorplanning: PSM-0069

The channels went back to the plan's 500 and 230 um (commit 113d952), so the wider die adds to the east column, and tower B ends 109 um west of the keep-out. Run ``m1`` then passed every stage check and all 19 floorplan items.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization by the plan, placed
     - whole core, placed
     - placed WNS, ``func``, slow (ns)
     - TNS (ns)
   * - ``taps4``
     - 2910 x 1940
     - 59.4%
     - 56.5%
     - -0.822
     - -9.151
   * - ``pd``
     - 2910 x 1940
     - 59.3%
     - 56.5%
     - -0.080
     - -0.262
   * - ``m1``
     - 3024 x 2016
     - 55.0%
     - 52.3%
     - -0.306
     - -3.560

The ``taps4`` figure came from a synthesis made before the flow timed its merged mode, so repair left the BIST select and a decoder select register unbuffered (``u_decoder.pick_block_q`` drove about 240 loads with 1.28 ns of clock-to-output). The ``pd`` run, with the flow as committed in 3abed95, met all but five register-file endpoints. The placed utilization lies three points above the synthesized 52% because placement adds about 0.17 mm2 of buffers. The worst ``m1`` endpoints are the coefficient collar's first-fail address registers, which take the 64-bit compare of the read register in the same cycle. They matter in ``bist`` mode only, and the collar can register the compare if the tree does not recover them. No clock tree, routing or fast-corner figure exists for these runs.
