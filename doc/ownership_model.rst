Bank ownership models
=====================

The buffer manager passes record and replay banks between the host side and the datapath side. A bank
always has exactly one owner, and the owner alone may access its macros. The hand-over rules below are the
block's memory-ordering protocol. They were model-checked with Rumur before the buffer manager's RTL was
written, and the rules that the models forced are part of the specification from now on.

Record banks
------------

The record buffer has two banks of 1024 words. The encoder fills one bank with rounds of 16 words (one
block of each band). A full bank is handed to the host, which drains it over ``rec_axis`` with
``rec_axis_tlast`` on its last word. The encoder then continues in the other bank if that bank is free.
Otherwise the whole round is dropped and counted as an overrun. A bank becomes free again once the host has
taken its last word. Clearing ``REC_CTRL.enable`` closes the current bank after the final round and hands it
over the same way.

The write or drop decision for a round is taken at its first word and held for the rest of the round, so a
bank that becomes free in the middle of a dropped round takes no part of it. The encoder marks the last word
of the final round, and the buffer manager closes the bank on that mark. It never derives the close from the
current value of ``REC_CTRL.enable``. When the enable is cleared while no round is being acquired or emitted,
the encoder sends a close request instead, and the buffer manager closes the current bank at once if it
holds words. An empty bank is not handed over.

A BIST start is accepted only with ``REC_CTRL.enable`` = 0 and ``REC_STATUS.empty`` = 1. A write of
``REC_CTRL.enable`` = 1 is refused with ``pslverr`` while BIST runs, and also in the cycle in which a BIST
start is accepted, because the two checks would otherwise both pass against the old state.
``REC_LAST_COUNT`` is valid from the close until the enable is set again, since the next recording can close
its own final bank before the host has drained the previous one.

Replay banks
------------

Each band owns two banks of 512 words. A bank is host-owned (free or being filled) or datapath-owned (full,
being read). The host fills the band's fill bank from word 0, and the bank passes to the datapath at its
512th word or at a beat with ``tlast``. The fill pointer then toggles. The decoder reads a datapath-owned
bank in whole 4-word blocks, and the last word read of its last block returns the bank to the host, empty.
The read pointer toggles at the request of that block.

A bank closed with fewer than 4 words holds no whole block. It is not handed over. It stays host-owned and
empty, the fill pointer stays on it, and ``format_error`` is set. A longer bank that ends in a partial block
is handed over with its count rounded down to whole blocks, and ``format_error`` is set.

``RPL_STATUS`` reports, per band, the number of free banks::

    free_banks[b] = (host-owned banks of b) - (banks of b opened at the port and not yet closed)

A bank counts as opened from the edge at which the port accepts its first beat with loading enabled, and
stops counting when the write stage closes or returns it. The host must start a bank only for a band whose
free count is non-zero, serving first the band nearest to underrun. With this rule the beat at the head of
the input register always finds a bank, so ``rpl_axis_tready`` never falls for head-of-line reasons. A host
that breaks the rule can block every band behind one full band, and only a stop, an underrun, BIST or a
reset then clears the block.

Stop, underrun, BIST start, BIST end and reset flush the replay side. Every bank becomes host-owned and empty,
the input register, the skid buffer and the write stage are emptied, block reads in progress (including one
requested in the flush cycle) are cancelled, and no word reaches the decoder after the flush edge.
``load_enable`` is cleared. Because the regfile clears it one cycle after the flush, the port treats it as 0
while the buffer manager's ``load_disable`` is asserted, and ``RPL_STATUS.load_enable`` reads the same
masked value. Beats accepted while loading is disabled are discarded at the port. The block cannot tell an
old beat from a new one, so software must set ``load_enable`` only after the host DMA has sent every beat of
a transfer that began before the flush. Note that ``RPL_CTRL`` also holds ``band_enable``, so a
read-modify-write of ``band_enable`` across an underrun would set ``load_enable`` again. Software writes
``load_enable`` = 1 only when it starts a transfer.

