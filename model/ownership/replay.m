-- replay bank ownership, message level
-- banks are cut to 2 blocks of 2 words, so a short bank, a partial block and a full bank all occur

const
  BANDS       : 2;
  BLOCK_WORDS : 2;
  BANK_BLOCKS : 2;
  BANK_WORDS  : 4;
  QUEUE_DEPTH : 2;
  SEQ_LIMIT   : 4;

  -- decisions, each one is switched off by a fault run of the makefile
  SHORT_BANK_RETURNED : true;
  FREE_COUNT_AT_PORT  : true;
  LOAD_AFTER_QUIET    : true;
  FLUSH_QUEUE         : true;
  HOST_BANK_RULE      : true;

type
  band_t  : 0..BANDS-1;
  bank_t  : 0..1;
  pos_t   : 0..BANK_WORDS-1;
  count_t : 0..BANK_WORDS;
  block_t : 0..BANK_BLOCKS;
  seq_t   : 0..SEQ_LIMIT;
  held_t  : 0..2;
  free_t  : -4..2;
  owner_t : enum { HOST, DATAPATH };
  state_t : enum { IDLE, ARMED, RUNNING };

  -- bseq is the bank's place in the band's stream, counted from the bank the decoder reads next
  word_t : record
    pos   : pos_t;
    bseq  : seq_t;
    stale : boolean;
  end;

  beat_t : record
    band  : band_t;
    pos   : pos_t;
    bseq  : seq_t;
    last  : boolean;
    stale : boolean;
  end;

  bank_rec : record
    owner : owner_t;
    count : count_t;
    data  : array [pos_t] of word_t;
  end;

var
  -- bank table and decoder
  bank       : array [band_t] of array [bank_t] of bank_rec;
  fill_bank  : array [band_t] of bank_t;
  read_bank  : array [band_t] of bank_t;
  read_block : array [band_t] of block_t;
  held       : array [band_t] of held_t;

  -- input register and skid buffer
  queue  : array [0..QUEUE_DEPTH-1] of beat_t;
  queued : 0..QUEUE_DEPTH;

  -- registers
  load_enable : boolean;
  coef_valid  : boolean;
  replay      : state_t;
  bist_busy   : boolean;

  -- host dma, one transfer per band is one bank
  open       : array [band_t] of boolean;
  sent       : array [band_t] of count_t;
  host_seq   : array [band_t] of seq_t;
  host_stale : array [band_t] of boolean;

  -- stop, underrun and bist are allowed only when set, so that drain can be checked without them
  escape_allowed : boolean;

function block_available(b : band_t) : boolean;
begin
  return bank[b][read_bank[b]].owner = DATAPATH
       & read_block[b] * BLOCK_WORDS < bank[b][read_bank[b]].count;
end;

function room(b : band_t) : boolean;
begin
  return bank[b][fill_bank[b]].owner = HOST;
end;

function host_banks(b : band_t) : free_t;
var n : free_t;
begin
  n := 0;
  for k : bank_t do
    if bank[b][k].owner = HOST then
      n := n + 1;
    end;
  end;
  return n;
end;

-- banks the port has opened (one beat accepted) and the table has not closed
function port_opened(b : band_t) : free_t;
var n : free_t;
begin
  n := 0;
  if bank[b][fill_bank[b]].owner = HOST & bank[b][fill_bank[b]].count > 0 then
    n := n + 1;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queued then
      if queue[i].band = b & queue[i].pos = 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_banks(b : band_t) : free_t;
var n : free_t;
begin
  if FREE_COUNT_AT_PORT then
    return host_banks(b) - port_opened(b);
  end;
  n := 0;
  for k : bank_t do
    if bank[b][k].owner = HOST & bank[b][k].count = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function arm_ready(b : band_t) : boolean;
begin
  return held[b] = 2 | (held[b] > 0 & !block_available(b));
end;

procedure clear_bank(b : band_t; k : bank_t);
begin
  bank[b][k].owner := HOST;
  bank[b][k].count := 0;
  undefine bank[b][k].data;
end;

