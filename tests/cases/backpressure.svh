// backpressure: evt_tready low at every point of a short burst, random toggling, a full FIFO, and the
// completions that each slice holds back behind it

// Five duplicates back to back, each two beats long, from one slice or spread over all four
task automatic duplicate_burst(bit [31:0] addr, bit [23:0] qp[4], int records, bit spread);
  for (int i = 0; i < records; i++)
    send(rc(addr, qp[spread ? i % 4 : 0], 8'h04, 24'd0, 0));
endtask

// Returns once the input has taken nothing for 200 cycles, counting packets or completions
task automatic wait_input_stopped(bit completions, int sent, output int taken);
  int quiet = 0;
  int last = -1;
  while (quiet < 200) begin
    @(posedge clk);
    taken = completions ? sent - stimuli.size() - cpl_queue.size() - (cpl_current != null) : packets_sent;
    quiet = (taken == last) ? quiet + 1 : 0;
    last = taken;
  end
endtask

// evt_tready stays low while duplicates of one slice fill the FIFO and stop the packet input. Completions for
// the target slices, taken in turn, then go in until cpl_ready stays low, and taken counts them.
task automatic completions_held_back(bit [31:0] addr, bit [23:0] qp[4], int filler, int targets[$],
                                     output int taken);
  int first = packets_sent;
  int frames;
  evt_ready_manual = 1;
  @(negedge clk);
  evt_tready = 1'b0;

  for (int i = 0; i < 560; i++)
    send(rc(addr, qp[filler], 8'h04, 24'hFF0000 - 24'(i), 0));
  wait_input_stopped(0, 0, frames);
  if (frames - first == 560)
    fail("the packet input took 560 frames with every record held back");

  for (int i = 0; i < 64; i++)
    send_cpl(cpl(addr, qp[targets[i % targets.size()]], 32'd1, 32'h0000_4000 + 32'(i)));
  wait_input_stopped(1, 64, taken);
  if (taken == 64)
    fail($sformatf("cpl_ready took all 64 completions for slices %p with the FIFO full", targets));

  @(negedge clk);
  evt_tready = 1'b1;
  evt_ready_manual = 0;
  settle(50000);
endtask

task automatic test_backpressure();
  bit [31:0] addr = 32'h0A06_0001;
  bit [23:0] qp[4];
  longint    start;
  int        first_record;
  int        bursts[5] = '{1, 3, 5, 7, 9};
  int        one_slice;
  int        three_slices;

  watchdog_cycles = 120000;

  for (int s = 0; s < 4; s++) begin
    qp[s] = qp_at(addr, s, 80 + s);
    send(rc(addr, qp[s], 8'h04, 24'd0, 0));
    send(rc(addr, qp[s], 8'h04, 24'd1, 0));
  end
  settle();

  // Where the first record of a burst appears with the FIFO empty
  start = cycle;
  duplicate_burst(addr, qp, 5, 0);
  settle();
  first_record = 0;
  note($sformatf("burst of five: last record %0d cycles after the first frame was queued",
                 record_last_cycle - start));

  // The case r0 to r4: evt_tready low for four cycles, starting at every cycle around the first record
  for (int spread = 0; spread < 2; spread++)
    for (int offset = 0; offset < 24; offset++) begin
      int waited = 0;
      start = cycle;
      evt_ready_manual = 1;
      duplicate_burst(addr, qp, 5, spread[0]);
      while (cycle < start + longint'(offset) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      @(negedge clk);
      evt_tready = 1'b0;
      repeat (4) @(posedge clk);
      @(negedge clk);
      evt_tready = 1'b1;
      evt_ready_manual = 0;
      settle();
    end

  // Random toggling with bursts of odd length, packets and completions in all slices
  for (int round = 0; round < 30; round++) begin
    evt_ready_percent = (round % 3 == 0) ? 20 : ((round % 3 == 1) ? 50 : 85);
    for (int i = 0; i < bursts[round % 5]; i++) begin
      int s = random.range(0, 3);
      if (random.chance(25))
        send_cpl(cpl(addr, qp[s], 32'd1, 32'(round)), random.range(0, 2));
      else begin
        int length = random.range(0, 40);
        send(rc(addr, qp[s], 8'h04, 24'd0, length), random.range(0, 2));
      end
    end
    settle();
  end
  evt_ready_percent = 100;

  // A long stop: the FIFO, the merge entries and the descriptor queues fill, and nothing is lost
  evt_ready_manual = 1;
  @(negedge clk);
  evt_tready = 1'b0;
  // Each duplicate carries its own PSN, so a record overwritten in an entry or the FIFO shows
  for (int i = 0; i < 700; i++)
    send(rc(addr, qp[i % 4], 8'h04, 24'hFFFFFF - 24'(i), 0));
  repeat (3000) @(posedge clk);
  if (pkt_queue.size() == 0)
    fail("the packet input kept taking frames with every record held back");
  @(negedge clk);
  evt_tready = 1'b1;
  evt_ready_manual = 0;
  settle(50000);

  // Slow drain: one cycle in four
  evt_ready_percent = 25;
  for (int i = 0; i < 200; i++)
    send(rc(addr, qp[i % 4], 8'h04, 24'hFFF000 - 24'(i), 0));
  settle(50000);
  evt_ready_percent = 100;

  // Completions held back by a full FIFO. Each target slice takes one for each of its four event credits and
  // eight for its descriptor queue, and the completion intake holds the same number in front of them whatever
  // the slice, so three slices take 24 more than one.
  completions_held_back(addr, qp, 3, '{0}, one_slice);
  completions_held_back(addr, qp, 0, '{1, 2, 3}, three_slices);
  note($sformatf("completions held back behind a full FIFO: %0d for slice 0, %0d for slices 1 to 3", one_slice,
                 three_slices));
  if (three_slices - one_slice != 2 * (4 + 8))
    fail($sformatf("%0d completions held back for slice 0 and %0d for slices 1 to 3, expected 24 more",
                   one_slice, three_slices));
endtask
