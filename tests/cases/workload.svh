// workload: one hot queue pair of 128-byte WRITE ONLY with immediate frames, each completion returned before
// the flow's next packet, over background flows in every slice

task automatic test_workload();
  bit [31:0] addr = 32'h0A09_0001;
  bit [23:0] hot_qp;
  bit [23:0] background[64];
  bit [23:0] background_psn[64];
  bit [23:0] psn;
  frame_t    f;
  offsets_t  at;
  int        packet_latency;
  int        completion_latency;
  int        hot_count;
  real       mpps;

  watchdog_cycles = 100000;
  hot_count = 1500;
  void'($value$plusargs("hot_packets=%d", hot_count));

  hot_qp = qp_at(addr, 2, 77);
  for (int i = 0; i < 64; i++) begin
    background[i] = qp_at(addr + 32'h100, i % 4, 140 + i / 4);
    background_psn[i] = 24'(i * 1000);
    send(rc(addr + 32'h100, background[i], 8'h04, background_psn[i], 16));
    background_psn[i] += 1;
  end
  send(rc(addr, hot_qp, 8'h04, 24'd0, 8));
  send(rc(addr, hot_qp, 8'h04, 24'd1, 8));
  settle();

  // Path lengths: a packet and a completion to the hot slice, each alone, to their records
  send(rc(addr, hot_qp, 8'h04, 24'd0, 46));
  settle();
  packet_latency = int'(record_last_cycle - pkt_last_cycle);
  send_cpl(cpl(addr, hot_qp, 32'd1, 32'd1));
  settle();
  completion_latency = int'(record_last_cycle - cpl_taken_cycle);

  // The completion is offered so that it reaches the dispatcher about two cycles after its packet, which
  // leaves it two cycles ahead of the next hot packet when those come back to back
  hot_completion_delay = packet_latency - completion_latency + 1;
  if (packet_latency >= completion_latency)
    packet_path_delay = packet_latency - completion_latency;
  else
    completion_path_delay = completion_latency - packet_latency;
  note($sformatf("packet to record %0d cycles, completion to record %0d, completion offered %0d cycles after its packet",
                 packet_latency, completion_latency, hot_completion_delay));

  // Hot frames of 126 bytes (130 with the FCS) back to back, and after every eighth a two-beat frame of a
  // background flow, taking the slices in turn
  hot_enable = 1;
  psn = 24'd2;
  for (int i = 0; i < hot_count; i++) begin
    tx_frame t = new();
    int b = (i / 8) % 64;
    f = rc(addr, hot_qp, 8'h0B, psn, 46, 32'(i) * 32'h9E37_79B9);
    t.bytes = build_frame(f, at);
    t.idle_before = 0;
    t.bubble_percent = 0;
    t.flush = 0;
    t.hot = 1;
    pkt_queue.push_back(t);
    psn += 1;
    if (i % 8 != 7)
      continue;
    t = new();
    t.bytes = build_frame(rc(addr + 32'h100, background[b], 8'h04, background_psn[b], 0), at);
    t.idle_before = 0;
    t.bubble_percent = 0;
    t.flush = 0;
    t.hot = 0;
    pkt_queue.push_back(t);
    background_psn[b] += 1;
  end
  settle(60000);
  hot_enable = 0;

  if (hot_packets > 1) begin
    mpps = real'(hot_packets - 1) * 1000.0 / (real'(hot_last_cycle - hot_first_cycle) * period_ns);
    note($sformatf("%0d hot packets in %0d cycles, %0d beats taken, %0d stalled", hot_packets,
                   hot_last_cycle - hot_first_cycle, pkt_beats, pkt_stalls));
    $display("FIGURE hot_qp_mpps %.2f", mpps);
  end else begin
    fail("no hot packet went through");
  end
  if (codes_seen[EVT_MATCH] < hot_count || codes_seen[EVT_OVERRUN] != 0)
    fail($sformatf("%0d MATCH and %0d OVERRUN records for %0d hot packets", codes_seen[EVT_MATCH],
                   codes_seen[EVT_OVERRUN], hot_count));
endtask