procedure flush();
begin
  for b : band_t do
    for k : bank_t do
      clear_bank(b, k);
    end;
    fill_bank[b] := 0;
    read_bank[b] := 0;
    read_block[b] := 0;
    held[b] := 0;
    host_seq[b] := 0;
    if open[b] then
      host_stale[b] := true;
    end;
  end;
  if FLUSH_QUEUE then
    queued := 0;
    undefine queue;
  else
    for i : 0..QUEUE_DEPTH-1 do
      if i < queued then
        queue[i].stale := true;
      end;
    end;
  end;
  load_enable := false;
  if replay = ARMED | replay = RUNNING then
    replay := IDLE;
  end;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- the decoder has taken the bank with bseq 0, so every later word moves up one place
procedure shift_band(b : band_t);
begin
  for k : bank_t do
    for p : pos_t do
      if p < bank[b][k].count then
        if !bank[b][k].data[p].stale then
          assert bank[b][k].data[p].bseq > 0 "word of the released bank left behind";
          bank[b][k].data[p].bseq := bank[b][k].data[p].bseq - 1;
        end;
      end;
    end;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queued then
      if queue[i].band = b & !queue[i].stale then
        assert queue[i].bseq > 0 "queued beat belongs to a released bank";
        queue[i].bseq := queue[i].bseq - 1;
      end;
    end;
  end;
  assert host_seq[b] > 0 "host stream behind the decoder";
  host_seq[b] := host_seq[b] - 1;
end;

procedure close_bank(b : band_t);
var k : bank_t;
    n : count_t;
begin
  k := fill_bank[b];
  n := bank[b][k].count;
  if n < BLOCK_WORDS & SHORT_BANK_RETURNED then
    -- no whole block, so the bank stays with the host and the next beat refills it
    clear_bank(b, k);
  else
    bank[b][k].owner := DATAPATH;
    bank[b][k].count := n - n % BLOCK_WORDS;
    for p : pos_t do
      if p >= n - n % BLOCK_WORDS then
        undefine bank[b][k].data[p];
      end;
    end;
    fill_bank[b] := 1 - k;
  end;
end;

ruleset e : boolean do
  startstate "reset"
  begin
    for b : band_t do
      for k : bank_t do
        clear_bank(b, k);
      end;
      fill_bank[b] := 0;
      read_bank[b] := 0;
      read_block[b] := 0;
      held[b] := 0;
      open[b] := false;
      undefine sent[b];
      host_seq[b] := 0;
      undefine host_stale[b];
    end;
    queued := 0;
    undefine queue;
    load_enable := false;
    coef_valid := false;
    replay := IDLE;
    bist_busy := false;
    escape_allowed := e;
  end;
end;

-- host

ruleset b : band_t do
  rule "host starts a bank"
    !open[b] & load_enable & (!HOST_BANK_RULE | free_banks(b) > 0)
  ==>
  begin
    open[b] := true;
    sent[b] := 0;
    host_stale[b] := false;
  end;
end;

ruleset b : band_t; last : boolean do
  rule "host sends a beat"
    open[b] & queued < QUEUE_DEPTH & !bist_busy
  ==>
  var p : pos_t;
      done : boolean;
  begin
    p := sent[b];
    done := last | p = BANK_WORDS - 1;
    if load_enable then
      queue[queued].band := b;
      queue[queued].pos := p;
      queue[queued].bseq := host_seq[b];
      queue[queued].last := last;
      queue[queued].stale := host_stale[b];
      queued := queued + 1;
    end;
    if done then
      if !host_stale[b] & p + 1 >= BLOCK_WORDS then
        host_seq[b] := host_seq[b] + 1;
      end;
      open[b] := false;
      undefine sent[b];
      undefine host_stale[b];
    else
      sent[b] := p + 1;
    end;
  end;
end;

-- buffer manager write side

rule "head beat written"
  queued > 0 & room(queue[0].band)
==>
var b : band_t;
    k : bank_t;
    n : count_t;
