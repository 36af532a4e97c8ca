=======================
gnss_rre specification
=======================

The block ``gnss_rre`` is the sample engine of a GNSS record-and-replay instrument in IHP SG13G2. It records four time-interleaved bands from the front end in block floating point and streams them to the host DMA. In the other direction it takes host data, resamples it with a polyphase FIR, rotates it by a carrier NCO and drives the DAC interface. Production test is built in: full scan, March C- memory BIST on all 15 macros and an IEEE 1149.1 TAP.

The block is implemented flat as one level. At about 32,000 cells a flat run fits the machine, and a partition would add abstracts, budgets and a shared IR-drop limit without relieving any bottleneck. Ports, registers and the behaviour seen at them are given in *gnss_rre interface*.

Two parameters exist at the top. ``TAPS`` sets the resampler length (6 planned, 4 to 8 accepted). After the first synthesis it is set to the value whose cell count comes nearest 32,000. ``IDCODE`` is the TAP's identification value.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - domain
   * - ``clk_sample``
     - 8.4268 ns (118.668 MHz, four times the band rate)
     - 0.25 ns
     - datapath, buffers, host streams, register file, BIST, all 15 macros
   * - ``apb_pclk``
     - 20 ns
     - 0.6 ns
     - APB side of ``apb_bridge``
   * - ``jtag_tck``
     - 50 ns
     - 1.5 ns
     - ``jtag_tap`` (TDO and the IR and DR update stages on the falling edge)

The three clocks are mutually asynchronous in the functional modes. Hold uncertainty is 0.05 ns everywhere. The host streams run on ``clk_sample``, so the only crossings are the APB bridge, the TAP's BIST request and status paths, and the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - all three at their own periods
     - ``test_mode`` 0, ``scan_en`` 0, BIST select held at functional
   * - ``bist``
     - ``constraints/bist.sdc``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select held at BIST
   * - ``jtag``
     - ``constraints/jtag.sdc``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select free
   * - ``shift``
     - ``constraints/shift.sdc``
     - 40 ns on all three clock ports, one waveform
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``constraints/capture.sdc``
     - as ``shift``
     - ``test_mode`` 1, ``scan_en`` 0

In ``shift`` and ``capture`` the tester drives one 25 MHz waveform onto the three clock ports. The clocks keep their names and are timed against each other, so chain hops between domains are checked for hold in ``shift``. In ``capture`` the tester pulses one clock per capture cycle, so hold is not checked from one clock's registers to another clock's registers or gate enables; the ports keep their hold checks. In ``shift`` ``scan_en`` holds every clock gate open, so a gate's enable has no hold check there. The BIST select is the output of one register, ``u_mbist.bist_select_q``, which the ``bist`` and ``func`` modes hold by case analysis.

Crossings
---------

Every crossing is a handshake or a qualified copy. The APB bridge carries each access to ``clk_sample`` with a four-phase handshake and holds its request data stable while the request is high. The TAP sends its BIST start as a four-phase request and reads the BIST status from a copy in its own domain, which is taken only while a synchronized status-valid level is high. Synchronizers are ``sync_2ff`` wrappers. Crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns and cut for hold with ``set_false_path -hold``. Clock groups are never used, because they would hide the data of a handshake from the bound. A synchronized request appears at the second destination edge, at least one ``clk_sample`` period (8.43 ns) after it changes, so data bounded to 8.0 ns has settled when it is taken.

Clock trees
-----------

``clk_sample`` enters on the north edge just west of the PLL keep-out, next to the PLL that feeds it. Its tree serves every spine, both channels and the east column. In each spine the macros' clock pins are taken from the branch ahead of the last stages that feed the spine's registers, so that the clock reaches each macro about 0.7 ns before the registers beside it. The section Memory timing derives the advance. The ``apb_pclk`` and ``jtag_tck`` trees are small and stay at the north end of the centre channel.

Clock gates are ``clock_gate`` wrappers around ``sg13g2_slgcp_1`` with their test enable on ``scan_en``, so every flip-flop shifts in scan mode. The tree builder gives each gated clock a subtree of its own below its gate, and its leaves are ``sg13g2_buf_4``, under ``sg13g2_buf_8`` and ``sg13g2_buf_16`` trunk stages.

Clock gating
------------

Release 2.0 gates every register group whose flip-flops take a clock edge in few cycles of the workload, so that an idle group draws no clock power and needs no feedback mux. The groups were chosen by the power that they save on release 1.1's layout (``runs/power_recovery.rst``). A group's enable is the OR of every term that writes it (loads, synchronous clears, flushes and BIST writes). Where the enable is exactly the write condition, the register loads unconditionally from its gated clock. Where it is a wider condition, the exact condition stays as a mux behind the gate. Every enable comes from a register or from a few gates after registers next to the gate, because the gate is clocked ahead of its registers by the subtree below it. Per-band and per-section groups have a gate each, and each collar has its own gates by its macro.

.. list-table::
   :header-rows: 1

   * - unit
     - gated registers
     - gates
     - flip-flops
   * - ``u_regfile``
     - ``step_shadow``, ``phase_init``, ``nco_inc_shadow`` and ``nco_init`` per band and word (APB writes), the word address, write hits, read response, overrun count, last count, coefficient address and data
     - 31
     - 706
   * - ``u_buffers``
     - record and replay write data, block words per band, replay block counts per band, record bank lengths, fill state, last count, drain address; in each of its 12 collars the read register and the fail flag with the first-fail address
     - 39
     - 1,405
   * - ``u_resampler``
     - step per band, accumulator per band and 10-bit section with its carry, history per band, coefficient write staging; in both coefficient collars the read register and the fail state
     - 29
     - 894
   * - ``u_rotator``
     - NCO increment per band, phase per band and 8-bit section with its carry
     - 20
     - 268
   * - ``u_encoder``
     - output word, assembly in 12-bit groups, exponents per aligner half, block sequence counters; in the aligner's collar the read registers of both ports and the fail state
     - 14
     - 252
   * - ``u_mbist``
     - March address
     - 1
     - 9
   * - ``u_decoder``
     - block registers per band and block (as in release 1.0)
     - 8
     - 1,952

