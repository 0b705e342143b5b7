// smoke: registers after reset, ring rules, and one record of every code

// Arms SLICE_INJECT while the design is quiet, so the next table write of that slice takes it
task automatic arm_injection(int slice, int target, int first_bit, int second_bit = -1);
  bit [31:0] value = {9'b0, 7'(second_bit < 0 ? 0 : second_bit), 1'b0, 7'(first_bit), 3'b0,
                      second_bit >= 0, 3'(target), 1'b1};
  settle();
  write_reg(slice + 1, 8'h00, value);
endtask

task automatic test_smoke();
  bit [31:0] addr = 32'h0A01_0001;
  bit [23:0] qp[4];
  bit [23:0] crowd[5];
  bit [23:0] newcomer;
  bit [63:0] reply;
  bit        returned;
  frame_t    f;

  watchdog_cycles = 80000;

  // Registers after reset
  check_counters();
  write_reg(0, 8'h00, 32'd5);
  check_reg(0, 8'h00, "TOP_CONTROL code 5");
  write_reg(0, 8'h00, 32'd2);
  write_reg(0, 8'h01, 32'h1234_5678);
  check_reg(0, 8'h01, "TOP_PACKETS after a write");
  check_reg(0, 8'h08, "top address 08");
  check_reg(0, 8'hFF, "top address FF");
  check_reg(1, 8'h07, "slice address 07");
  write_reg(2, 8'h40, 32'h55);
  write_reg(3, 8'h00, 32'h0012_0B1E);
  check_reg(3, 8'h00, "SLICE_INJECT disarmed setting");
  write_reg(3, 8'h00, 32'h0);

  // A frame for no node passes all five, one hop count less at each
  ring_access(7, 0, 8'h01, 32'hA5A5_0F0F, returned, reply);
  if (!returned || reply != {32'hA5A5_0F0F, 8'h00, 8'h01, 8'h00, 8'h02})
    fail($sformatf("unanswered ring frame came back as %016h", reply));

  // A frame that arrives while a node holds one is dropped; a frame cut short is abandoned by its node
  for (int node = 0; node < 5; node++) begin
    ring_unusual(node, 8, 1, {32'h0, 8'h00, 8'h07, 8'h00, 8'(node)}, returned, reply);
    if (!returned || reply[15:8] != 8'h80 || reply[23:16] != 8'h00 || reply[31:24] != 8'h00)
      fail($sformatf("node %0d answered %016h to the first of two frames", node, reply));
    repeat (40) @(posedge ring_clk);
    if (ring_frames.size() != 0)
      fail($sformatf("node %0d passed on a frame that arrived while it held one", node));
    ring_unusual(node, 5, 0, 64'h0, returned, reply);
    if (returned)
      fail($sformatf("node %0d answered a frame of five bytes: %016h", node, reply));
  end
  check_reg(4, 8'h06, "SLICE_EVENTS after the cut frames");

  // Command bits 6 to 1 come back as they went
  ring_unusual(3, 8, 0, 64'h0, returned, reply, 6'h2A);
  if (!returned || reply[15:8] != 8'hD4 || reply[31:24] != 8'h00)
    fail($sformatf("read with command bits 2A came back as %016h", reply));

  // One flow in each slice; a message with immediate and its completion
  for (int s = 0; s < 4; s++) begin
    qp[s] = qp_at(addr, s, 10 + s);
    send(rc(addr, qp[s], 8'h05, 24'd100, 64, 32'h5000 + 32'(s)));
  end
  for (int s = 0; s < 4; s++)
    send_cpl(cpl(addr, qp[s], 32'd64, 32'h5000 + 32'(s)));
  for (int s = 0; s < 4; s++)
    send_cpl(cpl(addr, qp[s], 32'd64, 32'h5000 + 32'(s)));

  // OVERRUN, GAP, DUPLICATE, ICRC_FAIL and REASM in every slice
  for (int s = 0; s < 4; s++) begin
    send(rc(addr, qp[s], 8'h05, 24'd101, 32, 32'hA0));
    send(rc(addr, qp[s], 8'h0B, 24'd102, 48, 32'hB0));
    send(rc(addr, qp[s], 8'h04, 24'd103, 8));
    send(rc(addr, qp[s], 8'h04, 24'd200, 8));
    send(rc(addr, qp[s], 8'h04, 24'd150, 8));
    f = rc(addr, qp[s], 8'h04, 24'd201, 20);
    f.icrc_xor = 32'h0000_0100;
    send(f);
    send(rc(addr, qp[s], 8'h00, 24'd201, 40));
    send(rc(addr, qp[s], 8'h04, 24'd203, 12));
    send(rc(addr, qp[s], 8'h02, 24'd202, 24));
  end

  // EVICT: four more flows on slice 0's bucket
  for (int i = 0; i < 4; i++) begin
    crowd[i] = qp_at(addr, 0, 10, 2 + i);
    send(rc(addr, crowd[i], 8'h04, 24'h000010 * 24'(i), 4));
  end

  // ECC: a double-bit error lands in a new flow's context, and the next operation on the bucket finds it
  newcomer = qp_at(addr, 1, 11, 9);
  arm_injection(1, 5, 7, 90);
  send(rc(addr, newcomer, 8'h04, 24'd5, 4));
  send(rc(addr, qp[1], 8'h04, 24'd204, 4));

  // A single-bit error in a tag is corrected without a record
  crowd[4] = qp_at(addr, 2, 12, 9);
  arm_injection(2, 1, 33);
  send(rc(addr, crowd[4], 8'h04, 24'd5, 4));
  send(rc(addr, qp[2], 8'h04, 24'd204, 4));

  // Dropped completions, a response, a foreign frame and a malformed one
  send_cpl(cpl(addr, qp[3], 32'd1, 32'd1, 4'd0));
  send_cpl(cpl(addr, qp[3], 32'd1, 32'd1, 4'd2, 4'd1));
  send(rc(addr, qp[3], 8'h11, 24'h777777, 0));
  f = rc(addr, qp[3], 8'h04, 24'd204, 4);
  f.dst_port = 16'd4790;
  send(f);
  f = rc(addr, qp[3], 8'h04, 24'd204, 4);
  f.total_length_delta = 1;
  f.truncate = 0;
  send(f);

  settle();
  for (int c = 1; c <= 9; c++)
    if (codes_seen[c] == 0)
      fail($sformatf("smoke raised no %s record", code_name(4'(c))));
endtask