begin
  b := queue[0].band;
  k := fill_bank[b];
  n := bank[b][k].count;
  assert n < BANK_WORDS "write past the end of a bank";
  assert !queue[0].stale "old beat written into a bank";
  bank[b][k].data[n].pos := queue[0].pos;
  bank[b][k].data[n].bseq := queue[0].bseq;
  bank[b][k].data[n].stale := queue[0].stale;
  bank[b][k].count := n + 1;
  if queue[0].last | n + 1 = BANK_WORDS then
    close_bank(b);
  end;
  pop_queue();
end;

-- decoder

ruleset b : band_t do
  rule "decoder reads a block"
    held[b] < 2 & block_available(b) & !bist_busy
  ==>
  var k : bank_t;
      j : block_t;
      p : pos_t;
  begin
    k := read_bank[b];
    j := read_block[b];
    assert bank[b][k].owner = DATAPATH "block read from a host-owned bank";
    for w : 0..BLOCK_WORDS-1 do
      p := j * BLOCK_WORDS + w;
      assert !bank[b][k].data[p].stale "old beat reached the decoder";
      assert bank[b][k].data[p].bseq = 0 "block read from a later bank";
      assert bank[b][k].data[p].pos = p "word out of order";
    end;
    held[b] := held[b] + 1;
    if (j + 1) * BLOCK_WORDS = bank[b][k].count then
      clear_bank(b, k);
      shift_band(b);
      read_bank[b] := 1 - k;
      read_block[b] := 0;
    else
      read_block[b] := j + 1;
    end;
  end;

  rule "decoder uses a block"
    replay = RUNNING & held[b] > 0
  ==>
  begin
    held[b] := held[b] - 1;
  end;

  rule "underrun"
    escape_allowed & replay = RUNNING & held[b] = 0
  ==>
  begin
    flush();
  end;
end;

-- replay control

rule "arm"
  replay = IDLE & coef_valid & !bist_busy & forall b : band_t do arm_ready(b) end
==>
begin
  replay := ARMED;
end;

rule "replay_start"
  replay = ARMED
==>
begin
  replay := RUNNING;
end;

rule "stop"
  escape_allowed
==>
begin
  flush();
end;

rule "coefficients marked valid"
  !coef_valid & replay = IDLE & !bist_busy
==>
begin
  coef_valid := true;
end;

rule "coefficients marked invalid"
  coef_valid
==>
begin
  coef_valid := false;
  if replay = ARMED then
    replay := IDLE;
  end;
end;

rule "load_enable set"
  !load_enable & (!LOAD_AFTER_QUIET | forall b : band_t do !(open[b] & host_stale[b]) end)
==>
begin
  load_enable := true;
end;

-- bist, the record side is taken to allow the start

rule "bist start"
  escape_allowed & !bist_busy & replay = IDLE
==>
begin
  flush();
  bist_busy := true;
end;

rule "bist end"
  bist_busy
==>
begin
  flush();
  bist_busy := false;
  coef_valid := false;
end;

-- properties

invariant "bank order"
  forall b : band_t do
    (bank[b][0].owner = bank[b][1].owner -> fill_bank[b] = read_bank[b])
    & (bank[b][0].owner != bank[b][1].owner ->
         bank[b][read_bank[b]].owner = DATAPATH & fill_bank[b] != read_bank[b])
  end;

invariant "no beat waits for a bank while the host keeps the rule"
  HOST_BANK_RULE -> (queued = 0 | room(queue[0].band));

invariant "free count never negative while the host keeps the rule"
  HOST_BANK_RULE -> forall b : band_t do free_banks(b) >= 0 end;

invariant "bist sees empty banks"
  bist_busy -> (queued = 0 & forall b : band_t do
    held[b] = 0 & forall k : bank_t do bank[b][k].owner = HOST & bank[b][k].count = 0 end
  end);

invariant "armed only with valid coefficients"
  replay = ARMED -> coef_valid;

liveness "replay returns to idle"
  !escape_allowed | (replay = IDLE & queued = 0 & !bist_busy);

liveness "host data drains without stop"
  escape_allowed | (queued = 0 & forall b : band_t do
    !open[b] & held[b] = 0 & forall k : bank_t do bank[b][k].count = 0 end
  end);
