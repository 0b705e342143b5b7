-- Per-flow machine of one RC or UC flow, against a mirror that reorders within
-- the window, a peer that retransmits (go-back-N) and a host that completes
-- messages with immediate. PSNs run modulo 16 with a window of 4. A stream
-- spans at most 8 PSNs, so no distance the model produces wraps into another
-- class (0 in order, 1..3 early, 4..7 beyond, 8..15 behind), as none does
-- modulo 2^24 with a window of 32, and the recorded LAST keeps 2 low PSN bits
-- where the design keeps 5.

const
  MESSAGES     : 3;
  PACKETS      : 6;
  PSN_MOD      : 16;
  WINDOW       : 4;
  START_PSN    : 14;
  MIRROR_SLOTS : 3;
  RETRANSMITS  : 1;
  CORRUPTIONS  : 1;
  LOSSES       : 0;
  MIDDLES      : false;  -- messages of FIRST, MIDDLE and LAST too

  -- Rules of the specification, each true as it reads; false brings back
  -- the earlier text that the rule replaced
  RULE_ALLOC_LOST    : true;  -- allocating on a MIDDLE or LAST sets lost_cur
  RULE_FRESH_KEPT    : true;  -- the allocating operation leaves the flow fresh
  RULE_FRESH_BEHIND  : true;  -- a fresh flow takes every packet behind it silently
  RULE_READ_ONLY     : true;  -- a READ request is classed as an ONLY without payload
  RULE_LAST_REPLACED : true;  -- a nearer LAST replaces the recorded one, both lost flags set
  RULE_LOST_PASSED   : true;  -- a close with bits left or PSNs beyond the LAST keeps both lost flags
  RULE_GAP_LOST_LAST : true;  -- GAP sets lost_cur unless the packet is LAST or ONLY
  RULE_NEXT_KEPT     : true;  -- lost_next stays while bits are left, and every pass reports it
  RULE_MIDDLE_LOST   : true;  -- a counted early MIDDLE sets both lost flags

  -- Limits the specification accepts, each true; false checks the property in full
  LIMIT_LATE_COLLISION : true;  -- a late completion may match a later equal immediate
  LIMIT_FRESH_REORDER  : true;  -- packets older than the allocating one may be DUPLICATE
  LIMIT_EARLY_DROP     : true;  -- an early FIRST or ONLY that is not counted may lose its immediate
  LIMIT_SILENT_DROP    : true;  -- a replaced LAST may lose its immediate without a record
  LIMIT_READ_SPAN      : true;  -- the peer keeps a READ's whole span inside the window
  LIMIT_BEYOND_DROP    : true;  -- an early LAST beyond the recorded one may lose its immediate

type
  Psn      : 0..PSN_MOD-1;
  MsgId    : 0..MESSAGES-1;
  MsgRef   : -1..MESSAGES-1;
  PktId    : 0..PACKETS-1;
  PktCount : 0..PACKETS;
  Pos      : 0..PSN_MOD/2;
  Span     : 1..2;
  Imm      : 0..1;
  Bit      : 1..WINDOW-1;
  LastLow  : 0..WINDOW-1;

  Kind     : enum { K_ONLY, K_ONLY_IMM, K_PAIR, K_PAIR_IMM, K_TRIPLE,
                   K_TRIPLE_IMM, K_READ };
  Class    : enum { C_FIRST, C_MIDDLE, C_LAST, C_ONLY, C_READ };
  MsgState : enum { M_NORMAL, M_LAST, M_LAST_IMM, M_FRESH };
  Code     : enum { E_NONE, E_MATCH, E_UNMATCHED, E_OVERRUN, E_GAP,
                    E_DUPLICATE, E_ICRC_FAIL, E_REASM };
  Outcome  : enum { O_NONE, O_PENDING, O_MATCHED, O_OVERRUN, O_DROPPED,
                    O_BEYOND, O_REPLACED };

  Message : record
    kind  : Kind;
    imm   : Imm;
    first : PktId;
    last  : PktId;
  end;

  Packet : record
    msg     : MsgId;
    class   : Class;
    pos     : Pos;
    span    : Span;
    has_imm : boolean;
  end;

  Flow : record
    valid        : boolean;
    msg          : MsgState;
    last_low     : LastLow;
    lost_cur     : boolean;
    lost_next    : boolean;
    pend_invalid : boolean;
    epsn         : Psn;
    bitmap       : array [Bit] of boolean;
    offset       : array [PktId] of boolean;
    imm          : Imm;
    pending      : boolean;
    last_msg     : MsgId;
    pend_msg     : MsgId;
  end;

  Event : record
    code           : Code;
    reasm_lost     : boolean;
    length_invalid : boolean;
  end;

