-- Slice loop, cycle by cycle. An operation issues in an even cycle and reads
-- its bucket at the end of it, decodes and bypasses in the next, updates in
-- the third and writes at the end of the fourth, so two operations overlap.
-- One bucket of two ways is shared by three flows, the descriptor queue and
-- both credit loops run through flops at both ends, and bits of the stored
-- words may flip at any time.

const
  WAYS          : 2;
  FLOWS         : 3;
  DESC_DEPTH    : 2;
  EVENT_ENTRIES : 2;
  CLEAR_CYCLES  : 2;
  BIT_FLIPS     : 2;
  RESETS        : 1;
  CREDITS_OWED  : true;  -- false: an issue drives op_credit itself
  ICRC_FAILS    : true;  -- the top sends ICRC failures too

type
  Way     : 0..WAYS-1;
  FlowId  : scalarset(FLOWS);
  Slot    : 0..DESC_DEPTH-1;
  Depth   : 0..DESC_DEPTH;
  Credits : 0..EVENT_ENTRIES;
  Version : 0..1;
  Word    : enum { TAG, CTX };
  Err     : enum { CLEAN, SINGLE, DOUBLE };
  Kind    : enum { D_PACKET, D_COMPLETION, D_ICRC_FAIL };

  Desc : record
    flow : FlowId;
    kind : Kind;
  end;

  -- What a way holds: the tag (valid, flow) and the context (version)
  Entry : record
    valid : boolean;
    flow  : FlowId;
    ver   : Version;
  end;

  WordFlags : array [Word] of boolean;

  Decoded : record
    valid  : boolean;
    desc   : Desc;
    view   : array [Way] of Entry;
    dbe    : array [Way] of boolean;
    scrub  : array [Way] of boolean;
    counts : array [Way] of WordFlags;
    seen   : array [Way] of WordFlags;
  end;

  WriteStage : record
    valid : boolean;
    we    : array [Way] of boolean;
    wdata : array [Way] of Entry;
  end;

var
  phase : 0..1;

  -- macros and their read outputs
  mem      : array [Way] of Entry;
  err      : array [Way] of array [Word] of Err;
  rd       : array [Way] of Entry;
  rd_err   : array [Way] of array [Word] of Err;
  rd_seen  : array [Way] of WordFlags;

  -- loop
  queue    : array [Slot] of Desc;
  qcount   : Depth;
  s1       : record valid : boolean; desc : Desc; end;
  s2       : Decoded;
  s3       : WriteStage;
  clearing : 0..CLEAR_CYCLES;
  owed     : Depth;

  -- slice ports (flops at both ends)
  op_valid_q    : boolean;
  op_data_q     : Desc;
  op_credit_q   : boolean;
  top_credit_in : boolean;
  evt_valid_q   : boolean;
  evt_credit_q  : boolean;
  evt_credit_in : boolean;

  -- credit counters
  top_credits  : Depth;
  evt_free     : Credits;
  evt_reserved : 0..2;
  top_entries  : Credits;

  -- observer
  golden      : array [Way] of Entry;
  seen        : array [Way] of WordFlags;
  flips_left  : 0..BIT_FLIPS;
  resets_left : 0..RESETS;

-- Reset of both sides. The table is written to zero during the clear, and
-- the credits owed for the queue's entries are returned only after it.

procedure reset_all();
begin
  phase := 0;
  for w : Way do
    undefine mem[w];
    mem[w].valid := false;
    undefine golden[w];
    golden[w].valid := false;
    for x : Word do
      err[w][x] := CLEAN;
      seen[w][x] := false;
    end;
  end;
  undefine rd;
  undefine rd_err;
  undefine rd_seen;
  undefine queue;
  qcount := 0;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  clearing := CLEAR_CYCLES;
  owed := DESC_DEPTH;
  op_valid_q := false;
  undefine op_data_q;
  op_credit_q := false;
  top_credit_in := false;
  evt_valid_q := false;
  evt_credit_q := false;
  evt_credit_in := false;
  top_credits := 0;
  evt_free := EVENT_ENTRIES;
  evt_reserved := 0;
  top_entries := 0;