Replay arms when, for every enabled band, the decoder holds its current and next block, or holds at least one
block and no further whole block is available. The condition is evaluated in idle only. In armed the decoder
goes on reading as data arrives, and only ``COEF_CTRL.valid`` = 0, a stop or BIST return replay to idle.
A condition "a bank is datapath-owned" cannot be part of the rule, because reading the last block of a short
bank releases it.

Replay write pipeline
---------------------

The buffer manager looks up a beat's bank when the beat leaves the input register and writes the close one
cycle later. The pipeline below is the one the cycle model checks.

========================  ==============================================================================
stage                     action
========================  ==============================================================================
port                      beat accepted on ``tvalid & tready``; keep bit = ``load_enable & !load_disable``;
                          opened count of the band incremented at a bank's first kept beat
input register and skid   head beat and one further beat; ``tready`` (registered) = no beat in the skid and
                          no BIST, with a BIST start accepted in the same cycle counted as BIST
lookup                    owner, count and fill pointer of the head beat's band, with the write stage
                          forwarded when it holds a beat of the same band
write                     macro write, count update, close or short return, fill pointer toggle, opened
                          count decremented
block request             accepted when the band's read engine is idle, a whole unread block exists in the
                          read bank and the decoder has room for it; the read pointer moves here
block read                one word read per cycle; the bank's release is written at the edge of the last
                          word read of its last block
return                    word to the decoder one cycle after its read
========================  ==============================================================================

The specification names no bypass. One is needed in the lookup: when the write stage holds a beat of the same
band, the lookup takes the address after it, or, if that beat closes the bank, the other bank at address 0,
or, after a short return, the same bank at address 0. Without it two beats of one band on consecutive cycles
get the same address. A one-cycle stall of the head beat behind a beat of its own band is an equally safe
alternative and halves the single-band rate to 0.5 beats per cycle. The model was run with the bypass.
``blk_avail`` is low while the band's read engine is busy, so each band has one block read at a time and one
idle cycle between blocks.

Models
------

The models are cut to the smallest sizes at which the requests still collide. A replay block has 2 words and
a bank 2 blocks, which keeps short banks, partial blocks, full banks and back-to-back banks. A record round
has 2 words and a bank 2 rounds. Every word carries its position in its bank, the place of its bank in the
band's stream (counted from the bank the decoder reads next and shifted down at each release), and a mark
for beats that belong to the time before the latest flush.

=================  ==========================  ========  ===================================  =========  ======
model              file                        level     size                                    states  time
=================  ==========================  ========  ===================================  =========  ======
record             model/ownership/record.m    messages  bank of 2 rounds, output stage of 2     11,246  < 1 s
replay             model/ownership/replay.m    messages  2 bands, input register and skid     1,515,682  26 s
pipeline, 1 band   model/ownership/pipeline.m  cycles    1 band, full pipeline                    6,190  < 1 s
pipeline, 2 bands  model/ownership/pipeline.m  cycles    2 bands, 14 cycles from reset        1,229,448  179 s
=================  ==========================  ========  ===================================  =========  ======

Times are for 4 threads, except the bounded two-band run. It uses one thread, because a bounded search on
several threads does not stay in breadth-first order and can miss states within the bound. Idle fields are undefined, so equal states compare equal. In the message models
every component acts in any order, and a message that its receiver does not expect in its current state
fails an assertion. In the cycle model one rule is one clock cycle, and its parameters are the inputs of the
cycle: the beat that the host presents next, the block that the decoder uses up, and one of flush, software
setting ``load_enable``, BIST start or BIST end.

Each model runs in two modes chosen at reset. In one, stop, underrun and BIST may happen at any time. In the
other they never happen, and the models then require that all host data drains. The record model's second
mode sets the enable only once, so it can require that the recording drains after the enable is cleared.