var
  msgs    : array [MsgId] of Message;
  pkts    : array [PktId] of Packet;
  npkt    : PktCount;

  -- peer
  next_send        : PktCount;
  retransmits_left : 0..RETRANSMITS;
  corruptions_left : 0..CORRUPTIONS;
  losses_left      : 0..LOSSES;

  -- receiving host
  rcv_next   : PktCount;
  cpl_issued : array [MsgId] of boolean;
  cpl_done   : array [MsgId] of boolean;

  -- mirror
  held     : array [PktId] of 0..2;
  held_bad : array [PktId] of boolean;

  -- correlator
  flow  : Flow;
  event : Event;

  -- observer
  seen_good     : array [PktId] of boolean;
  gone          : array [PktId] of boolean;
  damaged       : array [MsgId] of boolean;
  alloc_pkt     : PktId;
  outcome       : array [MsgId] of Outcome;
  last_closed   : MsgRef;
  last_released : MsgRef;
  fresh_over    : boolean;
  unreported    : array [PktId] of boolean;

-- Helpers

function has_imm_kind(k : Kind) : boolean;
begin
  return k = K_ONLY_IMM | k = K_PAIR_IMM | k = K_TRIPLE_IMM;
end;

function psn_of(k : PktId) : Psn;
begin
  return (START_PSN + pkts[k].pos) % PSN_MOD;
end;

function frontier() : PktCount;
begin
  for k : PktId do
    if k < npkt & !seen_good[k] & !gone[k] then
      return k;
    endif;
  end;
  return npkt;
end;

function mirror_used() : 0..2*PACKETS;
var n : 0..2*PACKETS;
begin
  n := 0;
  for k : PktId do
    n := n + held[k];
    if held_bad[k] then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- A message began before the allocating packet when its first packet is
-- older. Its bytes could not all be seen, and when it ended before that
-- packet the flow never learns of it.
function prehistory(m : MsgId) : boolean;
begin
  return !isundefined(alloc_pkt) & msgs[m].last < alloc_pkt;
end;

-- The flow still waits for a lost packet at or before the end of message m
function blocked(m : MsgId) : boolean;
begin
  for j : PktId do
    if j < npkt & j <= msgs[m].last & gone[j] & !seen_good[j] then
      if !flow.valid then
        return true;
      endif;
      if (psn_of(j) - flow.epsn + PSN_MOD) % PSN_MOD < PSN_MOD / 2 then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Bytes counted equal the payload packets of message m
function length_exact(m : MsgId) : boolean;
begin
  for k : PktId do
    if k < npkt then
      if flow.offset[k] != (pkts[k].msg = m & pkts[k].class != C_READ) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- Immediates the accepted limits allow to be lost: an early FIRST or ONLY
-- that is not counted, and a replaced LAST
function accepted_loss(m : MsgId) : boolean;
begin
  return (LIMIT_EARLY_DROP & outcome[m] = O_DROPPED)
         | (LIMIT_BEYOND_DROP & outcome[m] = O_BEYOND)
         | (LIMIT_SILENT_DROP & outcome[m] = O_REPLACED);
end;

procedure clear_offset();
begin
  for k : PktId do
    flow.offset[k] := false;
  end;
end;

