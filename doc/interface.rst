===================
gnss_rre interface
===================

``gnss_rre`` takes one complex sample per cycle from the front end, sends it to the host DMA as block floating point on ``rec_axis``, and plays host data from ``rpl_axis`` out to the DAC interface at one complex sample per cycle. Software controls it over APB, and a tester reaches the memory BIST through the TAP as well. This document gives what is seen at the ports and registers. The arithmetic behind the values is in *gnss_rre specification*, sections Record path and Replay path, and the timing budgets of the ports in its section Port budgets.

A cycle is a ``clk_sample`` cycle unless another clock is named. All outputs come from flip-flops, ``scan_out`` aside.

Release 2.0 gates the clocks of idle register groups (*gnss_rre specification*, section Clock gating). Nothing in this document changed with it: every port, every register that APB or the TAP reads or writes, every reset's effect and every cycle count below are those of release 1.1, and the testbench and its cases that check them are the same.

Release 2.1 adds two fields to ``RPL_CTRL`` that set the format of the DAC outputs (section DAC output format). With both fields at their reset value the ports behave as in release 2.0, and the throughput, the replay latency and every other cycle count are unchanged.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock, 118.668 MHz
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - reset of the sample domain, active low
   * - ``cap_valid``
     - in
     - 1
     - ``clk_sample``
     - a capture sample is present
   * - ``cap_band``
     - in
     - 2
     - ``clk_sample``
     - band of the sample, in the order 0, 1, 2, 3
   * - ``cap_i``, ``cap_q``
     - in
     - 12 each
     - ``clk_sample``
     - sample, two's complement
   * - ``replay_start``
     - in
     - 1
     - ``clk_sample``
     - start strobe, one cycle high per start
   * - ``dac_valid``
     - out
     - 1
     - ``clk_sample``
     - a DAC sample is present, 0 after reset
   * - ``dac_band``
     - out
     - 2
     - ``clk_sample``
     - band of the sample, 0 after reset
   * - ``dac_i``, ``dac_q``
     - out
     - 14 each
     - ``clk_sample``
     - sample, two's complement or offset binary (see DAC output format), 0 after reset
   * - ``rec_axis_tdata``
     - out
     - 64
     - ``clk_sample``
     - record word
   * - ``rec_axis_tvalid``, ``rec_axis_tlast``
     - out
     - 1 each
     - ``clk_sample``
     - AXI4-Stream valid and last of the bank, 0 after reset
   * - ``rec_axis_tready``
     - in
     - 1
     - ``clk_sample``
     - host takes the word
   * - ``rpl_axis_tdata``
     - in
     - 64
     - ``clk_sample``
     - replay word
   * - ``rpl_axis_tvalid``, ``rpl_axis_tlast``
     - in
     - 1 each
     - ``clk_sample``
     - AXI4-Stream valid and end of a bank
   * - ``rpl_axis_tdest``
     - in
     - 2
     - ``clk_sample``
     - band of the word
   * - ``rpl_axis_tready``
     - out
     - 1
     - ``clk_sample``
     - block takes the word, 0 after reset
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - reset of the APB side, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, 0 after reset
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - transfer done and error, 0 after reset
   * - ``jtag_tck``
     - in
     - 1
     -
     - test clock, 20 MHz
   * - ``jtag_trst_n``
     - in
     - 1
     - ``jtag_tck``
     - TAP reset, active low, timed against TCK
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1 each
     - ``jtag_tck``
     - taken on the rising edge
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - out
     - 1 each
     - ``jtag_tck``
     - change on the falling edge, 0 after reset
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, 0 in every other mode
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in scan shift, 0 in every other mode
   * - ``scan_in``
     - in
     - 12
     - all in scan
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - all in scan
     - chain outputs, 0 while ``test_mode`` is 0

``test_mode`` bypasses the reset synchronizers, so it must be 0 in every functional, BIST and JTAG use. In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0, because the chains are stitched after placement.

Block format
============

Both streams carry blocks of 20 samples of one band in four 64-bit words. The block B has 256 bits, and word w is B[64w +: 64], sent in the order w = 0, 1, 2, 3.

