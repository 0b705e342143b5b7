// Per-flow machine of the slice loop's update cycle.
//
// We take one descriptor and the hit way's tag state and context (or a fresh flow when the loop allocates), and
// return the state to write back and the event this operation raises on its own. Every outcome (in order, early,
// gap, duplicate, completion match, datagram) is computed side by side, and the PSN distance only picks among them
// at the end, so the 24-bit subtract is never in series with the adders. The in-order advance works on the
// bitmap and the span alone, because a packet at distance 0 has PSN equal to the expected PSN.
module qpc_flow_update
  import qpc_pkg::*;
(
  input  logic                   alloc,
  input  logic                   hit,
  input  logic [DESC_W-1:0]      desc,
  input  logic [TAG_STATE_W-1:0] tag_state,
  input  logic [CTX_W-1:0]       ctx,
  output logic                   write_flow,
  output logic [TAG_STATE_W-1:0] new_tag_state,
  output logic [CTX_W-1:0]       new_ctx,
  output logic [3:0]             evt_code,
  output logic [3:0]             evt_flags,
  output logic [EVT_BODY_W-1:0]  evt_body,
  output logic                   untracked
);

  // Descriptor fields
  logic        is_completion;
  logic        icrc_ok;
  logic [7:0]  opcode;
  logic [23:0] psn;
  logic [31:0] length;
  logic [31:0] immediate;

  assign is_completion = desc[DESC_KIND];
  assign icrc_ok       = desc[DESC_ICRC_OK];
  assign opcode        = desc[DESC_OPCODE_LSB +: 8];
  assign psn           = desc[DESC_PSN_LSB +: 24];
  assign length        = desc[DESC_LENGTH_LSB +: 32];
  assign immediate     = desc[DESC_IMM_LSB +: 32];

  // Opcode classes
  logic send_or_write;
  logic is_read;
  logic is_atomic;
  logic is_request;
  logic is_response;
  logic is_datagram;
  logic is_datagram_imm;
  logic op_first;
  logic op_middle;
  logic op_last;
  logic op_only;
  logic op_imm;

  assign send_or_write   = (opcode[7:6] == 2'b00) && (opcode[4:0] <= 5'h0B);
  assign is_read         = opcode == 8'h0C;
  assign is_atomic       = (opcode == 8'h13) || (opcode == 8'h14);
  assign is_request      = send_or_write || is_read || is_atomic;
  assign is_response     = (opcode >= 8'h0D) && (opcode <= 8'h12);
  assign is_datagram     = opcode == 8'h64;
  assign is_datagram_imm = opcode == 8'h65;

  // A READ request or an atomic is a message of one packet, so it counts as ONLY
  always_comb begin
    op_first  = 1'b0;
    op_middle = 1'b0;
    op_last   = 1'b0;
    op_only   = is_read || is_atomic;
    op_imm    = 1'b0;
    if (send_or_write) begin
      case (opcode[4:0])
        5'h00, 5'h06: op_first = 1'b1;
        5'h01, 5'h07: op_middle = 1'b1;
        5'h02, 5'h08: op_last  = 1'b1;
        5'h03, 5'h09: begin op_last = 1'b1; op_imm = 1'b1; end
        5'h04, 5'h0A: op_only  = 1'b1;
        5'h05, 5'h0B: begin op_only = 1'b1; op_imm = 1'b1; end
        default: ;
      endcase
    end
  end

  // A flow that starts on a MIDDLE or LAST has missed its message's first bytes
  logic joins_message;

  assign joins_message = send_or_write && !op_first && !op_only;

  logic [31:0] payload;
  logic [31:0] span;
  logic        span_big;

  assign payload  = send_or_write ? length : 32'd0;
  assign span     = is_read ? length : 32'd1;
  assign span_big = |span[31:5];

  // Current flow, or a fresh one on allocation
  logic [23:0] expected;
  logic [31:1] bitmap;
  logic [31:0] offset;
  logic [31:0] stored_imm;
  logic        pending;
  logic [1:0]  msg_state;
  logic [4:0]  last_psn;
  logic        lost_cur;
  logic        lost_next;
  logic        pend_invalid;

  assign expected     = alloc ? psn : ctx[CTX_EPSN_LSB +: 24];
  assign bitmap       = alloc ? '0 : ctx[CTX_BITMAP_LSB +: 31];
  assign offset       = alloc ? '0 : ctx[CTX_OFFSET_LSB +: 32];
  assign stored_imm   = alloc ? '0 : ctx[CTX_IMM_LSB +: 32];
  assign pending      = alloc ? 1'b0 : ctx[CTX_PENDING];
  assign msg_state    = alloc ? MSG_FRESH : tag_state[ST_MSG_LSB +: 2];
  assign last_psn     = alloc ? '0 : tag_state[ST_LAST_PSN_LSB +: 5];
  assign lost_cur     = alloc ? joins_message : tag_state[ST_LOST_CUR];
  assign lost_next    = alloc ? 1'b0 : tag_state[ST_LOST_NEXT];
  assign pend_invalid = alloc ? 1'b0 : tag_state[ST_PEND_INVALID];

  logic fresh;
  logic last_ahead;

  assign fresh      = msg_state == MSG_FRESH;
  assign last_ahead = (msg_state == MSG_LAST) || (msg_state == MSG_LAST_IMM);

  // PSN distance and its class
  logic [23:0] stored_expected;
  logic [23:0] distance;
  logic [4:0]  distance_low;
  logic        in_window;
  logic        in_order;
  logic        early;
  logic        behind;
  logic        beyond;
  logic [31:0] window;
  logic        marked;

  // On allocation the stored PSN is stale, and alloc alone makes the packet in order
  assign stored_expected = ctx[CTX_EPSN_LSB +: 24];
  assign distance        = psn - stored_expected;
  assign distance_low    = psn[4:0] - stored_expected[4:0];
  assign in_order        = alloc || (psn == stored_expected);
  assign in_window       = distance[23:5] == '0;
  assign early           = !alloc && in_window && (distance_low != '0);
  assign behind          = !alloc && distance[23];
  assign beyond          = !alloc && !distance[23] && !in_window;
  assign window          = {bitmap, 1'b0};
  assign marked          = window[distance_low];

  logic silent;
  logic duplicate;
  logic accepted;

  // A fresh flow takes every packet behind it silently, so a swapped first pair is no duplicate
  assign silent    = behind && fresh;
  assign duplicate = (early && marked) || (behind && !silent);
  assign accepted  = in_order || (early && !marked);

  // Counting
  logic [4:0]  last_distance;
  logic        later_message;
  logic        counted;
  logic        release_pending;
  logic        counted_last;
  logic [31:0] offset_sum;

  assign last_distance   = last_psn - stored_expected[4:0];
  assign later_message   = (last_ahead && (last_distance < distance_low)) ||
                           (!alloc && (distance_low != '0) && (op_first || op_only));
  assign counted         = !later_message;
  assign release_pending = counted && pending;
  assign counted_last    = counted && (op_last || op_only);
  assign offset_sum      = (pending ? 32'd0 : offset) + payload;

  logic [1:0]  counted_state;
  logic [4:0]  counted_last_psn;
  logic [31:0] counted_imm;
  logic        counted_lost_next;

  always_comb begin
    counted_state    = fresh ? MSG_NORMAL : msg_state;
    counted_last_psn = last_psn;
    counted_imm      = stored_imm;
    if (counted_last) begin
      counted_state    = op_imm ? MSG_LAST_IMM : MSG_LAST;
      counted_last_psn = psn[4:0];
      if (op_imm)
        counted_imm = immediate;
    end
  end

  // A counted LAST nearer than the recorded one: the recorded LAST belongs to a later message. An early MIDDLE
  // may belong to a later message whose FIRST is still missing, so both messages are marked.
  logic replaces_last;
  logic middle_early;
  logic cur_lost;

  assign replaces_last     = counted_last && last_ahead;
  assign middle_early      = counted && early && op_middle;
  assign cur_lost          = lost_cur || replaces_last || middle_early;
  assign counted_lost_next = lost_next || later_message || replaces_last || middle_early;

  // Early marking, PSNs d to d + span - 1 cut at the window's end
  logic [5:0]  mark_end;
  logic [31:1] early_mark;

  assign mark_end = {1'b0, distance_low} + {1'b0, span[4:0]};

  always_comb begin
    for (int i = 1; i < 32; i++)
      early_mark[i] = (i >= distance_low) && (span_big || (i < mark_end));
  end

  // In-order advance
  logic [31:0] received;
  logic [32:0] run_mask;
  logic [32:0] run;
  logic [5:0]  advance;
  logic [31:0] shifted;
  logic        left_over;

  always_comb begin
    for (int i = 0; i < 32; i++)
      received[i] = (i == 0) || (i < span) || window[i];
  end

  // Bit 32 is the PSN just past the window. Only a READ can cover it, and a READ closes on its own PSN, so it
  // never decides a close and stays 0.
  assign run_mask = {1'b0, received};

  for (genvar i = 0; i < 33; i++) begin : g_run
    assign run[i] = &run_mask[i:0];
  end

  always_comb begin
    advance = 6'd0;
    for (int i = 0; i < 32; i++)
      if (run[i])
        advance = 6'(i + 1);
  end

  assign shifted   = received >> advance;
  assign left_over = !span_big && |(received & ~run[31:0]);

  logic [23:0] expected_by_span;
  logic [23:0] expected_by_run;

  assign expected_by_span = psn + span[23:0];
  assign expected_by_run  = psn + {18'd0, advance};

  // Closing, on an in-order packet only
  logic [4:0] close_distance;
  logic       close_ahead;
  logic       passes_last;
  logic       beyond_last;
  logic       closes;
  logic       closes_imm;

  assign close_distance = counted_last ? 5'd0 : last_distance;
  assign close_ahead    = counted_last || last_ahead;
  assign passes_last    = run[{1'b0, close_distance}];
  assign beyond_last    = run[{1'b0, close_distance} + 6'd1];
  assign closes         = in_order && close_ahead && passes_last;
  assign closes_imm     = closes && (counted_state == MSG_LAST_IMM);

  // An advance past received PSNs may pass an uncounted packet
  logic passes_received;
  logic passes_lost;

  assign passes_received = in_order && !span_big && window[span[4:0]];
  assign passes_lost     = passes_received && counted_lost_next;

  // Open message at a gap
  logic open_message;

  assign open_message = (!pending && (offset != '0)) || lost_cur || last_ahead;

  logic [23:0] gap_count;

  assign gap_count = distance - 24'($countones(bitmap));

  // Completion match
  logic completion_match;

  assign completion_match = hit && pending && (immediate == stored_imm);

  // Paths
  logic path_icrc;
  logic path_completion;
  logic path_datagram;
  logic path_request;

  assign path_icrc       = !is_completion && !icrc_ok;
  assign path_completion = is_completion;
  assign path_datagram   = !is_completion && icrc_ok && is_datagram_imm && (hit || alloc);
  assign path_request    = !is_completion && icrc_ok && is_request && (hit || alloc);

  assign untracked = !is_completion && icrc_ok && (is_response || is_datagram || is_datagram_imm);

  // New state
  logic [23:0] next_expected;
  logic [31:1] next_bitmap;
  logic [31:0] next_offset;
  logic [31:0] next_imm;
  logic        next_pending;
  logic [1:0]  next_msg_state;
  logic [4:0]  next_last_psn;
  logic        next_lost_cur;
  logic        next_lost_next;
  logic        next_pend_invalid;

  logic reasm_lost;
  logic length_invalid;
  logic open_dropped;

  always_comb begin
    next_expected     = expected;
    next_bitmap       = bitmap;
    next_offset       = offset;
    next_imm          = stored_imm;
    next_pending      = pending;
    next_msg_state    = msg_state;
    next_last_psn     = last_psn;
    next_lost_cur     = lost_cur;
    next_lost_next    = lost_next;
    next_pend_invalid = pend_invalid;

    write_flow     = 1'b0;
    evt_code       = EVT_NONE;
    evt_body       = '0;
    reasm_lost     = 1'b0;
    length_invalid = 1'b0;
    open_dropped   = 1'b0;

    if (path_icrc) begin
      evt_code = EVT_ICRC_FAIL;
      evt_body = {psn, opcode, 48'd0};
    end else if (path_completion) begin
      if (completion_match) begin
        write_flow        = 1'b1;
        next_pending      = 1'b0;
        next_offset       = '0;
        next_pend_invalid = 1'b0;
        evt_code          = EVT_MATCH;
        evt_body          = {offset, length, immediate[15:0]};
        length_invalid    = pend_invalid;
      end else begin
        evt_code = EVT_UNMATCHED;
        evt_body = {immediate, length, 16'd0};
      end
    end else if (path_datagram) begin
      write_flow        = 1'b1;
      next_pending      = 1'b1;
      next_imm          = immediate;
      next_offset       = length;
      next_pend_invalid = 1'b0;
      if (pending) begin
        evt_code       = EVT_OVERRUN;
        evt_body       = {stored_imm, offset, 16'd0};
        length_invalid = pend_invalid;
      end
    end else if (path_request) begin
      if (duplicate) begin
        evt_code = EVT_DUPLICATE;
        evt_body = {psn, opcode, 48'd0};
      end else if (beyond) begin
        write_flow     = 1'b1;
        next_expected  = expected_by_span;
        next_bitmap    = '0;
        next_offset    = pending ? offset : 32'd0;
        next_msg_state = MSG_NORMAL;
        next_lost_cur  = !(op_last || op_only);
        next_lost_next = 1'b0;
        evt_code       = EVT_GAP;
        evt_body       = {expected, psn, gap_count, 8'd0};
        open_dropped   = open_message;
      end else if (accepted) begin
        write_flow     = 1'b1;
        next_msg_state = counted_state;
        next_last_psn  = counted_last_psn;
        next_imm       = counted_imm;
        next_lost_cur  = cur_lost;
        next_lost_next = counted_lost_next;
        if (counted) begin
          next_offset  = offset_sum;
          next_pending = 1'b0;
        end
        if (release_pending) begin
          next_pend_invalid = 1'b0;
          evt_code          = EVT_OVERRUN;
          evt_body          = {stored_imm, offset, 16'd0};
          length_invalid    = pend_invalid;
        end

        if (in_order) begin
          next_expected  = span_big ? expected_by_span : expected_by_run;
          next_bitmap    = span_big ? '0 : shifted[31:1];
          next_lost_next = left_over && counted_lost_next;
          if (passes_lost) begin
            next_lost_cur = 1'b1;
            reasm_lost    = 1'b1;
          end
        end else begin
          next_bitmap = bitmap | early_mark;
        end

        if (closes) begin
          next_msg_state = MSG_NORMAL;
          next_lost_cur  = (left_over || beyond_last) && (cur_lost || counted_lost_next);
          reasm_lost     = (beyond_last && counted_lost_next) || passes_lost;
          if (closes_imm) begin
            next_pending      = 1'b1;
            next_pend_invalid = cur_lost;
          end else begin
            next_offset = '0;
          end
        end

        // The allocating packet leaves the flow fresh, whatever it closed
        if (alloc)
          next_msg_state = MSG_FRESH;
      end
    end
  end

  assign evt_flags = {reasm_lost, length_invalid, open_dropped, 1'b0};

  assign new_tag_state = {next_msg_state, next_last_psn, next_lost_cur, next_lost_next, next_pend_invalid};
  assign new_ctx       = {next_expected, next_bitmap, next_offset, next_imm, next_pending};

endmodule