procedure clear_pending();
begin
  flow.pending := false;
  undefine flow.pend_invalid;
  undefine flow.pend_msg;
  if flow.msg != M_LAST_IMM then
    undefine flow.imm;
  endif;
end;

-- Release of the pending immediate by a counted packet. The record carries
-- length_invalid as a MATCH would.
procedure overrun();
var m : MsgId;
begin
  m := flow.pend_msg;
  event.code := E_OVERRUN;
  event.length_invalid := flow.pend_invalid;
  assert flow.imm = msgs[m].imm "OVERRUN reports another message's immediate";
  assert flow.pend_invalid | length_exact(m)
         "OVERRUN length wrong and not flagged";
  assert outcome[m] = O_PENDING "OVERRUN of a message that is not pending";
  assert m > last_released "messages released out of order";
  outcome[m] := O_OVERRUN;
  last_released := m;
  clear_offset();
  clear_pending();
end;

-- Correlator: one packet operation

procedure take_packet(k : PktId; bad : boolean);
var
  p          : Psn;
  d          : Psn;
  allocating : boolean;
  later      : boolean;
  adv        : 0..PSN_MOD;
  dl         : LastLow;
  old_epsn   : Psn;
  m          : MsgId;
  any_bit    : boolean;
  first_copy : boolean;
  closed     : boolean;
  passed     : boolean;
  cause      : boolean;