.. list-table::
   :header-rows: 1

   * - bits of B
     - content
   * - [15:6]
     - sequence, blocks of the band since record enable, modulo 1024
   * - [5:4]
     - band
   * - [3:0]
     - exponent, 0 to 6 when recorded
   * - [16+12j +: 6], j = 0 to 19
     - mantissa of I of sample j, two's complement
   * - [22+12j +: 6], j = 0 to 19
     - mantissa of Q of sample j, two's complement

Record stream
=============

Record starts when ``REC_CTRL.enable`` is set and BIST is not running. The encoder starts at the first present band 0 sample after the enable write, unless the final round of the previous recording has not yet left (see below), and restarts the sequence numbers at 0. While the enable is set every present sample is recorded, and the stream carries rounds of 16 words, the blocks of bands 0, 1, 2 and 3 in that order. ``replay_start`` and replay never affect the record stream.

``rec_axis`` is an AXI4-Stream. Words come in banks of 1024, the bank's last word carrying ``rec_axis_tlast``, and the host may take one word per cycle. The time from a bank's close to its first word on ``rec_axis`` is free. A bank is free for the encoder again once its last word is taken. If a round finds no bank with room at its first word it is dropped whole, even if a bank becomes free during the round. ``REC_STATUS.overrun`` is set, ``REC_OVERRUN_COUNT`` counts the round, and nothing already written is overwritten. The blocks of a dropped round use up their sequence numbers, so the host sees the gap. Whether a round is dropped when the host takes the last word of a bank within a few cycles of the round's first word is free, and the flag and the count tell which happened.

When the enable is cleared the recording ends on a round boundary:

* If a round has started (a sample of it has been taken) or is being emitted, the encoder takes samples until the round is complete and emits it. The bank is closed after that round, with ``rec_axis_tlast`` on its last word, and ``REC_LAST_COUNT`` takes its word count (16 to 1024). The close waits for the round's samples, so with capture stalled it waits too.
* If no round is in progress and the current bank holds rounds, the bank is closed at once in the same way.
* If the current bank is empty, or the final round was dropped by an overrun, nothing is handed over and ``REC_LAST_COUNT`` keeps its value.

An enable set again before the final round has left starts the new recording at the first present band 0 sample that follows both that round and the write, in the other bank.

Every present sample must have the band after the previous present sample's band (modulo 4), and the first present sample after reset is not checked. A mismatch sets ``REC_STATUS.band_order_error``. The sample is filed under ``cap_band`` regardless, and the stream keeps its framing (16 words per round, with correct band and sequence fields), but the exponents and mantissas of the rounds from the error on are not specified until record is enabled again.

Replay stream
=============

Each band has two banks of 512 words. The host writes words on ``rpl_axis`` with the band in ``rpl_axis_tdest``. A bank of a band is filled from word 0 and passes to the datapath when its 512th word is written or a word with ``tlast`` is written, and the band's next word goes to its other bank. After reset, a flush or BIST, bank 0 is filled first. The datapath returns a bank to the host once it has read its last block. Words are used as whole blocks, so a trailing part block of a bank closed by ``tlast`` is discarded and ``RPL_STATUS.format_error`` is set. A bank closed with fewer than four words is not handed over at all. It stays with the host, empty, and the band's next word goes to the same bank.

``RPL_STATUS`` gives a free-bank count (0 to 2) for each band. It counts the band's banks that are with the host and that no word accepted with loading enabled has yet opened, and it is lowered at the edge that accepts a bank's first word. After reset, a flush or BIST every count is 2.

Loading and flush
-----------------

While ``RPL_CTRL.load_enable`` is 0 every word is accepted and discarded. The enable is taken with each word at the port, so a word accepted while it is 0 is discarded even if software sets it while the word is still inside the block. A stop, an underrun, an accepted BIST start and a sample reset clear the enable, discard any word held in the input register and the skid buffer, and return every bank to the host empty. ``rpl_axis_tready`` is 0 in the cycle after each flush. Software sets the enable again before the host sends the next transfer.

Head-of-line blocking
---------------------

A word whose band has no bank with room waits in the skid buffer, and ``rpl_axis_tready`` stays low for all bands until that band's bank is returned. In idle and armed nothing returns a bank, so only a stop, BIST or a reset ends the wait. While running, the wait ends when the blocked band returns a bank, or the run ends first because another band underruns. While BIST runs ``rpl_axis_tready`` is 0.

Host sending rule
-----------------

The host must send by the following rules, and then no word ever waits for a bank:

* A transfer is a run of words of one band, 4 to 512 words, a multiple of four, ending with ``tlast`` (a transfer of exactly 512 words may end without it). Transfers of different bands may be interleaved word by word.
* Before the first word of a transfer, the host reads ``RPL_STATUS`` after all its earlier words have been accepted, and starts the transfer only if the band's free-bank count is not 0.
* Among bands with a free bank, the host serves first the band nearest to underrun, by its own account of each band's consumption (the step sets it).
* The host sets ``load_enable`` only when no word of an earlier transfer is left to send, since such a word cannot be told from new data.
* ``band_enable``, ``load_enable`` and the two format fields share ``RPL_CTRL``. A read-modify-write of ``band_enable`` that reads ``load_enable`` as 1 before a stop or underrun and writes it back afterwards enables loading again, so software writes ``RPL_CTRL`` with ``load_enable`` 0 unless it is starting a transfer or the host is still sending. A format change during a run while the host sends writes ``load_enable`` as 1, because a 0 discards the words that follow.
* After an underrun, software writes ``RPL_CMD.stop`` before it sets ``load_enable`` for the next transfer, because an ``RPL_CTRL`` write with ``load_enable`` 1 that lands after the underrun lets the rest of the old transfer into the banks.

Replay control
==============

Replay is in one of three states, readable in ``RPL_STATUS.state``.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - meaning
   * - idle
     - 0
     - coefficients and configuration may be written, host data may be loaded
   * - armed
     - 1
     - every enabled band is ready, waiting for ``replay_start``
   * - running
     - 2
     - ``dac_valid`` is 1 in every cycle

Replay enters armed by itself from idle when ``COEF_CTRL.valid`` is 1, BIST is not running, no BIST start is accepted in that cycle, every enabled band is ready, and the run before has presented its last sample on the DAC outputs. Replay is therefore armed at the earliest in the cycle in which that sample is presented. A band is ready when its decoder holds two blocks, or at least one block with no further whole block available, and its history holds TAPS samples. The time from the last condition to armed is free. The condition is evaluated only in idle, and new data in armed does not disarm. The band enables in force are those latched on entering armed, so every sample of a run leaves under that run's enables, and a write of ``band_enable`` in armed or running applies from the next arming. With no band enabled, replay arms on the coefficients alone and plays zeros.

In running, ``dac_band`` steps 0, 1, 2, 3, 0, and the first sample after the start is band 0, output 0. A band whose enable is clear outputs the zero of the DAC format on ``dac_i`` and ``dac_q`` in its slot (0x0000, or 0x2000 in offset binary). Before the first sample of a run and after its last sample ``dac_valid`` is 0, and the other DAC outputs are not specified then.

Replay start strobes
--------------------

A strobe is taken by the input register at an edge E0, and the state in the cycle after E0 decides its outcome. A strobe that stays high for several cycles counts as one strobe per cycle.

.. list-table::
   :header-rows: 1

   * - state in the cycle after E0
     - outcome
   * - idle, including while BIST runs and the cycle in which replay arms
     - ignored, ``strobe_ignored`` set
   * - armed
     - running, with the timing accumulators and NCO phases loaded from the initial-phase registers, the steps and increments from the shadows, and the replay slot restarted at band 0
   * - armed, with a stop or a clear of ``COEF_CTRL.valid`` in the same cycle
     - idle, ``strobe_ignored`` set
   * - running
     - ignored, ``strobe_ignored`` set, the run goes on unchanged
   * - sample domain in reset
     - no effect, no flag

Stop and underrun
-----------------

``RPL_CMD.stop`` or an underrun of any enabled band ends the run for all bands after the same whole round, so the last valid sample is a band 3 sample. Replay returns to idle, flushes (see Loading and flush) and keeps its configuration. After a stop, ``dac_valid`` is 0 no later than 24 cycles after the APB write completes, and the number of rounds that come out after the write is free. A stop in idle or armed flushes in the same way and leaves replay in idle. A clear of ``COEF_CTRL.valid`` in armed returns replay to idle without a flush, and it arms again when the bit is set. A clear of ``COEF_CTRL.valid`` while running leaves the run unchanged.

Band b underruns at output k when the advance after its output k-1 needs a sample that the host has not delivered. For the smallest such k among the enabled bands, the last round presented is k-1, and the sticky ``RPL_STATUS.underrun`` is set. A sample counts as delivered when the bank that holds it closed at least 48 cycles before ``dac_valid`` presents the first output of band b whose history holds the sample. A bank closed later than that may or may not be in time. Its close is the edge that accepts its 512th word or its ``tlast`` word.

