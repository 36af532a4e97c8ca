-- record bank ownership, message level
-- a round is cut to 2 words and a bank to 2 rounds, so a bank fills, closes early and overruns

const
  ROUND_WORDS : 2;
  BANK_ROUNDS : 2;
  BANK_WORDS  : 4;
  OUT_DEPTH   : 2;
  TAG_LIMIT   : 4;

  -- decisions, each one is switched off by a fault run of the makefile
  CLOSE_WITH_ROUND    : true;
  CLOSE_WITHOUT_ROUND : true;
  ENABLE_REFUSED_IN_BIST  : true;
  ENABLE_REFUSED_AT_START : true;
  BIST_NEEDS_EMPTY    : true;

type
  bank_t  : 0..1;
  pos_t   : 0..BANK_WORDS-1;
  count_t : 0..BANK_WORDS;
  index_t : 0..ROUND_WORDS-1;
  tag_t   : 0..TAG_LIMIT;
  owner_t : enum { ENCODER, HOST };

  -- tag is the round's place among the written rounds the host has not yet taken
  word_t : record
    tag   : tag_t;
    index : index_t;
    final : boolean;
  end;

  out_t : record
    word : word_t;
    last : boolean;
    bank : bank_t;
  end;

  bank_rec : record
    owner : owner_t;
    count : count_t;
    data  : array [pos_t] of word_t;
  end;

var
  enable    : boolean;
  bist_busy : boolean;

  -- encoder, one round in acquisition and one in emission
  acquiring  : boolean;
  acq_final  : boolean;
  emitting   : 0..ROUND_WORDS;
  emit_final : boolean;

  -- buffer manager
  bank      : array [bank_t] of bank_rec;
  fill_bank : bank_t;
  dropping  : boolean;
  drain     : array [0..1] of bank_t;
  drains    : 0..2;
  read_pos  : pos_t;
  outq      : array [0..OUT_DEPTH-1] of out_t;
  outs      : 0..OUT_DEPTH;

  -- host scoreboard
  host_index : index_t;
  host_words : count_t;
  inflight   : tag_t;

  -- in one-shot runs the enable is set once, so drain after the clear can be checked
  one_shot : boolean;
  used     : boolean;

function record_empty() : boolean;
begin
  return !acquiring & emitting = 0 & drains = 0 & outs = 0
       & forall k : bank_t do bank[k].count = 0 end;
end;

procedure clear_bank(k : bank_t);
begin
  bank[k].owner := ENCODER;
  bank[k].count := 0;
  undefine bank[k].data;
end;

procedure hand_over();
begin
  bank[fill_bank].owner := HOST;
  drain[drains] := fill_bank;
  drains := drains + 1;
  fill_bank := 1 - fill_bank;
end;

procedure take_word(first : boolean; index : index_t; last : boolean; final : boolean);
var k : bank_t;
    n : count_t;
    closing : boolean;
begin
  k := fill_bank;

  -- the write or drop decision is taken on the first word and held for the round
  if first then
    dropping := bank[k].owner = HOST;
  end;

  if !dropping then
    n := bank[k].count;
    assert bank[k].owner = ENCODER "round written into a bank the host owns";
    assert n < BANK_WORDS "round written past the end of a bank";
    if first then
      bank[k].data[n].tag := inflight;
      inflight := inflight + 1;
    else
      assert n > 0 "round continued in an empty bank";
      bank[k].data[n].tag := bank[k].data[n - 1].tag;
    end;
    bank[k].data[n].index := index;
    bank[k].data[n].final := final;
    bank[k].count := n + 1;
  end;

  if last then
    if CLOSE_WITH_ROUND then
      closing := final;
    else
      closing := !enable;
    end;
    if !dropping & (bank[k].count = BANK_WORDS | closing) then
      hand_over();
    end;
    undefine dropping;
  end;
end;

procedure bist_start();
begin
  assert record_empty() "bist started while recorded data waits for the host";
  bist_busy := true;
  for k : bank_t do
    clear_bank(k);
  end;
  drains := 0;
  undefine drain;
  outs := 0;
  undefine outq;
end;

ruleset s : boolean do
  startstate "reset"
  begin
    enable := false;
    bist_busy := false;
    acquiring := false;
    undefine acq_final;
    emitting := 0;
    undefine emit_final;
    for k : bank_t do
      clear_bank(k);
    end;
    fill_bank := 0;
    undefine dropping;
    undefine drain;
    drains := 0;
    read_pos := 0;
    undefine outq;
    outs := 0;
    host_index := 0;
    host_words := 0;
    inflight := 0;
    one_shot := s;
    used := false;
  end;