begin
  undefine event;
  event.code := E_NONE;
  event.reasm_lost := false;
  event.length_invalid := false;

  -- ICRC failure
  if bad then
    event.code := E_ICRC_FAIL;
    return;
  endif;

  first_copy := !seen_good[k];
  seen_good[k] := true;
  p := psn_of(k);

  -- allocation
  if !flow.valid then
    flow.valid := true;
    flow.msg := M_FRESH;
    undefine flow.last_low;
    undefine flow.last_msg;
    flow.lost_cur := RULE_ALLOC_LOST
                     & (pkts[k].class = C_MIDDLE | pkts[k].class = C_LAST);
    flow.lost_next := false;
    flow.epsn := p;
    for i : Bit do
      flow.bitmap[i] := false;
    end;
    clear_offset();
    flow.pending := false;
    undefine flow.imm;
    undefine flow.pend_invalid;
    undefine flow.pend_msg;
    alloc_pkt := k;
    allocating := true;
    d := 0;
  else
    allocating := false;
    d := (p - flow.epsn + PSN_MOD) % PSN_MOD;
  endif;

  -- fresh flow
  if !allocating & flow.msg = M_FRESH then
    if d >= PSN_MOD / 2 & (RULE_FRESH_BEHIND | PSN_MOD - d <= WINDOW - 1) then
      return;
    endif;
    if d < PSN_MOD / 2 then
      flow.msg := M_NORMAL;
    endif;
  endif;

  -- duplicates
  if d >= PSN_MOD / 2 | (d >= 1 & d <= WINDOW - 1 & flow.bitmap[d]) then
    event.code := E_DUPLICATE;
    assert !first_copy | damaged[pkts[k].msg]
           | (LIMIT_FRESH_REORDER & k < alloc_pkt & fresh_over)
           "DUPLICATE for the first copy of a packet";
    return;
  endif;

  -- fresh ends at the first accepted packet or GAP after the allocating one
  if !allocating then
    fresh_over := true;
  endif;

  -- beyond the window
  if d >= WINDOW then
    event.code := E_GAP;
    cause := false;
    for j : PktId do
      if j < npkt then
        if (psn_of(j) - flow.epsn + PSN_MOD) % PSN_MOD < d then
          cause := cause | (gone[j] & !seen_good[j]);
          damaged[pkts[j].msg] := true;
        endif;
      endif;
    end;
    assert cause "GAP without a lost packet";
    damaged[pkts[k].msg] := true;
    if !flow.pending then
      clear_offset();
    endif;
    flow.epsn := (p + pkts[k].span) % PSN_MOD;
    for i : Bit do
      flow.bitmap[i] := false;
    end;
    flow.msg := M_NORMAL;
    undefine flow.last_low;
    undefine flow.last_msg;
    if RULE_GAP_LOST_LAST then
      flow.lost_cur := !(pkts[k].class = C_LAST | pkts[k].class = C_ONLY
                         | (RULE_READ_ONLY & pkts[k].class = C_READ));
    else
      flow.lost_cur := !(pkts[k].class = C_FIRST | pkts[k].class = C_ONLY);
    endif;
    flow.lost_next := false;
    return;
  endif;

  -- marking
  for i : Bit do
    if i >= d & i <= d + pkts[k].span - 1 then
      flow.bitmap[i] := true;
    endif;
  end;

  -- counting
  later := ((flow.msg = M_LAST | flow.msg = M_LAST_IMM)
            & (flow.last_low + WINDOW - flow.epsn % WINDOW) % WINDOW < d)
         | (d > 0 & (pkts[k].class = C_FIRST | pkts[k].class = C_ONLY
                     | (RULE_READ_ONLY & pkts[k].class = C_READ)));
  if later then
    flow.lost_next := true;
    if pkts[k].has_imm then
      assert outcome[pkts[k].msg] = O_NONE "immediate dropped twice";
      if pkts[k].class = C_LAST then
        outcome[pkts[k].msg] := O_BEYOND;
      else
        outcome[pkts[k].msg] := O_DROPPED;
      endif;
      unreported[k] := true;
    endif;
  else
    if flow.pending then
      overrun();
    endif;
    if pkts[k].class != C_READ then
      assert !flow.offset[k] "packet counted twice";
      flow.offset[k] := true;
    endif;
    if RULE_MIDDLE_LOST & d > 0 & pkts[k].class = C_MIDDLE then
      flow.lost_cur := true;
      flow.lost_next := true;
    endif;
    if pkts[k].class = C_LAST | pkts[k].class = C_ONLY
       | (RULE_READ_ONLY & pkts[k].class = C_READ) then
      assert !flow.pending "LAST recorded while an immediate is pending";
      if flow.msg = M_LAST | flow.msg = M_LAST_IMM then
        if RULE_LAST_REPLACED then
          flow.lost_cur := true;
          flow.lost_next := true;
          if flow.msg = M_LAST_IMM then
            outcome[flow.last_msg] := O_REPLACED;
            if !LIMIT_SILENT_DROP then
              unreported[msgs[flow.last_msg].last] := true;
            endif;
          endif;
        endif;
      endif;
      if pkts[k].has_imm then
        flow.msg := M_LAST_IMM;
        flow.imm := msgs[pkts[k].msg].imm;
      else
        flow.msg := M_LAST;
        undefine flow.imm;
      endif;
      flow.last_low := p % WINDOW;
      flow.last_msg := pkts[k].msg;
    endif;
  endif;

  if d != 0 then
    return;
  endif;

  -- advancing
  old_epsn := flow.epsn;
  if pkts[k].span >= WINDOW then
    adv := pkts[k].span;
    for i : Bit do
      flow.bitmap[i] := false;
    end;
  else
    adv := pkts[k].span;
    while adv < WINDOW & flow.bitmap[adv] do
      adv := adv + 1;
    end;
    for i : Bit do
      if i + adv <= WINDOW - 1 then
        flow.bitmap[i] := flow.bitmap[i + adv];
      else
        flow.bitmap[i] := false;
      endif;
    end;
  endif;
  flow.epsn := (old_epsn + adv) % PSN_MOD;
  any_bit := false;
  for i : Bit do
    any_bit := any_bit | flow.bitmap[i];
  end;

  passed := RULE_NEXT_KEPT & flow.lost_next & adv > pkts[k].span;

  -- closing
  closed := false;
  if flow.msg = M_LAST | flow.msg = M_LAST_IMM then
    dl := (flow.last_low + WINDOW - old_epsn % WINDOW) % WINDOW;
    if adv > dl then
      closed := true;
      m := flow.last_msg;
      assert m > last_closed "messages closed out of order";
      last_closed := m;
      if flow.msg = M_LAST_IMM then
        assert outcome[m] = O_NONE "message closed twice";
        outcome[m] := O_PENDING;
        flow.pending := true;
        flow.pend_invalid := flow.lost_cur;
        flow.pend_msg := m;
      else
        clear_offset();
      endif;
      if RULE_FRESH_KEPT & allocating then
        flow.msg := M_FRESH;
      else
        flow.msg := M_NORMAL;
      endif;
      undefine flow.last_low;
      undefine flow.last_msg;
      if (adv > dl + 1 & flow.lost_next) | passed then
        event.reasm_lost := true;
      endif;
      if RULE_LOST_PASSED & (any_bit | adv > dl + 1) then
        flow.lost_cur := flow.lost_cur | flow.lost_next;
      elsif any_bit then
        flow.lost_cur := flow.lost_next;
      else
        flow.lost_cur := false;
      endif;
      if !(RULE_NEXT_KEPT & any_bit) then
        flow.lost_next := false;
      endif;
    endif;
  endif;

  -- passing uncounted packets without a close
  if RULE_NEXT_KEPT & !closed then
    if passed then
      event.reasm_lost := true;
      flow.lost_cur := true;
    endif;
    if !any_bit then
      flow.lost_next := false;
    endif;
  endif;

  if event.code = E_NONE & event.reasm_lost then
    event.code := E_REASM;
  endif;

  -- a dropped immediate is reported by the time its packet is passed
  for j : PktId do
    if unreported[j] then
      if event.reasm_lost then
        unreported[j] := false;
      else
        assert (psn_of(j) - old_epsn + PSN_MOD) % PSN_MOD >= adv
               | damaged[pkts[j].msg]
               "dropped immediate passed without reasm_lost";
      endif;
    endif;
  end;
