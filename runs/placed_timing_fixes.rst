Placed timing after the RTL fixes
=================================

The first placement on the 3024 x 2016 um die missed the 5% target (-0.42 ns) in ``func`` at the slow corner. The worst paths were structural and were fixed in the RTL, one commit each. Figures come from ``3_place_timing_func_slow.txt`` (``make place-timing``, placement parasitics, ideal clocks, 0.25 ns uncertainty, 5% derates).

.. list-table::
   :header-rows: 1

   * - endpoint
     - before (ns)
     - after (ns)
     - cause and fix
   * - ``u_decoder.first_mantissa_q[9]``
     - -0.822
     - +1.055
     - one select register drove the whole 240-bit block select (about 246 loads, 1.28 ns clock-to-output). It is now five copies of four sample words each (a4d09e6).
   * - ``u_regfile.nco_init[13]``
     - -0.395
     - +4.194
     - every shadow write enable waited for ``bist_busy`` and the refusal logic. The write targets are now decoded in the request cycle (3f0e66e).
   * - collar ``fail_addr``
     - -0.306 and -0.610
     - +0.103
     - synthesis merged the equal compare stages of the 15 collars into one register that reached every macro. Each collar keeps its own (2dfb4d2).

Run ``final`` (commit 2dfb4d2, all five modes timed) then read::

    func: wns max -0.618 tns max -13.497
    shift: wns max 0.000 tns max 0.000
    capture: wns max 0.000 tns max 0.000

``bist`` and ``jtag`` read the same as ``func``. The remaining failures are 49 endpoints behind one path::

    u_resampler.band_active[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.785    8.403   -0.618 (VIOLATED)
    u_decoder.fill_q[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.772    8.381   -0.609 (VIOLATED)

It runs from ``u_buffers.credit_q`` through record empty, record idle and the BIST accept into ``bist_busy``, which arrives at about 4.3 ns and then reaches the decoder and the resampler across the die in the same cycle. Its slack moved between -0.62 and +1.87 ns from one placement to the next: a run of the same RTL together with the buffer-manager and bridge fixes of b7e9e7b to 9f8fed3, made before those were committed, met every path with WNS +0.038 ns. The lasting fix is to register the BIST accept inputs, which moves the accept by one cycle and has to be stated in the interface description first. It is open.

The cell count rose from 45,705 to 46,226 with these fixes (99 flip-flops more). Hold, the clock tree and the fast corner were not part of this run.
