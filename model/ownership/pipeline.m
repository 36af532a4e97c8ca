-- replay side of the buffer manager, one firing of "clock" per clk_sample cycle

const
  BANDS       : 2;
  BLOCK_WORDS : 2;
  BANK_BLOCKS : 2;
  BANK_WORDS  : 4;
  SEQ_LIMIT   : 4;

  -- decisions, each one is switched off by a fault run of the makefile
  WRITE_BYPASS       : true;
  MASK_AFTER_FLUSH   : true;
  FLUSH_CANCELS_READ : true;
  TREADY_SEES_START  : true;
  HOST_BANK_RULE     : true;

  NO_EVENT   : 0;
  FLUSH      : 1;
  LOAD_SET   : 2;
  BIST_START : 3;
  BIST_END   : 4;

type
  band_t  : 0..BANDS-1;
  choice_t : 0..BANDS;
  bank_t  : 0..1;
  pos_t   : 0..BANK_WORDS-1;
  count_t : 0..BANK_WORDS;
  block_t : 0..BANK_BLOCKS;
  word_t  : 0..BLOCK_WORDS-1;
  seq_t   : 0..SEQ_LIMIT;
  held_t  : 0..2;
  open_t  : 0..2;
  free_t  : -2..2;
  owner_t : enum { HOST, DATAPATH };

  beat_t : record
    band  : band_t;
    pos   : pos_t;
    bseq  : seq_t;
    last  : boolean;
    stale : boolean;
  end;

  cell_t : record
    pos   : pos_t;
    bseq  : seq_t;
    stale : boolean;
  end;

  bank_rec : record
    owner : owner_t;
    count : count_t;
    data  : array [pos_t] of cell_t;
  end;

  slot_t : record
    valid : boolean;
    beat  : beat_t;
  end;

  write_t : record
    valid  : boolean;
    bank   : bank_t;
    addr   : pos_t;
    closes : boolean;
    beat   : beat_t;
  end;

  engine_t : record
    busy  : boolean;
    bank  : bank_t;
    block : block_t;
    word  : word_t;
    final : boolean;
  end;

  return_t : record
    valid : boolean;
    done  : boolean;
    stale : boolean;
  end;

  lookup_t : record
    room  : boolean;
    bank  : bank_t;
    count : count_t;
  end;

var
  -- bank table
  bank       : array [band_t] of array [bank_t] of bank_rec;
  fill_bank  : array [band_t] of bank_t;
  read_bank  : array [band_t] of bank_t;
  read_block : array [band_t] of block_t;

  -- port
  opened   : array [band_t] of open_t;
  port_pos : array [band_t] of pos_t;
  head     : slot_t;
  skid     : slot_t;
  tready_q : boolean;

  -- write stage
  wr : write_t;

  -- read side and decoder
  engine  : array [band_t] of engine_t;
  ret     : array [band_t] of return_t;
  held    : array [band_t] of held_t;
  pending : array [band_t] of held_t;

  -- registers outside the buffer manager
  load_enable    : boolean;
  load_disable_q : boolean;
  bist_busy      : boolean;

  -- host dma, the beat on the bus and one transfer per band
  bus        : slot_t;
  open       : array [band_t] of boolean;
  sent       : array [band_t] of count_t;
  host_seq   : array [band_t] of seq_t;
  host_stale : array [band_t] of boolean;

  escape_allowed : boolean;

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

-- load_enable as the port and RPL_STATUS see it
function load_seen() : boolean;
begin
  return load_enable & !(MASK_AFTER_FLUSH & load_disable_q);
end;

-- free_banks as read from RPL_STATUS
function free_banks(b : band_t) : free_t;
begin
  return host_banks(b) - opened[b];
end;

function block_available(b : band_t) : boolean;
begin
  return bank[b][read_bank[b]].owner = DATAPATH
       & read_block[b] * BLOCK_WORDS < bank[b][read_bank[b]].count;
end;

-- bank and address of the head beat, with the write stage's close and count forwarded
function lookup() : lookup_t;
var l : lookup_t;
    b : band_t;
begin
  b := head.beat.band;
  l.bank := fill_bank[b];
  l.count := bank[b][l.bank].count;
  l.room := bank[b][l.bank].owner = HOST;
  if WRITE_BYPASS & wr.valid then
    if wr.beat.band = b then
      if !wr.closes then
        l.count := wr.addr + 1;
      elsif wr.addr + 1 < BLOCK_WORDS then
        l.count := 0;
      else
        l.bank := 1 - wr.bank;
        l.count := bank[b][l.bank].count;
        l.room := bank[b][l.bank].owner = HOST;
      end;
    end;
  end;
  return l;