end;

-- Correlator: one completion operation

procedure take_completion(c : MsgId);
begin
  undefine event;
  event.code := E_NONE;
  event.reasm_lost := false;
  event.length_invalid := false;

  if flow.valid & flow.pending & flow.imm = msgs[c].imm then
    event.code := E_MATCH;
    event.length_invalid := flow.pend_invalid;
    assert flow.pend_msg = c
           | (LIMIT_LATE_COLLISION & flow.pend_msg > c
              & (outcome[c] != O_NONE | prehistory(c) | damaged[c]))
           "MATCH pairs a completion with another message";
    assert flow.pend_invalid | length_exact(flow.pend_msg)
           "MATCH length wrong and not flagged";
    assert flow.pend_msg > last_released "messages released out of order";
    outcome[flow.pend_msg] := O_MATCHED;
    last_released := flow.pend_msg;
    clear_offset();
    clear_pending();
  else
    event.code := E_UNMATCHED;
    assert outcome[c] = O_OVERRUN | prehistory(c) | damaged[c] | blocked(c)
           | accepted_loss(c)
           | (LIMIT_LATE_COLLISION & outcome[c] = O_MATCHED)
           "UNMATCHED completion of a message that never became pending";
  endif;
end;

-- Start: every choice of message kinds and immediates (up to four messages)