Apply
-----

``RPL_CMD.apply`` changes only the steps and the NCO increments. At the start of a slot round R (a band 0 slot) every band's step and increment take their shadow values, so the advance after output R of every band uses the new values and output R+1 is the first to differ. R is the same for all bands and for both quantities. It is counted at the replay slot counter, so its band 0 sample leaves the DAC output register no later than 8 + L - 1 cycles after the APB write completes (see Replay latency for L). The initial timing and NCO phases are never loaded during a run. In idle and armed apply has no visible effect, since the start takes the shadows.

Replay latency
--------------

The latency L is the number of cycles from the edge E0 at which the ``replay_start`` input register takes the strobe to the edge E_L after which the DAC output register first presents ``dac_valid`` = 1. It must be at most 18 and the same in every run, including a restart after a stop or underrun and a run in another DAC format.

DAC output format
-----------------

``RPL_CTRL.dac_offset_binary`` and ``RPL_CTRL.dac_swap_iq`` set how each sample leaves on ``dac_i`` and ``dac_q``. The DAC output register applies them in its own cycle, after the zeroing of a disabled band:

#. A sample of a band whose enable is clear becomes I = Q = 0.
#. With ``dac_swap_iq`` 1, ``dac_i`` carries Q and ``dac_q`` carries I.
#. With ``dac_offset_binary`` 1, bit 13 of both outputs is inverted, so 0x2000 is zero, 0x0000 is -8192 and 0x3FFF is 8191.

The swap and the inversion commute, and a disabled band leaves as the zero of the format in force.

.. list-table::
   :header-rows: 1

   * - ``dac_swap_iq``
     - ``dac_offset_binary``
     - ``dac_i``
     - ``dac_q``
     - disabled band
   * - 0
     - 0
     - I, two's complement
     - Q, two's complement
     - 0x0000
   * - 0
     - 1
     - I, offset binary
     - Q, offset binary
     - 0x2000
   * - 1
     - 0
     - Q, two's complement
     - I, two's complement
     - 0x0000
   * - 1
     - 1
     - Q, offset binary
     - I, offset binary
     - 0x2000

Both fields are 0 after a sample reset, and an APB reset keeps them. With both at 0 the outputs are those of release 2.0. While ``dac_valid`` is 0 the other DAC outputs are not specified (the RTL inverts bit 13 in those cycles too).

Both outputs of one sample are formed with the same field values. A write that changes a field during a run changes the format between two samples, so every sample leaves wholly in the old format or wholly in the new one, and every sample after the first in the new format is in the new format. Writes are not posted, and the first sample in the new format leaves before the write completes. The change is therefore counted from the rising edge of ``apb_pclk`` that begins the write's setup phase. The first sample in the new format is the one that the DAC output register loads at the N-th rising edge of ``clk_sample`` after that edge.

.. list-table::
   :header-rows: 1

   * - write
     - N
     - latest, ns after the setup edge
   * - setup phase begins at least 3 ``apb_pclk`` cycles after the previous APB transfer completed
     - 7 to 9
     - 75.8
   * - setup phase begins earlier
     - 7 to 16
     - 134.8

The bridge registers the request at the ``apb_pclk`` edge that ends the setup phase, 20 ns after it begins, and 2 or 3 edges of ``clk_sample`` fall in those 20 ns. The request synchronizer presents it at the second ``clk_sample`` edge after that, or at the third if its first stage resolves late. The register file decodes the write at the next edge and loads the fields at the edge after, and the DAC output register uses them at the following edge. N is therefore 7 or 8, and 9 with a late synchronizer. A request also waits in the bridge until the acknowledge of the previous transfer has returned to 0 in the APB domain. That acknowledge passes one synchronizer in each direction and falls at most 80 ns after the previous transfer completed, and 60 ns in the RTL. A write whose setup phase begins earlier than 60 ns after it registers its request up to 80 ns after its setup edge, which 9 or 10 edges of ``clk_sample`` fit in, so N is at most 16.