end;

startstate "reset"
begin
  reset_all();
  flips_left := BIT_FLIPS;
  resets_left := RESETS;
end;

-- Eviction is needed when a packet misses and every way holds a valid flow

function evicting() : boolean;
var hit : boolean; free : boolean;
begin
  if phase != 0 | !s2.valid | s2.desc.kind != D_PACKET then
    return false;
  endif;
  hit := false;
  free := false;
  for w : Way do
    if s2.view[w].valid & !s2.dbe[w] then
      if s2.view[w].flow = s2.desc.flow then
        hit := true;
      endif;
    else
      free := true;
    endif;
  end;
  return !hit & !free;
end;

-- Cycle 1: decode the read words, compare, and take the previous
-- operation's write data for every way it writes.

procedure decode();
var tag_valid : boolean;
begin
  s2.valid := true;
  s2.desc := s1.desc;
  for w : Way do
    s2.dbe[w] := false;
    s2.scrub[w] := false;
    s2.counts[w][TAG] := false;
    s2.counts[w][CTX] := false;
    s2.seen[w][TAG] := rd_seen[w][TAG];
    s2.seen[w][CTX] := rd_seen[w][CTX];
    undefine s2.view[w];
    if rd_err[w][TAG] = DOUBLE then
      -- way lost: the context word is not examined
      s2.dbe[w] := true;
      s2.scrub[w] := true;
      s2.counts[w][TAG] := true;
      s2.view[w].valid := false;
    else
      tag_valid := rd[w].valid;
      s2.counts[w][TAG] := rd_err[w][TAG] = SINGLE;
      s2.scrub[w] := rd_err[w][TAG] = SINGLE;
      s2.view[w].valid := tag_valid;
      if tag_valid then
        s2.view[w].flow := rd[w].flow;
        if rd_err[w][CTX] = DOUBLE then
          s2.dbe[w] := true;
          s2.scrub[w] := true;
          s2.counts[w][CTX] := true;
          s2.view[w].valid := false;
          undefine s2.view[w].flow;
        else
          s2.view[w].ver := rd[w].ver;
          if rd_err[w][CTX] = SINGLE then
            s2.scrub[w] := true;
            s2.counts[w][CTX] := true;
          endif;
        endif;
      endif;
    endif;

    -- bypass
    if s3.valid & s3.we[w] then
      s2.view[w] := s3.wdata[w];
      s2.dbe[w] := false;
      s2.scrub[w] := false;
      s2.counts[w][TAG] := false;
      s2.counts[w][CTX] := false;
    endif;

    -- the operation must see the newest copy of every way it keeps
    if !s2.dbe[w] then
      assert s2.view[w].valid = golden[w].valid "stale tag seen";
      if s2.view[w].valid then
        assert s2.view[w].flow = golden[w].flow "stale tag seen";
        assert s2.view[w].ver = golden[w].ver "stale context seen";
      endif;
    endif;
  end;
end;

-- Cycle 2: per-flow update and event; write data and enables registered

procedure update(evict_way : Way);
var
  hit    : boolean;
  target : Way;
  found  : boolean;
  evict  : boolean;
  record_raised : boolean;
  any_dbe : boolean;