ruleset k0 : Kind; k1 : Kind; k2 : Kind; k3 : Kind; i0 : Imm; i1 : Imm; i2 : Imm; i3 : Imm do
startstate "messages"
var n : PktCount; pos : Pos; kind : Kind; imm : Imm; flip : boolean; seen_imm : boolean;
begin
  seen_imm := false;
  undefine msgs;
  undefine pkts;
  n := 0;
  pos := 0;
  for m : MsgId do
    kind := (m = 0 ? k0 : (m = 1 ? k1 : (m = 2 ? k2 : k3)));
    imm := (m = 0 ? i0 : (m = 1 ? i1 : (m = 2 ? i2 : i3)));

    -- A message of three packets only where the rest still fit as pairs
    if kind = K_TRIPLE | kind = K_TRIPLE_IMM then
      if !MIDDLES | n + 3 + 2 * (MESSAGES - 1 - m) > PACKETS
         | pos + 3 + 2 * (MESSAGES - 1 - m) > PSN_MOD / 2 then
        kind := (kind = K_TRIPLE ? K_PAIR : K_PAIR_IMM);
      endif;
    endif;
    msgs[m].kind := kind;
    if has_imm_kind(kind) then
      msgs[m].imm := imm;
    endif;
    msgs[m].first := n;
    if kind = K_PAIR | kind = K_PAIR_IMM | kind = K_TRIPLE | kind = K_TRIPLE_IMM then
      pkts[n].msg := m;
      pkts[n].class := C_FIRST;
      pkts[n].pos := pos;
      pkts[n].span := 1;
      pkts[n].has_imm := false;
      n := n + 1;
      pos := pos + 1;
    endif;
    if kind = K_TRIPLE | kind = K_TRIPLE_IMM then
      pkts[n].msg := m;
      pkts[n].class := C_MIDDLE;
      pkts[n].pos := pos;
      pkts[n].span := 1;
      pkts[n].has_imm := false;
      n := n + 1;
      pos := pos + 1;
    endif;
    pkts[n].msg := m;
    pkts[n].pos := pos;
    pkts[n].has_imm := has_imm_kind(kind);
    if kind = K_READ then
      pkts[n].class := C_READ;
      pkts[n].span := 2;
      pos := pos + 2;
    else
      pkts[n].class := ((kind = K_ONLY | kind = K_ONLY_IMM) ? C_ONLY : C_LAST);
      pkts[n].span := 1;
      pos := pos + 1;
    endif;
    msgs[m].last := n;
    n := n + 1;
  end;
  npkt := n;

  -- Only equality of immediates matters, so the first one is always 0.
  flip := false;
  for m : MsgId do
    if has_imm_kind(msgs[m].kind) & !seen_imm then
      flip := msgs[m].imm = 1;
      seen_imm := true;
    endif;
  end;
  for m : MsgId do
    if has_imm_kind(msgs[m].kind) & flip then
      msgs[m].imm := 1 - msgs[m].imm;
    endif;
  end;

  next_send := 0;
  retransmits_left := RETRANSMITS;
  corruptions_left := CORRUPTIONS;
  losses_left := LOSSES;
  rcv_next := 0;
  for m : MsgId do
    cpl_issued[m] := false;
    cpl_done[m] := false;
    outcome[m] := O_NONE;
    damaged[m] := false;
  end;
  for k : PktId do
    held[k] := 0;
    held_bad[k] := false;
    seen_good[k] := false;
    gone[k] := false;
  end;
  undefine flow;
  flow.valid := false;
  undefine event;
  undefine alloc_pkt;
  last_closed := -1;
  last_released := -1;
  fresh_over := false;
  for k : PktId do
    unreported[k] := false;
  end;
end;
end;

-- Peer sends the next packet. The receiving host takes it in sequence, and a
-- corrupted copy is lost to both, so the peer must go back for it. The peer
-- never runs more than the window ahead of what the mirror has delivered.

ruleset bad : boolean do
rule "peer sends"
  next_send < npkt
  & mirror_used() < MIRROR_SLOTS
  & held[next_send] < 2
  & (frontier() = npkt
     | pkts[next_send].pos + (LIMIT_READ_SPAN ? pkts[next_send].span - 1 : 0)
       <= pkts[frontier()].pos + WINDOW - 1)
  & (!bad | (corruptions_left > 0 & retransmits_left > 0 & !held_bad[next_send]))
==>
var k : PktId;
begin
  k := next_send;
  if bad then
    held_bad[k] := true;
    corruptions_left := corruptions_left - 1;
  else
    held[k] := held[k] + 1;
    if k = rcv_next then
      rcv_next := rcv_next + 1;
      if pkts[k].has_imm then
        cpl_issued[pkts[k].msg] := true;
      endif;
    endif;
  endif;
  next_send := next_send + 1;
  undefine event;