end;

function head_has_room() : boolean;
var l : lookup_t;
begin
  l := lookup();
  return l.room;
end;

function bus_holds(next_band : choice_t; next_last : boolean) : boolean;
begin
  if bus.valid & !tready_q then
    return next_band = bus.beat.band & next_last = bus.beat.last;
  end;
  return true;
end;

procedure clear_bank(b : band_t; k : bank_t);
begin
  bank[b][k].owner := HOST;
  bank[b][k].count := 0;
  undefine bank[b][k].data;
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.beat;
end;

procedure clear_engine(b : band_t);
begin
  engine[b].busy := false;
  undefine engine[b].bank;
  undefine engine[b].block;
  undefine engine[b].word;
  undefine engine[b].final;
end;

procedure clear_return(b : band_t);
begin
  ret[b].valid := false;
  undefine ret[b].done;
  undefine ret[b].stale;
end;

procedure clear_write(var w : write_t);
begin
  w.valid := false;
  undefine w.bank;
  undefine w.addr;
  undefine w.closes;
  undefine w.beat;
end;

procedure shift_beat(b : band_t; var s : beat_t);
begin
  if s.band = b & !s.stale then
    assert s.bseq > 0 "beat in flight belongs to a released bank";
    s.bseq := s.bseq - 1;
  end;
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
  if head.valid then
    shift_beat(b, head.beat);
  end;
  if skid.valid then
    shift_beat(b, skid.beat);
  end;
  if wr.valid then
    shift_beat(b, wr.beat);
  end;
  if bus.valid then
    shift_beat(b, bus.beat);
  end;
  assert host_seq[b] > 0 "host stream behind the decoder";
  host_seq[b] := host_seq[b] - 1;
end;

procedure flush_buffers();
begin
  for b : band_t do
    for k : bank_t do
      clear_bank(b, k);
    end;
    fill_bank[b] := 0;
    read_bank[b] := 0;
    read_block[b] := 0;
    opened[b] := 0;
    port_pos[b] := 0;
    held[b] := 0;
    pending[b] := 0;
    if FLUSH_CANCELS_READ then
      clear_engine(b);
      clear_return(b);
    elsif ret[b].valid then
      ret[b].stale := true;
    end;
    host_seq[b] := 0;
    if open[b] then
      host_stale[b] := true;
    end;
  end;
  clear_slot(head);
  clear_slot(skid);
  clear_write(wr);
  if bus.valid then
    bus.beat.stale := true;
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
      opened[b] := 0;
      port_pos[b] := 0;
      clear_engine(b);
      clear_return(b);
      held[b] := 0;
      pending[b] := 0;
      open[b] := false;
      undefine sent[b];
      host_seq[b] := 0;
      undefine host_stale[b];
    end;
    clear_slot(head);
    clear_slot(skid);
    tready_q := true;
    clear_write(wr);
    load_enable := false;
    load_disable_q := false;
    bist_busy := false;
    clear_slot(bus);
    escape_allowed := e;
  end;
end;