end;

-- software

rule "enable set"
  !enable & (!ENABLE_REFUSED_IN_BIST | !bist_busy) & !(one_shot & used)
==>
begin
  enable := true;
  used := true;
end;

rule "enable cleared"
  enable
==>
begin
  enable := false;
  if acquiring then
    acq_final := true;
  elsif emitting > 0 then
    emit_final := true;
  elsif CLOSE_WITHOUT_ROUND then
    -- nothing in flight, so the bank is closed at once
    if bank[fill_bank].owner = ENCODER & bank[fill_bank].count > 0 then
      hand_over();
    end;
  end;
end;

rule "bist start"
  !bist_busy & !enable & (!BIST_NEEDS_EMPTY | record_empty())
==>
begin
  bist_start();
end;

-- apb enable write and tap start request land in one cycle and both see the old state
rule "enable set and tap bist start together"
  !enable & !bist_busy & !(one_shot & used) & (!BIST_NEEDS_EMPTY | record_empty())
==>
begin
  bist_start();
  if !ENABLE_REFUSED_AT_START then
    enable := true;
    used := true;
  end;
end;

rule "bist end"
  bist_busy
==>
begin
  bist_busy := false;
end;

-- encoder

rule "round starts"
  enable & !bist_busy & !acquiring
==>
begin
  acquiring := true;
  acq_final := false;
end;

-- emission of a round takes as long as acquisition, so the previous one has ended
rule "round complete"
  acquiring & emitting = 0
==>
begin
  acquiring := false;
  emitting := ROUND_WORDS;
  emit_final := acq_final;
  undefine acq_final;
end;

rule "encoder word"
  emitting > 0
==>
var last : boolean;
begin
  last := emitting = 1;
  take_word(emitting = ROUND_WORDS, ROUND_WORDS - emitting, last, last & emit_final);
  emitting := emitting - 1;
  if last then
    undefine emit_final;
  end;
end;

-- output stage

rule "output stage loads"
  drains > 0 & outs < OUT_DEPTH & !bist_busy
==>
var k : bank_t;
    last : boolean;
begin
  k := drain[0];
  assert bank[k].owner = HOST "host side reads a bank the encoder owns";
  last := read_pos + 1 = bank[k].count;
  outq[outs].word := bank[k].data[read_pos];
  outq[outs].last := last;
  outq[outs].bank := k;
  outs := outs + 1;
  undefine bank[k].data[read_pos];
  if last then
    if drains = 2 then
      drain[0] := drain[1];
    else
      undefine drain[0];
    end;
    undefine drain[1];
    drains := drains - 1;
    read_pos := 0;
  else
    read_pos := read_pos + 1;
  end;
end;

-- host

rule "host takes a word"
  outs > 0
==>
var w : word_t;
begin
  w := outq[0].word;
  assert w.tag = 0 "record word out of order";
  assert w.index = host_index "round split or reordered";
  assert !w.final | outq[0].last "recording ended without tlast";
  assert host_words < BANK_WORDS "more than one bank between tlasts";
  host_words := host_words + 1;

  if w.index = ROUND_WORDS - 1 then
    host_index := 0;
    for k : bank_t do
      for p : pos_t do
        if p < bank[k].count & !isundefined(bank[k].data[p].tag) then
          bank[k].data[p].tag := bank[k].data[p].tag - 1;
        end;
      end;
    end;
    for i : 1..OUT_DEPTH-1 do
      if i < outs then
        outq[i].word.tag := outq[i].word.tag - 1;
      end;
    end;
    inflight := inflight - 1;
  else
    host_index := w.index + 1;
  end;

  if outq[0].last then
    assert host_index = 0 "tlast inside a round";
    host_words := 0;
    clear_bank(outq[0].bank);
  end;

  for i : 0..OUT_DEPTH-2 do
    if i + 1 < outs then
      outq[i] := outq[i + 1];
    end;
  end;
  outs := outs - 1;
  undefine outq[outs];
end;

-- properties

invariant "bist never runs with record enabled"
  bist_busy -> !enable;

invariant "bist sees an empty record side"
  bist_busy -> record_empty();

invariant "only the fill bank takes rounds"
  bank[1 - fill_bank].owner = HOST | bank[1 - fill_bank].count = 0;

liveness "recording drains after the enable is cleared"
  one_shot -> (used & !enable & record_empty());

liveness "record side returns to empty"
  !one_shot -> (!enable & record_empty());