``test=dac_format`` measures N on the RTL for 24 writes that change one field or both during one run, and it holds each write to the bound of its row. In the bench run of the release 2.1 patches (``make dac-bench``), the nine writes set up 60 ns or more after the previous transfer gave N = 7 or 8 (``FIGURE format_window_min_cycles`` and ``format_window_max_cycles``), the eight set up 40 ns after it gave 7 or 8, and the seven set up 20 ns after it gave 8 to 10 (``format_window_following_max_cycles``). No sample was seen in two formats.

Registers
=========

Addresses are byte offsets with bits [1:0] ignored, so every register is 32 bits wide. Bits not listed read 0 and ignore writes. W1C bits clear when written with 1. The value after reset applies to every reset of the sample domain, since the registers live there.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 18 8 8 32

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - [31:0]
     - id
     - RO
     - IDCODE
     - the ``IDCODE`` parameter, 0x10E5A0C3 by default
   * - 0x004
     - REC_CTRL
     - [0]
     - enable
     - RW
     - 0
     - record enable
   * - 0x008
     - REC_STATUS
     - [0]
     - active
     - RO
     - 0
     - enable set, or the encoder or the buffers hold recording data
   * -
     -
     - [1]
     - overrun
     - W1C
     - 0
     - a round was dropped, sticky
   * -
     -
     - [2]
     - band_order_error
     - W1C
     - 0
     - a sample broke the band order, sticky
   * -
     -
     - [3]
     - empty
     - RO
     - 1
     - encoder, both record banks and the output stage hold no data
   * - 0x00C
     - REC_OVERRUN_COUNT
     - [15:0]
     - rounds
     - RO
     - 0
     - rounds dropped, saturating, cleared by a write of 1 to REC_STATUS.overrun
   * - 0x010
     - REC_LAST_COUNT
     - [10:0]
     - words
     - RO
     - 0
     - word count of the last bank closed by clearing the enable, 16 to 1024, valid until the enable is set again
   * - 0x020
     - RPL_CTRL
     - [3:0]
     - band_enable
     - RW
     - 0xF
     - one bit per band
   * -
     -
     - [8]
     - load_enable
     - RW
     - 0
     - host words are loaded, cleared by stop, underrun, BIST start and sample reset
   * -
     -
     - [9]
     - dac_offset_binary
     - RW
     - 0
     - bit 13 of ``dac_i`` and ``dac_q`` inverted, so a zero sample leaves as 0x2000
   * -
     -
     - [10]
     - dac_swap_iq
     - RW
     - 0
     - ``dac_i`` carries the Q sample and ``dac_q`` the I sample
   * - 0x024
     - RPL_CMD
     - [0]
     - stop
     - WO
     -
     - ends the run or flushes, self-clearing
   * -
     -
     - [1]
     - apply
     - WO
     -
     - loads steps and NCO increments, self-clearing
   * - 0x028
     - RPL_STATUS
     - [1:0]
     - state
     - RO
     - 0
     - 0 idle, 1 armed, 2 running
   * -
     -
     - [4]
     - underrun
     - W1C
     - 0
     - a run ended by underrun, sticky
   * -
     -
     - [5]
     - strobe_ignored
     - W1C
     - 0
     - a strobe came outside armed, sticky
   * -
     -
     - [6]
     - format_error
     - W1C
     - 0
     - an exponent above 6 or a part block was seen, sticky
   * -
     -
     - [7]
     - coef_valid
     - RO
     - 0
     - copy of COEF_CTRL.valid
   * -
     -
     - [8]
     - load_enable
     - RO
     - 0
     - copy of RPL_CTRL.load_enable
   * -
     -
     - [17:16], [19:18], [21:20], [23:22]
     - free_banks
     - RO
     - 2 each
     - free-bank count of bands 0, 1, 2 and 3
   * - 0x030
     - COEF_ADDR
     - [7:0]
     - phase
     - RW
     - 0
     - phase of the next coefficient write. A COEF_DATA write leaves COEF_ADDR unchanged
   * -
     -
     - [10:8]
     - tap
     - RW
     - 0
     - tap of the next coefficient write, 0 to 7 at every TAPS value
   * - 0x034
     - COEF_DATA
     - [11:0]
     - coefficient
     - WO
     -
     - writes c[phase][tap], two's complement
   * - 0x038
     - COEF_CTRL
     - [0]
     - valid
     - RW
     - 0
     - coefficients valid, cleared when BIST ends
   * - 0x100 + 0x20 b
     - STEP_LO
     - [31:0]
     - step[31:0]
     - RW
     - 0
     - shadow step of band b, 2^-40 input samples per output
   * - 0x104 + 0x20 b
     - STEP_HI
     - [8:0]
     - step[40:32]
     - RW
     - 0
     - shadow step, 0x100 with STEP_LO 0 is 1.0
   * - 0x108 + 0x20 b
     - PHASE_LO
     - [31:0]
     - acc[31:0]
     - RW
     - 0
     - initial timing phase of band b
   * - 0x10C + 0x20 b
     - PHASE_HI
     - [7:0]
     - acc[39:32]
     - RW
     - 0
     - initial timing phase, also the first coefficient phase
   * - 0x110 + 0x20 b
     - NCO_INC
     - [31:0]
     - increment
     - RW
     - 0
     - shadow NCO increment of band b
   * - 0x114 + 0x20 b
     - NCO_PHASE
     - [31:0]
     - phase
     - RW
     - 0
     - initial NCO phase of band b
   * - 0x200
     - BIST_CTRL
     - [0]
     - start
     - WO
     -
     - requests a BIST run
   * - 0x204
     - BIST_STATUS
     - [0]
     - busy
     - RO
     - 0
     - BIST runs
   * -
     -
     - [1]
     - done
     - RO
     - 0
     - a run has finished, until the next accepted start
   * -
     -
     - [2]
     - refused
     - RO
     - 0
     - a start was refused, until the next accepted start
   * -
     -
     - [3]
     - pass
     - RO
     - 0
     - done and no macro failed
   * - 0x208
     - BIST_FAIL
     - [14:0]
     - fail
     - RO
     - 0
     - fail flag of macro m at bit m
   * - 0x240 + 4 m
     - BIST_ADDR_m
     - [8:0]
     - address
     - RO
     - 0
     - first failing address of macro m, m = 0 to 14