begin
  undefine s3;
  s3.valid := true;
  hit := false;
  evict := false;
  for w : Way do
    s3.we[w] := false;
    if s2.view[w].valid & !s2.dbe[w] then
      if s2.view[w].flow = s2.desc.flow then
        assert !hit "flow held in two ways";
        hit := true;
        target := w;
      endif;
    endif;
  end;

  -- flow write
  if hit & s2.desc.kind != D_ICRC_FAIL then
    s3.we[target] := true;
    s3.wdata[target].valid := true;
    s3.wdata[target].flow := s2.desc.flow;
    s3.wdata[target].ver := 1 - s2.view[target].ver;
  elsif !hit & s2.desc.kind = D_PACKET then
    found := false;
    for w : Way do
      if !found & (!s2.view[w].valid | s2.dbe[w]) then
        found := true;
        target := w;
      endif;
    end;
    if !found then
      evict := true;
      target := evict_way;
    endif;
    s3.we[target] := true;
    s3.wdata[target].valid := true;
    s3.wdata[target].flow := s2.desc.flow;
    s3.wdata[target].ver := 0;
  endif;

  -- scrubbing
  any_dbe := false;
  for w : Way do
    if s2.dbe[w] then
      any_dbe := true;
    endif;
    if s2.scrub[w] & !s3.we[w] then
      s3.we[w] := true;
      if s2.dbe[w] then
        s3.wdata[w].valid := false;
      else
        s3.wdata[w] := s2.view[w];
      endif;
    endif;
    if s3.we[w] then
      golden[w] := s3.wdata[w];
    endif;

    -- every error is counted once
    for x : Word do
      if s2.counts[w][x] then
        assert !s2.seen[w][x] "error counted twice";
        seen[w][x] := true;
      endif;
    end;
  end;

  -- event credit reserved at issue
  record_raised := s2.desc.kind != D_PACKET | evict | any_dbe;
  evt_reserved := evt_reserved - 1;
  if record_raised then
    evt_valid_q := true;
  else
    evt_free := evt_free + 1;
  endif;

  undefine s2;
  s2.valid := false;
end;

-- One clock cycle. Inputs: the top may send a descriptor, take a record out
-- of its entries, and a stored bit may flip.

procedure cycle(send : boolean; sent : Desc; take : boolean; flip : 0..2*WAYS;
                evict_way : Way);
var
  issue        : boolean;
  evt_in       : boolean;
  credit_in    : boolean;
  evt_credit   : boolean;
  desc_arrives : boolean;
  arriving     : Desc;
  w            : Way;
  returning    : boolean;
begin
  -- decisions on the registered state
  issue := phase = 0 & clearing = 0 & qcount > 0 & evt_free > 0;
  returning := clearing = 0 & owed > 0;

  -- values launched by flops at the last edge
  evt_in := evt_valid_q;
  credit_in := top_credit_in;
  evt_credit := evt_credit_in;
  desc_arrives := op_valid_q;
  arriving := op_data_q;
  evt_valid_q := false;
  undefine op_data_q;

  -- top side
  top_credit_in := op_credit_q;
  if credit_in then
    top_credits := top_credits + 1;
  endif;
  evt_credit_in := evt_credit_q;
  evt_credit_q := take;
  if take then
    top_entries := top_entries - 1;
  endif;
  if evt_in then
    assert top_entries < EVENT_ENTRIES "event entries overrun";
    top_entries := top_entries + 1;
  endif;
  op_valid_q := send;
  if send then
    top_credits := top_credits - 1;
    op_data_q := sent;
  endif;

  -- slice: event credits returned
  if evt_credit then
    evt_free := evt_free + 1;
  endif;

  -- table clear, then the owed descriptor credits one a cycle
  op_credit_q := returning;
  if clearing > 0 then
    clearing := clearing - 1;
  elsif returning then
    owed := owed - 1;
  endif;

  -- a stored bit flips during the cycle
  if flip > 0 then
    w := (flip - 1) / 2;
    if (flip - 1) % 2 = 0 then
      err[w][TAG] := (err[w][TAG] = CLEAN ? SINGLE : DOUBLE);
    else
      err[w][CTX] := (err[w][CTX] = CLEAN ? SINGLE : DOUBLE);
    endif;
    flips_left := flips_left - 1;
  endif;

  if phase = 0 then
    -- cycle 2 of the older operation
    if s2.valid then
      update(evict_way);
    else
      undefine s3;
      s3.valid := false;
    endif;

    -- cycle 0: issue and read at the even edge
    if issue then
      s1.valid := true;
      s1.desc := queue[0];
      for i : Slot do
        if i + 1 < qcount then
          queue[i] := queue[i + 1];
        endif;
      end;
      undefine queue[qcount - 1];
      qcount := qcount - 1;
      evt_free := evt_free - 1;
      evt_reserved := evt_reserved + 1;
      if CREDITS_OWED then
        owed := owed + 1;
      else
        op_credit_q := true;
      endif;
      for v : Way do
        rd[v] := mem[v];
        for x : Word do
          rd_err[v][x] := err[v][x];
          rd_seen[v][x] := seen[v][x];
        end;
      end;
    else
      undefine s1;
      s1.valid := false;
    endif;
  else
    -- cycle 1 of the younger operation, with the bypass
    if s1.valid then
      decode();
      undefine s1;
      s1.valid := false;
    endif;
    undefine rd;
    undefine rd_err;
    undefine rd_seen;

    -- cycle 3: write at the odd edge
    if s3.valid then
      for v : Way do
        if s3.we[v] then
          mem[v] := s3.wdata[v];
          for x : Word do
            err[v][x] := CLEAN;
            seen[v][x] := false;
          end;
        endif;
      end;
    endif;
    undefine s3;
    s3.valid := false;
  endif;

  -- descriptor captured into the queue
  if desc_arrives then
    assert qcount < DESC_DEPTH "descriptor queue overrun";
    queue[qcount] := arriving;
    qcount := qcount + 1;
  endif;

  phase := 1 - phase;