The counts are those of the synthesized netlist of run ``r8``: 142 gates over 5,486 of the 8,424 flip-flops.

Some groups keep their feedback mux on the free clock: groups of fewer than eight flip-flops, groups whose enable is high in most cycles of the workload (the aligner write staging, the packer's mantissa and header stages, the datapath pipelines of the resampler and rotator), synchronizer stages, the TAP, and every port register (the capture and replay start input registers, the DAC output registers, the record stream output and ``tready`` registers, the record FIFO entries (which ``rec_axis_tready`` selects in its own cycle), the replay skid and head registers, and the APB and JTAG port registers). Port registers stay leaves of the free clock, so that the tree stage can balance their subtrees against the clock's mean (see Port budgets). The macro clocks are never gated.

A collar's read register loads only in the cycle after an edge at which its macro port was read or written through. The macro's output changes only at such an edge, so the register holds the same value in every cycle as when it loaded at every edge. The March address of the BIST controller holds its value outside a run.

In ``capture`` a gated flip-flop whose gate's enable is low keeps its value, and the scan capture check expects that value. In ``shift`` every gate is open through its test enable. Nothing changes at the ports or in any register that APB or the TAP reads: the bench, its cases and every port figure are those of release 1.1.

Resets
------

``rst_sample_n`` and ``apb_presetn`` are asserted asynchronously and released through a ``reset_sync`` of their own domain (two stages). Each is also synchronized into the other domain for the bridge. ``test_mode`` bypasses every ``reset_sync`` so that the tester controls the resets. ``jtag_trst_n`` resets the TAP directly and is timed against ``jtag_tck`` as a port with recovery and removal checks, because a synchronizer would make the TAP miss the first TMS values after release. The effect of each reset alone, the minimum lengths and the outcome of a reset in each phase of a handshake are given in *gnss_rre interface*, section Resets.

Record path
===========

Capture samples arrive in the band order 0, 1, 2, 3, one complex sample per cycle, so each band has one slot in four cycles (29.667 MSa/s per band). Record and replay keep separate slot counters. The record slot follows ``cap_band``, and only ``replay_start`` restarts the replay slot.

``capture_in`` registers the west inputs next to the pins and checks the band order. ``bfp_encoder`` then forms blocks of 20 samples per band. A round is one block of each band (80 present samples), and recording starts at a band 0 sample, so every round holds block index k of all four bands.

Block floating point
--------------------

For a block of one band the exponent e is the smallest s in 0 to 6 for which every I and Q value v of the block satisfies -32 <= (v >>> s) <= 31, with ``>>>`` an arithmetic right shift (floor). For 12-bit input e <= 6 always holds. Each mantissa is (v >>> e) as a 6-bit two's complement value. The block is packed with its header into 256 bits and sent as four 64-bit words. The layout and the header fields are in *gnss_rre interface*, section Block format.

The aligner is the two-port 256x32 macro, addressed {half, band[1:0], index[4:0]}. Samples are written through port A as they arrive, as {8'b0, Q[11:0], I[11:0]}, while each band's exponent is computed. Once a round is complete in one half it is read through port B band by band, one sample a cycle, while the next round is written into the other half. Two rounds use 160 of the 256 words. The record path produces 16 words per 80 cycles, 0.2 words per cycle.

Record buffer
-------------

The four record macros form two banks of 1024 words (bank 0 is macros 0 and 1, bank 1 is macros 2 and 3). The encoder fills one bank while the host drains the other over ``rec_axis``. A full bank is handed to the host with ``rec_axis_tlast`` on its last word, and a bank is free again once the host has taken that word. At 0.2 words per cycle a bank fills in 5120 cycles (43.1 us), which is the time the host has to drain the other. When the next round finds no free bank the whole round is dropped, the overrun flag and counter are set, and nothing already written is overwritten.

Clearing the record enable closes the current bank at the next round boundary (16 words) and hands it over the same way. The closing rules are in the section Buffer ownership.

``rec_axis_tready`` acts in the cycle in which it is sampled. A word is taken at the edge at which ``tvalid`` and ``tready`` are both high, and the next word is shown from that edge. The 4.4 ns input delay of the port leaves less than half the cycle, so every register that ``tready`` affects (the output register, the skid FIFO, the credit count and the bank state) has its next value for both cases formed from registers, and ``tready`` drives only the final select in front of it. ``tready`` is not registered, because the block would then show a word for one more cycle after the host has taken it.

Replay path
===========

The host writes blocks on ``rpl_axis`` with the band in ``tdest``. Each band owns a pair of 512x64 macros (macro 2b is bank 0 of band b, 2b+1 is bank 1), so the host and the datapath never access the same macro. The host fills the bank that the datapath does not hold, and ownership passes to the datapath when the bank is full or ``tlast`` ends it. The bank table, the free-bank count and the host's sending rule are in the section Buffer ownership.

Decoder
-------

``replay_decoder`` holds the current and the next block of each band in registers and extracts up to two samples per slot. Each sample is x = sat12(m << e) for I and Q, where m is the 6-bit signed mantissa, e is header[3:0] (0 to 15) and sat12 clamps to [-2048, 2047]. An exponent above 6 sets the sticky format flag. The band and sequence fields of the header are not checked. The sample stream of a band is the concatenation of its blocks in the order the host wrote them. The block registers may sit beside their band's macros, and their transport to the resampler is pipelined and counted in the latency budget.

Resampler
---------

``resampler`` keeps per band a 40-bit timing accumulator ``acc`` (an unsigned fraction of one input sample), a 41-bit step (unsigned, in units of 2^-40 input samples per output, so 1.0 is 2^40) and a history H[0..TAPS-1] of complex samples with H[0] the newest. Before the run the history holds the first TAPS samples of the band, H[t] = x[TAPS-1-t].

Output k of a band uses phase p = acc[39:32] and computes yI = sum over t of c[p][t] * H[t].I at full precision, and yQ likewise. The results are rI = (yI + 1024) >>> 11 and rQ = (yQ + 1024) >>> 11, 16-bit signed, which cannot overflow. Then sum = acc + step (42 bits), n = sum >> 40 (0, 1 or 2), acc = sum mod 2^40, and the next n samples of the band's stream are shifted into H. If the n samples are not there the band underruns.

The coefficients c[p][t] are 12-bit signed, for 256 phases and 8 taps. The taps of a phase are interleaved over the two 256x64 coefficient macros: tap t is placed in macro t mod 2, word p, bits [12 floor(t/2) +: 12]. Macro 0 thus holds the even taps and macro 1 the odd taps, and bits [63:48] of every word are never written by a coefficient write. The map is the same for every ``TAPS`` value. A tap at or above ``TAPS`` is stored like the others but does not enter the filter, which lets software load a table of eight taps per phase at any ``TAPS``.

Both macros are read at one address, the phase of the band in turn, whenever replay runs. Each macro drives only its own taps to the I and the Q multiplier arrays. The split by tap parity keeps both macros in use at every ``TAPS`` value from 4 to 8, because a split into taps 0 to 3 and 4 to 7 would leave macro 1 holding only unused taps at ``TAPS`` = 4.

Carrier rotator
---------------

``carrier_rotator`` keeps a 32-bit NCO phase ph per band. Output k uses ph_k, and then ph = ph + inc (mod 2^32). The quarter-wave table is QT[j] = round(8191 * sin(pi/2 * (j + 0.5) / 256)) for j = 0 to 255, 13 bits positive. With q = ph[31:30] and j = ph[29:22], sin is QT[j], QT[255-j], -QT[j] or -QT[255-j] for q = 0, 1, 2 or 3, and cos is the same function of ph + 2^30. The rotated sample is dI = rI*cos - rQ*sin and dQ = rI*sin + rQ*cos at full precision. The outputs are ``dac_i`` = sat14((dI + 1024) >>> 11) and ``dac_q`` = sat14((dQ + 1024) >>> 11), where sat14 clamps to [-8192, 8191], in two's complement ahead of the DAC format (section DAC format ECO). ``rtl/sine_table.sv`` is generated from the reference model's table generator and committed with it.

Replay control
--------------

Replay has three states (idle, armed and running). It arms by itself once the decoder of every enabled band holds its first blocks, its history is primed, the coefficients are marked valid and the run before has left the DAC pipeline. ``replay_start`` then starts the run, so the first DAC sample follows the strobe by the same number of cycles in every run. A stop command or an underrun of any band ends the run for all four bands after the same round and flushes the replay buffers. The state rules and the outcome of every strobe are in *gnss_rre interface*, section Replay control.

Steps, initial phases and NCO increments are written over APB into shadow registers. The initial timing and NCO phases are loaded only at ``replay_start``. The apply command loads only the steps and the NCO increments, for every band at the start of the next slot round, so every band's code and carrier change on the same output and no phase jumps during a run. A per-band quantity that is updated once per slot (accumulators, phases) may take up to four cycles for its update, and long carries are split into registered sections rather than relaxed by multicycle exceptions.

Replay latency budget
---------------------

The latency counts clock edges from the edge E0 at which the ``replay_start`` input register takes the strobe to the edge at which the DAC output register presents the first valid sample. Sample extraction and the sine and cosine pipeline start from the strobe and run beside the coefficient read, so the chain below is the longest path.

.. list-table::
   :header-rows: 1

   * - stage
     - register loads at
   * - ``replay_start`` input register
     - E0
   * - start decode, slot counter restart, accumulator load
     - E1
   * - coefficient address taken by the macro
     - E2
   * - coefficient read register
     - E3
   * - coefficient transport to the multiplier arrays
     - E4
   * - FIR multiply
     - E5, E6
   * - adder tree and rounding
     - E7, E8
   * - complex rotate
     - E9, E10
   * - sum, rounding, saturation
     - E11
   * - DAC output register
     - E12

The chain has 13 register stages, the input register included, so the planned latency is 12 cycles. The RTL merges the FIR multiply's second stage into the adder tree and measures 11 cycles in every testbench run. Retiming for closure and the decoder's transport may add stages up to the limit of 18 given in *gnss_rre interface*, section Replay latency, and the latency must not depend on data or on the host's timing. The latency serves the instrument's time alignment, so it cannot be absorbed by deeper pipelining.

DAC format ECO
--------------

Release 2.1 is an ECO of release 2.0 that adds ``RPL_CTRL.dac_offset_binary`` (bit 9) and ``RPL_CTRL.dac_swap_iq`` (bit 10). Their effect at the ports and the window of a change during a run are given in *gnss_rre interface*, section DAC output format.

``regfile`` keeps the two fields as two flip-flops on the free clock beside ``band_enable``. They are cleared by the sample reset alone, loaded by the same RPL_CTRL write as ``band_enable`` and ``load_enable``, and read back at bits 9 and 10. They go straight to ``carrier_rotator`` without a pipeline stage, because a format change has no sample to stay aligned with.

In ``carrier_rotator`` the DAC output register keeps its inputs, the saturated sample and the band's latched enable, and the fields act between them and the register. The band zeroing comes first, then a 2:1 multiplexer per output for the swap, then an XOR on bit 13 of each output for the offset, so both outputs of a sample take the same field values in the same cycle. The stage adds no register, so the throughput and the replay latency of 11 cycles are those of release 2.0.

Release 2.1 also keeps the band enables in force under every sample of a run. ``resampler`` latches them on entering armed, and ``carrier_rotator`` applies them at the DAC output register, nine stages after the slot counter. Replay therefore arms only when no valid sample is left in the tag stages, the FIR output stage or the rotator's rotate and sum stages, and the enables change only after a run's last sample has passed the DAC output register's input. The rotator reports its two stages to the resampler on one signal (``sample_ahead``). No register is added, and the throughput and the replay latency are unchanged.

The RTL changes are ``eco/dac_format_rtl.patch`` and ``eco/replay_mask_rtl.patch``, and the testbench changes ``eco/dac_format_tb.patch`` and ``eco/replay_mask_tb.patch``, since ``rtl/`` and the testbench stay as signed off for release 2.0. ``make eco-sources`` applies them in that order to copies under ``build/eco/``, and ``signoff/gnss_rre_dac.toml`` runs the function checks on those copies (``make dac-bench``, ``dac-mutants``, ``dac-coverage``). ``make dac-bench-old`` runs the patched testbench on release 2.0's RTL and passes only when exactly the format checks and the band enable checks after a stop fail there.

Buffer ownership
================

The buffer manager is the one control-heavy unit. Its ownership protocol is model-checked before its RTL is written, and the models, their sizes and what they leave out are described in *Bank ownership models*. The decisions below came out of the models and bind the RTL, and each counterexample of the models is a case of ``test=replay_control`` or ``test=record_control``.

Replay banks
------------

Each replay bank is owned by the host side (free or being filled) or by the datapath side (full or being read). After reset or a flush every bank is host-owned and empty, bank 0 of each band is filled first, and the banks of a band then alternate. A bank passes to the datapath when its 512th word or a word with ``tlast`` is written, and the datapath releases it after reading its last block. Words are used in whole blocks of four, so a trailing part block of a bank closed by ``tlast`` is discarded and the format flag is set.

* A bank closed by ``tlast`` with fewer than four words holds no whole block. It is not handed over, because the datapath would never read a last block from it and so never release it. It stays host-owned and empty, the fill pointer does not advance and the format flag is set.
* The free-bank count of a band is its host-owned banks less the banks of that band that the port has opened (accepted at least one beat for with loading enabled) and the table has not yet closed or returned. It is decremented at the edge that accepts the opening beat, before the beat reaches the table. A count taken from the table alone reads 2 while a short bank is still in the input register and the skid buffer, and a host that trusts it blocks the stream while keeping its own rule. With this count and the host's rule, no beat ever waits in the skid buffer for a bank.
* Ownership is looked up when a beat leaves the skid buffer, and the close is written one cycle later. The close and the fill pointer toggle of that beat are forwarded into the lookup of the next beat, so that a beat of the same band in the next cycle never writes into a bank that has just closed.
* The load enable is sampled with each beat at the port and carried with it through the input register and the skid buffer. A beat accepted while loading was disabled is discarded even if software enables loading while it is still in the pipeline.
* Stop, underrun, an accepted BIST start and a sample reset flush the skid buffer and the input register, clear the load enable and return every bank to the host, empty. Beats are then discarded until software sets the load enable again, so beats of the old run never enter the next one. The block cannot tell an old beat that arrives after the enable is set from new data, so the host's rule in the interface covers that case.
* A flush wins over a close, a release or a block read in the same cycle, and block words already on their way to the decoder when the flush comes are dropped.
* Arming cannot ask for a datapath-owned bank, because reading the last block of a short bank returns it. A band is ready when its decoder holds two blocks, or at least one block with no further whole block available, and its history is primed. The condition is evaluated only in idle. In armed, new data does not disarm, and the decoder goes on filling to two blocks.

A beat whose band has no host-owned bank with room waits in the skid buffer, and ``rpl_axis_tready`` stays low for all bands until that band's bank is released. The ready output comes from a register and depends on no beat's ``tdest`` in the same cycle, because 4.4 ns in and 4.4 ns out leave no logic time in one cycle. In idle and armed nothing releases a bank, so only a stop, BIST or a reset ends such a block. While running, it ends when the blocked band releases a bank or when another band underruns first. Software prevents it by the host's sending rule in *gnss_rre interface*, section Replay stream: a bank is started only for a band with a free bank, and the band nearest to underrun is served first.

Record banks
------------

* The close of the last bank travels with the final round as a flag on its last word, or as a close request when no round is pending. It is not derived from the enable when the word arrives, because an enable cleared and set again while the final round is still being emitted would then be missed, and the new recording would be appended to the old bank without ``tlast``.
* An enable cleared while no round is in acquisition or emission makes the encoder send a close request, which closes a bank that holds words at once. With the current bank empty nothing is handed over.
* Whether a round is written or dropped is decided at its first word and held for the whole round, so a bank that the host frees in mid-round never takes the rest of a dropped round.
* A second recording can close its final bank before the host has drained the first, so ``REC_LAST_COUNT`` is only valid from the close until the enable is set again.
* A record enable write that meets an accepted BIST start in the same cycle is refused. In general, a BIST start accepted in a cycle counts as BIST running for every check made in that cycle (record enable, coefficient writes and replay arming), so that BIST never starts beside a recording, a coefficient write or an armed replay.

Memories and BIST
=================

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - use
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 4
     - record banks, two pairs
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 8
     - replay banks, one pair per band
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 2
     - resampler coefficients
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 1
     - block aligner

The macros cover 2.084 mm2. Each sits behind a wrapper (``sram_sp_512x64``, ``sram_sp_256x64``, ``sram_tp_256x32``) with ``A_DLY`` and ``B_DLY`` tied to 1. The wrapper drives ``A_BIST_CLK`` from the same net as ``A_CLK`` (and ``B_BIST_CLK`` from ``B_CLK``), because the Liberty times ``A_DOUT`` only from ``A_CLK``. The datasheet allows no access in the cycle before and the cycle after a change of ``A_BIST_EN``. An assertion in every wrapper checks this rule, and the select nets are bounded by ``set_max_delay`` of one period in every mode, since the Liberty has no check on ``A_BIST_EN``.

Memory timing
-------------

The slow-corner access time is 6.4 to 6.6 ns for 512x64 and 5.2 to 5.4 ns for the other macros. Every read data bit therefore goes straight from the macro pin into the read register of its collar, with no gate in between. The budget of a read at the slow corner, with 5% derate on the access, is:

.. list-table::
   :header-rows: 1

   * - term (ns)
     - 512x64
     - 256x64 and 2P 256x32
   * - period
     - 8.427
     - 8.427
   * - setup uncertainty
     - -0.250
     - -0.250
   * - clock advance at the macro
     - +0.700
     - +0.700
   * - access, 6.6 or 5.4 ns with 5% derate
     - -6.930
     - -5.670
   * - left for the wire to the read register and its setup
     - 1.947
     - 3.207

Without the advance a 512x64 read would keep 1.247 ns. The advance also serves the macro inputs. Their slow-corner hold time reaches 1.03 ns on ``A_DIN``, so with hold uncertainty an input must arrive 1.08 ns after the macro's clock. With the advance, the path from a spine register needs only 0.38 ns of clock-to-output and wire delay, which an ordinary flip-flop gives. Without it about 2,200 macro inputs would each need about 0.6 ns of delay cells. Inputs lose the same 0.7 ns of setup time, which leaves about 7.5 ns less the macro's setup and is not critical. Hold is repaired at the slow and the fast corner.

Collars
-------

``mbist_collar`` surrounds each wrapper. It drives the macro's own BIST port (``A_BIST_*``, selected by ``A_BIST_EN``), so no mux sits in the functional address or data path. It holds the read register for functional and BIST reads, the comparator, a fail flag and the first failing address, and it forces the functional memory enable low while the select is high or the controller marks the cycles around its edges. In the replay collars this forcing never changes an access, because the buffer manager's BIST flush already holds every replay macro enable low from the cycle after an accepted start until the cycle after busy falls.

Controller
----------

One ``mbist_controller`` in the ``clk_sample`` domain runs March C- over addresses 0 to 511, one operation per cycle, broadcasting address, operation and data background to a group: up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up r0. Background 0 is all zeros and 1 all ones. The 256-word macros ignore addresses above 255, and their collars block both the access and the compare there. The two-port aligner is written through port A and read through both ports, and both reads are compared.

The groups run one after another to keep the BIST run's current near that of concurrent record and replay (see IR budget): group 0 is the record banks and the aligner, group 1 is replay bands 0 and 1 with the coefficient pair, group 2 is replay bands 2 and 3. The macro index of each group is listed in *gnss_rre interface*, section BIST. A group takes 10 operations per address over 512 addresses, so a run takes 15,360 cycles (129.4 us) and a few idle cycles around the select changes. The select rises one idle cycle after an accepted start and falls one idle cycle after the last operation.

A start from APB or the TAP is accepted only when BIST is not running, record is disabled, the encoder, both record banks and the record output stage are empty, and replay is idle. A recording that still waits for the host is therefore never overwritten. While BIST runs, record enable is refused, replay is held in idle, both host streams refuse transfers and coefficient writes fail. At the end every replay bank is returned to the host empty, the record banks are empty and the coefficients are marked invalid, because March C- leaves every macro holding zeros. The request register, the outcomes of starts that meet and the readout are in *gnss_rre interface*, section BIST.

Test access
===========

TAP
---

``jtag_tap`` implements the 1149.1 state machine with a 4-bit instruction register: IDCODE (the reset instruction), BYPASS, MBIST_START and MBIST_STATUS. Unused codes select BYPASS. TDO and ``jtag_tdo_en`` change on the falling edge of ``jtag_tck``. The codes and data registers are in *gnss_rre interface*, section JTAG.

Scan
----

Full scan uses 12 chains with their ports on the north edge. Flip-flops become ``sg13g2_sdfrbpq_1`` before the grid is built. Repair may later give a flip-flop another drive strength, so the project scripts recognize a scan flip-flop by its function (a clock, a scan input and a scan enable) and not by its cell name. A project script stitches the chains after global placement and orders them again once the clock tree is built, because detailed placement and the tree move the flip-flops. Through global placement the scan pins of each gated branch's flip-flops form a ring of two-pin nets in place of their ties, so that the placer keeps the branch together and the chains cross fewer branches. The branch's flip-flops without a reset also share one RESET_B tie there. The rings are removed before the stitch, and each of those flip-flops gets a tie of its own again. Each chain is a U through one vertical strip of the die that holds one twelfth of the flip-flops, so chains balance to one flop without long detours across the macro field. The chain runs from its ``scan_in`` port down the strip and back up to its ``scan_out`` port, and the order, not a fixed line through the strip, decides which flip-flops lie on the way down and which on the way up. The order is chosen for the least wire that the links add, and a flop's successor is preferably one that already sits near the net its output drives. Each lockup latch is valued at 20 um of wire in this choice at the first stitch, and at 15 um once the tree is built, where it abuts a tie of its own at its link. The search is seeded and runs a fixed number of steps, so the same placement always gives the same chains. A chain whose strip lies under the keep-out has its ports on the north edge just west of it. Stitching must add under 3% to the routed wirelength. The stitch ties every scan flip-flop's scan enable to ``scan_en``, so its share counts the scan enable tree from the port through its buffers beside the chain links, which are the whole length of the nets that only scan uses plus what the scan loads add to functional nets.

A lockup latch (``sg13g2_dllrq_1``) is placed wherever consecutive cells belong to different clock domains or to different clock-gate branches. The TAP's falling-edge flip-flops are stitched at the head of their chain, since one inside a rising-edge run would add no shift stage, and the chain definition gives each cell's edge. ``scan_out`` is gated by ``test_mode``. Synchronizers are ``sync_2ff`` wrappers. Each first stage is followed in its chain by its own second stage, so it feeds nothing but that flop. Every chain ends on a ``clk_sample`` flip-flop, because the scan ports count from the mean arrival of that clock and the ``apb_pclk`` and ``jtag_tck`` trees arrive about 2 ns earlier.

In ``shift`` the tester changes ``scan_in`` after the falling edge of the shift clock, at most 16 ns after it, and takes ``scan_out`` up to 16 ns before the next rising edge. A falling-edge flip-flop at the head of a chain is then a whole shift stage, so every chain shifts exactly as many cycles as it has flip-flops.

In ``capture`` exactly one of the three clocks is pulsed in each capture cycle. The three trees have very different insertion delays, so pulsing them together would make every path between domains depend on the skew between the clock ports. The chain definition handed to pattern generation states this rule, and the capture timing checks between the domains stay in ``constraints/capture.sdc``.

In ``shift`` and ``capture`` the resets reach the flip-flops through the ``test_mode`` bypass of the reset synchronizers, and the constraints leave their removal unchecked, so the tester changes ``rst_sample_n`` and ``apb_presetn`` only while the clocks are stopped.

Floorplan
=========

Die size
--------

The die is a 3:2 rectangle, and the block has no pad ring, so the core is the die. Utilization is counted as macro and standard-cell area (scan flip-flops included) over the core less the keep-out, and must be 52% at RTL freeze. The keep-out takes one twentieth of the core, so with 2.084 mm2 of macros and 0.70 mm2 of cells (the plan's estimate)::

    core = (2.084 + 0.70) mm2 / (0.52 * 0.95) = 5.636 mm2
    W = sqrt(1.5 * 5.636 mm2) = 2907 um, H = W / 1.5 = 1938 um

The plan's die was 2910 x 1940 um, which reads 51.9%. The first synthesis at ``TAPS`` = 4 counted 0.875 mm2 of cells (45,705 cells, scan flip-flops at their own size, no buffers or ties), and the same formula then gives::

    core = (2.084 + 0.875) mm2 / (0.52 * 0.95) = 5.990 mm2
    W = sqrt(1.5 * 5.990 mm2) = 2997 um, H = W / 1.5 = 1998 um

At RTL freeze (commit 65b9e62) the floorplan database, with every flip-flop a scan flip-flop and before the flow adds buffers, holds 0.935 mm2 of cells, and the same formula gives::

    core = (2.084 + 0.935) mm2 / (0.52 * 0.95) = 6.111 mm2
    W = sqrt(1.5 * 6.111 mm2) = 3028 um, H = W / 1.5 = 2018 um

``scripts/utilization.py --outline`` solves the relation with the core margins and the exact keep-out, and rounds to whole rows and sites, which gives the frozen die of 3056.16 x 2037.42 um (533 rows of 3.78 um, 51.90% by the plan's count). The floorplan script takes every position below from W and H, and the channels keep the plan's 500 and 230 um, so the extra width goes to the east column. The figures below are still given at the plan's W = 2910 um. Sign-off's own ``utilisation_pct`` counts the whole core and reads 0.95 times the plan's figure, so both figures are reported.

Release 2.0 keeps this die, the keep-out, the macro placement and the pins of release 1.1, so that its abstract replaces release 1.1's in place. Its clock gating removes about 4,200 cells (feedback muxes and the logic merged with them), so its utilization reads below 52%. The 52% is the figure at which release 1.0's outline was fixed, and the floorplan check of release 2.0 holds the die, the keep-out, the macros and the pins to release 1.1's (``scripts/floorplan_release.py`` against ``flow/gnss_rre/floorplan_1_1.txt``) and reports the utilization that results.

The PLL keep-out occupies the north-east corner, one fifth of the width by one quarter of the height (582 x 485 um, from x = 2328 um and y = 1455 um). It gets a hard placement blockage and a routing blockage on every signal layer, and no supply shape enters it (see Power). Rows, and so taps and fill, end short of its west and south edges by the kit's N-well spacing (NW.b1, 1.8 um) beyond the cells' own N-well, so that the PLL may draw its wells up to the keep-out's edge. Rows keep the same distance from each macro's N-well, which reaches 0.225 um past the macro's edge.

Towers and spines
-----------------

The macros form two towers of one macro width (784.48 um), which leaves three vertical logic regions. Inside each tower the macros face each other in pairs across horizontal spines that hold their collars and bank logic, one macro of each pair mirrored about the x axis so that both pin edges face the spine. The towers block Metal1 to Metal4, so spines and channels carry the low-metal routing and Metal5 and TopMetal1 cross the towers.

Tower A, bottom to top, holds the band 0 pair, the coefficient pair, the band 1 pair and the band 2 pair. The coefficient pair faces the spine at the height of the resampler. Tower B holds the aligner, the two record pairs and the band 3 pair, and the encoder sits in tower B's lowest spine beside the aligner. Each tower has four spines of equal height, taken in whole rows from what its macro stack leaves of the core height:

.. list-table::
   :header-rows: 1

   * - tower
     - macro stack (um)
     - spare height (um)
     - spine height
     - left over (um)
   * - A
     - 6 x 191.34 + 2 x 118.78 = 1385.60
     - 553.54
     - 36 rows, 136.08 um
     - 9.22
   * - B
     - 136.97 + 6 x 191.34 = 1285.01
     - 654.13
     - 43 rows, 162.54 um
     - 3.97

The left-over height is split between the top and the bottom of the tower.

Channels
--------

Tower B must stay west of the keep-out with a 20 um gap, which holds the macro halo and the end spacing of the supply straps at the keep-out boundary. The west and centre channels together are therefore at most 0.8 W - 2 x 784.48 um - 20 um, which is 739 um at W = 2910 um. The plan uses 730 um, split 500 um west and 230 um centre, because the west channel carries the whole replay datapath. At RTL freeze the bound is recomputed from the frozen W, and if it falls below 730 um both channels shrink in the ratio 500 to 230.

.. list-table::
   :header-rows: 1

   * - region
     - x at W = 2910 um
     - content
   * - west channel
     - 0 to 500
     - capture input, replay decoder, resampler, rotator, DAC output, replay start
   * - tower A
     - 500 to 1284
     - band 0, coefficient, band 1 and band 2 pairs, four spines of 136.08 um
   * - centre channel
     - 1284 to 1515
     - buffer manager, BIST controller, bridge and register file, TAP at the north end
   * - tower B
     - 1515 to 2299
     - aligner, record pairs, band 3 pair, four spines of 162.54 um
   * - east column
     - 2299 to 2910, below the keep-out
     - host stream interfaces, record read and replay write sides of the buffer manager

Recording flows from west to east and replay from east to west. The decoder's block registers may sit in the spines beside their band's macros, which keeps the west channel's density near the die average.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - length used (um)
   * - west
     - capture, replay start, DAC
     - 59
     - 1940
   * - east, below the keep-out
     - record and replay streams
     - 136
     - 1455
   * - north, west of the keep-out
     - clock and reset, APB, JTAG, test
     - 117
     - 2328
   * - south
     - supply taps only
     - 0
     -

``clk_sample`` and ``rst_sample_n`` sit on the north edge just west of the keep-out. APB, JTAG, ``test_mode`` and ``scan_en`` (91 pins) are spread over about 600 um of the north edge centred on the centre channel, a pitch near 6.5 um, and each chain's ``scan_in`` and ``scan_out`` sit at the top of its strip. The stream pins on the east edge have a pitch of about 10.7 um.

Release 1.1's io placement put the pins from the placement. From release 2.0 every signal pin stands exactly where release 1.1 put it (``flow/gnss_rre/pins.tcl`` reads their layers and rectangles from ``flow/gnss_rre/floorplan_1_1.txt``), since the io placer moved 201 of the 312 pins once the gated netlist placed differently (run ``r8``), and the abstract must stay a drop-in for release 1.1's.

Power
=====

The grid uses Metal1 rails, Metal5 straps at right angles to the macros' Metal4 supply pins, vertical TopMetal1 straps and horizontal TopMetal2 straps. The TopMetal1 straps come in pairs of ``VSS`` and ``VDD``, 6 um wide and 10 um apart centre to centre, at a 90 um pitch. The TopMetal2 straps are 4.8 um wide and also run in pairs 10 um apart, with ``VSS`` outermost on the south edge and ``VDD`` outermost on the north edge. The grid is fed from the chip's TopMetal2 mesh by five taps per rail, three on the south edge and two on the north edge west of the keep-out, near W/6, W/2 and 5W/6 on the south edge and W/5 and 3W/5 on the north edge (509, 1528, 2547, 611 and 1833 um at the frozen W = 3056.16 um).

Taps
----

Each tap is a TopMetal2 stub, as wide as the straps, from its own rail's strap to the die edge, so that the chip's TopMetal2 line meets it at the edge and crosses no other net. At each position the ``VDD`` and the ``VSS`` stub stand side by side. Each is centred on its own rail's strap of the TopMetal1 pair nearest the position, so the two stubs are 10 um apart centre to centre, and each lies over its own TopMetal1 all the way to the edge with a TopVia2 array to it. The outer rail's stub runs from its strap to the edge. The inner rail's stub runs from its strap across the outer strap's line to the edge, and the outer strap is opened there by the stub's width plus the layer's spacing (2.0 um) on each side. The opening lies over the inner rail's TopMetal1, which has no via to the outer strap, so no via array is cut. The stubs stay below the 5 um width that calls for wide spacing, and none enters the keep-out.

The ten stubs are the block's only supply pins. Sign-off feeds each rail at the die-edge end of its five stubs, and the IR budget below counts from there. The stubs and the currents they carry at the workload's power (release 1.1 run, from sign-off's static IR run) are:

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

Release 1.0 drew each tap as a 4.8 um square on the rail's own strap nearest the edge, so the ``VDD`` taps on the south edge and the ``VSS`` taps on the north edge lay behind the other rail's strap and could not be reached. Release 1.1 made the stubs by a metal-only ECO on release 1.0's layout (*Tap access ECO, run r6*), which changed only TopMetal2, TopVia2 and the supply pins. From release 2.0 the grid stage draws the same ten stubs right after the grid (``flow/gnss_rre/taps.tcl``), opens the outer straps and replaces the grid's own supply pins by the stubs, so the routed layout carries them from the start and no metal ECO follows. The stage's check holds each rail's pins to five stubs of its own grid on the die edges, and ``scripts/compare_supply.py`` found every TopMetal2 and TopVia2 shape of the supply and every supply pin of release 2.0's floorplan equal to release 1.1's signed-off layout.

Supply shapes on every layer, TopMetal2 included, are excluded from the keep-out and end at its boundary with the layer's spacing, so TopMetal2 straps above y = 0.75 H stop at x = 0.8 W. IR drop is measured on that grid, not on one that crosses the keep-out. TopMetal2 lines wider than 5 um keep 5 um of spacing where they run side by side for more than 50 um (the kit's TM2.bR), in straps and rings alike, and a project script measures this on the final layout.

IR budget
---------

The limit is 2% per rail at 1.25 times the power of concurrent full-rate record and replay. Static drop scales with current, so the limit at the workload's own power is 2% / 1.25 = 1.6%, 19.2 mV of the 1.2 V supply on each of VDD and VSS. The block is one level, so the whole 1.6% belongs to its grid, measured from the stub ends at the die edge, and the chip's mesh ahead of the taps carries its own share. The activity comes from the workload run of the testbench. BIST runs in three groups, which keeps its power near the workload's. On the routed netlist of run ``r1`` the BIST run drew 1.048 times the workload's power, because the macros' share rises by more than the idle datapath saves, so BIST is held to the grid's margin of 1.25 times the workload's power instead, and the static drop is checked at the BIST run's own power against the same 1.6% (``make bist-power``).

Port budgets
============

Budgets count from the mean clock arrival at the registers, every port delay has ``-min 0``, drivers are ``sg13g2_buf_4`` and loads are 20 fF. The time left inside the block is the period less the uncertainty and the budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock, mode
     - budget
     - left inside the block
   * - ``cap_*``, ``replay_start``
     - ``clk_sample``
     - input 3.4 ns
     - 4.78 ns from pin to the input register
   * - ``dac_*``
     - ``clk_sample``
     - output 3.8 ns
     - 4.38 ns from clock to pin
   * - ``rec_axis_*``, ``rpl_axis_*``
     - ``clk_sample``
     - input and output 4.4 ns
     - 3.78 ns on each side
   * - ``apb_*``
     - ``apb_pclk``
     - input and output 8 ns
     - 11.4 ns
   * - ``jtag_*`` inputs
     - ``jtag_tck`` 50 ns
     - 40% of the period, 20 ns
     - 28.5 ns to the rising edge
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - ``jtag_tck`` 50 ns
     - 40% of the period, 20 ns
     - 3.5 ns from the falling edge
   * - ``jtag_*`` inputs
     - ``shift``, ``capture`` (40 ns)
     - 16 ns
     - 22.8 ns
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - ``shift``, ``capture`` (40 ns)
     - 16 ns
     - 2.8 ns from the falling edge
   * - ``scan_in``
     - ``shift``, ``capture`` (40 ns)
     - 16 ns after the falling edge
     - 2.8 ns to the next rising edge
   * - ``scan_out``
     - ``shift``, ``capture`` (40 ns)
     - 16 ns
     - 22.8 ns from clock to pin
   * - crossings
     - all
     - ``set_max_delay`` 8.0 ns
     -

The capture and DAC streams carry no back-pressure, so those paths take or give one complex sample in every cycle. Stream outputs come from registers, and ``rec_axis_tready`` and ``rpl_axis_tready`` each go into a skid buffer, because an input at 4.4 ns and an output at 4.4 ns (8.8 ns) exceed the 8.18 ns that a cycle leaves after uncertainty. TDO leaves on the falling edge, so the JTAG budget is a share of the period, and the 2.8 ns that the test modes leave keep the TAP's output flip-flops at the north end of the centre channel next to their pins.

Sign-off
========

``signoff/gnss_rre.toml`` signs off the layout of the main flow, which is release 2.0's. It includes the locked ``signoff/gnss_rre.limits.toml``, feeds the IR drop from the stub ends, and adds the project's own goal of at most 95.0 mW over the workload's window (``power_mw``). Release 1.1 and its tap ECO configuration stay in release 1.1's commit (483ce12), from which ``make signoff`` still builds and signs them off. The workload run prints ``FIGURE record_samples_per_cycle``, ``FIGURE replay_samples_per_cycle`` and ``FIGURE replay_latency_cycles``, and the goals hold them to 1.0, 1.0 and at most 18, identical in every run. Setup and hold must be met in every mode at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with OCV. BIST must pass on all 15 macros, and IDCODE and BYPASS must read back, in simulation of the routed netlist. Project scripts measure utilization by both definitions, the floorplan, pins and abstract against release 1.1's, scan chain balance and stitch wirelength, the scan enable tree's delay against the tester's settle time, the scan capture check, the scan shift simulation, the four-state reset check, TopMetal2 spacing and anything else the command does not. The measured figures, and the run and commit that made each, are kept in ``runs/``. Sizes and budgets above that no run has measured yet are the plan's estimates.
