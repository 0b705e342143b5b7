// The counterexamples of the flow model (model_*.txt beside this file), each on a new flow of its own.
// The records expected are those of the per-flow machine as the specification now states it.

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
endtask
