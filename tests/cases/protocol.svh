// The counterexamples of the flow model (model_*.txt beside this file), each on a new flow of its own.
// The records expected are those of the per-flow machine as the specification now states it, and the
// newest cases also name the records of their flows.

task automatic protocol_cases();
  bit [31:0] addr = 32'h0A0B_0001;
  bit [23:0] qp;
  int        k = 0;

  // model_alloc_on_last
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h03, 24'd101, 272, 32'h11));
  send(rc(addr, qp, 8'h00, 24'd100, 256));
  send_cpl(cpl(addr, qp, 32'd528, 32'h11));

  // model_drop_after_read
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  send(rc(addr, qp, 8'h05, 24'd103, 256, 32'h11));
  send(read_request(addr, qp, 24'd101, 32'd2048));
  send_cpl(cpl(addr, qp, 32'd256, 32'h11));

  // model_early_only_imm
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  send(rc(addr, qp, 8'h05, 24'd102, 256, 32'h11));
  send(rc(addr, qp, 8'h04, 24'd101, 256));
  send_cpl(cpl(addr, qp, 32'd256, 32'h11));

  // model_fresh_read_span
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(read_request(addr, qp, 24'd104, 32'd30 * 32'd1024));
  send(read_request(addr, qp, 24'd100, 32'd4 * 32'd1024));
  send(rc(addr, qp, 8'h04, 24'd134, 8));

  // model_fresh_rotation
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd101, 256));
  send(rc(addr, qp, 8'h04, 24'd102, 256));
  send(rc(addr, qp, 8'h04, 24'd100, 256));

  // model_fresh_swap
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd101, 256));
  send(rc(addr, qp, 8'h04, 24'd100, 256));

  // model_gap_first
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  for (int psn = 102; psn <= 132; psn++)
    send(rc(addr, qp, 8'h04, 24'(psn), 256));
  send(rc(addr, qp, 8'h00, 24'd133, 256));
  send(rc(addr, qp, 8'h03, 24'd134, 256, 32'h11));
  send_cpl(cpl(addr, qp, 32'd512, 32'h11));

  // model_last_overwritten
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  send(rc(addr, qp, 8'h03, 24'd103, 256, 32'h11));
  send(rc(addr, qp, 8'h04, 24'd101, 256));
  send(rc(addr, qp, 8'h00, 24'd102, 256));
  send_cpl(cpl(addr, qp, 32'd512, 32'h11));

  // model_late_collision
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h05, 24'd100, 256, 32'h11));
  send(rc(addr, qp, 8'h05, 24'd101, 256, 32'h11));
  send_cpl(cpl(addr, qp, 32'd256, 32'h11));
  send_cpl(cpl(addr, qp, 32'd256, 32'h11));

  // model_later_last_counted
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  send(rc(addr, qp, 8'h02, 24'd103, 304));
  send(rc(addr, qp, 8'h05, 24'd101, 272, 32'h11));
  send_cpl(cpl(addr, qp, 32'd272, 32'h11));
  send(rc(addr, qp, 8'h00, 24'd102, 288));

  // model_lost_passed
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  send(rc(addr, qp, 8'h00, 24'd102, 288));
  send(rc(addr, qp, 8'h04, 24'd101, 272));
  send(rc(addr, qp, 8'h03, 24'd103, 304, 32'h11));
  send_cpl(cpl(addr, qp, 32'd592, 32'h11));

  // model_lost_two_ahead
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h00, 24'd100, 256));
  send(rc(addr, qp, 8'h00, 24'd103, 304));
  send(rc(addr, qp, 8'h02, 24'd101, 272));
  send(rc(addr, qp, 8'h04, 24'd102, 288));
  send(rc(addr, qp, 8'h03, 24'd104, 320, 32'h11));
  send_cpl(cpl(addr, qp, 32'd624, 32'h11));

  // A READ request records its own PSN as its LAST, so an advance past its span passes beyond it
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  send(rc(addr, qp, 8'h04, 24'd104, 256));
  send(read_request(addr, qp, 24'd101, 32'd2048));
  send(rc(addr, qp, 8'h04, 24'd103, 256));

  // model_read_span_window
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h00, 24'd100, 256));
  send(read_request(addr, qp, 24'd132, 32'd2048));
  send(rc(addr, qp, 8'h02, 24'd101, 256));
  for (int psn = 102; psn <= 131; psn++)
    send(rc(addr, qp, 8'h04, 24'(psn), 16));
  for (int psn = 134; psn <= 165; psn++)
    send(rc(addr, qp, 8'h04, 24'(psn), 16));

  // model_drop_passed_unreported, first sequence: lost_next is kept past the close at 101, so the ONLY at
  // 102 reports passing 103
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h00, 24'd100, 256));
  send(rc(addr, qp, 8'h05, 24'd103, 304, 32'h22));
  send(rc(addr, qp, 8'h02, 24'd101, 272));
  send(rc(addr, qp, 8'h05, 24'd102, 288, 32'h11));
  send_cpl(cpl(addr, qp, 32'd288, 32'h11));
  send_cpl(cpl(addr, qp, 32'd304, 32'h22));
  name_record(addr, qp, EVT_REASM, 4'b1000, 80'b0, "model_drop_passed_unreported step 4, ONLY 102 passes 103");
  name_record(addr, qp, EVT_MATCH, 4'b0100, {32'd288, 32'd288, 16'h0011},
              "model_drop_passed_unreported step 5, completion of 102");
  name_record(addr, qp, EVT_UNMATCHED, 4'b0000, {32'h22, 32'd304, 16'h0},
              "model_drop_passed_unreported step 6, completion of 103");

  // model_drop_passed_unreported, second sequence: both in-order advances pass received PSNs with lost_next
  // set, one closing at 102, the other at 106
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h00, 24'd100, 256));
  send(rc(addr, qp, 8'h02, 24'd102, 288));
  send(rc(addr, qp, 8'h03, 24'd104, 320, 32'h11));
  send(rc(addr, qp, 8'h01, 24'd101, 272));
  send(rc(addr, qp, 8'h00, 24'd105, 336));
  send(rc(addr, qp, 8'h02, 24'd106, 352));
  send(rc(addr, qp, 8'h00, 24'd103, 304));
  name_record(addr, qp, EVT_REASM, 4'b1000, 80'b0, "model_drop_passed_unreported second sequence, step 4");
  name_record(addr, qp, EVT_REASM, 4'b1000, 80'b0, "model_drop_passed_unreported second sequence, step 7");

  // model_middle_counted: the early MIDDLE flags the message that closes at 101 and the next one
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h00, 24'd100, 256));
  send(rc(addr, qp, 8'h01, 24'd103, 304));
  send(rc(addr, qp, 8'h03, 24'd101, 272, 32'h11));
  send(rc(addr, qp, 8'h00, 24'd102, 288));
  send(rc(addr, qp, 8'h02, 24'd104, 320));
  name_record(addr, qp, EVT_OVERRUN, 4'b1100, {32'h11, 32'd832, 16'h0},
              "model_middle_counted step 4, FIRST 102 releases 832 bytes and passes 103");

  // model_last_beyond_dropped: the LAST with immediate at 104 lies beyond the LAST recorded at 102
  qp = qp_at(addr, k % 4, 60 + k);
  k++;
  send(rc(addr, qp, 8'h04, 24'd100, 256));
  send(rc(addr, qp, 8'h02, 24'd102, 288));
  send(rc(addr, qp, 8'h00, 24'd103, 304));
  send(rc(addr, qp, 8'h03, 24'd104, 320, 32'h11));
  send(rc(addr, qp, 8'h00, 24'd101, 272));
  send_cpl(cpl(addr, qp, 32'd624, 32'h11));
  name_record(addr, qp, EVT_REASM, 4'b1000, 80'b0, "model_last_beyond_dropped step 5, FIRST 101 passes 104");
  name_record(addr, qp, EVT_UNMATCHED, 4'b0000, {32'h11, 32'd624, 16'h0},
              "model_last_beyond_dropped step 6, completion of 103-104");
endtask
