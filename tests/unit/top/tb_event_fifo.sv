// Unit test of the event FIFO: order, stalls, full and empty, latency
module tb_event_fifo;

  import qpc_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  int   errors = 0;

  always #470 clk = ~clk;

  logic             in_valid;
  logic [EVT_W-1:0] in_data;
  logic             in_ready;
  logic [EVT_W-1:0] evt_tdata;
  logic             evt_tvalid;
  logic             evt_tready;
  logic             cnt_events;

  logic scan_en = 1'b0;

  // The unit's asynchronous clear of its port handshake follows the reset here
  logic arst_n;
  assign arst_n = rst_n;

  qpc_event_fifo dut (.*);

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Records carry a sequence number in the low word and random bits above
  logic [EVT_W-1:0] expected [$];
  int unsigned      next_seq;
  int unsigned      sent;
  int unsigned      received;
  int unsigned      events_counted;
  longint           cycle;
  longint           take_cycle [$];
  longint           last_latency;

  function automatic logic [EVT_W-1:0] make_record(input int unsigned seq);
    return {$urandom, $urandom, $urandom, seq};
  endfunction

  // Source: valid holds, with its data, until it is taken
  int source_gap_pct;
  int source_budget;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        take_cycle.push_back(cycle);
        sent++;
      end
      if (!in_valid || in_ready) begin
        if (source_budget > 0 && $urandom_range(99) >= source_gap_pct) begin
          in_valid <= 1'b1;
          in_data  <= make_record(next_seq);
          next_seq++;
          source_budget--;
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // Sink: every record leaves once, in order, and stays put while stalled
  logic             held_valid;
  logic [EVT_W-1:0] held_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid)
        check(evt_tvalid && evt_tdata === held_data, "record changed or dropped while stalled");
      held_valid <= evt_tvalid && !evt_tready;
      held_data  <= evt_tdata;
      if (cnt_events)
        events_counted++;
      check(cnt_events === (evt_tvalid && evt_tready), "event strobe differs from the handshake");
      if (evt_tvalid && evt_tready) begin
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected record %0d", evt_tdata[31:0]));
        end else begin
          check(evt_tdata === expected[0],
                $sformatf("record %0d out of order, expected %0d", evt_tdata[31:0], expected[0][31:0]));
          void'(expected.pop_front());
          last_latency = cycle - take_cycle.pop_front();
        end
        received++;
      end
    end
  end

  // Stimulus changes 1 ps after a clock edge, never on it
  task automatic reset_dut();
    #1 rst_n = 1'b0;
    source_budget = 0;
    evt_tready = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    expected.delete();
    take_cycle.delete();
    sent = 0;
    received = 0;
    events_counted = 0;
  endtask

  task automatic drain(input int limit);
    #1 evt_tready = 1'b1;
    for (int i = 0; i < limit && (expected.size() != 0 || in_valid || source_budget != 0); i++)
      @(posedge clk);
    repeat (8) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d records stranded", expected.size()));
    check(!evt_tvalid, "output valid with nothing left");
    check(received == sent, $sformatf("sent %0d, received %0d", sent, received));
  endtask

  // Records r0..rN on consecutive cycles, evt_tready low for four cycles
  // from the first output plus an offset
  task automatic stall_case(input int records, input int start_delay, input int offset, input int stall);
    reset_dut();
    repeat (start_delay) @(posedge clk);
    #1;
    evt_tready = 1'b1;
    source_gap_pct = 0;
    source_budget = records;
    for (int i = 0; i < 20 && !evt_tvalid; i++) begin
      @(posedge clk);
      #1;
    end
    check(evt_tvalid, "no record came out");
    repeat (offset) @(posedge clk);
    #1 evt_tready = 1'b0;
    repeat (stall) @(posedge clk);
    #1;
    drain(200);
  endtask

  // Watchdog
  initial begin
    #(940 * 200000);
    $fatal(1, "FAIL tb_event_fifo: time-out");
  end

  initial begin
    cycle = 0;
    next_seq = 0;
    source_gap_pct = 0;
    evt_tready = 1'b0;

    // Pass-through latency of two cycles when empty
    reset_dut();
    repeat (3) @(posedge clk);
    #1 evt_tready = 1'b1;
    source_budget = 1;
    drain(50);
    check(last_latency == 2, $sformatf("empty latency %0d cycles, want 2", last_latency));

    // Design-review case: r0..r4 with four stalled cycles, every alignment
    for (int start = 0; start < 2; start++)
      for (int offset = 0; offset < 6; offset++)
        stall_case(5, start, offset, 4);
    check(received == 5, "review case lost a record");

    // Odd and even burst lengths against stalls of several lengths
    for (int records = 1; records <= 11; records++)
      for (int stall = 1; stall <= 9; stall += 2)
        for (int offset = 0; offset < 3; offset++)
          stall_case(records, records % 2, offset, stall);

    // Lone ready pulses while the pass stage and the memory both hold records
    for (int gap = 2; gap <= 7; gap++)
      for (int start = 0; start < 2; start++) begin
        reset_dut();
        repeat (start) @(posedge clk);
        source_gap_pct = 0;
        source_budget = 40;
        repeat (50) @(posedge clk);
        for (int i = 0; i < 40 * gap; i++) begin
          #1 evt_tready = (i % gap == 0);
          @(posedge clk);
        end
        drain(200);
      end

    // Full: nothing is taken past the memory and the output side
    reset_dut();
    evt_tready = 1'b0;
    source_gap_pct = 0;
    source_budget = 600;
    repeat (800) @(posedge clk);
    check(!in_ready, "input ready while full");
    check(sent >= 510 + 5 && sent <= 512 + 5, $sformatf("full after %0d records, want 515 to 517", sent));
    drain(2000);

    // Back to back from the memory without bubbles
    reset_dut();
    source_gap_pct = 0;
    source_budget = 300;
    repeat (400) @(posedge clk);
    #1 evt_tready = 1'b1;
    begin
      int bubbles;
      bubbles = 0;
      for (int i = 0; i < 1000 && received < 300; i++) begin
        @(posedge clk);
        if (received > 0 && received < 300 && !evt_tvalid)
          bubbles++;
      end
      check(bubbles == 0, $sformatf("%0d bubbles while draining the memory", bubbles));
    end
    drain(100);

    // Streaming at full rate through the pass stage
    reset_dut();
    evt_tready = 1'b1;
    source_gap_pct = 0;
    source_budget = 1000;
    repeat (1010) @(posedge clk);
    check(received >= 1000 - 4, $sformatf("streamed %0d of 1000 in 1010 cycles", received));
    drain(100);

    // Random traffic and random ready
    for (int round = 0; round < 4; round++) begin
      reset_dut();
      source_gap_pct = (round == 0) ? 0 : 10 * round;
      source_budget = 6000;
      for (int i = 0; i < 9000; i++) begin
        #1 evt_tready = ($urandom_range(99) < 35 + 15 * round);
        @(posedge clk);
      end
      drain(10000);
      check(events_counted == received, "event strobes differ from records sent");
    end

    $display("%0d cycles, %0d records in the last round", cycle, received);
    if (errors == 0)
      $display("PASS tb_event_fifo");
    else
      $fatal(1, "FAIL tb_event_fifo: %0d errors", errors);
    $finish;
  end

endmodule