``RPL_CTRL`` reads back bits [3:0], [9] and [10] as written and ``load_enable`` as it stands, and its bits [7:4] and [31:11] read 0. The shadow and initial-phase registers read back as written. The band offsets are b = 0 to 3, and the words at 0x118 + 0x20 b and 0x11C + 0x20 b are unmapped.

APB transfers
-------------

Every access outside a sample reset is carried to the sample domain and completes with ``apb_pready`` after 1 to 8 wait states at the rated clock frequencies, and more when ``clk_sample`` is slower. The number of wait states is free. An access that meets the reset may complete without a wait state (see Sample reset alone). ``apb_pready`` is 1 only in the access phase that completes a transfer and 0 in every other cycle. A write has taken effect in the sample domain when its transfer completes, so a read that follows sees it.

.. list-table::
   :header-rows: 1

   * - access
     - ``apb_pslverr``
     - effect
   * - read or write of an unmapped address
     - 1
     - write ignored, read data 0
   * - write to a read-only register (ID, REC_OVERRUN_COUNT, REC_LAST_COUNT, BIST_STATUS, BIST_FAIL, BIST_ADDR_m)
     - 1
     - ignored
   * - write to REC_STATUS or RPL_STATUS
     - 0
     - W1C bits written 1 are cleared, the rest ignored
   * - read of a write-only register (RPL_CMD, COEF_DATA, BIST_CTRL)
     - 0
     - read data 0
   * - REC_CTRL write with enable 1 while BIST runs or in the cycle a start is accepted
     - 1
     - ignored
   * - COEF_DATA write outside idle, while BIST runs or in the cycle a start is accepted
     - 1
     - ignored
   * - any access while the sample domain is in reset
     - 1
     - ignored, read data 0
   * - BIST_CTRL write of start 1 that is refused
     - 0
     - BIST_STATUS.refused set

A COEF_DATA write accepted in idle reaches the macro before the first coefficient read of any run that follows.

Taps 0 to 7 of every phase can be written at any ``TAPS`` value. A write to a tap at or above ``TAPS`` is accepted and stored but does not enter the filter, so a table of eight taps per phase gives the same output as its first ``TAPS`` taps alone, whatever the upper taps hold. The even taps are kept in coefficient macro 0 and the odd taps in macro 1 (see BIST for their fail flags).

Requests that meet
==================

