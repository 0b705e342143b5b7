// Directed cases of tb_flow_update, expected values worked out by hand.
// A literal for the bitmap has its bit k at window position k + 1.

  // ICRC failures
  task automatic case_icrc();
    logic [7:0] opcodes [5] = '{SEND_ONLY, SEND_FIRST, READ_RESPONSE, UD_SEND_IMM, READ_REQUEST};
    foreach (opcodes[i]) begin
      for (int way_hit = 0; way_hit < 2; way_hit++) begin
        flow = quiet_flow(24'h000100);
        flow.bitmap[3] = 1'b1;
        flow.offset    = 32'd500;
        operate(packet_desc(opcodes[i], 24'h123456, 32'd100, 32'h0000_BEEF, 1'b0), 1'b0, way_hit[0]);
        expect_event(EVT_ICRC_FAIL, 4'b0000, {24'h123456, opcodes[i], 48'd0}, 1'b0,
                     $sformatf("ICRC fail, opcode %h, hit %0d", opcodes[i], way_hit));
        check(allocates === 1'b0, "ICRC fail allocates");
      end
    end
  endtask

  // Responses and plain datagrams
  task automatic case_untracked();
    logic [7:0] opcodes [7] = '{8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12, UD_SEND};
    foreach (opcodes[i]) begin
      for (int way_hit = 0; way_hit < 2; way_hit++) begin
        flow = quiet_flow(24'h000040);
        flow.pending = 1'b1;
        flow.imm     = 32'h0000_0042;
        flow.offset  = 32'd64;
        operate(packet_desc(opcodes[i], 24'h000099, 32'd20, 32'd0, 1'b1), 1'b0, way_hit[0]);
        expect_event(EVT_NONE, 4'b0000, '0, 1'b0, $sformatf("untracked opcode %h", opcodes[i]), 1'b1);
        check(allocates === 1'b0, $sformatf("opcode %h allocates", opcodes[i]));
      end
    end
  endtask

  // Datagrams with immediate
  task automatic case_datagram();
    operate(packet_desc(UD_SEND_IMM, 24'h000777, 32'd300, 32'hAAAA_0001, 1'b1), 1'b1, 1'b0);
    expect_event(EVT_NONE, 4'b0000, '0, 1'b1, "datagram allocates", 1'b1);
    expect_pending(1'b1, 32'hAAAA_0001, 32'd300, 1'b0, "datagram allocates");
    expect_psn(24'h000777, '0, "datagram allocates");
    check(flow.msg === MSG_FRESH, "datagram allocation not fresh");

    packet(UD_SEND_IMM, 24'h000012, 32'd40, 32'hAAAA_0002);
    expect_event(EVT_OVERRUN, 4'b0000, {32'hAAAA_0001, 32'd300, 16'd0}, 1'b1, "second datagram", 1'b1);
    expect_pending(1'b1, 32'hAAAA_0002, 32'd40, 1'b0, "second datagram");
    expect_psn(24'h000777, '0, "second datagram");

    flow.pend_invalid = 1'b1;
    packet(UD_SEND_IMM, 24'h000013, 32'd50, 32'hAAAA_0003);
    expect_event(EVT_OVERRUN, 4'b0100, {32'hAAAA_0002, 32'd40, 16'd0}, 1'b1, "datagram over invalid", 1'b1);
    expect_pending(1'b1, 32'hAAAA_0003, 32'd50, 1'b0, "datagram over invalid");

    completion(32'd50, 32'hAAAA_0003);
    expect_event(EVT_MATCH, 4'b0000, {32'd50, 32'd50, 16'h0003}, 1'b1, "datagram completion");
    expect_pending(1'b0, '0, '0, 1'b0, "datagram completion");
    check(flow.offset === 32'd0, "datagram completion left an offset");

    packet(UD_SEND, 24'h000014, 32'd50);
    expect_event(EVT_NONE, 4'b0000, '0, 1'b0, "datagram without immediate", 1'b1);
  endtask

  // Allocation by requests
  task automatic case_allocation();
    first_packet(SEND_FIRST, 24'h000100, 32'd1000);
    expect_quiet("allocating FIRST");
    expect_psn(24'h000101, '0, "allocating FIRST");
    expect_message(32'd1000, MSG_FRESH, 1'b0, 1'b0, "allocating FIRST");
    expect_pending(1'b0, '0, '0, 1'b0, "allocating FIRST");

    first_packet(SEND_ONLY_IMM, 24'h000200, 32'd64, 32'h0000_1111);
    expect_quiet("allocating ONLY with immediate");
    expect_psn(24'h000201, '0, "allocating ONLY with immediate");
    expect_pending(1'b1, 32'h0000_1111, 32'd64, 1'b0, "allocating ONLY with immediate");
    check(flow.msg === MSG_FRESH, "allocating ONLY with immediate not fresh");

    first_packet(READ_REQUEST, 24'h000300, 32'd4);
    expect_quiet("allocating READ");
    expect_psn(24'h000304, '0, "allocating READ");
    expect_message(32'd0, MSG_FRESH, 1'b0, 1'b0, "allocating READ");

    first_packet(WRITE_ONLY, 24'h000400, 32'd128);
    expect_quiet("allocating WRITE ONLY");
    expect_psn(24'h000401, '0, "allocating WRITE ONLY");
    expect_message(32'd0, MSG_FRESH, 1'b0, 1'b0, "allocating WRITE ONLY");

    first_packet(SEND_MIDDLE, 24'h000500, 32'd256);
    expect_quiet("allocating MIDDLE");
    expect_psn(24'h000501, '0, "allocating MIDDLE");
    expect_message(32'd256, MSG_FRESH, 1'b1, 1'b0, "allocating MIDDLE");

    first_packet(SEND_ONLY, 24'hFFFFFF, 32'd10);
    expect_quiet("allocating at the PSN wrap");
    expect_psn(24'h000000, '0, "allocating at the PSN wrap");

    first_packet(READ_REQUEST, 24'hFFFFFE, 32'd40);
    expect_quiet("allocating READ of 40");
    expect_psn(24'h000026, '0, "allocating READ of 40");
  endtask

  // Fresh flows
  task automatic case_fresh();
    first_packet(SEND_ONLY, 24'd101, 32'd64);
    expect_psn(24'd102, '0, "fresh 101");

    packet(SEND_ONLY, 24'd100, 32'd64);
    expect_nothing("fresh, swapped 100");
    packet(SEND_ONLY, 24'd71, 32'd64);
    expect_nothing("fresh, 31 behind");
    check(flow.msg === MSG_FRESH, "fresh lost by a packet behind");

    packet(SEND_ONLY, 24'd70, 32'd64);
    expect_nothing("fresh, 32 behind");
    packet(SEND_ONLY, 24'h800066, 32'd64);
    expect_nothing("fresh, farthest behind");
    check(flow.msg === MSG_FRESH, "fresh lost by a packet far behind");

    packet(SEND_ONLY, 24'd102, 32'd64);
    expect_quiet("fresh, in order");
    expect_psn(24'd103, '0, "fresh, in order");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "fresh, in order");

    packet(SEND_ONLY, 24'd100, 32'd64);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'd100, SEND_ONLY, 48'd0}, 1'b0, "after fresh, 100");

    // Ended by an early packet
    first_packet(SEND_FIRST, 24'd500, 32'd100);
    packet(SEND_MIDDLE, 24'd503, 32'd100);
    expect_quiet("fresh, early MIDDLE");
    expect_psn(24'd501, 31'h0000_0002, "fresh, early MIDDLE");
    expect_message(32'd200, MSG_NORMAL, 1'b1, 1'b1, "fresh, early MIDDLE");
    packet(SEND_MIDDLE, 24'd499, 32'd100);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'd499, SEND_MIDDLE, 48'd0}, 1'b0, "after early, 499");

    // Ended by a gap
    first_packet(SEND_ONLY, 24'd600, 32'd64);
    packet(SEND_ONLY, 24'd641, 32'd64);
    expect_event(EVT_GAP, 4'b0000, {24'd601, 24'd641, 24'd40, 8'd0}, 1'b1, "fresh, gap");
    expect_psn(24'd642, '0, "fresh, gap");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "fresh, gap");
    packet(SEND_ONLY, 24'd640, 32'd64);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'd640, SEND_ONLY, 48'd0}, 1'b0, "after gap, 640");

    // Behind across the PSN wrap
    first_packet(SEND_ONLY, 24'h000001, 32'd64);
    packet(SEND_ONLY, 24'hFFFFFF, 32'd64);
    expect_nothing("fresh, behind across the wrap");
  endtask

  // Messages in order
  task automatic case_in_order();
    flow = quiet_flow(24'h000010);
    packet(SEND_FIRST, 24'h000010, 32'd1024);
    expect_quiet("in order FIRST");
    expect_psn(24'h000011, '0, "in order FIRST");
    expect_message(32'd1024, MSG_NORMAL, 1'b0, 1'b0, "in order FIRST");

    packet(SEND_MIDDLE, 24'h000011, 32'd1024);
    expect_quiet("in order MIDDLE");
    expect_message(32'd2048, MSG_NORMAL, 1'b0, 1'b0, "in order MIDDLE");

    packet(SEND_LAST, 24'h000012, 32'd100);
    expect_quiet("in order LAST");
    expect_psn(24'h000013, '0, "in order LAST");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "in order LAST");
    expect_pending(1'b0, '0, '0, 1'b0, "in order LAST");

    packet(SEND_FIRST, 24'h000013, 32'd1024);
    packet(SEND_LAST_IMM, 24'h000014, 32'd8, 32'hCAFE_0001);
    expect_quiet("in order LAST with immediate");
    expect_psn(24'h000015, '0, "in order LAST with immediate");
    expect_pending(1'b1, 32'hCAFE_0001, 32'd1032, 1'b0, "in order LAST with immediate");
    check(flow.msg === MSG_NORMAL, "LAST with immediate left the message state");

    completion(32'd1032, 32'hCAFE_0001);
    expect_event(EVT_MATCH, 4'b0000, {32'd1032, 32'd1032, 16'h0001}, 1'b1, "in order completion");
    expect_pending(1'b0, '0, '0, 1'b0, "in order completion");
    check(flow.offset === 32'd0, "completion left an offset");

    packet(UC_SEND_FIRST, 24'h000015, 32'd200);
    packet(UC_SEND_LAST, 24'h000016, 32'd20);
    expect_quiet("UC message");
    expect_psn(24'h000017, '0, "UC message");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "UC message");

    packet(WRITE_FIRST, 24'h000017, 32'd4096);
    packet(WRITE_MIDDLE, 24'h000018, 32'd4096);
    packet(WRITE_LAST_IMM, 24'h000019, 32'd10, 32'h0000_0005);
    expect_quiet("WRITE with immediate");
    expect_pending(1'b1, 32'h0000_0005, 32'd8202, 1'b0, "WRITE with immediate");

    packet(WRITE_ONLY_IMM, 24'h00001A, 32'd33, 32'h0000_0006);
    expect_event(EVT_OVERRUN, 4'b0000, {32'h0000_0005, 32'd8202, 16'd0}, 1'b1, "WRITE ONLY over pending");
    expect_pending(1'b1, 32'h0000_0006, 32'd33, 1'b0, "WRITE ONLY over pending");
  endtask

  // Completions
  task automatic case_completions();
    flow = quiet_flow(24'h000050);
    completion(32'd100, 32'h0000_0001);
    expect_event(EVT_UNMATCHED, 4'b0000, {32'h0000_0001, 32'd100, 16'd0}, 1'b0, "completion, none pending");

    flow.pending      = 1'b1;
    flow.imm          = 32'h0000_0022;
    flow.offset       = 32'h0000_0300;
    flow.pend_invalid = 1'b1;
    completion(32'h0000_0280, 32'h0000_0023);
    expect_event(EVT_UNMATCHED, 4'b0000, {32'h0000_0023, 32'h0000_0280, 16'd0}, 1'b0, "completion, other immediate");

    completion(32'h0000_0280, 32'h0000_0022, 1'b0);
    expect_event(EVT_UNMATCHED, 4'b0000, {32'h0000_0022, 32'h0000_0280, 16'd0}, 1'b0, "completion, miss");

    completion(32'h0000_0280, 32'h0000_0022);
    expect_event(EVT_MATCH, 4'b0100, {32'h0000_0300, 32'h0000_0280, 16'h0022}, 1'b1, "completion, match");
    expect_pending(1'b0, '0, '0, 1'b0, "completion, match");
    check(flow.offset === 32'd0 && flow.pend_invalid === 1'b0, "match left length or pend_invalid");

    completion(32'h0000_0280, 32'h0000_0022);
    expect_event(EVT_UNMATCHED, 4'b0000, {32'h0000_0022, 32'h0000_0280, 16'd0}, 1'b0, "completion, twice");
    check(allocates === 1'b0, "completion allocates");

    flow.pending = 1'b1;
    flow.imm     = 32'h8765_4321;
    flow.offset  = 32'd9;
    completion(32'd9, 32'h8765_4321);
    expect_event(EVT_MATCH, 4'b0000, {32'd9, 32'd9, 16'h4321}, 1'b1, "completion, high immediate bits");
  endtask

  // Pending immediates released by the next message
  task automatic case_overrun();
    flow = quiet_flow(24'h000080);
    flow.pending = 1'b1;
    flow.imm     = 32'h0000_D00D;
    flow.offset  = 32'd777;
    packet(SEND_FIRST, 24'h000080, 32'd64);
    expect_event(EVT_OVERRUN, 4'b0000, {32'h0000_D00D, 32'd777, 16'd0}, 1'b1, "overrun by FIRST");
    expect_pending(1'b0, '0, '0, 1'b0, "overrun by FIRST");
    expect_message(32'd64, MSG_NORMAL, 1'b0, 1'b0, "overrun by FIRST");
    expect_psn(24'h000081, '0, "overrun by FIRST");

    flow.pending      = 1'b1;
    flow.imm          = 32'h0000_000E;
    flow.offset       = 32'd5;
    flow.pend_invalid = 1'b1;
    packet(SEND_MIDDLE, 24'h000083, 32'd10);
    expect_event(EVT_OVERRUN, 4'b0100, {32'h0000_000E, 32'd5, 16'd0}, 1'b1, "overrun by early MIDDLE");
    expect_pending(1'b0, '0, '0, 1'b0, "overrun by early MIDDLE");
    check(flow.pend_invalid === 1'b0, "pend_invalid kept after release");
    expect_message(32'd10, MSG_NORMAL, 1'b1, 1'b1, "overrun by early MIDDLE");
    expect_psn(24'h000081, 31'h0000_0002, "overrun by early MIDDLE");

    flow = quiet_flow(24'h000090);
    flow.pending = 1'b1;
    flow.imm     = 32'h0000_0F00;
    flow.offset  = 32'd12;
    packet(SEND_FIRST, 24'h000094, 32'd10);
    expect_quiet("early FIRST keeps the pending immediate");
    expect_pending(1'b1, 32'h0000_0F00, 32'd12, 1'b0, "early FIRST keeps the pending immediate");
    check(flow.lost_next === 1'b1, "early FIRST did not set lost_next");

    packet(FETCH_ADD, 24'h000090, 32'd0);
    expect_event(EVT_OVERRUN, 4'b0000, {32'h0000_0F00, 32'd12, 16'd0}, 1'b1, "overrun by atomic");
    expect_psn(24'h000091, 31'h0000_0004, "overrun by atomic");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b1, "overrun by atomic");

    flow = quiet_flow(24'h0000A0);
    flow.pending = 1'b1;
    flow.imm     = 32'h0000_0A0A;
    flow.offset  = 32'd3;
    packet(READ_REQUEST, 24'h0000A0, 32'd2);
    expect_event(EVT_OVERRUN, 4'b0000, {32'h0000_0A0A, 32'd3, 16'd0}, 1'b1, "overrun by READ");
    expect_psn(24'h0000A2, '0, "overrun by READ");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "overrun by READ");
  endtask

  // Gaps
  task automatic case_gap();
    flow = quiet_flow(24'h001000);
    flow.bitmap[2] = 1'b1;
    flow.bitmap[5] = 1'b1;
    flow.offset    = 32'h40;
    packet(SEND_MIDDLE, 24'h001028, 32'd256);
    expect_event(EVT_GAP, 4'b0010, {24'h001000, 24'h001028, 24'd38, 8'd0}, 1'b1, "gap at MIDDLE, open");
    expect_psn(24'h001029, '0, "gap at MIDDLE, open");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b0, "gap at MIDDLE, open");

    flow = quiet_flow(24'h002000);
    packet(SEND_FIRST, 24'h002020, 32'd256);
    expect_event(EVT_GAP, 4'b0000, {24'h002000, 24'h002020, 24'd32, 8'd0}, 1'b1, "gap at FIRST, d 32");
    expect_psn(24'h002021, '0, "gap at FIRST, d 32");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b0, "gap at FIRST, d 32");

    flow = quiet_flow(24'h002000);
    packet(SEND_ONLY, 24'h002030, 32'd256);
    expect_event(EVT_GAP, 4'b0000, {24'h002000, 24'h002030, 24'd48, 8'd0}, 1'b1, "gap at ONLY");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "gap at ONLY");

    flow = quiet_flow(24'h002000);
    flow.lost_next = 1'b1;
    packet(SEND_LAST, 24'h002030, 32'd256);
    expect_event(EVT_GAP, 4'b0000, {24'h002000, 24'h002030, 24'd48, 8'd0}, 1'b1, "gap at LAST");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "gap at LAST");

    flow = quiet_flow(24'h003000);
    flow.pending      = 1'b1;
    flow.imm          = 32'h0000_0099;
    flow.offset       = 32'h0000_0500;
    flow.pend_invalid = 1'b1;
    packet(SEND_MIDDLE, 24'h003100, 32'd256, 32'h0000_1234);
    expect_event(EVT_GAP, 4'b0000, {24'h003000, 24'h003100, 24'h000100, 8'd0}, 1'b1, "gap keeps pending");
    expect_pending(1'b1, 32'h0000_0099, 32'h0000_0500, 1'b1, "gap keeps pending");
    expect_psn(24'h003101, '0, "gap keeps pending");

    flow = quiet_flow(24'h004000);
    flow.lost_cur = 1'b1;
    packet(SEND_LAST, 24'h004040, 32'd256);
    expect_event(EVT_GAP, 4'b0010, {24'h004000, 24'h004040, 24'd64, 8'd0}, 1'b1, "gap, open by lost_cur");

    flow = quiet_flow(24'h005000);
    flow.msg       = MSG_LAST;
    flow.last_psn  = 5'h03;
    flow.bitmap[3] = 1'b1;
    packet(SEND_FIRST, 24'h005100, 32'd256);
    expect_event(EVT_GAP, 4'b0010, {24'h005000, 24'h005100, 24'h0000FF, 8'd0}, 1'b1, "gap, LAST seen ahead");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b0, "gap, LAST seen ahead");

    flow = quiet_flow(24'h000010);
    flow.bitmap[1]  = 1'b1;
    flow.bitmap[31] = 1'b1;
    packet(SEND_MIDDLE, 24'h80000F, 32'd256);
    expect_event(EVT_GAP, 4'b0000, {24'h000010, 24'h80000F, 24'h7FFFFD, 8'd0}, 1'b1, "gap, farthest");
    expect_psn(24'h800010, '0, "gap, farthest");

    flow = quiet_flow(24'h006000);
    packet(READ_REQUEST, 24'h006040, 32'd7);
    expect_event(EVT_GAP, 4'b0000, {24'h006000, 24'h006040, 24'd64, 8'd0}, 1'b1, "gap at READ");
    expect_psn(24'h006047, '0, "gap at READ");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "gap at READ");

    flow = quiet_flow(24'hFFFFF0);
    packet(SEND_MIDDLE, 24'h000020, 32'd256);
    expect_event(EVT_GAP, 4'b0000, {24'hFFFFF0, 24'h000020, 24'd48, 8'd0}, 1'b1, "gap across the wrap");
    expect_psn(24'h000021, '0, "gap across the wrap");
  endtask

  // Duplicates
  task automatic case_duplicates();
    flow = quiet_flow(24'h000700);
    flow.bitmap[4]  = 1'b1;
    flow.bitmap[31] = 1'b1;
    flow.offset     = 32'd99;
    packet(SEND_MIDDLE, 24'h000704, 32'd256);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'h000704, SEND_MIDDLE, 48'd0}, 1'b0, "duplicate, early");
    packet(SEND_LAST_IMM, 24'h00071F, 32'd256, 32'd5);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'h00071F, SEND_LAST_IMM, 48'd0}, 1'b0, "duplicate at 31");
    packet(SEND_MIDDLE, 24'h0006FF, 32'd256);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'h0006FF, SEND_MIDDLE, 48'd0}, 1'b0, "duplicate, 1 behind");
    packet(SEND_ONLY, 24'h800700, 32'd256);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'h800700, SEND_ONLY, 48'd0}, 1'b0, "duplicate, farthest behind");
    packet(READ_REQUEST, 24'h0006F0, 32'd4);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'h0006F0, READ_REQUEST, 48'd0}, 1'b0, "duplicate READ");

    flow = quiet_flow(24'h000002);
    packet(SEND_ONLY, 24'hFFFFFE, 32'd256);
    expect_event(EVT_DUPLICATE, 4'b0000, {24'hFFFFFE, SEND_ONLY, 48'd0}, 1'b0, "duplicate across the wrap");
  endtask

  // PSN wrap at 2^24
  task automatic case_psn_wrap();
    flow = quiet_flow(24'hFFFFFE);
    packet(SEND_FIRST, 24'hFFFFFE, 32'd100);
    expect_quiet("wrap FIRST");
    expect_psn(24'hFFFFFF, '0, "wrap FIRST");

    packet(SEND_MIDDLE, 24'h000001, 32'd100);
    expect_quiet("wrap early 000001");
    expect_psn(24'hFFFFFF, 31'h0000_0001 << 1, "wrap early 000001");
    expect_message(32'd200, MSG_NORMAL, 1'b1, 1'b1, "wrap early 000001");

    packet(SEND_MIDDLE, 24'h000000, 32'd100);
    expect_psn(24'hFFFFFF, 31'h0000_0003, "wrap early 000000");

    packet(SEND_LAST, 24'hFFFFFF, 32'd100);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "wrap LAST");
    expect_psn(24'h000002, '0, "wrap LAST");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b0, "wrap LAST");

    flow = quiet_flow(24'hFFFFFA);
    packet(READ_REQUEST, 24'hFFFFFE, 32'd5);
    expect_psn(24'hFFFFFA, 31'h0000_00F8, "wrap early READ");

    flow = quiet_flow(24'hFFFFFE);
    packet(READ_REQUEST, 24'hFFFFFE, 32'd5);
    expect_psn(24'h000003, '0, "wrap READ in order");

    flow = quiet_flow(24'hFFFFF0);
    flow.msg      = MSG_LAST_IMM;
    flow.last_psn = 5'h02;
    flow.imm      = 32'h0000_00AB;
    flow.offset   = 32'd40;
    flow.bitmap[18] = 1'b1;
    packet(SEND_MIDDLE, 24'hFFFFF0, 32'd10);
    expect_psn(24'hFFFFF1, 31'h0001_0000, "wrap, LAST ahead across the wrap");
    check(flow.msg === MSG_LAST_IMM, "LAST ahead across the wrap closed early");
  endtask

  // FIRST, two MIDDLEs and LAST in every order within the window. A MIDDLE that comes before the packet in
  // front of it is counted early, so the length is flagged, and an in-order advance that then passes received
  // PSNs raises reasm_lost. The table gives, by order, the packets sent whose record carries reasm_lost.
  task automatic case_orders();
    logic [7:0]  opcode [4]  = '{SEND_FIRST, SEND_MIDDLE, SEND_MIDDLE, SEND_LAST_IMM};
    logic [31:0] length [4]  = '{32'd1000, 32'd2000, 32'd300, 32'd400};
    string       passes [string] = '{
      "0123": "0000", "0132": "0000", "0213": "0010", "0231": "0001",
      "0312": "0000", "0321": "0001", "1023": "0100", "1032": "0100",
      "1203": "0010", "1230": "0001", "1302": "0011", "1320": "0001",
      "2013": "0010", "2031": "0001", "2103": "0010", "2130": "0001",
      "2301": "0001", "2310": "0001", "3012": "0000", "3021": "0001",
      "3102": "0011", "3120": "0001", "3201": "0001", "3210": "0001"
    };
    int          orders = 0;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          for (int d = 0; d < 4; d++) begin
            int    order [4];
            int    position [4];
            string name;
            string reasm;
            bit    flagged;
            if (a == b || a == c || a == d || b == c || b == d || c == d)
              continue;
            order = '{a, b, c, d};
            foreach (order[i])
              position[order[i]] = i;
            orders++;
            name = $sformatf("%0d%0d%0d%0d", a, b, c, d);
            reasm = passes[name];
            flagged = !(position[0] < position[1] && position[1] < position[2]);
            flow = quiet_flow(24'd20);
            foreach (order[i]) begin
              packet(opcode[order[i]], 24'd20 + 24'(order[i]), length[order[i]], 32'h0ABC_0000 + 32'(orders));
              expect_event(EVT_NONE, {reasm[i] == "1", 3'b000}, '0, 1'b1, $sformatf("order %s, packet %0d", name, i));
            end
            expect_psn(24'd24, '0, $sformatf("order %s", name));
            expect_pending(1'b1, 32'h0ABC_0000 + 32'(orders), 32'd3700, flagged, $sformatf("order %s", name));
            check(flow.msg === MSG_NORMAL && !flow.lost_cur && !flow.lost_next,
                  $sformatf("order %s: state left behind", name));
            completion(32'd3700, 32'h0ABC_0000 + 32'(orders));
            expect_event(EVT_MATCH, {1'b0, flagged, 2'b00}, {32'd3700, 32'd3700, 16'(orders)}, 1'b1,
                         $sformatf("order %s, completion", name));
          end
    check(orders == 24, "not every order was run");

    // The case of three packets with the LAST in the middle of the window
    flow = quiet_flow(24'd20);
    packet(SEND_FIRST, 24'd20, 32'd1000);
    packet(SEND_LAST_IMM, 24'd23, 32'd400, 32'd7);
    expect_psn(24'd21, 31'h0000_0002, "LAST two ahead");
    check(flow.msg === MSG_LAST_IMM && flow.last_psn === 5'd23, "LAST two ahead not recorded");
    packet(SEND_MIDDLE, 24'd21, 32'd2000);
    expect_psn(24'd22, 31'h0000_0001, "gap before LAST");
    check(flow.msg === MSG_LAST_IMM && !flow.pending, "closed before the LAST");
    packet(SEND_MIDDLE, 24'd22, 32'd300);
    expect_psn(24'd24, '0, "closed at the LAST");
    expect_pending(1'b1, 32'd7, 32'd3700, 1'b0, "closed at the LAST");
  endtask

  // READ requests
  task automatic case_read();
    flow = quiet_flow(24'd100);
    packet(READ_REQUEST, 24'd100, 32'd5);
    expect_quiet("READ in order");
    expect_psn(24'd105, '0, "READ in order");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "READ in order");

    flow = quiet_flow(24'd100);
    flow.bitmap[6] = 1'b1;
    flow.bitmap[7] = 1'b1;
    packet(READ_REQUEST, 24'd100, 32'd5);
    expect_psn(24'd105, 31'h0000_0003, "READ in order, bits past the span");

    flow = quiet_flow(24'd100);
    flow.bitmap[5] = 1'b1;
    flow.bitmap[6] = 1'b1;
    packet(READ_REQUEST, 24'd100, 32'd5);
    expect_psn(24'd107, '0, "READ in order, bits after the span");

    flow = quiet_flow(24'd200);
    packet(READ_REQUEST, 24'd201, 32'd3);
    expect_quiet("READ early");
    expect_psn(24'd200, 31'h0000_0007, "READ early");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b1, "READ early");
    packet(SEND_ONLY, 24'd200, 32'd64);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "ONLY passing the early READ");
    expect_psn(24'd204, '0, "ONLY passing the early READ");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b0, "ONLY passing the early READ");

    flow = quiet_flow(24'h000300);
    packet(READ_REQUEST, 24'h000314, 32'd20);
    expect_psn(24'h000300, 31'h7FF8_0000, "READ early past the window");

    flow = quiet_flow(24'h000300);
    packet(READ_REQUEST, 24'h00031C, 32'd4);
    expect_psn(24'h000300, 31'h7800_0000, "READ early to the window's edge");

    flow = quiet_flow(24'h000300);
    flow.bitmap[2] = 1'b1;
    packet(READ_REQUEST, 24'h000301, 32'd1);
    expect_psn(24'h000300, 31'h0000_0003, "READ early, span 1");

    flow = quiet_flow(24'd400);
    flow.bitmap[3]  = 1'b1;
    flow.bitmap[31] = 1'b1;
    packet(READ_REQUEST, 24'd400, 32'd40);
    expect_psn(24'd440, '0, "READ in order, span 40");

    flow = quiet_flow(24'd400);
    flow.bitmap[31] = 1'b1;
    packet(READ_REQUEST, 24'd400, 32'd32);
    expect_psn(24'd432, '0, "READ in order, span 32");

    flow = quiet_flow(24'd400);
    flow.bitmap[31] = 1'b1;
    packet(READ_REQUEST, 24'd400, 32'd31);
    expect_psn(24'd432, '0, "READ in order, span 31 and bit 31");

    flow = quiet_flow(24'd400);
    packet(READ_REQUEST, 24'd400, 32'h0100_0005);
    expect_psn(24'd405, '0, "READ in order, span over 2^24");
  endtask

  // Packets of a later message
  task automatic case_later_message();
    flow = quiet_flow(24'h000040);
    packet(SEND_FIRST, 24'h000040, 32'd100);
    packet(SEND_LAST_IMM, 24'h000043, 32'd30, 32'h0000_00F1);
    expect_quiet("LAST ahead");
    expect_message(32'd130, MSG_LAST_IMM, 1'b0, 1'b0, "LAST ahead");
    check(flow.last_psn === 5'h03 && flow.imm === 32'h0000_00F1, "LAST ahead not recorded");

    packet(SEND_MIDDLE, 24'h000045, 32'd50);
    expect_quiet("MIDDLE past the LAST");
    expect_message(32'd130, MSG_LAST_IMM, 1'b0, 1'b1, "MIDDLE past the LAST");

    packet(SEND_LAST_IMM, 24'h000046, 32'd70, 32'h0000_00F2);
    expect_message(32'd130, MSG_LAST_IMM, 1'b0, 1'b1, "second LAST past the LAST");
    check(flow.imm === 32'h0000_00F1 && flow.last_psn === 5'h03, "later LAST took the immediate");

    packet(SEND_FIRST, 24'h000044, 32'd10);
    expect_message(32'd130, MSG_LAST_IMM, 1'b0, 1'b1, "FIRST past the LAST");

    packet(SEND_MIDDLE, 24'h000042, 32'd20);
    expect_message(32'd150, MSG_LAST_IMM, 1'b1, 1'b1, "MIDDLE before the LAST");
    expect_psn(24'h000041, 31'h0000_001F, "MIDDLE before the LAST");

    packet(SEND_MIDDLE, 24'h000041, 32'd40);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "closing past later packets");
    expect_psn(24'h000047, '0, "closing past later packets");
    expect_pending(1'b1, 32'h0000_00F1, 32'd190, 1'b1, "closing past later packets");
    expect_message(32'd190, MSG_NORMAL, 1'b1, 1'b0, "closing past later packets");

    completion(32'd190, 32'h0000_00F1);
    expect_event(EVT_MATCH, 4'b0100, {32'd190, 32'd190, 16'h00F1}, 1'b1, "match after later packets");

    // A LAST of the next message counted into the open one, then replaced by the open one's own
    flow = quiet_flow(24'h000100);
    packet(SEND_LAST, 24'h000103, 32'd304);
    expect_message(32'd304, MSG_LAST, 1'b0, 1'b0, "next message's LAST counted early");
    packet(SEND_ONLY_IMM, 24'h000100, 32'd272, 32'h0000_0011);
    expect_quiet("nearer ONLY replaces the recorded LAST");
    expect_psn(24'h000101, 31'h0000_0002, "nearer ONLY replaces the recorded LAST");
    expect_pending(1'b1, 32'h0000_0011, 32'd576, 1'b1, "nearer ONLY replaces the recorded LAST");
    expect_message(32'd576, MSG_NORMAL, 1'b1, 1'b1, "nearer ONLY replaces the recorded LAST");
    completion(32'd272, 32'h0000_0011);
    expect_event(EVT_MATCH, 4'b0100, {32'd576, 32'd272, 16'h0011}, 1'b1, "match of a replaced LAST");

    // A flow that starts on a LAST with immediate misses its message's first bytes
    flow = quiet_flow(24'h000200);
    first_packet(SEND_LAST_IMM, 24'h000301, 32'd272, 32'h0000_0022);
    expect_pending(1'b1, 32'h0000_0022, 32'd272, 1'b1, "allocating LAST with immediate");
    completion(32'd528, 32'h0000_0022);
    expect_event(EVT_MATCH, 4'b0100, {32'd272, 32'd528, 16'h0022}, 1'b1, "match after allocating on a LAST");

    // Early bytes of the next message still waiting
    flow = quiet_flow(24'h000060);
    packet(SEND_FIRST, 24'h000060, 32'd100);
    packet(SEND_LAST_IMM, 24'h000062, 32'd10, 32'h0000_0061);
    packet(SEND_MIDDLE, 24'h000064, 32'd1000);
    expect_message(32'd110, MSG_LAST_IMM, 1'b0, 1'b1, "early MIDDLE of the next message");
    packet(SEND_MIDDLE, 24'h000061, 32'd20);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "close with the next message's MIDDLE waiting");
    expect_psn(24'h000063, 31'h0000_0001, "close with the next message's MIDDLE waiting");
    expect_pending(1'b1, 32'h0000_0061, 32'd130, 1'b0, "close with the next message's MIDDLE waiting");
    expect_message(32'd130, MSG_NORMAL, 1'b1, 1'b1, "close with the next message's MIDDLE waiting");

    completion(32'd130, 32'h0000_0061);
    expect_event(EVT_MATCH, 4'b0000, {32'd130, 32'd130, 16'h0061}, 1'b1, "first message's completion");

    packet(SEND_FIRST, 24'h000063, 32'd500);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "next message's FIRST passes its MIDDLE");
    expect_psn(24'h000065, '0, "next message's FIRST");
    expect_message(32'd500, MSG_NORMAL, 1'b1, 1'b0, "next message's FIRST");

    packet(SEND_LAST_IMM, 24'h000065, 32'd7, 32'h0000_0062);
    expect_quiet("next message's LAST");
    expect_pending(1'b1, 32'h0000_0062, 32'd507, 1'b1, "next message's LAST");
    expect_message(32'd507, MSG_NORMAL, 1'b0, 1'b0, "next message's LAST");

    completion(32'd1507, 32'h0000_0062);
    expect_event(EVT_MATCH, 4'b0100, {32'd507, 32'd1507, 16'h0062}, 1'b1, "next message's completion");
  endtask

  // Early MIDDLEs, lost_next kept while bits are left, and passes over received PSNs
  task automatic case_lost_next();
    logic [7:0] middles [4] = '{SEND_MIDDLE, WRITE_MIDDLE, UC_SEND_MIDDLE, UC_WRITE_MIDDLE};

    // Every MIDDLE counted early sets both lost flags; one past the recorded LAST only lost_next
    foreach (middles[i]) begin
      flow = quiet_flow(24'h000200);
      packet(middles[i], 24'h000205, 32'd40);
      expect_quiet($sformatf("early MIDDLE %h", middles[i]));
      expect_psn(24'h000200, 31'h0000_0010, $sformatf("early MIDDLE %h", middles[i]));
      expect_message(32'd40, MSG_NORMAL, 1'b1, 1'b1, $sformatf("early MIDDLE %h", middles[i]));
    end
    flow = quiet_flow(24'h000200);
    flow.msg      = MSG_LAST;
    flow.last_psn = 5'h02;
    flow.offset   = 32'd8;
    packet(SEND_MIDDLE, 24'h000203, 32'd40);
    expect_message(32'd8, MSG_LAST, 1'b0, 1'b1, "early MIDDLE past the recorded LAST");
    flow = quiet_flow(24'h000200);
    packet(SEND_LAST, 24'h000203, 32'd40);
    expect_message(32'd40, MSG_LAST, 1'b0, 1'b0, "early LAST counted");

    // An advance that leaves bits keeps lost_next; one that empties the bitmap without a pass clears it
    flow = quiet_flow(24'h000300);
    flow.lost_next = 1'b1;
    flow.bitmap[2] = 1'b1;
    packet(SEND_MIDDLE, 24'h000300, 32'd16);
    expect_quiet("advance short of an early packet");
    expect_psn(24'h000301, 31'h0000_0001, "advance short of an early packet");
    expect_message(32'd16, MSG_NORMAL, 1'b0, 1'b1, "advance short of an early packet");
    flow = quiet_flow(24'h000300);
    flow.lost_next = 1'b1;
    packet(SEND_MIDDLE, 24'h000300, 32'd16);
    expect_quiet("advance over an empty bitmap");
    expect_message(32'd16, MSG_NORMAL, 1'b0, 1'b0, "advance over an empty bitmap");

    // A pass with lost_next set and no close flags the open message; without lost_next it is silent
    flow = quiet_flow(24'h000300);
    flow.lost_next = 1'b1;
    flow.bitmap[1] = 1'b1;
    flow.bitmap[2] = 1'b1;
    packet(SEND_FIRST, 24'h000300, 32'd16);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "pass without a close");
    expect_psn(24'h000303, '0, "pass without a close");
    expect_message(32'd16, MSG_NORMAL, 1'b1, 1'b0, "pass without a close");
    flow = quiet_flow(24'h000300);
    flow.bitmap[1] = 1'b1;
    packet(SEND_FIRST, 24'h000300, 32'd16);
    expect_quiet("pass with lost_next clear");
    expect_message(32'd16, MSG_NORMAL, 1'b0, 1'b0, "pass with lost_next clear");

    // A close exactly at LAST + 1 that passes bits with lost_next set keeps it while bits are left
    flow = quiet_flow(24'h000400);
    flow.msg       = MSG_LAST_IMM;
    flow.last_psn  = 5'h01;
    flow.imm       = 32'h0000_0401;
    flow.offset    = 32'd100;
    flow.lost_next = 1'b1;
    flow.bitmap[1] = 1'b1;
    flow.bitmap[4] = 1'b1;
    packet(SEND_MIDDLE, 24'h000400, 32'd20);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "close at LAST + 1 with bits left");
    expect_psn(24'h000402, 31'h0000_0002, "close at LAST + 1 with bits left");
    expect_pending(1'b1, 32'h0000_0401, 32'd120, 1'b0, "close at LAST + 1 with bits left");
    expect_message(32'd120, MSG_NORMAL, 1'b1, 1'b1, "close at LAST + 1 with bits left");

    // Uncounted ONLY two messages ahead: 100 FIRST, 103 ONLY, 101 LAST, 102 ONLY
    flow = quiet_flow(24'd101);
    flow.offset = 32'd256;
    packet(SEND_ONLY_IMM, 24'd103, 32'd304, 32'h0000_0022);
    expect_quiet("two ahead, ONLY 103");
    expect_message(32'd256, MSG_NORMAL, 1'b0, 1'b1, "two ahead, ONLY 103");
    packet(SEND_LAST, 24'd101, 32'd272);
    expect_quiet("two ahead, LAST 101");
    expect_psn(24'd102, 31'h0000_0001, "two ahead, LAST 101");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b1, "two ahead, LAST 101");
    packet(SEND_ONLY_IMM, 24'd102, 32'd288, 32'h0000_0011);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "two ahead, ONLY 102");
    expect_psn(24'd104, '0, "two ahead, ONLY 102");
    expect_pending(1'b1, 32'h0000_0011, 32'd288, 1'b1, "two ahead, ONLY 102");
    expect_message(32'd288, MSG_NORMAL, 1'b1, 1'b0, "two ahead, ONLY 102");
    completion(32'd288, 32'h0000_0011);
    expect_event(EVT_MATCH, 4'b0100, {32'd288, 32'd288, 16'h0011}, 1'b1, "two ahead, completion of 102");
    completion(32'd304, 32'h0000_0022);
    expect_event(EVT_UNMATCHED, 4'b0000, {32'h0000_0022, 32'd304, 16'd0}, 1'b0, "two ahead, completion of 103");

    // A pass at a close that is not beyond the LAST: 100 FIRST, 102 LAST, 104 LAST, 101, 105 FIRST, 106 LAST, 103
    flow = quiet_flow(24'd101);
    flow.offset = 32'd256;
    packet(SEND_LAST, 24'd102, 32'd288);
    packet(SEND_LAST_IMM, 24'd104, 32'd320, 32'h0000_0011);
    expect_message(32'd544, MSG_LAST, 1'b0, 1'b1, "LAST beyond the recorded one");
    packet(SEND_MIDDLE, 24'd101, 32'd272);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "MIDDLE 101 closes at 102");
    expect_psn(24'd103, 31'h0000_0001, "MIDDLE 101 closes at 102");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b1, "MIDDLE 101 closes at 102");
    packet(SEND_FIRST, 24'd105, 32'd336);
    packet(SEND_LAST, 24'd106, 32'd352);
    expect_message(32'd352, MSG_LAST, 1'b1, 1'b1, "LAST 106 recorded");
    packet(SEND_FIRST, 24'd103, 32'd304);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "FIRST 103 passes 104 and closes at 106");
    expect_psn(24'd107, '0, "FIRST 103 passes 104 and closes at 106");
    expect_message(32'd0, MSG_NORMAL, 1'b0, 1'b0, "FIRST 103 passes 104 and closes at 106");

    // A MIDDLE of the next message counted early: 100 FIRST, 103 MIDDLE, 101 LAST, 102 FIRST, 104 LAST
    flow = quiet_flow(24'd101);
    flow.offset = 32'd256;
    packet(SEND_MIDDLE, 24'd103, 32'd304);
    expect_message(32'd560, MSG_NORMAL, 1'b1, 1'b1, "next message's MIDDLE 103");
    packet(SEND_LAST_IMM, 24'd101, 32'd272, 32'h0000_0011);
    expect_quiet("LAST 101 closes");
    expect_pending(1'b1, 32'h0000_0011, 32'd832, 1'b1, "LAST 101 closes");
    expect_message(32'd832, MSG_NORMAL, 1'b1, 1'b1, "LAST 101 closes");
    packet(SEND_FIRST, 24'd102, 32'd288);
    expect_event(EVT_OVERRUN, 4'b1100, {32'h0000_0011, 32'd832, 16'd0}, 1'b1, "FIRST 102 releases and passes 103");
    expect_psn(24'd104, '0, "FIRST 102 releases and passes 103");
    expect_message(32'd288, MSG_NORMAL, 1'b1, 1'b0, "FIRST 102 releases and passes 103");
    packet(SEND_LAST_IMM, 24'd104, 32'd320, 32'h0000_0012);
    expect_quiet("LAST 104 closes without 103");
    expect_pending(1'b1, 32'h0000_0012, 32'd608, 1'b1, "LAST 104 closes without 103");
    expect_message(32'd608, MSG_NORMAL, 1'b0, 1'b0, "LAST 104 closes without 103");

    // An early LAST with immediate beyond the recorded LAST: 100 ONLY, 102 LAST, 103 FIRST, 104 LAST, 101 FIRST
    flow = quiet_flow(24'd101);
    packet(SEND_LAST, 24'd102, 32'd288);
    packet(SEND_FIRST, 24'd103, 32'd304);
    packet(SEND_LAST_IMM, 24'd104, 32'd320, 32'h0000_0011);
    expect_quiet("LAST 104 beyond the recorded LAST");
    expect_message(32'd288, MSG_LAST, 1'b0, 1'b1, "LAST 104 beyond the recorded LAST");
    check(flow.last_psn === 5'(102) && !flow.pending, "LAST 104 took the recorded LAST's place");
    packet(SEND_FIRST, 24'd101, 32'd272);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "FIRST 101 passes 104");
    expect_psn(24'd105, '0, "FIRST 101 passes 104");
    expect_pending(1'b0, '0, '0, 1'b0, "FIRST 101 passes 104");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b0, "FIRST 101 passes 104");
    completion(32'd624, 32'h0000_0011);
    expect_event(EVT_UNMATCHED, 4'b0000, {32'h0000_0011, 32'd624, 16'd0}, 1'b0, "completion of 103-104");
  endtask

  // Offsets across 2^31
  task automatic case_offset();
    first_packet(WRITE_FIRST, 24'h000900, 32'h7FFF_FFF0);
    packet(WRITE_LAST_IMM, 24'h000901, 32'h0000_0010, 32'h0BAD_F00D);
    expect_pending(1'b1, 32'h0BAD_F00D, 32'h8000_0000, 1'b0, "2^31 bytes");
    completion(32'h8000_0000, 32'h0BAD_F00D);
    expect_event(EVT_MATCH, 4'b0000, {32'h8000_0000, 32'h8000_0000, 16'hF00D}, 1'b1, "2^31 bytes, completion");

    flow = quiet_flow(24'h000A00);
    packet(SEND_FIRST, 24'h000A00, 32'h7FFF_FFFF);
    packet(SEND_MIDDLE, 24'h000A01, 32'h0000_0001);
    check(flow.offset === 32'h8000_0000, "offset at 2^31");
    packet(SEND_LAST_IMM, 24'h000A02, 32'h7FFF_FFFF, 32'h0000_0A02);
    expect_pending(1'b1, 32'h0000_0A02, 32'hFFFF_FFFF, 1'b0, "2^32 - 1 bytes");
    packet(SEND_ONLY, 24'h000A03, 32'd1);
    expect_event(EVT_OVERRUN, 4'b0000, {32'h0000_0A02, 32'hFFFF_FFFF, 16'd0}, 1'b1, "2^32 - 1 bytes released");
  endtask

  // Window edges
  task automatic case_window();
    flow = quiet_flow(24'h001000);
    packet(SEND_MIDDLE, 24'h001001, 32'd1);
    packet(SEND_MIDDLE, 24'h00101F, 32'd1);
    expect_psn(24'h001000, 31'h4000_0001, "early at 1 and 31");
    packet(SEND_MIDDLE, 24'h001000, 32'd1);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "in order past 1");
    expect_psn(24'h001002, 31'h1000_0000, "in order past 1");
    expect_message(32'd3, MSG_NORMAL, 1'b1, 1'b1, "in order past 1");

    flow = quiet_flow(24'h002000);
    flow.bitmap = '1;
    packet(SEND_MIDDLE, 24'h002000, 32'd1);
    expect_psn(24'h002020, '0, "in order over a full bitmap");

    flow = quiet_flow(24'h003000);
    flow.bitmap    = '1;
    flow.msg       = MSG_LAST_IMM;
    flow.last_psn  = 5'h1F;
    flow.imm       = 32'h0000_0077;
    flow.offset    = 32'd500;
    flow.lost_next = 1'b1;
    packet(SEND_MIDDLE, 24'h003000, 32'd12);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "closing at the window's last PSN");
    expect_psn(24'h003020, '0, "closing at the window's last PSN");
    expect_pending(1'b1, 32'h0000_0077, 32'd512, 1'b0, "closing at the window's last PSN");
    expect_message(32'd512, MSG_NORMAL, 1'b0, 1'b0, "closing at the window's last PSN");

    flow = quiet_flow(24'h003000);
    flow.bitmap    = '1;
    flow.msg       = MSG_LAST;
    flow.last_psn  = 5'h1E;
    flow.offset    = 32'd500;
    flow.lost_next = 1'b1;
    packet(SEND_MIDDLE, 24'h003000, 32'd12);
    expect_event(EVT_NONE, 4'b1000, '0, 1'b1, "closing before the window's last PSN");
    expect_message(32'd0, MSG_NORMAL, 1'b1, 1'b0, "closing before the window's last PSN");
  endtask

  // No flow, and opcodes that are not handled
  task automatic case_no_flow();
    flow = quiet_flow(24'h000010);
    operate(packet_desc(SEND_ONLY, 24'h000010, 32'd1, 32'd0, 1'b1), 1'b0, 1'b0);
    expect_nothing("request without a way");
    operate(packet_desc(UD_SEND_IMM, 24'h000010, 32'd1, 32'd1, 1'b1), 1'b0, 1'b0);
    expect_event(EVT_NONE, 4'b0000, '0, 1'b0, "datagram without a way", 1'b1);
  endtask

  // Allocation rule and untracked count over every opcode
  task automatic case_every_opcode();
    for (int op = 0; op < 256; op++) begin
      bit allocating;
      bit untracked_expected;
      bit handled;
      allocating         = (op <= 8'h0C) || (op == 8'h13) || (op == 8'h14) ||
                           (op >= 8'h20 && op <= 8'h2B) || (op == 8'h65);
      untracked_expected = (op >= 8'h0D && op <= 8'h12) || (op == 8'h64) || (op == 8'h65);
      handled            = allocating || untracked_expected;

      flow = quiet_flow(24'h000010);
      operate(packet_desc(8'(op), 24'h000010, 32'd1, 32'd1, 1'b1), 1'b0, 1'b1);
      check(allocates === allocating, $sformatf("opcode %h: allocates %b", op, allocates));
      check(seen_untracked === untracked_expected, $sformatf("opcode %h: untracked %b", op, seen_untracked));
      if (!handled)
        expect_nothing($sformatf("opcode %h, not handled", op));

      operate(packet_desc(8'(op), 24'h000010, 32'd1, 32'd1, 1'b0), 1'b0, 1'b1);
      check(allocates === 1'b0, $sformatf("opcode %h with bad ICRC allocates", op));
      expect_event(EVT_ICRC_FAIL, 4'b0000, {24'h000010, 8'(op), 48'd0}, 1'b0, $sformatf("opcode %h, bad ICRC", op));

      operate(completion_desc(32'd1, 32'd1), 1'b0, 1'b1);
      check(allocates === 1'b0, "completion allocates");
    end
  endtask

  // Random windows against a walk over the PSNs
  task automatic case_random_window();
    for (int n = 0; n < 3000; n++) begin
      logic [23:0] start;
      logic [31:1] bitmap;
      logic [31:0] span;
      logic [23:0] distance;
      logic [63:0] received;
      logic [23:0] expected_after;
      logic [31:1] bitmap_after;
      int          walk;
      bit          read;
      bit          lost_next;
      bit          advanced_far;
      bit          passed;

      start     = 24'($urandom);
      bitmap    = 31'($urandom) & 31'($urandom);
      read      = $urandom_range(1);
      lost_next = $urandom_range(1);
      span   = read ? 32'($urandom_range(1, 40)) : 32'd1;
      case ($urandom_range(3))
        0: distance = 24'd0;
        1, 2: distance = 24'($urandom_range(1, 31));
        default: distance = 24'($urandom_range(32, 24'h7FFFFF));
      endcase
      flow = quiet_flow(start);
      flow.bitmap = bitmap;
      flow.lost_next = lost_next;
      packet(read ? READ_REQUEST : SEND_MIDDLE, start + distance, span);

      received = {32'd0, bitmap, 1'b0};
      if (distance >= 32) begin
        expect_event(EVT_GAP, 4'b0000, {start, start + distance, distance - 24'($countones(bitmap)), 8'd0}, 1'b1,
                     $sformatf("random gap %0d", n));
        expect_psn(start + distance + 24'(span), '0, $sformatf("random gap %0d", n));
        check(flow.lost_cur === !read && flow.lost_next === 1'b0, $sformatf("random gap %0d: lost flags", n));
      end else if (distance != 0 && received[distance]) begin
        expect_event(EVT_DUPLICATE, 4'b0000, {start + distance, read ? READ_REQUEST : SEND_MIDDLE, 48'd0}, 1'b0,
                     $sformatf("random duplicate %0d", n));
      end else begin
        for (int i = 0; i < 64; i++)
          if (i >= distance && i < distance + span)
            received[i] = 1'b1;
        if (distance == 0) begin
          if (span >= 32) begin
            expected_after = start + 24'(span);
            bitmap_after   = '0;
          end else begin
            walk = 0;
            while (walk < 32 && received[walk])
              walk++;
            expected_after = start + 24'(walk);
            for (int i = 1; i < 32; i++)
              bitmap_after[i] = (walk + i < 32) ? received[walk + i] : 1'b0;
          end
        end else begin
          expected_after = start;
          bitmap_after   = received[31:1];
        end
        check(seen_code inside {EVT_NONE} && seen_write, $sformatf("random accept %0d: code %h", n, seen_code));
        expect_psn(expected_after, bitmap_after, $sformatf("random accept %0d, d %0d, span %0d", n, distance, span));

        // Lost flags. Early, a MIDDLE is counted and sets both, a READ is a later message. In order, a READ
        // closes at its own PSN, so an advance past it is beyond the LAST; a MIDDLE closes nothing.
        if (distance != 0) begin
          check(seen_flags === 4'b0000 && flow.lost_cur === !read && flow.lost_next === 1'b1,
                $sformatf("random early %0d: flags %b, lost_cur %b, lost_next %b", n, seen_flags, flow.lost_cur,
                          flow.lost_next));
        end else begin
          advanced_far = 32'(expected_after - start) > span;
          passed       = lost_next && (read ? 32'(expected_after - start) > 1 : advanced_far);
          check(seen_flags === {passed, 3'b000}, $sformatf("random in order %0d: flags %b, lost_next %b, advance %0d",
                                                          n, seen_flags, lost_next, 32'(expected_after - start)));
          check(flow.lost_cur === (read ? lost_next && (bitmap_after != 0 || 32'(expected_after - start) > 1) : passed),
                $sformatf("random in order %0d: lost_cur %b", n, flow.lost_cur));
          check(flow.lost_next === (lost_next && bitmap_after != 0),
                $sformatf("random in order %0d: lost_next %b", n, flow.lost_next));
        end
      end
    end
  endtask

  task automatic run_cases();
    case_icrc();
    case_untracked();
    case_datagram();
    case_allocation();
    case_fresh();
    case_in_order();
    case_completions();
    case_overrun();
    case_gap();
    case_duplicates();
    case_psn_wrap();
    case_orders();
    case_read();
    case_later_message();
    case_lost_next();
    case_offset();
    case_window();
    case_no_flow();
    case_every_opcode();
    case_random_window();
  endtask
