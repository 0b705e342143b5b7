`timescale 1ns/1ps
// Self-test of the reference model on cases worked by hand from the specification
module qpc_model_selftest;
  import qpc_pkg::*;
  import qpc_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("BENCH FAIL: %s", what);
    end
  endfunction

  function automatic desc_t packet(bit [7:0] opcode, bit [23:0] psn, bit [31:0] length, bit [31:0] imm = 0,
                                   bit [23:0] qp = 24'h000123, bit [31:0] addr = 32'h0A00_0002);
    desc_t d = '{default: 0};
    bit [9:0] index = flow_index(addr, qp);
    d.addr = addr;
    d.qp = qp;
    d.opcode = opcode;
    d.psn = psn;
    d.length = length;
    d.imm = imm;
    d.has_imm = op_has_imm(opcode);
    d.icrc_ok = 1;
    d.slice = index[9:8];
    d.bucket = index[7:0];
    return d;
  endfunction

  function automatic desc_t completion(bit [31:0] bytes, bit [31:0] imm, bit [23:0] qp = 24'h000123,
                                      bit [31:0] addr = 32'h0A00_0002);
    return completion_desc(make_completion(addr, qp, bytes, imm, 4'd2, 4'd0));
  endfunction

  // Runs one operation on the model and compares the record it raises
  function automatic void expect_op(correlator_model m, desc_t d, bit [3:0] code, bit [3:0] flags = 0,
                                    bit [79:0] body = 0, string what = "");
    expect_t e;
    m.dispatch(d);
    if (code == EVT_NONE) begin
      check(m.expected[d.slice].size() == 0,
            $sformatf("%s: no record expected, model raised %s", what,
                      m.expected[d.slice].size() != 0 ? record_text(m.expected[d.slice][0].value) : ""));
      m.expected[d.slice].delete();
      return;
    end
    if (m.expected[d.slice].size() != 1) begin
      check(0, $sformatf("%s: model raised %0d records", what, m.expected[d.slice].size()));
      m.expected[d.slice].delete();
      return;
    end
    e = m.expected[d.slice].pop_front();
    check(e.value[127:124] == code, $sformatf("%s: code %s, expected %s", what, code_name(e.value[127:124]),
                                              code_name(code)));
    check(e.value[111:108] == flags, $sformatf("%s: flags %b, expected %b", what, e.value[111:108], flags));
    check(e.value[79:0] == body, $sformatf("%s: body %020h, expected %020h", what, e.value[79:0], body));
  endfunction

  function automatic bytes_t ascii(string text);
    bytes_t b;
    for (int i = 0; i < text.len(); i++)
      b.push_back(text[i]);
    return b;
  endfunction

  initial begin
    correlator_model m;
    frame_t f;
    offsets_t at;
    bytes_t frame;
    desc_t d;
    frame_class_t kind;
    bit [31:0] crc;
    bit [15:0] lfsr;
    int period;
    bit [9:0] index;

    // CRC-32 check value
    frame = ascii("123456789");
    crc = 32'hFFFF_FFFF;
    foreach (frame[i])
      crc = crc32_byte(crc, frame[i]);
    check(~crc == 32'hCBF4_3926, $sformatf("CRC-32 of 123456789 is %08h", ~crc));

    // ICRC of a fixed frame, against an independent CRC-32 of its masked bytes
    f = default_frame();
    f.opcode = 8'h05;
    f.imm = 32'hCAFE_F00D;
    f.payload_length = 20;
    f.psn = 24'h00_0102;
    f.qp = 24'h00_0456;
    frame = build_frame(f, at);
    check(frame.size() == 14 + 20 + 8 + 12 + 4 + 20 + 4, $sformatf("SEND ONLY with immediate is %0d bytes", frame.size()));
    check({frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]}
          == 32'h17AA_6E20, "ICRC of the fixed frame differs from the independent value");
    kind = parse_frame(frame, 3'd2, d);
    check(kind == FRAME_ROCE && d.icrc_ok && d.opcode == 8'h05 && d.psn == 24'h102 && d.qp == 24'h456 &&
          d.imm == 32'hCAFE_F00D && d.has_imm && d.length == 20 && d.addr == 32'h0A00_0002,
          "parse of the fixed frame");

    // Masked fields leave the ICRC good; a PSN or QP bit does not
    f.ttl = 8'h03;
    f.tos = 8'hB8;
    f.udp_checksum = 16'hBEEF;
    f.bth_byte4 = 8'hC0;
    frame = build_frame(f, at);
    check({frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]}
          == 32'h17AA_6E20, "masked fields changed the ICRC");
    frame[at.bth + 11] ^= 8'h01;
    kind = parse_frame(frame, 3'd2, d);
    check(kind == FRAME_ROCE && !d.icrc_ok && d.psn == 24'h103, "flipped PSN bit keeps the ICRC good");

    // VLAN, padding and every handled opcode
    for (int op = 0; op < 256; op++) begin
      f = default_frame();
      f.opcode = 8'(op);
      f.vlan = op[0];
      f.payload_length = op % 7;
      f.pad = 2'(4 - (op % 7) % 4);
      f.dma_length = 32'd1000;
      f.imm = 32'(op) * 32'h0101_0101;
      f.psn = 24'(op * 77);
      frame = build_frame(f, at);
      kind = parse_frame(frame, 3'd0, d);
      if (!op_handled(8'(op))) begin
        check(kind == FRAME_NON_ROCE, $sformatf("opcode %02h is not handled", op));
        continue;
      end
      check(kind == FRAME_ROCE && d.icrc_ok && d.psn == f.psn && d.opcode == 8'(op),
            $sformatf("opcode %02h parses", op));
      if (op_is_read(8'(op)))
        check(d.length == 4, $sformatf("READ of 1000 bytes at MTU 256 has %0d responses", d.length));
      else
        check(d.length == 32'(op % 7), $sformatf("opcode %02h payload %0d", op, d.length));
      check(d.has_imm == op_has_imm(8'(op)) && (!d.has_imm || d.imm == f.imm), $sformatf("opcode %02h immediate", op));
      check(frame.size() >= 60, "frames are padded to 60 bytes");
    end

    // Malformed and foreign frames
    f = default_frame();
    f.payload_length = 8;
    f.total_length_delta = -9;
    frame = build_frame(f, at);
    check(parse_frame(frame, 3'd2, d) == FRAME_MALFORMED, "total length below the headers is malformed");
    f = default_frame();
    f.payload_length = 100;
    f.truncate = 8;
    frame = build_frame(f, at);
    check(parse_frame(frame, 3'd2, d) == FRAME_MALFORMED, "total length past the last byte is malformed");
    f = default_frame();
    f.dst_port = 16'd4790;
    frame = build_frame(f, at);
    check(parse_frame(frame, 3'd2, d) == FRAME_NON_ROCE, "UDP port 4790 is not RoCEv2");
    f = default_frame();
    f.flags_fragment = 16'h2000;
    frame = build_frame(f, at);
    check(parse_frame(frame, 3'd2, d) == FRAME_NON_ROCE, "a first fragment is not RoCEv2");
    f = default_frame();
    f.version_ihl = 8'h46;
    frame = build_frame(f, at);
    check(parse_frame(frame, 3'd2, d) == FRAME_NON_ROCE, "IPv4 options are not RoCEv2");
    f = default_frame();
    f.tver = 4'd1;
    frame = build_frame(f, at);
    check(parse_frame(frame, 3'd2, d) == FRAME_NON_ROCE, "BTH version 1 is not RoCEv2");

    // Response count at each path MTU
    check(response_count(0, 3'd2) == 1 && response_count(1024, 3'd2) == 1 && response_count(1025, 3'd2) == 2 &&
          response_count(4097, 3'd4) == 2 && response_count(4097, 3'd7) == 2 && response_count(32'hFFFF_FFFF, 3'd0)
          == 32'h0100_0000, "response counts");

    // Flow hash: worked by hand for address 0A000002 and QP 000123
    check(hash_fold(flow_key(32'h0A00_0002, 24'h000123)) == 10'h222, "hash fold of the worked key");
    index = flow_index(32'h0A00_0002, 24'h000123);
    check(index == 10'h301, $sformatf("flow index %03h", index));
    check(flow_index(32'hC0A8_0101, qp_for_index(32'hC0A8_0101, 14'h1234, 10'h3C5)) == 10'h3C5, "qp_for_index");

    // LFSR is maximal
    lfsr = 16'h0001;
    period = 0;
    do begin
      lfsr = lfsr_next(lfsr);
      period++;
    end while (lfsr != 16'h0001 && period < 70000);
    check(period == 65535, $sformatf("LFSR period %0d", period));

    // A new flow, its completion and a swapped first pair
    m = new();
    expect_op(m, packet(8'h05, 24'd100, 32'd64, 32'hA1), EVT_NONE, 0, 0, "allocating SEND ONLY with immediate");
    expect_op(m, completion(32'd64, 32'hA1), EVT_MATCH, 0, {32'd64, 32'd64, 16'h00A1}, "its completion");
    expect_op(m, completion(32'd64, 32'hA1), EVT_UNMATCHED, 0, {32'hA1, 32'd64, 16'h0}, "a second completion");
    m = new();
    expect_op(m, packet(8'h04, 24'd101, 32'd8), EVT_NONE, 0, 0, "101 allocates");
    expect_op(m, packet(8'h04, 24'd100, 32'd8), EVT_NONE, 0, 0, "100 behind a fresh flow");
    expect_op(m, packet(8'h04, 24'd102, 32'd8), EVT_NONE, 0, 0, "102 in order ends fresh");
    expect_op(m, packet(8'h04, 24'd100, 32'd8), EVT_DUPLICATE, 0, {24'd100, 8'h04, 48'b0}, "100 again");

    // Reassembly by PSN: MIDDLE 12, FIRST 11, LAST 13 with immediate. The early MIDDLE may belong to a later
    // message, so both lengths are flagged and the FIRST that passes it raises reasm_lost.
    m = new();
    expect_op(m, packet(8'h04, 24'd9, 32'd4), EVT_NONE, 0, 0, "9 allocates");
    expect_op(m, packet(8'h04, 24'd10, 32'd4), EVT_NONE, 0, 0, "10 ends fresh");
    expect_op(m, packet(8'h01, 24'd12, 32'd1024), EVT_NONE, 0, 0, "MIDDLE 12");
    expect_op(m, packet(8'h00, 24'd11, 32'd512), EVT_REASM, 4'b1000, 0, "FIRST 11 passes the early MIDDLE");
    expect_op(m, packet(8'h03, 24'd13, 32'd1024, 32'hB2), EVT_NONE, 0, 0, "LAST 13 with immediate");
    expect_op(m, completion(32'd2560, 32'hB2), EVT_MATCH, 4'b0100, {32'd2560, 32'd2560, 16'h00B2},
              "match of 2560 bytes, flagged");

    expect_op(m, packet(8'h04, 24'd14, 32'd0), EVT_NONE, 0, 0, "14");
    expect_op(m, packet(8'h04, 24'd60, 32'd0), EVT_GAP, 0, {24'd15, 24'd60, 24'd45, 8'b0}, "60 drops nothing");

    // Across a message boundary: 20 FIRST, 22 ONLY with b, 21 LAST with a
    m = new();
    expect_op(m, packet(8'h04, 24'd18, 32'd4), EVT_NONE, 0, 0, "18 allocates");
    expect_op(m, packet(8'h04, 24'd19, 32'd4), EVT_NONE, 0, 0, "19 ends fresh");
    expect_op(m, packet(8'h00, 24'd20, 32'd100), EVT_NONE, 0, 0, "FIRST 20");
    expect_op(m, packet(8'h05, 24'd22, 32'd30, 32'hBB), EVT_NONE, 0, 0, "ONLY 22 with b, early");
    expect_op(m, packet(8'h03, 24'd21, 32'd7, 32'hAA), EVT_REASM, 4'b1000, 0, "LAST 21 passes over 22");
    expect_op(m, completion(32'd107, 32'hAA), EVT_MATCH, 0, {32'd107, 32'd107, 16'h00AA}, "a matches");
    expect_op(m, completion(32'd30, 32'hBB), EVT_UNMATCHED, 0, {32'hBB, 32'd30, 16'h0}, "b is lost");

    // A flow first seen on its LAST has lost the message's head
    m = new();
    expect_op(m, packet(8'h03, 24'd30, 32'd10, 32'h31), EVT_NONE, 0, 0, "allocating LAST with immediate");
    expect_op(m, completion(32'd10, 32'h31), EVT_MATCH, 4'b0100, {32'd10, 32'd10, 16'h0031}, "flagged");
    expect_op(m, packet(8'h04, 24'd0, 32'd1), EVT_NONE, 0, 0, "far behind a fresh flow, silent");
    expect_op(m, packet(8'h05, 24'd31, 32'd12, 32'h32), EVT_NONE, 0, 0, "next message ends fresh");
    expect_op(m, completion(32'd12, 32'h32), EVT_MATCH, 0, {32'd12, 32'd12, 16'h0032}, "whole");
    expect_op(m, packet(8'h04, 24'd0, 32'd1), EVT_DUPLICATE, 0, {24'd0, 8'h04, 48'b0}, "far behind, no longer fresh");

    // A nearer LAST replaces one recorded further ahead
    m = new();
    expect_op(m, packet(8'h04, 24'd8, 32'd1), EVT_NONE, 0, 0, "allocate");
    expect_op(m, packet(8'h04, 24'd9, 32'd1), EVT_NONE, 0, 0, "9");
    expect_op(m, packet(8'h03, 24'd13, 32'd13, 32'hA), EVT_NONE, 0, 0, "LAST 13 early");
    expect_op(m, packet(8'h03, 24'd11, 32'd11, 32'hB), EVT_NONE, 0, 0, "LAST 11 replaces it");
    expect_op(m, packet(8'h00, 24'd10, 32'd10), EVT_REASM, 4'b1000, 0, "FIRST 10 closes at 11, passing it");
    expect_op(m, completion(32'd1, 32'hB), EVT_MATCH, 4'b0100, {32'd34, 32'd1, 16'h000B}, "flagged");
    expect_op(m, completion(32'd1, 32'hA), EVT_UNMATCHED, 0, {32'hA, 32'd1, 16'h0}, "13's immediate is lost");

    // An uncounted ONLY two messages ahead: lost_next is kept past the first close and the pass reports it
    m = new();
    expect_op(m, packet(8'h00, 24'd100, 32'd256), EVT_NONE, 0, 0, "FIRST 100 allocates");
    expect_op(m, packet(8'h05, 24'd103, 32'd304, 32'h22), EVT_NONE, 0, 0, "ONLY 103 early, not counted");
    expect_op(m, packet(8'h02, 24'd101, 32'd272), EVT_NONE, 0, 0, "LAST 101 closes with 103 left");
    expect_op(m, packet(8'h05, 24'd102, 32'd288, 32'h11), EVT_REASM, 4'b1000, 0, "ONLY 102 passes 103");
    expect_op(m, completion(32'd288, 32'h11), EVT_MATCH, 4'b0100, {32'd288, 32'd288, 16'h0011}, "102 flagged");
    expect_op(m, completion(32'd304, 32'h22), EVT_UNMATCHED, 0, {32'h22, 32'd304, 16'h0}, "103's immediate lost");

    // Every pass with lost_next set reports, with or without a close beyond the LAST
    m = new();
    expect_op(m, packet(8'h00, 24'd100, 32'd256), EVT_NONE, 0, 0, "FIRST 100 allocates");
    expect_op(m, packet(8'h02, 24'd102, 32'd288), EVT_NONE, 0, 0, "LAST 102 early, recorded");
    expect_op(m, packet(8'h03, 24'd104, 32'd320, 32'h11), EVT_NONE, 0, 0, "LAST 104 beyond it, not counted");
    expect_op(m, packet(8'h01, 24'd101, 32'd272), EVT_REASM, 4'b1000, 0, "MIDDLE 101 closes at 102");
    expect_op(m, packet(8'h00, 24'd105, 32'd336), EVT_NONE, 0, 0, "FIRST 105 early");
    expect_op(m, packet(8'h02, 24'd106, 32'd352), EVT_NONE, 0, 0, "LAST 106 early, recorded");
    expect_op(m, packet(8'h00, 24'd103, 32'd304), EVT_REASM, 4'b1000, 0, "FIRST 103 passes 104 and closes at 106");
    expect_op(m, completion(32'd624, 32'h11), EVT_UNMATCHED, 0, {32'h11, 32'd624, 16'h0}, "104's immediate lost");

    // A counted early MIDDLE flags the open message and the next one
    m = new();
    expect_op(m, packet(8'h00, 24'd100, 32'd256), EVT_NONE, 0, 0, "FIRST 100 allocates");
    expect_op(m, packet(8'h01, 24'd103, 32'd304), EVT_NONE, 0, 0, "MIDDLE 103 early, counted");
    expect_op(m, packet(8'h03, 24'd101, 32'd272, 32'h11), EVT_NONE, 0, 0, "LAST 101 closes");
    expect_op(m, packet(8'h00, 24'd102, 32'd288), EVT_OVERRUN, 4'b1100, {32'h11, 32'd832, 16'h0},
              "FIRST 102 releases 832 bytes, flagged, and passes 103");
    expect_op(m, packet(8'h03, 24'd104, 32'd320, 32'h12), EVT_NONE, 0, 0, "LAST 104 closes");
    expect_op(m, completion(32'd912, 32'h12), EVT_MATCH, 4'b0100, {32'd608, 32'd912, 16'h0012}, "104 flagged");

    // An early LAST beyond the recorded one loses its immediate
    m = new();
    expect_op(m, packet(8'h04, 24'd100, 32'd256), EVT_NONE, 0, 0, "ONLY 100 allocates");
    expect_op(m, packet(8'h02, 24'd102, 32'd288), EVT_NONE, 0, 0, "LAST 102 early, recorded");
    expect_op(m, packet(8'h00, 24'd103, 32'd304), EVT_NONE, 0, 0, "FIRST 103 early");
    expect_op(m, packet(8'h03, 24'd104, 32'd320, 32'h11), EVT_NONE, 0, 0, "LAST 104 beyond 102, not counted");
    expect_op(m, packet(8'h00, 24'd101, 32'd272), EVT_REASM, 4'b1000, 0, "FIRST 101 passes 104");
    expect_op(m, completion(32'd624, 32'h11), EVT_UNMATCHED, 0, {32'h11, 32'd624, 16'h0}, "104's immediate lost");

    // An uncounted ONLY one message ahead: lost_next is kept past an advance that leaves it, the close that
    // passes it reports, and the next message is flagged
    m = new();
    expect_op(m, packet(8'h04, 24'd200, 32'd8), EVT_NONE, 0, 0, "ONLY 200 allocates");
    expect_op(m, packet(8'h04, 24'd203, 32'd8), EVT_NONE, 0, 0, "ONLY 203 early");
    expect_op(m, packet(8'h00, 24'd201, 32'd8), EVT_NONE, 0, 0, "FIRST 201, 203 still ahead");
    expect_op(m, packet(8'h02, 24'd202, 32'd8), EVT_REASM, 4'b1000, 0, "LAST 202 passes 203");
    expect_op(m, packet(8'h00, 24'd204, 32'd8), EVT_NONE, 0, 0, "FIRST 204");
    expect_op(m, packet(8'h03, 24'd205, 32'd8, 32'h13), EVT_NONE, 0, 0, "LAST 205");
    expect_op(m, completion(32'd16, 32'h13), EVT_MATCH, 4'b0100, {32'd16, 32'd16, 16'h0013}, "205 flagged");

    // Lagging completions
    m = new();
    expect_op(m, packet(8'h0B, 24'd0, 32'd10, 32'h1), EVT_NONE, 0, 0, "message 1");
    expect_op(m, packet(8'h0B, 24'd1, 32'd20, 32'h2), EVT_OVERRUN, 0, {32'h1, 32'd10, 16'h0}, "message 2");
    expect_op(m, packet(8'h06, 24'd2, 32'd30), EVT_OVERRUN, 0, {32'h2, 32'd20, 16'h0}, "message 3 FIRST");
    expect_op(m, completion(32'd10, 32'h1), EVT_UNMATCHED, 0, {32'h1, 32'd10, 16'h0}, "late completion 1");
    expect_op(m, packet(8'h09, 24'd3, 32'd40, 32'h3), EVT_NONE, 0, 0, "message 3 LAST");
    expect_op(m, completion(32'd70, 32'h3), EVT_MATCH, 0, {32'd70, 32'd70, 16'h0003}, "completion 3");

    // Gap, early packets, duplicates and the PSN wrap
    m = new();
    expect_op(m, packet(8'h04, 24'hFFFFF0, 32'd1), EVT_NONE, 0, 0, "allocate near the wrap");
    expect_op(m, packet(8'h04, 24'hFFFFF1, 32'd1), EVT_NONE, 0, 0, "in order");
    expect_op(m, packet(8'h04, 24'hFFFFF4, 32'd1), EVT_NONE, 0, 0, "early ONLY, later message");
    expect_op(m, packet(8'h04, 24'h000001, 32'd1), EVT_NONE, 0, 0, "early ONLY across the wrap");
    expect_op(m, packet(8'h04, 24'hFFFFF4, 32'd1), EVT_DUPLICATE, 0, {24'hFFFFF4, 8'h04, 48'b0}, "early duplicate");
    expect_op(m, packet(8'h04, 24'hFFFFF0, 32'd1), EVT_DUPLICATE, 0, {24'hFFFFF0, 8'h04, 48'b0}, "behind");
    expect_op(m, packet(8'h04, 24'h000022, 32'd1), EVT_GAP, 0, {24'hFFFFF2, 24'h000022, 24'd46, 8'b0},
              "gap of 48 less 2 received");
    expect_op(m, packet(8'h04, 24'h000023, 32'd1), EVT_NONE, 0, 0, "after the gap");

    // A gap at a LAST leaves the next message whole, one at a FIRST flags it
    m = new();
    expect_op(m, packet(8'h04, 24'd0, 32'd1), EVT_NONE, 0, 0, "allocate");
    expect_op(m, packet(8'h02, 24'd40, 32'd9), EVT_GAP, 0, {24'd1, 24'd40, 24'd39, 8'b0}, "LAST far ahead");
    expect_op(m, packet(8'h05, 24'd41, 32'd9, 32'h5), EVT_NONE, 0, 0, "next message");
    expect_op(m, completion(32'd9, 32'h5), EVT_MATCH, 0, {32'd9, 32'd9, 16'h0005}, "whole");
    expect_op(m, packet(8'h00, 24'd90, 32'd9), EVT_GAP, 0, {24'd42, 24'd90, 24'd48, 8'b0}, "FIRST far ahead");
    expect_op(m, packet(8'h03, 24'd91, 32'd9, 32'h6), EVT_NONE, 0, 0, "its LAST");
    expect_op(m, completion(32'd9, 32'h6), EVT_MATCH, 4'b0100, {32'd9, 32'd9, 16'h0006}, "missing its FIRST");

    // An open message dropped by a gap, then the MIDDLE that restarts sets lost_cur
    m = new();
    expect_op(m, packet(8'h04, 24'd100, 32'd1), EVT_NONE, 0, 0, "allocate");
    expect_op(m, packet(8'h00, 24'd101, 32'd50), EVT_NONE, 0, 0, "FIRST");
    expect_op(m, packet(8'h01, 24'd200, 32'd60), EVT_GAP, 4'b0010, {24'd102, 24'd200, 24'd98, 8'b0},
              "MIDDLE far ahead drops the open message");
    expect_op(m, packet(8'h03, 24'd201, 32'd70, 32'h77), EVT_NONE, 0, 0, "LAST after the gap");
    expect_op(m, completion(32'd70, 32'h77), EVT_MATCH, 4'b0100, {32'd70, 32'd70, 16'h0077},
              "length flagged invalid");

    // Early READ within the window
    m = new();
    expect_op(m, packet(8'h04, 24'd50, 32'd1), EVT_NONE, 0, 0, "allocate");
    expect_op(m, packet(8'h04, 24'd51, 32'd1), EVT_NONE, 0, 0, "51");
    expect_op(m, packet(8'h0C, 24'd53, 32'd3), EVT_NONE, 0, 0, "READ 53 to 55, early, a later message");
    expect_op(m, packet(8'h04, 24'd52, 32'd1), EVT_REASM, 4'b1000, 0, "52 moves past the READ");
    expect_op(m, packet(8'h04, 24'd56, 32'd1), EVT_NONE, 0, 0, "56 in order");
    expect_op(m, packet(8'h0C, 24'd57, 32'd40), EVT_NONE, 0, 0, "READ of 40 responses in order");
    expect_op(m, packet(8'h04, 24'd97, 32'd1), EVT_NONE, 0, 0, "97 in order");

    // Datagrams with immediate from two senders
    m = new();
    expect_op(m, packet(8'h65, 24'd500, 32'd16, 32'h51), EVT_NONE, 0, 0, "UD with immediate allocates");
    expect_op(m, packet(8'h65, 24'd7, 32'd24, 32'h52), EVT_OVERRUN, 0, {32'h51, 32'd16, 16'h0}, "second sender");
    expect_op(m, packet(8'h64, 24'd3, 32'd24), EVT_NONE, 0, 0, "UD without immediate");
    expect_op(m, completion(32'd24, 32'h52), EVT_MATCH, 0, {32'd24, 32'd24, 16'h0052}, "UD completion");
    check(m.slices[packet(8'h64, 0, 0).slice].untracked == 3, "datagrams are untracked");

    // Bad ICRC: no allocation and no change
    m = new();
    d = packet(8'h04, 24'd10, 32'd1);
    d.icrc_ok = 0;
    expect_op(m, d, EVT_ICRC_FAIL, 0, {24'd10, 8'h04, 48'b0}, "bad ICRC on a miss");
    expect_op(m, packet(8'h04, 24'd900, 32'd1), EVT_NONE, 0, 0, "the flow is new afterwards");

    // Eviction from a full bucket, and errors
    begin
      bit [23:0] qps[5];
      bit [127:0] r;
      m = new();
      for (int i = 0; i < 5; i++) begin
        qps[i] = qp_for_index(32'h0A00_0002, 14'(i + 1), 10'h155);
        if (i < 4)
          expect_op(m, packet(8'h04, 24'(i), 32'd1, 0, qps[i]), EVT_NONE, 0, 0, "fill the bucket");
      end
      m.dispatch(packet(8'h04, 24'd9, 32'd1, 0, qps[4]));
      check(m.waiting[1].size() == 1, "the fifth flow waits for its victim");
      r = make_record(EVT_EVICT, 2'd1, 2'd2, 8'h55, 0, 0, qps[2], {32'h0A00_0002, 24'd3, 24'b0});
      m.record_in(r);
      check(m.errors.size() == 0 && m.waiting[1].size() == 0, "EVICT of way 2 accepted");
      check(m.slices[1].table_[8'h55][2].key == flow_key(32'h0A00_0002, qps[4]), "way 2 holds the new flow");

      // Single-bit error in the tag of way 0, double-bit in the context of way 3
      m.slices[1].inject = 32'h0000_0301;
      m.slices[1].land_write(8'h55, 0);
      m.slices[1].inject = 32'h0012_0B1F;
      m.slices[1].land_write(8'h55, 3);
      expect_op(m, packet(8'h04, 24'd3, 32'd1, 0, qps[1]), EVT_ECC, 0, 0, "errors on another flow's operation");
      check(m.slices[1].corrected == 1 && m.slices[1].uncorrected == 1, "each error counted once");
      expect_op(m, packet(8'h04, 24'd4, 32'd1, 0, qps[3]), EVT_NONE, 0, 0, "way 3's flow allocates again");
      check(m.slices[1].table_[8'h55][3].epsn == 24'd5, "in its own way");
    end

    if (failures == 0) begin
      $display("model self-test: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks", failures, checks);
      $error("model self-test failed");
    end
    $finish;
  end
endmodule