Where two requests reach one register or resource in the same cycle, the outcome is as follows. Where the table says the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB and TAP BIST starts reaching the request register in the same cycle
     - one start, judged once
   * - a BIST start while BIST runs, from either side
     - refused, ``refused`` set, the run goes on
   * - TAP and APB reading the BIST status
     - order free, reads have no side effect
   * - a BIST start accepted, with a record enable write, a COEF_DATA write or replay arming in the same cycle
     - the start counts as running: the write is refused and replay stays idle
   * - a BIST start accepted at the edge that accepts a replay word
     - the word is discarded by the flush
   * - BIST end and a write of 1 to COEF_CTRL.valid in the same cycle
     - valid is 0
   * - a hardware clear of ``load_enable`` and an APB write of 1 in the same cycle
     - ``load_enable`` is 0
   * - a hardware set of a sticky flag and its W1C write in the same cycle
     - the flag stays 1
   * - an overrun and the clear of REC_OVERRUN_COUNT in the same cycle
     - the count is 1
   * - stop and apply in one RPL_CMD write
     - stop, apply has no effect
   * - stop and underrun in the same cycle
     - idle, ``underrun`` set
   * - ``replay_start`` and a stop or a clear of COEF_CTRL.valid in armed
     - see Replay start strobes
   * - apply and ``replay_start`` together
     - the start takes the shadows, as apply would
   * - a write of the shadow or initial-phase registers during a run
     - kept for the next apply or start, the run is unchanged
   * - a write of ``band_enable`` in armed or running
     - applies from the next arming
   * - a write of ``dac_offset_binary`` or ``dac_swap_iq`` in running
     - the format changes between two samples (see DAC output format)
   * - a replay word for a band in the cycle its bank is returned
     - order free, the word goes to that bank in that cycle or the next
   * - the host taking a record bank's last word and a round needing a bank
     - order free, the overrun flag and count tell which
   * - record enable cleared and set again while the final round is emitted
     - the old bank closes with ``tlast`` after the final round, the new recording starts after it
   * - ``replay_start`` during recording
     - no effect on the record stream
   * - an Update-IR with MBIST_START while the previous request's handshake is open
     - ignored

BIST
====

A start comes from a write of 1 to ``BIST_CTRL.start`` or from Update-IR with MBIST_START. Both go to one request register in the sample domain, and the first wins. A start is accepted only when BIST is not running, ``REC_CTRL.enable`` is 0, ``REC_STATUS.empty`` is 1 (the last word has left the output stage) and replay is idle. The two record conditions are taken one cycle before the request is judged, so a start judged in the cycle at which the last word leaves is refused. Otherwise it is refused and ``refused`` is set, readable from both sides. An accepted start clears ``done``, ``refused`` and every fail flag and address, sets ``busy`` and flushes the replay input. While BIST runs, record enable writes of 1 fail, replay stays idle, ``rec_axis_tvalid`` and ``rpl_axis_tready`` are 0 and COEF_DATA writes fail. At the end ``busy`` falls and ``done`` rises, every replay bank is with the host and empty (every free-bank count is 2), the record banks are empty and ``COEF_CTRL.valid`` is 0. Until then the free-bank counts keep their values from before the start. ``rpl_axis_tready`` is 1 again from the second ``clk_sample`` edge after ``done`` rises. A TAP start that waits across a sample reset is judged after the reset ends.

.. list-table::
   :header-rows: 1

   * - m
     - macro
     - instance
     - group
   * - 0 to 3
     - record bank 0 low, bank 0 high, bank 1 low, bank 1 high (512x64)
     - ``u_buffers.g_rec[m].u_rec_collar``
     - 0
   * - 4
     - aligner (two-port 256x32)
     - ``u_encoder.u_aligner_collar``
     - 0
   * - 5, 6
     - replay band 0 bank 0, bank 1
     - ``u_buffers.g_rpl[n].u_rpl_collar`` (n = 0, 1)
     - 1
   * - 7, 8
     - replay band 1 bank 0, bank 1
     - ``u_buffers.g_rpl[n].u_rpl_collar`` (n = 2, 3)
     - 1
   * - 9, 10
     - coefficient macro 0 (even taps), 1 (odd taps) (256x64)
     - ``u_resampler.u_coef_collar[0..1]``
     - 1
   * - 11, 12
     - replay band 2 bank 0, bank 1
     - ``u_buffers.g_rpl[n].u_rpl_collar`` (n = 4, 5)
     - 2
   * - 13, 14
     - replay band 3 bank 0, bank 1
     - ``u_buffers.g_rpl[n].u_rpl_collar`` (n = 6, 7)
     - 2