end;
end;

ruleset j : PktId do
rule "peer goes back"
  retransmits_left > 0 & j < next_send & j <= rcv_next
==>
begin
  next_send := j;
  retransmits_left := retransmits_left - 1;
  undefine event;
end;
end;

ruleset k : PktId; bad : boolean do
rule "mirror delivers"
  k < npkt & (bad ? held_bad[k] : held[k] > 0)
==>
begin
  if bad then
    held_bad[k] := false;
  else
    held[k] := held[k] - 1;
  endif;
  take_packet(k, bad);
end;
end;

-- The mirror loses a copy that the host received

ruleset k : PktId do
rule "mirror loses"
  losses_left > 0 & k < npkt & held[k] > 0
==>
begin
  held[k] := held[k] - 1;
  losses_left := losses_left - 1;
  if !seen_good[k] then
    gone[k] := true;
    damaged[pkts[k].msg] := true;
  endif;
  undefine event;
end;
end;

-- Completions follow the host's order, after the mirror has delivered every
-- packet up to the message's last.

ruleset c : MsgId do
rule "host completes"
  cpl_issued[c] & !cpl_done[c]
  & (forall m : MsgId do m < c -> (cpl_done[m] | !cpl_issued[m]) end)
  & frontier() > msgs[c].last
==>
begin
  cpl_done[c] := true;
  take_completion(c);
end;
end;

rule "quiescent"
  next_send = npkt & mirror_used() = 0
  & (forall m : MsgId do cpl_done[m] | !has_imm_kind(msgs[m].kind) end)
==>
begin
  undefine event;
end;

-- Properties

invariant "one pending immediate"
  flow.valid -> !(flow.pending & flow.msg = M_LAST_IMM);

invariant "every message with immediate is matched, overrun or pending"
  (next_send = npkt & mirror_used() = 0 & rcv_next = npkt)
  -> forall m : MsgId do
       (has_imm_kind(msgs[m].kind) & !prehistory(m) & !damaged[m] & !blocked(m))
       -> (outcome[m] = O_PENDING | outcome[m] = O_MATCHED
           | outcome[m] = O_OVERRUN | accepted_loss(m))
     end;

invariant "every dropped immediate is reported"
  (next_send = npkt & mirror_used() = 0 & rcv_next = npkt)
  -> forall k : PktId do
       !unreported[k] | damaged[pkts[k].msg] | blocked(pkts[k].msg)
     end;

liveness "flow reaches the end of the stream"
  next_send = npkt & mirror_used() = 0
  & ((flow.valid & flow.epsn = (START_PSN + pkts[npkt - 1].pos + pkts[npkt - 1].span) % PSN_MOD
      & (flow.msg = M_NORMAL | flow.msg = M_FRESH))
     | exists k : PktId do gone[k] end);

-- Reached at least once

cover "MATCH with an exact length"
  !isundefined(event.code) & event.code = E_MATCH & !event.length_invalid;
cover "MATCH with length_invalid"
  !isundefined(event.code) & event.code = E_MATCH & event.length_invalid;
cover "OVERRUN"
  !isundefined(event.code) & event.code = E_OVERRUN;
cover "UNMATCHED"
  !isundefined(event.code) & event.code = E_UNMATCHED;
cover "DUPLICATE"
  !isundefined(event.code) & event.code = E_DUPLICATE;
cover "ICRC_FAIL"
  CORRUPTIONS = 0 | (!isundefined(event.code) & event.code = E_ICRC_FAIL);
cover "GAP"
  LOSSES = 0 | (!isundefined(event.code) & event.code = E_GAP);
cover "reasm_lost"
  !isundefined(event.reasm_lost) & event.reasm_lost;
cover "three early PSNs held"
  flow.valid & flow.bitmap[1] & flow.bitmap[2] & flow.bitmap[3];
cover "PSN wrapped"
  flow.valid & flow.epsn = 2;
cover "end of stream"
  next_send = npkt & mirror_used() = 0 & rcv_next = npkt;
