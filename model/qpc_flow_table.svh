// Per-slice flow table, the per-flow machine and the slice registers

typedef struct packed {
  bit        valid;
  bit [45:0] key;
  bit [1:0]  msg;
  bit [4:0]  last_psn;
  bit        lost_cur;
  bit        lost_next;
  bit        pend_invalid;
  bit [23:0] epsn;
  bit [31:1] bitmap;
  bit [31:0] offset;
  bit [31:0] imm;
  bit        pending;
} flow_t;

// What one pass of the machine decides
typedef struct {
  flow_t     flow;
  bit [3:0]  code;
  bit [3:0]  flags;
  bit [79:0] body;
  bit        untracked;
} step_t;

// An expected record; mask bits at 0 are not compared
typedef struct {
  bit [127:0] value;
  bit [127:0] mask;
  string      what;
} expect_t;

localparam bit [127:0] RECORD_ALL = '1;

function automatic bit [127:0] make_record(bit [3:0] code, bit [1:0] slice, bit [1:0] way, bit [7:0] bucket,
                                           bit [3:0] flags, bit [3:0] dbe, bit [23:0] qp, bit [79:0] body);
  return {code, slice, way, bucket, flags, dbe, qp, body};
endfunction

function automatic string code_name(bit [3:0] code);
  case (code)
    EVT_MATCH:     return "MATCH";
    EVT_UNMATCHED: return "UNMATCHED";
    EVT_OVERRUN:   return "OVERRUN";
    EVT_GAP:       return "GAP";
    EVT_DUPLICATE: return "DUPLICATE";
    EVT_ICRC_FAIL: return "ICRC_FAIL";
    EVT_EVICT:     return "EVICT";
    EVT_ECC:       return "ECC";
    EVT_REASM:     return "REASM";
    default:       return $sformatf("code %0h", code);
  endcase
endfunction

function automatic string record_text(bit [127:0] r);
  return $sformatf("%s slice %0d way %0d bucket %0d flags %b dbe %b qp %06h body %020h",
                   code_name(r[127:124]), r[123:122], r[121:120], r[119:112], r[111:108],
                   r[107:104], r[103:80], r[79:0]);
endfunction

function automatic string desc_text(desc_t d);
  if (d.completion)
    return $sformatf("completion addr %08h qp %06h bytes %0d imm %08h", d.addr, d.qp, d.length, d.imm);
  return $sformatf("packet op %02h addr %08h qp %06h psn %06h length %0d imm %08h%s", d.opcode, d.addr,
                   d.qp, d.psn, d.length, d.imm, d.icrc_ok ? "" : " bad ICRC");
endfunction

function automatic int popcount31(bit [31:1] bits);
  int count = 0;
  for (int i = 1; i <= 31; i++)
    count += int'(bits[i]);
  return count;
endfunction