A fail flag is set at the first miscompare of its macro, and the address is that of the first miscompare. APB reads the status in the sample domain directly. The TAP reads a copy in its own domain, described under JTAG.

JTAG
====

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0101. Test-Logic-Reset selects IDCODE. TDI and TMS are taken on the rising edge of ``jtag_tck``, and ``jtag_tdo`` and ``jtag_tdo_en`` change on the falling edge. ``jtag_tdo_en`` is 1 in Shift-IR and Shift-DR. While it is 0, ``jtag_tdo`` is not specified. Data registers shift LSB first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, the ``IDCODE`` parameter
   * - MBIST_START
     - 1000
     - 1 bit, captures 0. Update-IR sends one start request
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
     - fail[14:0]
   * - [18+9m +: 9]
     - first failing address of macro m

Capture-DR takes the status from a copy in the TCK domain. Busy, done and refused reach it through two-stage synchronizers, which advance only on rising edges of ``jtag_tck``. Counted from a change of these bits, a Capture-DR at the first or second rising edge shows the old value and one at the fourth or a later edge shows the new value. One at the third edge shows the new value unless the change came within a setup time of the first edge. The count is in edges, so it holds while TCK is stopped, and with TCK running the bits are never older than 4 TCK periods. The fail flags and addresses are copied only while BIST is not running, so they may be stale while busy is 1. Software polls until done is 1 and reads the fail fields from a later capture, which is then current.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
     - clears
   * - ``rst_sample_n``
     - 85 ns (10 ``clk_sample`` periods, more than 4 ``apb_pclk`` periods)
     - second or third ``clk_sample`` edge after the rise
     - datapath, buffers, registers, BIST, the sample side of the bridge
   * - ``apb_presetn``
     - 85 ns
     - second or third ``apb_pclk`` edge after the rise
     - APB side of the bridge and its request stage in the sample domain
   * - ``jtag_trst_n``
     - 50 ns (one TCK period)
     - at the rise, with recovery and removal against ``jtag_tck``
     - TAP to Test-Logic-Reset, instruction IDCODE

Assertion is asynchronous and needs no clock, and release needs the domain's clock running. The sample and APB minimums hold the reset through at least four edges of both clocks whose synchronizers it clears (its own ``reset_sync`` and the copy in the other domain), so that every stage and every handshake flip-flop behind them is cleared with the clocks running. The TAP reset has no synchronizer, and one period covers its recovery and removal checks. A shorter pulse is not supported. The resets may be asserted in any order and together.

Sample reset alone
------------------

Everything in the sample domain returns to its reset value, the configuration registers included. During the reset ``rec_axis_tvalid``, ``rpl_axis_tready`` and ``dac_valid`` are 0, and a word offered on either stream is not taken. A recording or run that the reset cuts is lost, and the macros' contents are not specified afterwards. A BIST run is aborted with ``done`` 0. Every APB transfer that completes while the sample domain is in reset, including one in flight when it starts, completes with ``apb_pslverr`` 1 and read data 0. A transfer whose setup phase starts within three ``apb_pclk`` edges of the release may complete with an error or normally, and later transfers complete normally. A TAP start request that is open across the reset is judged when the sample domain leaves reset, whether or not it was judged before the reset. The TAP keeps working, and its status copy takes the reset values.

In the first cycles after the release ``rpl_axis_tready`` stays 0 until the domain leaves reset, and then the port accepts words and discards them, since ``load_enable`` is 0. A strobe after the release finds replay idle and sets ``strobe_ignored``.

APB reset alone
---------------

The APB side of the bridge and its request stage in the sample domain are reset, and the configuration is kept. While it lasts ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no transfer completes. A register write whose request had reached the sample domain takes effect either fully or not at all. A transfer presented in the first cycle after the release waits with ``apb_pready`` 0 until the APB side leaves reset and then completes normally.

TAP reset alone
---------------

The TAP goes to Test-Logic-Reset with IDCODE selected. A BIST run already started goes on. A start request whose handshake the reset cuts results in one start or none. When ``jtag_trst_n`` is released one TCK edge before the first edge that takes TMS at 0, the TAP moves to Run-Test/Idle at that edge, and an IDCODE read that starts at once returns the parameter value.