ruleset next_band : choice_t; next_last : boolean; use : choice_t; event : 0..4 do
  rule "clock"
    (escape_allowed | event = NO_EVENT | event = LOAD_SET)
    & (event != BIST_START | !bist_busy)
    & (event != BIST_END | bist_busy)
    & (event != LOAD_SET | (!load_enable & forall b : band_t do !(open[b] & host_stale[b]) end))
    & (use = BANDS | held[use] > 0)
    & bus_holds(next_band, next_last)
  ==>
  var flush    : boolean;
      accept   : boolean;
      keep     : boolean;
      move     : boolean;
      finished : boolean;
      l        : lookup_t;
      b        : band_t;
      k        : bank_t;
      a        : pos_t;
      n        : count_t;
      closed   : array [band_t] of 0..2;
      release  : array [band_t] of boolean;
      start    : array [band_t] of boolean;
      cur_wr   : write_t;
      cur_ret  : array [band_t] of return_t;
      cur_eng  : array [band_t] of engine_t;
      new_wr   : write_t;
      new_eng  : array [band_t] of engine_t;
      new_ret  : array [band_t] of return_t;
      queue    : array [0..2] of slot_t;
      queued   : 0..3;
      new_load : boolean;
      old_bist : boolean;
  begin
    flush := event = FLUSH | event = BIST_START | event = BIST_END;
    accept := bus.valid & tready_q;
    assert !(accept & bist_busy) "beat accepted while bist runs";
    keep := accept & load_seen();
    cur_wr := wr;
    cur_ret := ret;
    cur_eng := engine;

    -- lookup of the head beat
    move := false;
    clear_write(new_wr);
    if head.valid then
      l := lookup();
      if l.room then
        move := true;
        new_wr.valid := true;
        new_wr.bank := l.bank;
        new_wr.addr := l.count;
        new_wr.closes := head.beat.last | l.count + 1 = BANK_WORDS;
        new_wr.beat := head.beat;
      end;
    end;

    -- word reads issued against this cycle's table
    for c : band_t do
      release[c] := false;
      closed[c] := 2;
      new_eng[c] := engine[c];
      new_ret[c].valid := false;
      undefine new_ret[c].done;
      undefine new_ret[c].stale;
      if engine[c].busy then
        k := engine[c].bank;
        a := engine[c].block * BLOCK_WORDS + engine[c].word;
        assert bank[c][k].owner = DATAPATH "block read from a host-owned bank";
        if wr.valid then
          assert !(wr.beat.band = c & wr.bank = k) "one macro written and read in one cycle";
        end;
        assert a < bank[c][k].count "block read past the whole blocks of a bank";
        assert !bank[c][k].data[a].stale "old beat read by the decoder";
        assert bank[c][k].data[a].bseq = 0 "block read from a later bank";
        assert bank[c][k].data[a].pos = a "word read out of order";
        new_ret[c].valid := true;
        new_ret[c].done := engine[c].word = BLOCK_WORDS - 1;
        new_ret[c].stale := false;
        if engine[c].word = BLOCK_WORDS - 1 then
          release[c] := engine[c].final;
          new_eng[c].busy := false;
          undefine new_eng[c].bank;
          undefine new_eng[c].block;
          undefine new_eng[c].word;
          undefine new_eng[c].final;
        else
          new_eng[c].word := engine[c].word + 1;
        end;
      end;
      start[c] := !engine[c].busy & block_available(c) & held[c] + pending[c] < 2;
    end;

    -- bank write stage
    if cur_wr.valid then
      b := cur_wr.beat.band;
      k := cur_wr.bank;
      a := cur_wr.addr;
      assert bank[b][k].owner = HOST "beat written into a datapath-owned bank";
      assert k = fill_bank[b] "beat written outside the fill bank";
      assert bank[b][k].count = a "beat written over or past a word";
      assert cur_wr.beat.pos = a "beat written out of position";
      assert !cur_wr.beat.stale "old beat written into a bank";
      bank[b][k].data[a].pos := cur_wr.beat.pos;
      bank[b][k].data[a].bseq := cur_wr.beat.bseq;
      bank[b][k].data[a].stale := cur_wr.beat.stale;
      bank[b][k].count := a + 1;
      if cur_wr.closes then
        if a + 1 < BLOCK_WORDS then
          clear_bank(b, k);
        else
          n := (a + 1) - (a + 1) % BLOCK_WORDS;
          bank[b][k].owner := DATAPATH;
          bank[b][k].count := n;
          for q : pos_t do
            if q >= n then
              undefine bank[b][k].data[q];
            end;
          end;
          fill_bank[b] := 1 - k;
          closed[b] := k;
        end;
        assert opened[b] > 0 "bank closed that the port never opened";
        opened[b] := opened[b] - 1;
      end;
    end;

    -- releases by the last word read of a bank
    for c : band_t do
      if release[c] then
        assert closed[c] != cur_eng[c].bank "bank closed and released in one cycle";
        clear_bank(c, cur_eng[c].bank);
      end;
    end;

    -- block requests move the read pointer
    for c : band_t do
      if start[c] then
        new_eng[c].busy := true;
        new_eng[c].bank := read_bank[c];
        new_eng[c].block := read_block[c];
        new_eng[c].word := 0;
        new_eng[c].final := (read_block[c] + 1) * BLOCK_WORDS = bank[c][read_bank[c]].count;
        if new_eng[c].final then
          read_bank[c] := 1 - read_bank[c];
          read_block[c] := 0;
        else
          read_block[c] := read_block[c] + 1;
        end;
        pending[c] := pending[c] + 1;
      end;
    end;
    engine := new_eng;

    -- decoder
    for c : band_t do
      if cur_ret[c].valid then
        assert !cur_ret[c].stale "old word reached the decoder";
        if cur_ret[c].done then
          held[c] := held[c] + 1;
          pending[c] := pending[c] - 1;
        end;
      end;
    end;
    ret := new_ret;
    if use != BANDS then
      held[use] := held[use] - 1;
    end;

    -- input register and skid
    queued := 0;
    if head.valid & !move then
      queue[queued] := head;
      queued := queued + 1;
    end;
    if skid.valid then
      queue[queued] := skid;
      queued := queued + 1;
    end;
    if keep then
      b := bus.beat.band;
      queue[queued].valid := true;
      queue[queued].beat := bus.beat;
      queued := queued + 1;
      if port_pos[b] = 0 then
        opened[b] := opened[b] + 1;
      end;
      if bus.beat.last | port_pos[b] = BANK_WORDS - 1 then
        port_pos[b] := 0;
      else
        port_pos[b] := port_pos[b] + 1;
      end;
    end;
    assert queued <= 2 "skid buffer overflow";
    clear_slot(head);
    clear_slot(skid);
    if queued > 0 then
      head := queue[0];
    end;
    if queued > 1 then
      skid := queue[1];
    end;
    wr := new_wr;

    -- host dma
    if accept then
      b := bus.beat.band;
      finished := bus.beat.last | bus.beat.pos = BANK_WORDS - 1;
      if finished then
        if !host_stale[b] & bus.beat.pos + 1 >= BLOCK_WORDS then
          host_seq[b] := host_seq[b] + 1;
        end;
        open[b] := false;
        undefine sent[b];
        undefine host_stale[b];
      else
        sent[b] := bus.beat.pos + 1;
      end;
      clear_slot(bus);
    end;

    -- regfile and bist, a load_disable in flight wins over a software set
    if load_disable_q then
      new_load := false;
    elsif event = LOAD_SET then
      new_load := true;
    else
      new_load := load_enable;
    end;
    load_enable := new_load;
    load_disable_q := flush;
    old_bist := bist_busy;
    if event = BIST_START then
      bist_busy := true;
    elsif event = BIST_END then
      bist_busy := false;
    end;

    if flush then
      flush_buffers();
    else
      for c : band_t do
        if release[c] then
          shift_band(c);
        end;
      end;
    end;

    if TREADY_SEES_START then
      tready_q := !skid.valid & !bist_busy;
    else
      tready_q := !skid.valid & !old_bist;
    end;

    -- next beat on the bus
    if !bus.valid & next_band != BANDS then
      b := next_band;
      if !open[b] & load_seen() & !bist_busy & (!HOST_BANK_RULE | free_banks(b) > 0) then
        open[b] := true;
        sent[b] := 0;
        host_stale[b] := false;
      end;
      if open[b] then
        bus.valid := true;
        bus.beat.band := b;
        bus.beat.pos := sent[b];
        bus.beat.last := next_last;
        bus.beat.stale := host_stale[b];
        if host_stale[b] then
          bus.beat.bseq := 0;
        else
          bus.beat.bseq := host_seq[b];
        end;
      end;
    end;
  end;
