// resets: rst_n, ring_rst_n and both, at their minimum lengths, in mid-traffic and in every cycle of an access

// Traffic that keeps every slice busy and raises records: in-order packets and duplicates
task automatic queue_traffic(bit [31:0] addr, int frames);
  for (int i = 0; i < frames; i++) begin
    int s = i % 4;
    bit [23:0] qp = qp_at(addr, s, 90 + (i / 4) % 8);
    bit [23:0] psn = 24'(i / 32);
    int length;
    if (psn > 1 && random.chance(20))
      psn -= 2;
    length = random.range(0, 64);
    send(rc(addr, qp, 8'h04, psn, length), random.range(0, 1));
  end
endtask

// An access right after a reset: a slice still clearing answers 2, the top answers or says 2
task automatic access_after_reset(int node, bit [7:0] addr, bit core_was_reset);
  bit [1:0] status;
  bit [31:0] data;
  bit [1:0] want_status;
  bit [31:0] want;
  ring_transfer(node, 0, addr, 32'h0, status, data);
  want = model.read_reg(node, addr, want_status);
  if (core_was_reset && node != 0) begin
    if (status != RING_IN_RESET)
      fail($sformatf("slice node %0d answered status %0d data %08h while clearing its table", node, status, data));
  end else if (core_was_reset && status == RING_IN_RESET) begin
    note($sformatf("node %0d answered status 2 just after the reset", node));
  end else if (status != want_status || data != want) begin
    fail($sformatf("node %0d address %02h right after the reset: status %0d data %08h, expected %0d and %08h",
                   node, addr, status, data, want_status, want));
  end
endtask

// Keeps the test's configuration in place after a core reset cleared it
task automatic configure(bit [31:0] control, bit [31:0] inject);
  write_reg(0, 8'h00, control);
  write_reg(1, 8'h00, inject);
endtask

// rst_n falls a chosen number of clk cycles after a ring read starts; the read must come back either
// with status 2 or with status 0 and the value from before the reset
task automatic reset_during_read(int node, bit [7:0] addr, bit [31:0] held, int delay, output int duration);
  bit        returned;
  bit [63:0] reply;
  longint    start = cycle;
  fork
    ring_access(node, 0, addr, 32'h0, returned, reply);
    begin
      repeat (delay) @(posedge clk);
      core_reset(8);
    end
  join
  duration = int'(cycle - start);
  if (!returned)
    fail($sformatf("read of node %0d lost when rst_n fell %0d cycles into it", node, delay));
  else if (reply[25:24] == RING_DONE && reply[63:32] != held)
    fail($sformatf("read of node %0d with rst_n %0d cycles in: status 0 with %08h, held %08h", node, delay,
                   reply[63:32], held));
  else if (reply[25:24] == RING_IN_RESET && reply[63:32] != 0)
    fail($sformatf("read of node %0d with rst_n %0d cycles in: status 2 with data %08h", node, delay,
                   reply[63:32]));
  else if (reply[25:24] != RING_DONE && reply[25:24] != RING_IN_RESET)
    fail($sformatf("read of node %0d with rst_n %0d cycles in: status %0d", node, delay, reply[25:24]));
  wait_ready();
endtask

// ring_rst_n at its minimum length, then a read of TOP_CONTROL sent on the ring by hand, starting the given
// number of ring cycles after the release. The cycle in which ring_rst_n rises still belongs to the reset,
// so a frame that starts in it is lost; one that starts in the next cycle is answered.
task automatic ring_reset_then_read(int delay);
  bit [63:0] frame = {32'h0, 8'h00, 8'h00, 8'h00, 8'h00};
  bit [63:0] want = {29'b0, model.mtu_code, 8'h00, 8'h00, 8'h80, 8'hFC};
  @(negedge ring_clk);
  ring_rst_n = 1'b0;
  ring_in_reset = 1;
  ring_in_valid = 1'b0;
  repeat (8) @(posedge ring_clk);
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  ring_in_reset = 0;
  repeat (delay) @(negedge ring_clk);
  ring_frames.delete();
  for (int i = 0; i < 8; i++) begin
    ring_in_valid = 1'b1;
    ring_in_data = frame[8*i +: 8];
    @(negedge ring_clk);
  end
  ring_in_valid = 1'b0;
  ring_in_data = 8'h00;
  repeat (80) @(posedge ring_clk);
  if (delay == 0 && ring_frames.size() != 0)
    fail($sformatf("a frame sent with the release of ring_rst_n came back as %016h", ring_frames[0]));
  if (delay > 0 && (ring_frames.size() != 1 || ring_frames[0] != want))
    fail($sformatf("a frame sent %0d cycles after the release of ring_rst_n: %0d frames back, first %016h",
                   delay, ring_frames.size(), ring_frames.size() != 0 ? ring_frames[0] : 64'h0));
  ring_frames.delete();
endtask

task automatic test_resets();
  bit [31:0] addr = 32'h0A07_0001;
  bit [31:0] inject_setting = 32'h0005_0A0E;
  bit        returned;
  bit [63:0] reply;
  int        duration;
  int        sweep_step;
  int        longest;

  watchdog_cycles = 400000;
  sweep_step = 1;
  void'($value$plusargs("sweep_step=%d", sweep_step));

  // rst_n alone in mid-traffic, then an access in the first ring cycle after it
  configure(32'd3, inject_setting);
  queue_traffic(addr, 300);
  repeat (150 + random.range(0, 200)) @(posedge clk);
  core_reset(8);
  access_after_reset(1, 8'h01, 1);
  access_after_reset(0, 8'h00, 1);
  wait_ready();
  check_counters();
  queue_traffic(addr, 80);
  settle();
  check_counters();

  // ring_rst_n alone in mid-traffic: registers, counters and flows are kept
  configure(32'd4, inject_setting);
  queue_traffic(addr + 1, 300);
  repeat (100 + random.range(0, 200)) @(posedge clk);
  ring_reset(8);
  access_after_reset(0, 8'h00, 0);
  access_after_reset(1, 8'h00, 0);
  settle();
  check_counters();

  // The first cycle after ring_rst_n at its minimum length
  for (int delay = 0; delay < 3; delay++)
    ring_reset_then_read(delay);

  // ring_rst_n during an access: the frame is lost or already back, and the ring works afterwards
  for (int delay = 1; delay < 40; delay += 3) begin
    bit [31:0] value = 32'(delay % 5);
    fork
      ring_access(0, 1, 8'h00, value, returned, reply, 80);
      begin
        repeat (delay) @(posedge ring_clk);
        ring_reset(8);
      end
    join
    if (returned && (reply[25:24] != RING_DONE || reply[63:32] != value))
      fail($sformatf("write cut by ring_rst_n %0d cycles in came back with status %0d data %08h", delay,
                     reply[25:24], reply[63:32]));
    begin
      bit [1:0] status;
      bit [31:0] data;
      ring_transfer(0, 0, 8'h00, 32'h0, status, data);
      if (status != RING_DONE || (data != value && data != {29'b0, model.mtu_code}))
        fail($sformatf("TOP_CONTROL after a write cut by ring_rst_n: status %0d data %08h", status, data));
      else
        model.mtu_code = data[2:0];
    end
  end
  write_reg(0, 8'h00, 32'd2);

  // Both resets at once in mid-traffic
  configure(32'd1, inject_setting);
  queue_traffic(addr + 2, 300);
  repeat (100 + random.range(0, 200)) @(posedge clk);
  fork
    core_reset(8);
    ring_reset(8);
  join
  access_after_reset(2, 8'h06, 1);
  access_after_reset(0, 8'h07, 1);
  wait_ready();
  check_counters();

  // Frames and completions of one slice wait for the first ready after a reset, so operations issue
  // while the slice still returns its first credits
  core_reset(8);
  for (int i = 0; i < 48; i++)
    send(rc(addr + 4, qp_at(addr + 4, 0, i % 6), 8'h04, 24'(i / 6), 0));
  settle();
  for (int i = 0; i < 24; i++)
    send_cpl(cpl(addr + 4, qp_at(addr + 4, 0, i % 6), 32'd1, 32'd2));
  settle();
  check_counters();

  // An armed injection does not survive rst_n, so the table clear writes clean words
  for (int s = 0; s < 4; s++)
    write_reg(s + 1, 8'h00, 32'h0021_2011);
  core_reset(8);
  wait_ready();
  check_counters();
  for (int b = 0; b < 4; b++)
    for (int s = 0; s < 4; s++) begin
      send(rc(addr, qp_at(addr, s, b, 1), 8'h04, 24'd0, 0));
      send(rc(addr, qp_at(addr, s, b, 2), 8'h04, 24'd0, 0));
    end
  for (int b = 0; b < 4; b++)
    for (int s = 0; s < 4; s++)
      send(rc(addr, qp_at(addr, s, b, 1), 8'h04, 24'd1, 0));
  settle();
  check_counters();

  // rst_n in every clk cycle of a ring read, of the top and of a slice
  configure(32'd3, inject_setting);
  duration = int'(cycle);
  ring_access(0, 0, 8'h00, 32'h0, returned, reply);
  longest = int'(cycle) - duration;
  note($sformatf("a ring read of the top takes %0d clk cycles", longest));
  // The sweep below has two passes of (longest + 2) / sweep_step + 1 steps, each a ring read cut by a core
  // reset, the wait for ready and two ring writes; a step takes about 2.5 ring reads and 300 clk cycles.
  // The ring reads set its length, so the watchdog follows the clk to ring_clk ratio: it allows 4 reads
  // and 500 cycles a step, about 1.5 times the healthy run, and ends a hung sweep well within twice that.
  watchdog_cycles = cycle + 64'(2 * ((longest + 2) / sweep_step + 1)) * 64'(4 * longest + 500);
  for (int delay = 0; delay <= longest + 2; delay += sweep_step) begin
    configure(32'd3, inject_setting);
    reset_during_read(0, 8'h00, 32'd3, delay, duration);
  end
  for (int delay = 0; delay <= longest + 2; delay += sweep_step) begin
    configure(32'd3, inject_setting);
    reset_during_read(1, 8'h00, inject_setting, delay, duration);
  end
  configure(32'd2, 32'h0);
  queue_traffic(addr + 3, 40);
endtask