end;

ruleset take : boolean; flip : 0..2*WAYS; evict_way : Way do
  rule "cycle"
    (!take | top_entries > 0)
    & (flip = 0 | flips_left > 0)
    & (evict_way = 0 | evicting())
  ==>
  var none : Desc;
  begin
    undefine none;
    cycle(false, none, take, flip, evict_way);
  end;

  ruleset flow : FlowId; kind : Kind do
    rule "cycle, descriptor sent"
      top_credits > 0
      & (ICRC_FAILS | kind != D_ICRC_FAIL)
      & (!take | top_entries > 0)
      & (flip = 0 | flips_left > 0)
      & (evict_way = 0 | evicting())
    ==>
    var sent : Desc;
    begin
      sent.flow := flow;
      sent.kind := kind;
      cycle(true, sent, take, flip, evict_way);
    end;
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := resets_left - 1;
end;

-- Properties

invariant "descriptor credits conserved"
  top_credits + (op_valid_q ? 1 : 0) + qcount + (op_credit_q ? 1 : 0)
  + (top_credit_in ? 1 : 0) + owed = DESC_DEPTH;

invariant "event credits conserved"
  evt_free + evt_reserved + (evt_valid_q ? 1 : 0) + top_entries
  + (evt_credit_q ? 1 : 0) + (evt_credit_in ? 1 : 0) = EVENT_ENTRIES;

invariant "no flow in two ways"
  forall v : Way do forall u : Way do
    (u < v & golden[u].valid & golden[v].valid) -> golden[u].flow != golden[v].flow
  end end;

liveness "loop drains with every credit home"
  clearing = 0 & owed = 0 & qcount = 0 & !s1.valid & !s2.valid & !s3.valid
  & top_credits = DESC_DEPTH & evt_free = EVENT_ENTRIES;

cover "back-to-back operations"
  s1.valid & s3.valid;
cover "double-bit way taken from the bypass"
  BIT_FLIPS < 2 | (s2.valid & phase = 0
                   & exists w : Way do s2.seen[w][TAG] | s2.seen[w][CTX] end);
cover "double-bit error counted"
  BIT_FLIPS < 2 | (s3.valid & exists w : Way do seen[w][TAG] & err[w][TAG] = DOUBLE end);
cover "eviction"
  FLOWS <= WAYS | evicting();
cover "issue held for an event credit"
  qcount = DESC_DEPTH & evt_free = 0;
cover "queue full"
  qcount = DESC_DEPTH;
cover "issue while the first credits are still owed"
  DESC_DEPTH < 7 | (s1.valid & owed > 1);