=============================================  ======  ======  ========
property                                       record  replay  pipeline
=============================================  ======  ======  ========
no write into a bank the other side owns       yes     yes     yes
no read from a bank the other side owns        yes     yes     yes
no macro written and read in one cycle                         yes
no close and release of one bank in one cycle                  yes
datapath reads whole blocks, in order                  yes     yes
host receives whole rounds, in order           yes
``tlast`` exactly at bank ends and after the   yes
final round
no old beat written or delivered                       yes     yes
BIST finds every bank and stage empty          yes     yes     yes
no beat accepted during BIST                                   yes
head beat always finds a bank                          yes     yes
free count never negative                              yes     yes
every state can return to idle or empty        yes     yes     yes
all host data drains without flush             yes     yes     yes
=============================================  ======  ======  ========

Cover statements show that the pipeline runs reach both banks of a band with the datapath, a bank write
and a block read in one cycle, a close forwarded to the next beat, and both bands reading blocks at once.
The two-band run reaches each of them within its 14 cycles.

The liveness properties ask that from every reachable state some continuation reaches the idle or drained
state. The two-band pipeline run is bounded, so it checks the safety properties only.

Decisions
---------

Each decision is a constant in its model. The fault runs switch one constant off, and each of them fails.

====  ============================================================  =======================  ==============================
id    decision                                                      constant                 failure without it
====  ============================================================  =======================  ==============================
W1    close the last bank on the final round's mark                 CLOSE_WITH_ROUND         final word without ``tlast``
W2    close request when nothing is in flight                       CLOSE_WITHOUT_ROUND      deadlock, bank never sent
W3    enable write refused during BIST                              ENABLE_REFUSED_IN_BIST   BIST with enable set
W4    enable write refused in the cycle a BIST start is accepted    ENABLE_REFUSED_AT_START  BIST with enable set
W5    BIST only with the record side empty                          BIST_NEEDS_EMPTY         recorded data destroyed
R1    bank with no whole block stays with the host                  SHORT_BANK_RETURNED      band stuck, data never drains
R2    free count includes banks opened at the port                  FREE_COUNT_AT_PORT       head-of-line block
R3    ``load_enable`` set only after the old transfer has ended     LOAD_AFTER_QUIET         old beat written
R4    flush empties input register and skid                         FLUSH_QUEUE              beat held across BIST
R5    host starts a bank only with a free bank                      HOST_BANK_RULE           all bands blocked
P1    lookup forwards the write stage of the same band              WRITE_BYPASS             word overwritten
P2    ``load_enable`` masked while ``load_disable`` is asserted     MASK_AFTER_FLUSH         old beat written
P3    flush cancels block reads, also one requested in the flush    FLUSH_CANCELS_READ       bank read during BIST
      cycle
P4    ``tready`` low from the edge at which BIST starts             TREADY_SEES_START        beat accepted during BIST
====  ============================================================  =======================  ==============================

The arm condition, the drop decision held for a round, the validity of ``REC_LAST_COUNT`` and the release
timing were decided while the models were written. They have no fault run.

Bench cases
-----------

Every counterexample is a testbench case at full size. Unless stated, the case starts after reset with
coefficients valid, all bands enabled and ``load_enable`` = 1.

====  ==================================  ==============================================  ============================================
id    initial state                       sequence                                        expected
====  ==================================  ==============================================  ============================================
W1    recording, a round being acquired   clear ``REC_CTRL.enable`` 30 cycles into the    bank closed after that round, ``tlast`` on
                                          round, set it again 40 cycles later             its last word, new recording in the other
                                                                                          bank from sequence 0
W2    recording, bank holds rounds,       hold ``cap_valid`` low for 200 cycles, then     bank handed over at once with ``tlast``,
      ``cap_valid`` low                   clear the enable                                ``REC_LAST_COUNT`` = its words; with an
                                                                                          empty bank nothing is handed over
W3    BIST running                        write ``REC_CTRL.enable`` = 1                   ``pslverr``, enable reads 0
W4    record empty, replay idle           APB write of ``REC_CTRL.enable`` = 1 and TAP    BIST starts, the write returns ``pslverr``,
                                          MBIST_START request reaching the sample domain  enable reads 0
                                          in one cycle
