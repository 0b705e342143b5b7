// immediates: matching, and completions that lag by one message or more

task automatic test_immediates();
  bit [31:0] addr = 32'h0A03_0001;
  bit [23:0] qp;
  bit [23:0] psn;
  bit [31:0] imm;

  watchdog_cycles = 100000;

  // Every message type with immediate, each matched, in every slice
  for (int s = 0; s < 4; s++) begin
    qp = qp_at(addr, s, 30 + s);
    send(rc(addr, qp, 8'h05, 24'd0, 100, 32'hF000_0001 + 32'(s)));
    send_cpl(cpl(addr, qp, 32'd100, 32'hF000_0001 + 32'(s)));
    send(rc(addr, qp, 8'h0B, 24'd1, 333, 32'h0000_FFFF));
    send_cpl(cpl(addr, qp, 32'd333, 32'h0000_FFFF, 4'd1));
    send(rc(addr, qp, 8'h00, 24'd2, 1000));
    send(rc(addr, qp, 8'h01, 24'd3, 1000));
    send(rc(addr, qp, 8'h03, 24'd4, 17, 32'h0));
    send_cpl(cpl(addr, qp, 32'd2017, 32'h0));
    send(rc(addr, qp, 8'h06, 24'd5, 4096));
    send(rc(addr, qp, 8'h09, 24'd6, 4, 32'h8000_0000));
    send_cpl(cpl(addr, qp, 32'd9999, 32'h8000_0000, 4'd1));
  end

  // A completion with another immediate does not match; the right one still does
  qp = qp_at(addr, 0, 40);
  send(rc(addr, qp, 8'h05, 24'd50, 64, 32'h1111));
  send_cpl(cpl(addr, qp, 32'd64, 32'h1112));
  send_cpl(cpl(addr, qp, 32'd64, 32'h1111));

  // Completion for no flow, and one with no immediate pending
  send_cpl(cpl(addr, qp_at(addr, 1, 41), 32'd64, 32'h1111));
  send(rc(addr, qp, 8'h04, 24'd51, 64));
  send_cpl(cpl(addr, qp, 32'd64, 32'h1111));

  // Completions lagging by one, two and three messages: each message releases the one before
  for (int lag = 1; lag <= 3; lag++) begin
    qp = qp_at(addr, lag, 42 + lag);
    psn = 24'd1000 * 24'(lag);
    send(rc(addr, qp, 8'h04, psn, 8));
    psn += 1;
    for (int m = 0; m < 6; m++) begin
      imm = 32'h7000_0000 + 32'(lag << 8) + 32'(m);
      if (m[0]) begin
        send(rc(addr, qp, 8'h06, psn, 512));
        send(rc(addr, qp, 8'h09, psn + 1, 10 + m, imm));
        psn += 2;
      end else begin
        send(rc(addr, qp, 8'h05, psn, 10 + m, imm));
        psn += 1;
      end
      if (m >= lag)
        send_cpl(cpl(addr, qp, 32'(10 + m - lag), imm - 32'(lag)));
    end
    for (int m = 6 - lag; m < 6; m++)
      send_cpl(cpl(addr, qp, 32'd0, 32'h7000_0000 + 32'(lag << 8) + 32'(m)));
  end

  // Messages without immediate, READ and atomic requests also release a pending immediate
  qp = qp_at(addr, 2, 50);
  send(rc(addr, qp, 8'h04, 24'd10, 8));
  send(rc(addr, qp, 8'h05, 24'd11, 20, 32'hA));
  send(rc(addr, qp, 8'h04, 24'd12, 30));
  send(rc(addr, qp, 8'h0B, 24'd13, 40, 32'hB));
  send(read_request(addr, qp, 24'd14, 32'd100));
  send(rc(addr, qp, 8'h05, 24'd15, 50, 32'hC));
  send(rc(addr, qp, 8'h14, 24'd16, 0));
  send(rc(addr, qp, 8'h0B, 24'd17, 60, 32'hD));
  send(rc(addr, qp, 8'h0A, 24'd18, 70));
  send_cpl(cpl(addr, qp, 32'd40, 32'hB));
  send_cpl(cpl(addr, qp, 32'd70, 32'hD));

  // An early packet of the next message does not release it, the first counted one does
  send(rc(addr, qp, 8'h05, 24'd19, 80, 32'hE));
  send(rc(addr, qp, 8'h04, 24'd21, 8));
  send_cpl(cpl(addr, qp, 32'd80, 32'hE));
  send(rc(addr, qp, 8'h05, 24'd20, 90, 32'hF));
  send(rc(addr, qp, 8'h05, 24'd22, 100, 32'h10));
  send_cpl(cpl(addr, qp, 32'd90, 32'hF));
  send_cpl(cpl(addr, qp, 32'd100, 32'h10));

  // Lengths flagged invalid: the message lost its head to a gap
  send(rc(addr, qp, 8'h06, 24'd23, 100));
  send(rc(addr, qp, 8'h07, 24'd80, 100));
  send(rc(addr, qp, 8'h09, 24'd81, 100, 32'h11));
  send_cpl(cpl(addr, qp, 32'd200, 32'h11, 4'd1));
  send(rc(addr, qp, 8'h07, 24'd200, 100));
  send(rc(addr, qp, 8'h09, 24'd201, 100, 32'h12));
  send(rc(addr, qp, 8'h05, 24'd202, 100, 32'h13));
  send_cpl(cpl(addr, qp, 32'd100, 32'h13));

  // A flagged length released by a datagram, and one matched before a datagram: neither flag carries over
  qp = qp_at(addr, 0, 52);
  send(rc(addr, qp, 8'h04, 24'd0, 8));
  send(rc(addr, qp, 8'h07, 24'd40, 100));
  send(rc(addr, qp, 8'h09, 24'd41, 100, 32'h21));
  send(rc(addr, qp, 8'h65, 24'd5, 30, 32'h22));
  send_cpl(cpl(addr, qp, 32'd30, 32'h22));
  send(rc(addr, qp, 8'h07, 24'd100, 100));
  send(rc(addr, qp, 8'h09, 24'd101, 100, 32'h23));
  send_cpl(cpl(addr, qp, 32'd100, 32'h23));
  send(rc(addr, qp, 8'h65, 24'd6, 40, 32'h24));
  send_cpl(cpl(addr, qp, 32'd40, 32'h24));

  // Datagrams with immediate, lagging completions
  qp = qp_at(addr, 3, 51);
  for (int i = 0; i < 5; i++)
    send(rc(addr, qp, 8'h65, 24'(random.next()), 20 + i, 32'h6500 + 32'(i)));
  send_cpl(cpl(addr, qp, 32'd23, 32'h6503));
  send_cpl(cpl(addr, qp, 32'd24, 32'h6504));

  // Dropped completions: no immediate, errors
  for (int op = 0; op < 16; op++)
    if (op != 1 && op != 2)
      send_cpl(cpl(addr, qp, 32'd1, 32'd1, 4'(op)));
  for (int status = 1; status < 16; status += 3)
    send_cpl(cpl(addr, qp, 32'd1, 32'd1, 4'd2, 4'(status)));

  // Completions in a stream, in all slices
  for (int i = 0; i < 40; i++)
    send_cpl(cpl(addr, qp_at(addr, i % 4, 60 + i), 32'(i), 32'(i)), i % 3);
endtask