end;

-- properties

invariant "bank order"
  forall b : band_t do
    (bank[b][0].owner = bank[b][1].owner -> fill_bank[b] = read_bank[b] | engine[b].busy)
  end;

invariant "head beat finds a bank"
  !head.valid | head_has_room();

invariant "free count never negative"
  HOST_BANK_RULE -> forall b : band_t do free_banks(b) >= 0 end;

invariant "bist sees empty buffers"
  bist_busy -> (!head.valid & !skid.valid & !wr.valid & forall b : band_t do
    !engine[b].busy & held[b] = 0 & forall k : bank_t do bank[b][k].count = 0 end
  end);

liveness "buffers return to empty"
  !escape_allowed | (!head.valid & !skid.valid & !wr.valid & !bus.valid & forall b : band_t do
    !engine[b].busy & !open[b] & forall k : bank_t do bank[b][k].count = 0 end
  end);

liveness "host data drains without flush"
  escape_allowed | (!head.valid & !skid.valid & !wr.valid & !bus.valid & forall b : band_t do
    !engine[b].busy & !open[b] & held[b] = 0 & forall k : bank_t do bank[b][k].count = 0 end
  end);

cover "both banks of a band with the datapath"
  exists b : band_t do bank[b][0].owner = DATAPATH & bank[b][1].owner = DATAPATH end;

cover "bank write and block read in one cycle"
  wr.valid & exists b : band_t do engine[b].busy end;

cover "close forwarded to the next beat"
  wr.valid & head.valid & wr.closes;

cover "every band reading a block"
  forall b : band_t do engine[b].busy end;