W5    enable cleared, final round or      BIST start (APB and TAP), host ``tready`` low   refused, ``BIST_STATUS.refused`` = 1,
      final bank not yet taken by the                                                     recorded data delivered afterwards
      host
W6    bank A draining slowly, bank B      host takes A's last word in the middle of the   that round dropped whole, overrun count + 1,
      full                                next round                                      next round at word 0 of bank A
R1    band 1 empty                        one beat with ``tlast``; repeat with 2 and 3    ``format_error`` = 1, free count of band 1
                                          beats; then 512 beats                           back to 2, the 512 words land in bank 0 and
                                                                                          are read whole, replay arms
R2    decoder not reading                 band 0: 8-word bank with ``tlast``, then a      free count of band 0 falls at each first
                                          4-word bank, back to back, host reading         accepted beat, reads 0 after the second
                                          ``RPL_STATUS`` throughout and keeping the rule  bank, ``tready`` never held low by a beat
R3    band 0 transfer of 512 beats at     stop, DMA sends the remaining 412 beats, then   412 beats accepted and discarded, the new
      beat 100                            software sets ``load_enable`` and sends a new   run's bank 0 holds only the new bank
                                          bank
R4    band 0 both banks datapath-owned,   host breaks the rule: two band 0 beats, then    beats discarded, ``tready`` low during BIST,
      replay idle                         BIST start, BIST end, ``load_enable``, new      new bank read whole, no old word
                                          bank
R5    band 0 both banks datapath-owned,   band 0 beat (rule broken), then band 1 data     ``tready`` low for all bands until stop;
      band 1 one bank, replay armed                                                       after ``replay_start`` band 1 underruns,
                                                                                          ``underrun`` = 1, all banks free
R6    band 0 one 4-word bank, other       wait, then send another band 0 bank             replay arms with one band 0 block and stays
      bands full                                                                          armed when the bank arrives
P1    empty                               band 0 at one beat per cycle: 512-beat bank,    consecutive addresses, new bank at word 0,
                                          next bank in the next cycle, a 3-beat short     short bank refilled from word 0
                                          bank followed by a beat in the next cycle
P2    band 0 streaming one beat per       ``RPL_CMD.stop``                                beat accepted in the cycle after the flush
      cycle                                                                               is discarded, ``load_enable`` reads 0 from
                                                                                          that cycle, no old word stored
P3    band 0 bank datapath-owned,         stop, and separately BIST start, in the cycle   no ``word_valid_r`` after the flush edge, no
      decoder requesting                  of a ``blk_req`` and in each cycle of the       replay macro access, banks free
                                          block read
P4    host with ``tvalid`` = 1,           BIST start                                      no beat accepted from the next cycle,
      ``tready`` = 1                                                                      ``tready`` low until BIST ends
P5    two bands streaming, host keeping   run for several banks with the decoder reading  ``tready`` high throughout, skid never holds
      the rule                                                                            a beat
====  ==================================  ==============================================  ============================================

What the models leave out
-------------------------

- Full sizes. Banks of 512 and 1024 words and blocks of 4 words are cut down, so counter widths and the
  ``REC_LAST_COUNT`` value are not checked.
- Four bands. The replay models have two, so a case that needs three bands to collide is not covered.
- The two-band pipeline beyond 14 cycles from reset, and its liveness. One band is exhaustive.
- A cycle model of the record side. There the write and drop decision and the host read touch different
  banks, and the message model covers the decision held across a round.
- Record and replay together. Each model takes the other side's BIST condition as given.
- Sample and APB resets, band enable changes, software clearing ``load_enable`` without a flush, coefficient
  writes, apply, and the resampler's timing. An underrun may happen whenever a running band holds no block.
- The sticky flags, sequence numbers and header fields, and the regfile's APB latency. The host reads
  ``RPL_STATUS`` as the buffer manager's registers stand after the edge.
- A decoder that requests blocks late. In the cycle model it requests as soon as it may.

Running
-------

``make model`` runs the four configurations in about 4 minutes and prints the state count of each. ``make model-faults`` runs
every fault configuration and fails if one of them passes. Both write to ``build/model/`` and run outside CI.