// The per-flow machine of the specification, section "Per-flow machine"
function automatic step_t flow_step(flow_t f, desc_t d, bit allocate);
  /* verilator no_inline_task */
  step_t s;
  bit [23:0] ahead_psn;
  int ahead;
  int span;
  int last_ahead;
  int advance;
  bit later;
  bit open;
  bit passed;
  bit closed;

  s.flow = f;
  s.code = EVT_NONE;
  s.flags = 0;
  s.body = 0;
  s.untracked = 0;

  // Completions
  if (d.completion) begin
    if (!allocate && f.valid && f.pending && f.imm == d.imm) begin
      s.code = EVT_MATCH;
      s.body = {f.offset, d.length, d.imm[15:0]};
      s.flags[FLAG_LENGTH_INVALID] = f.pend_invalid;
      s.flow.pending = 0;
      s.flow.pend_invalid = 0;
      s.flow.offset = 0;
    end else begin
      s.code = EVT_UNMATCHED;
      s.body = {d.imm, d.length, 16'b0};
    end
    return s;
  end

  // ICRC failures
  if (!d.icrc_ok) begin
    s.code = EVT_ICRC_FAIL;
    s.body = {d.psn, d.opcode, 48'b0};
    return s;
  end

  // Allocation
  if (allocate) begin
    s.flow = '0;
    s.flow.valid = 1;
    s.flow.key = flow_key(d.addr, d.qp);
    s.flow.epsn = d.psn;
    s.flow.lost_cur = op_is_middle(d.opcode) || op_is_last(d.opcode);
  end

  // Responses and datagrams
  if (op_is_response(d.opcode) || d.opcode == 8'h64) begin
    s.untracked = 1;
    return s;
  end
  if (d.opcode == 8'h65) begin
    s.untracked = 1;
    if (s.flow.pending) begin
      s.code = EVT_OVERRUN;
      s.body = {s.flow.imm, s.flow.offset, 16'b0};
      s.flags[FLAG_LENGTH_INVALID] = s.flow.pend_invalid;
    end
    s.flow.pending = 1;
    s.flow.imm = d.imm;
    s.flow.offset = d.length;
    s.flow.pend_invalid = 0;
    if (allocate)
      s.flow.msg = MSG_FRESH;
    return s;
  end

  // Requests
  span = op_is_read(d.opcode) ? int'(d.length) : 1;
  ahead_psn = d.psn - s.flow.epsn;
  ahead = int'(ahead_psn);

  if (!allocate && s.flow.msg == MSG_FRESH) begin
    if (ahead >= (1 << 23))
      return s;
    s.flow.msg = MSG_NORMAL;
  end

  if ((ahead >= 1 && ahead <= 31 && s.flow.bitmap[ahead]) || ahead >= (1 << 23)) begin
    s.code = EVT_DUPLICATE;
    s.body = {d.psn, d.opcode, 48'b0};
    s.flow = f;
    return s;
  end

  if (ahead >= 32) begin
    s.code = EVT_GAP;
    s.body = {s.flow.epsn, d.psn, 24'(ahead - popcount31(s.flow.bitmap)), 8'b0};
    open = s.flow.msg == MSG_LAST || s.flow.msg == MSG_LAST_IMM || s.flow.lost_cur ||
           (!s.flow.pending && s.flow.offset != 0);
    s.flags[FLAG_OPEN_DROPPED] = open;
    s.flow.epsn = d.psn + 24'(span);
    s.flow.bitmap = 0;
    if (!s.flow.pending)
      s.flow.offset = 0;
    s.flow.lost_cur = op_is_first(d.opcode) || op_is_middle(d.opcode);
    s.flow.lost_next = 0;
    s.flow.msg = MSG_NORMAL;
    return s;
  end

  // Accepted: marking
  for (int i = ahead; i < ahead + span && i <= 31; i++)
    if (i >= 1)
      s.flow.bitmap[i] = 1;

  // Counting
  last_ahead = int'(5'(s.flow.last_psn - s.flow.epsn[4:0]));
  later = ((s.flow.msg == MSG_LAST || s.flow.msg == MSG_LAST_IMM) && last_ahead < ahead) ||
          (ahead > 0 && (op_is_first(d.opcode) || op_is_only(d.opcode)));
  if (later) begin
    s.flow.lost_next = 1;
  end else begin
    if (s.flow.pending) begin
      s.code = EVT_OVERRUN;
      s.body = {s.flow.imm, s.flow.offset, 16'b0};
      s.flags[FLAG_LENGTH_INVALID] = s.flow.pend_invalid;
      s.flow.offset = 0;
      s.flow.pending = 0;
      s.flow.pend_invalid = 0;
    end
    if (!op_no_payload(d.opcode))
      s.flow.offset += d.length;
    // An early MIDDLE may belong to a later message whose FIRST is still missing
    if (ahead > 0 && op_is_middle(d.opcode)) begin
      s.flow.lost_cur = 1;
      s.flow.lost_next = 1;
    end
    if (op_is_last(d.opcode) || op_is_only(d.opcode)) begin
      // A LAST recorded further ahead belonged to a later message
      if (s.flow.msg == MSG_LAST || s.flow.msg == MSG_LAST_IMM) begin
        s.flow.lost_cur = 1;
        s.flow.lost_next = 1;
      end
      s.flow.msg = d.has_imm ? MSG_LAST_IMM : MSG_LAST;
      if (d.has_imm)
        s.flow.imm = d.imm;
      s.flow.last_psn = d.psn[4:0];
    end
  end

  // Advancing and closing
  last_ahead = int'(5'(s.flow.last_psn - s.flow.epsn[4:0]));
  if (ahead == 0) begin
    advance = span;
    if (span >= 32) begin
      s.flow.bitmap = 0;
    end else begin
      while (advance <= 31 && s.flow.bitmap[advance])
        advance++;
      s.flow.bitmap = s.flow.bitmap >> advance;
    end
    s.flow.epsn = s.flow.epsn + 24'(advance);
    passed = s.flow.lost_next && advance > span;
    closed = (s.flow.msg == MSG_LAST || s.flow.msg == MSG_LAST_IMM) && advance > last_ahead;

    if (closed) begin
      if (s.flow.msg == MSG_LAST_IMM) begin
        s.flow.pending = 1;
        s.flow.pend_invalid = s.flow.lost_cur;
      end else begin
        s.flow.offset = 0;
      end
      s.flow.msg = MSG_NORMAL;
      if (advance > last_ahead + 1 && s.flow.lost_next)
        s.flags[FLAG_REASM_LOST] = 1;
      if (s.flow.bitmap != 0 || advance > last_ahead + 1)
        s.flow.lost_cur = s.flow.lost_cur | s.flow.lost_next;
      else
        s.flow.lost_cur = 0;
    end

    // Passing received PSNs with lost_next set may pass an uncounted packet
    if (passed) begin
      s.flags[FLAG_REASM_LOST] = 1;
      if (!closed)
        s.flow.lost_cur = 1;
    end
    if (s.flow.bitmap == 0)
      s.flow.lost_next = 0;
  end

  if (allocate)
    s.flow.msg = MSG_FRESH;
  return s;
endfunction

// The 16-bit LFSR of the eviction choice, x^16 + x^14 + x^13 + x^11 + 1
function automatic bit [15:0] lfsr_next(bit [15:0] state);
  return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
endfunction

// Does this descriptor take a way on a miss
function automatic bit allocates_on_miss(desc_t d);
  return !d.completion && d.icrc_ok && (op_is_request(d.opcode) || d.opcode == 8'h65);
endfunction

// What an operation needs from its record before the model can take it
typedef enum int {OP_READY, OP_NEEDS_VICTIM} op_need_t;

class slice_model;
  int        id;
  flow_t     table_[256][4];
  int        tag_error[256][4];   // bits flipped in the stored word: 0, 1 or 2
  int        ctx_error[256][4];

  bit [31:0] inject;
  bit [31:0] packets;
  bit [31:0] completions;
  bit [31:0] corrected;
  bit [31:0] uncorrected;
  bit [31:0] untracked;
  bit [31:0] events;
  int        victims[4];
  string     hazards[$];

  function new(int slice_id);
    id = slice_id;
    victims = '{default: 0};
    reset();
  endfunction

  function void reset();
    for (int b = 0; b < 256; b++)
      for (int w = 0; w < 4; w++) begin
        table_[b][w] = '0;
        tag_error[b][w] = 0;
        ctx_error[b][w] = 0;
      end
    inject = 0;
    packets = 0;
    completions = 0;
    corrected = 0;
    uncorrected = 0;
    untracked = 0;
    events = 0;
  endfunction

  function bit [23:0] qp_of(bit [7:0] bucket, int way);
    bit [45:0] key = table_[bucket][way].key;
    bit [9:0] index = {2'(id), bucket};
    return {key[13:0], index ^ hash_fold(key)};
  endfunction

  function bit [31:0] addr_of(bit [7:0] bucket, int way);
    return table_[bucket][way].key[45:14];
  endfunction

  // Ways that stay valid after this operation's error handling, without changing anything
  function bit [3:0] surviving_ways(bit [7:0] bucket);
    bit [3:0] ways = 0;
    for (int w = 0; w < 4; w++) begin
      if (tag_error[bucket][w] >= 2)
        continue;
      if (table_[bucket][w].valid && ctx_error[bucket][w] >= 2)
        continue;
      ways[w] = table_[bucket][w].valid;
    end
    return ways;
  endfunction

  function int find_way(bit [7:0] bucket, bit [45:0] key, bit [3:0] ways);
    for (int w = 0; w < 4; w++)
      if (ways[w] && table_[bucket][w].key == key)
        return w;
    return -1;
  endfunction

  function op_need_t need(desc_t d);
    bit [3:0] ways = surviving_ways(d.bucket);
    if (find_way(d.bucket, flow_key(d.addr, d.qp), ways) < 0 && allocates_on_miss(d) && ways == 4'hF)
      return OP_NEEDS_VICTIM;
    return OP_READY;
  endfunction

  // Flips the injection makes in a word of this many bits
  function int injected_bits(int word_bits);
    int bits = 0;
    if (int'(inject[14:8]) < word_bits)
      bits++;
    if (inject[4] && int'(inject[22:16]) < word_bits && inject[22:16] != inject[14:8])
      bits++;
    return bits;
  endfunction

  // A write reaches way w: an armed injection on its macros lands here
  function void land_write(bit [7:0] bucket, int way);
    tag_error[bucket][way] = 0;
    ctx_error[bucket][way] = 0;
    if (!inject[0] || int'(inject[2:1]) != way)
      return;
    if (inject[3])
      ctx_error[bucket][way] = injected_bits(128);
    else
      tag_error[bucket][way] = injected_bits(64);
    inject[0] = 0;
  endfunction

  // One operation. victim_way is used only when need() said OP_NEEDS_VICTIM.
  function bit process(desc_t d, int victim_way, output expect_t e);
    bit [3:0] dbe = 0;
    bit [3:0] rewrite = 0;
    bit [3:0] valid_ways;
    bit [45:0] key = flow_key(d.addr, d.qp);
    int way;
    bit allocate = 0;
    bit evict = 0;
    flow_t old_flow;
    flow_t evicted;
    step_t s;
    bit [3:0] code;
    bit [1:0] record_way = 0;
    bit [79:0] body;
    bit [23:0] record_qp;

    if (d.completion)
      completions++;
    else
      packets++;

    // Read of the bucket: count, correct or invalidate each word once
    for (int w = 0; w < 4; w++) begin
      if (tag_error[d.bucket][w] >= 2) begin
        uncorrected++;
        dbe[w] = 1;
        table_[d.bucket][w] = '0;
        rewrite[w] = 1;
        continue;
      end
      if (tag_error[d.bucket][w] == 1) begin
        corrected++;
        rewrite[w] = 1;
      end
      if (table_[d.bucket][w].valid) begin
        if (ctx_error[d.bucket][w] >= 2) begin
          uncorrected++;
          dbe[w] = 1;
          table_[d.bucket][w] = '0;
          rewrite[w] = 1;
        end else if (ctx_error[d.bucket][w] == 1) begin
          corrected++;
          rewrite[w] = 1;
        end
      end
    end
    for (int w = 0; w < 4; w++)
      valid_ways[w] = table_[d.bucket][w].valid;

    // Lookup, allocation and eviction
    way = find_way(d.bucket, key, valid_ways);
    if (way < 0 && allocates_on_miss(d)) begin
      allocate = 1;
      for (int w = 3; w >= 0; w--)
        if (!valid_ways[w])
          way = w;
      if (way < 0) begin
        evict = 1;
        way = victim_way;
        evicted = table_[d.bucket][way];
        victims[way]++;
      end
    end

    if (way >= 0) begin
      old_flow = table_[d.bucket][way];
      record_way = 2'(way);
    end else begin
      old_flow = '0;
    end
    s = flow_step(old_flow, d, allocate);
    if (s.untracked)
      untracked++;

    // Writes of this operation, where an armed injection lands
    for (int w = 0; w < 4; w++)
      if (rewrite[w] && w != way)
        land_write(d.bucket, w);
    if (way >= 0) begin
      if (allocate || s.flow != old_flow || rewrite[way]) begin
        table_[d.bucket][way] = s.flow;
        land_write(d.bucket, way);
      end else if (inject[0] && int'(inject[2:1]) == way) begin
        hazards.push_back($sformatf("slice %0d: injection armed on way %0d while an operation leaves it unchanged",
                                    id, way));
      end
    end

    // Record
    code = s.code;
    body = s.body;
    record_qp = d.qp;
    if (evict) begin
      code = EVT_EVICT;
      body = {evicted.key[45:14], evicted.epsn, 24'b0};
      record_qp = {evicted.key[13:0], {2'(id), d.bucket} ^ hash_fold(evicted.key)};
    end
    if (code == EVT_NONE && (s.flags != 0 || dbe != 0))
      code = (dbe != 0) ? EVT_ECC : EVT_REASM;
    if (code == EVT_NONE)
      return 0;
    events++;
    e.value = make_record(code, 2'(id), record_way, d.bucket, s.flags, dbe, record_qp, body);
    e.mask = RECORD_ALL;
    e.what = desc_text(d);
    return 1;
  endfunction

  // Registers of the slice node
  function bit [31:0] read_reg(bit [7:0] addr, output bit [1:0] status);
    status = RING_DONE;
    case (addr)
      8'h00: return inject;
      8'h01: return packets;
      8'h02: return completions;
      8'h03: return corrected;
      8'h04: return uncorrected;
      8'h05: return untracked;
      8'h06: return events;
      default: begin
        status = RING_NO_REG;
        return 0;
      end
    endcase
  endfunction

  function void write_reg(bit [7:0] addr, bit [31:0] value);
    if (addr == 8'h00)
      inject = value;
  endfunction
endclass
