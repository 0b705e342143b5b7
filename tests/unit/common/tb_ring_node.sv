// Unit test of a chain of ring nodes between a ring master and register blocks
module tb_ring_node;

  localparam int NODES        = 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int TIMEOUT      = 400;

  typedef logic [7:0] frame_t [8];

  typedef struct {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [1:0]  status;
  } access_t;

  typedef struct {
    frame_t bytes;
    int     cycle;
  } arrival_t;

  int errors = 0;
  bit started = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Clocks, nominal or random periods with some jitter
  int  core_period = 941;
  int  ring_period = 5000;
  int  jitter_pct  = 0;
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$test$plusargs("nominal")) begin
      core_period = $urandom_range(1150, 800);
      ring_period = $urandom_range(6500, 4000);
      jitter_pct  = 3;
    end
    $display("core period %0d ps, ring period %0d ps, jitter %0d%%", core_period, ring_period, jitter_pct);
  end

  function automatic int half_period(input int period);
    int spread;
    spread = period * jitter_pct / 100;
    return period / 2 - spread / 2 + ((spread > 0) ? $urandom_range(spread, 0) : 0);
  endfunction

  initial begin
    #($urandom_range(900, 1));
    forever #(half_period(core_period)) clk = ~clk;
  end

  initial begin
    #($urandom_range(4000, 1));
    forever #(half_period(ring_period)) ring_clk = ~ring_clk;
  end

  // Chain of nodes, each with its own register block
  logic             ring_rst_n;
  logic [NODES-1:0] core_rst_n;
  logic [7:0]       master_data;
  logic             master_valid;
  logic [7:0]       link_data  [NODES+1];
  logic             link_valid [NODES+1];

  logic [NODES-1:0] core_busy;
  logic [NODES-1:0] reg_req;
  logic [NODES-1:0] reg_write;
  logic [7:0]       reg_addr   [NODES];
  logic [31:0]      reg_wdata  [NODES];
  logic [31:0]      reg_rdata  [NODES];
  logic [1:0]       reg_status [NODES];

  access_t access_log [NODES][$];

  assign link_data[0]  = master_data;
  assign link_valid[0] = master_valid;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    qpc_ring_node u_node (
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_data   (link_data[n]),
      .ring_in_valid  (link_valid[n]),
      .ring_out_data  (link_data[n+1]),
      .ring_out_valid (link_valid[n+1]),
      .clk            (clk),
      .core_busy      (core_busy[n]),
      .reg_req        (reg_req[n]),
      .reg_write      (reg_write[n]),
      .reg_addr       (reg_addr[n]),
      .reg_wdata      (reg_wdata[n]),
      .reg_rdata      (reg_rdata[n]),
      .reg_status     (reg_status[n])
    );

    tb_ring_core #(.CLEAR_CYCLES(CLEAR_CYCLES)) u_core (
      .clk        (clk),
      .rst_n      (core_rst_n[n]),
      .core_busy  (core_busy[n]),
      .reg_req    (reg_req[n]),
      .reg_write  (reg_write[n]),
      .reg_addr   (reg_addr[n]),
      .reg_wdata  (reg_wdata[n]),
      .reg_rdata  (reg_rdata[n]),
      .reg_status (reg_status[n])
    );

    // Every access the core performs, and the rules of the bus
    logic req_before;

    always @(posedge clk) begin
      if (started && $isunknown(reg_req[n]))
        check(0, $sformatf("node %0d reg_req unknown", n));
      if (reg_req[n] === 1'b1) begin
        check(core_busy[n] === 1'b0, $sformatf("node %0d access while the core is busy", n));
        check(req_before !== 1'b1, $sformatf("node %0d reg_req longer than one cycle", n));
        access_log[n].push_back('{reg_write[n], reg_addr[n], reg_wdata[n], reg_rdata[n], reg_status[n]});
      end
      req_before = reg_req[n];
    end
  end

  // Frames back at the master
  arrival_t arrivals [$];
  int       fragments = 0;
  int       ring_cycle = 0;
  frame_t   rx_frame;
  int       rx_count = 0;
  int       rx_start;
  bit       fragments_allowed = 0;

  // The testbench drives on falling edges and samples on rising ones
  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && $isunknown(link_valid[NODES]))
      check(0, "ring output valid unknown");
    if (link_valid[NODES] === 1'b1) begin
      if (rx_count == 0)
        rx_start = ring_cycle;
      rx_frame[rx_count] = link_data[NODES];
      rx_count++;
      if (rx_count == 8) begin
        arrivals.push_back('{rx_frame, rx_start});
        rx_count = 0;
      end
    end else if (rx_count != 0) begin
      fragments++;
      if (!fragments_allowed)
        check(0, $sformatf("fragment of %0d bytes back at the master", rx_count));
      rx_count = 0;
    end
  end

  // Ring master
  task automatic send_frame(input frame_t frame, input int length = 8, output int start);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        start = ring_cycle;
      master_valid = 1'b1;
      master_data  = frame[i];
    end
    @(negedge ring_clk);
    master_valid = 1'b0;
    master_data  = '0;
  endtask

  task automatic wait_frame(output arrival_t arrival, output bit ok);
    ok = 1'b0;
    for (int i = 0; i < TIMEOUT; i++) begin
      if (arrivals.size() != 0) begin
        arrival = arrivals.pop_front();
        ok = 1'b1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic frame_t make_frame(input logic [7:0] hop, input logic [7:0] cmd, input logic [7:0] addr,
                                        input logic [7:0] status, input logic [31:0] data);
    frame_t frame;
    frame[0] = hop;
    frame[1] = cmd;
    frame[2] = addr;
    frame[3] = status;
    frame[4] = data[7:0];
    frame[5] = data[15:8];
    frame[6] = data[23:16];
    frame[7] = data[31:24];
    return frame;
  endfunction

  function automatic logic [31:0] frame_data(input frame_t frame);
    return {frame[7], frame[6], frame[5], frame[4]};
  endfunction

  function automatic void clear_logs();
    for (int n = 0; n < NODES; n++)
      access_log[n].delete();
  endfunction

  // One register access through the ring, checked against the access log.
  // The data and status bytes sent are junk that the node must replace.
  task automatic access(input int node, input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [1:0] status, output logic [31:0] rdata, output bit answered);
    frame_t   frame;
    arrival_t arrival;
    int       start;
    bit       ok;
    logic [7:0] cmd;

    clear_logs();
    cmd   = {1'b0, 6'($urandom), write};
    frame = make_frame(8'(node), cmd, addr, 8'($urandom_range(255, 4)), write ? wdata : $urandom);
    send_frame(frame, 8, start);
    wait_frame(arrival, ok);
    answered = ok;
    status   = 'x;
    rdata    = 'x;
    if (!ok) begin
      check(0, $sformatf("no answer from node %0d", node));
      return;
    end

    status = arrival.bytes[3][1:0];
    rdata  = frame_data(arrival.bytes);
    check(arrival.bytes[0] == 8'(node - (NODES - 1)), $sformatf("node %0d answer hop %0h", node, arrival.bytes[0]));
    check(arrival.bytes[1] == (cmd | 8'h80), $sformatf("node %0d answer command %0h", node, arrival.bytes[1]));
    check(arrival.bytes[2] == addr, $sformatf("node %0d answer address %0h", node, arrival.bytes[2]));
    check(arrival.bytes[3] <= 8'd2, $sformatf("node %0d answer status byte %0h", node, arrival.bytes[3]));
    if (write)
      check(rdata == wdata, $sformatf("node %0d write answer data %0h, written %0h", node, rdata, wdata));

    for (int n = 0; n < NODES; n++) begin
      if (n != node || status == 2'd2)
        check(access_log[n].size() == 0, $sformatf("node %0d accessed %0d times, frame for node %0d status %0d",
                                                   n, access_log[n].size(), node, status));
    end
    if (status != 2'd2) begin
      check(access_log[node].size() == 1, $sformatf("node %0d: %0d accesses for one frame", node,
                                                    access_log[node].size()));
      if (access_log[node].size() == 1) begin
        access_t done = access_log[node][0];
        check(done.write == write && done.addr == addr && (!write || done.wdata == wdata),
              $sformatf("node %0d access fields wrong", node));
        check(status == done.status, $sformatf("node %0d status %0d, core gave %0d", node, status, done.status));
        if (!write)
          check(rdata == ((done.status == 2'd0) ? done.rdata : 32'd0),
                $sformatf("node %0d read data %0h, core gave %0h status %0d", node, rdata, done.rdata,
                          done.status));
      end
    end else if (!write) begin
      check(rdata == 32'd0, $sformatf("node %0d busy answer carries data %0h", node, rdata));
    end
  endtask

  task automatic expect_access(input int node, input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                               input logic [1:0] want_status, input logic [31:0] want_data);
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          answered;
    access(node, write, addr, wdata, status, rdata, answered);
    if (answered) begin
      check(status == want_status, $sformatf("node %0d %s %0h: status %0d, expected %0d", node,
                                             write ? "write" : "read", addr, status, want_status));
      check(rdata == want_data, $sformatf("node %0d %s %0h: data %0h, expected %0d", node,
                                          write ? "write" : "read", addr, rdata, want_data));
    end
  endtask

  task automatic wait_core_ready(input int node);
    @(negedge clk);
    while (core_busy[node] !== 1'b0)
      @(negedge clk);
  endtask

  // A frame nobody answers comes back with each hop taken off, one cycle a node
  task automatic pass_through(input logic [7:0] hop, input logic [7:0] cmd, input int extra);
    frame_t   frame;
    arrival_t arrival;
    int       start;
    bit       ok;
    clear_logs();
    frame = make_frame(hop, cmd, 8'($urandom), 8'($urandom), $urandom);
    send_frame(frame, 8, start);
    wait_frame(arrival, ok);
    check(ok, $sformatf("frame with hop %0h not returned", hop));
    if (!ok)
      return;
    check(arrival.bytes[0] == hop - 8'(NODES), $sformatf("hop %0h returned as %0h", hop, arrival.bytes[0]));
    for (int i = 1; i < 8; i++)
      check(arrival.bytes[i] == frame[i], $sformatf("hop %0h byte %0d changed", hop, i));
    check(arrival.cycle - start == NODES + extra,
          $sformatf("hop %0h took %0d cycles", hop, arrival.cycle - start));
    for (int n = 0; n < NODES; n++)
      check(access_log[n].size() == 0, $sformatf("pass-through frame accessed node %0d", n));
  endtask

  // Test phases
  logic [31:0] scratch_model [NODES];
  logic [31:0] control_model [NODES];

  task automatic test_chain();
    logic [1:0]  status;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] first_count;
    bit          answered;

    $display("chain: reads and writes by hop count");
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < NODES; n++) begin
        value = $urandom;
        expect_access(n, 1'b1, 8'h02, value, 2'd0, value);
        scratch_model[n] = value;
        value = $urandom;
        expect_access(n, 1'b1, 8'h00, value, 2'd0, value);
        control_model[n] = value;
      end
      for (int n = NODES - 1; n >= 0; n--) begin
        expect_access(n, 1'b0, 8'h02, '0, 2'd0, scratch_model[n]);
        expect_access(n, 1'b0, 8'h00, '0, 2'd0, control_model[n]);
        expect_access(n, 1'b0, 8'h03, '0, 2'd0, 32'hc0de_0003);
        expect_access(n, 1'b0, 8'($urandom_range(255, 4)), '0, 2'd1, 32'd0);
        value = $urandom;
        expect_access(n, 1'b1, 8'($urandom_range(255, 4)), value, 2'd1, value);
        expect_access(n, 1'b1, 8'h03, value, 2'd0, value);
        expect_access(n, 1'b0, 8'h03, '0, 2'd0, 32'hc0de_0003);
      end
    end

    // Counter read twice, it must have moved on
    access(1, 1'b0, 8'h01, '0, status, first_count, answered);
    check(answered && status == 2'd0, "counter read failed");
    access(1, 1'b0, 8'h01, '0, status, rdata, answered);
    check(answered && status == 2'd0 && rdata > first_count, "counter did not advance between reads");

    $display("chain: pass-through and answered frames");
    for (int hop = NODES; hop < NODES + 4; hop++)
      pass_through(8'(hop), 8'($urandom) & 8'h7f, 0);
    pass_through(8'hff, 8'h01, 0);
    for (int hop = 0; hop < NODES + 2; hop++)
      pass_through(8'(hop), 8'($urandom) | 8'h80, (hop < NODES) ? 1 : 0);
  endtask

  task automatic test_back_to_back();
    frame_t   first;
    frame_t   second;
    arrival_t arrival;
    bit       ok;
    int       start;
    $display("back to back: two pass-through frames without a gap");
    first  = make_frame(8'(NODES + 1), 8'h05, 8'h11, 8'h00, 32'h1234_5678);
    second = make_frame(8'(NODES + 7), 8'h81, 8'h22, 8'h01, 32'h9abc_def0);
    @(negedge ring_clk);
    start = ring_cycle;
    for (int i = 0; i < 16; i++) begin
      master_valid = 1'b1;
      master_data  = (i < 8) ? first[i] : second[i-8];
      @(negedge ring_clk);
    end
    master_valid = 1'b0;
    master_data  = '0;
    wait_frame(arrival, ok);
    check(ok && arrival.bytes[0] == 8'd1 && arrival.bytes[2] == 8'h11, "first of two frames wrong");
    check(ok && arrival.cycle - start == NODES, "first of two frames late");
    wait_frame(arrival, ok);
    check(ok && arrival.bytes[0] == 8'd7 && arrival.bytes[2] == 8'h22, "second of two frames wrong");
    check(ok && arrival.cycle - start == NODES + 8, "second of two frames late");
  endtask

  task automatic test_busy();
    logic [31:0] value;
    $display("busy: node 1 in reset and then clearing its table");
    @(negedge clk);
    core_rst_n[1] = 1'b0;
    expect_access(1, 1'b0, 8'h02, '0, 2'd2, 32'd0);
    expect_access(1, 1'b1, 8'h02, 32'h5555_aaaa, 2'd2, 32'h5555_aaaa);
    expect_access(1, 1'b0, 8'h07, '0, 2'd2, 32'd0);
    expect_access(0, 1'b0, 8'h02, '0, 2'd0, scratch_model[0]);
    expect_access(2, 1'b0, 8'h02, '0, 2'd0, scratch_model[2]);
    @(negedge clk);
    core_rst_n[1] = 1'b1;
    scratch_model[1] = '0;
    control_model[1] = '0;
    @(negedge clk);
    check(core_busy[1] === 1'b1, "node 1 core not clearing after reset");
    expect_access(1, 1'b1, 8'h02, 32'h1234_0000, 2'd2, 32'h1234_0000);
    expect_access(1, 1'b0, 8'h00, '0, 2'd2, 32'd0);
    wait_core_ready(1);
    expect_access(1, 1'b0, 8'h02, '0, 2'd0, 32'd0);
    value = $urandom | 32'h1;
    expect_access(1, 1'b1, 8'h02, value, 2'd0, value);
    scratch_model[1] = value;
  endtask

  task automatic test_drop();
    frame_t   first;
    frame_t   second;
    arrival_t arrival;
    bit       ok;
    int       start;
    int       fragments_before;

    $display("drop: frames reaching a node that holds one");
    for (int variant = 0; variant < 3; variant++) begin
      clear_logs();
      first = make_frame(8'd1, 8'h00, 8'h02, 8'h00, 32'd0);
      case (variant)
        0: second = make_frame(8'd1, 8'h01, 8'h02, 8'h00, 32'hdead_beef);
        1: second = make_frame(8'(NODES + 2), 8'h01, 8'h02, 8'h00, 32'hdead_beef);
        default: second = make_frame(8'd1, 8'h81, 8'h02, 8'h00, 32'hdead_beef);
      endcase
      send_frame(first, 8, start);
      ring_idle(1 + variant * 3);
      send_frame(second, 8, start);
      wait_frame(arrival, ok);
      check(ok, "answer to the held frame lost");
      check(ok && arrival.bytes[1] == 8'h80 && frame_data(arrival.bytes) == scratch_model[1],
            "held frame answered wrongly");
      ring_idle(60);
      check(arrivals.size() == 0, $sformatf("frame sent to a busy node came back (variant %0d)", variant));
      arrivals.delete();
      check(access_log[1].size() == 1 && access_log[1][0].write == 1'b0,
            $sformatf("dropped frame reached the core (variant %0d)", variant));
    end

    $display("drop: frames cut short");
    clear_logs();
    fragments_before = fragments;
    fragments_allowed = 1;
    first = make_frame(8'd1, 8'h01, 8'h02, 8'h00, 32'hdead_beef);
    send_frame(first, 5, start);
    ring_idle(40);
    first = make_frame(8'(NODES + 3), 8'h01, 8'h02, 8'h00, 32'hdead_beef);
    send_frame(first, 3, start);
    ring_idle(20);
    fragments_allowed = 0;
    check(fragments == fragments_before + 1, "cut pass-through frame did not come back cut");
    check(arrivals.size() == 0, "cut frame came back whole");
    check(access_log[1].size() == 0, "cut frame reached the core");
    expect_access(1, 1'b0, 8'h02, '0, 2'd0, scratch_model[1]);
  endtask

  // Ring reset at every cycle of a write; the write lands or not, as the core
  // saw it, and the ring works again afterwards.
  task automatic test_ring_reset();
    frame_t      frame;
    int          start;
    logic [31:0] value;
    logic [31:0] read_back;
    logic [1:0]  status;
    bit          answered;
    int          landed = 0;
    int          lost = 0;

    $display("ring reset: at each cycle of a write to node 1");
    for (int offset = 0; offset < 28; offset++) begin
      clear_logs();
      value = $urandom;
      frame = make_frame(8'd1, 8'h01, 8'h02, 8'h00, value);
      fragments_allowed = 1;
      fork
        send_frame(frame, 8, start);
        begin
          repeat (offset + 1) @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (8 + $urandom_range(3, 0)) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      ring_idle(NODES + 3);
      fragments_allowed = 0;
      arrivals.delete();
      ring_idle(60);
      check(arrivals.size() == 0, $sformatf("frame after ring reset at offset %0d", offset));

      check(access_log[1].size() <= 1, "write performed twice");
      if (access_log[1].size() == 1) begin
        scratch_model[1] = value;
        landed++;
      end else begin
        lost++;
      end
      access(1, 1'b0, 8'h02, '0, status, read_back, answered);
      check(answered && status == 2'd0 && read_back == scratch_model[1],
            $sformatf("scratch %0h after ring reset at offset %0d, expected %0h", read_back, offset,
                      scratch_model[1]));
      expect_access(0, 1'b0, 8'h02, '0, 2'd0, scratch_model[0]);
      expect_access(2, 1'b0, 8'h02, '0, 2'd0, scratch_model[2]);
    end
    $display("ring reset: write landed %0d times, lost %0d times", landed, lost);
    check(landed > 0 && lost > 0, "ring reset sweep missed either outcome");
  endtask

  // Core reset at every clk cycle of a read and of a write
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [1:0]  status;
    bit          answered;
    int          span;
    int          clk_count;
    int          reset_at;
    int          answered_at;
    int          done_count;
    int          busy_count;
    int          late_reset;
    bit          counting;

    // Length of one access in clk cycles
    counting  = 1'b1;
    clk_count = 0;
    fork
      while (counting) begin
        @(negedge clk);
        clk_count++;
      end
      begin
        access(1, 1'b0, 8'h02, '0, status, rdata, answered);
        counting = 1'b0;
      end
    join
    span = clk_count + 10;
    $display("core reset: sweep over %0d clk cycles of an access", span);

    for (int write = 0; write < 2; write++) begin
      done_count = 0;
      busy_count = 0;
      late_reset = 0;
      for (int offset = 0; offset < span; offset++) begin
        value = $urandom | 32'h1;
        expect_access(1, 1'b1, 8'h02, value, 2'd0, value);
        scratch_model[1] = value;

        reset_at    = -1;
        answered_at = -1;
        clk_count   = 0;
        counting    = 1'b1;
        fork
          while (counting) begin
            @(negedge clk);
            clk_count++;
            if (clk_count == offset + 1) begin
              core_rst_n[1] = 1'b0;
              reset_at = clk_count;
            end
            if (clk_count == offset + 9)
              core_rst_n[1] = 1'b1;
          end
          begin
            access(1, write[0], 8'h02, write ? ~value : '0, status, rdata, answered);
            answered_at = clk_count;
            while (clk_count < offset + 10)
              @(negedge clk);
            counting = 1'b0;
          end
        join

        // Never a good status with cleared data; access() has already
        // matched the answer with what the core did, or did not do.
        if (answered) begin
          if (status == 2'd0) begin
            done_count++;
            if (reset_at >= 0 && reset_at < answered_at)
              late_reset++;
            if (!write)
              check(rdata == value, $sformatf("read at reset offset %0d: status 0 with %0h, held %0h",
                                              offset, rdata, value));
          end else begin
            busy_count++;
            check(status == 2'd2, $sformatf("status %0d at reset offset %0d", status, offset));
          end
        end
        wait_core_ready(1);
        scratch_model[1] = '0;
        control_model[1] = '0;
      end
      $display("core reset, %s: %0d answered by the core (%0d with the reset ahead of the answer), %0d with status 2",
               write ? "write" : "read", done_count, late_reset, busy_count);
      check(done_count > 0 && busy_count > 0 && late_reset > 0, "core reset sweep missed an outcome");
    end

    value = $urandom;
    expect_access(1, 1'b1, 8'h02, value, 2'd0, value);
    scratch_model[1] = value;
  endtask

  initial begin
    ring_rst_n   = 1'b0;
    core_rst_n   = '0;
    master_valid = 1'b0;
    master_data  = '0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = '1;
    for (int n = 0; n < NODES; n++) begin
      wait_core_ready(n);
      scratch_model[n] = '0;
      control_model[n] = '0;
    end
    ring_idle(4);
    started = 1;

    test_chain();
    test_back_to_back();
    test_busy();
    test_drop();
    test_ring_reset();
    test_core_reset();

    ring_idle(20);
    check(arrivals.size() == 0, "stray frames at the end");
    if (errors == 0)
      $display("PASS tb_ring_node");
    else
      $fatal(1, "FAIL tb_ring_node: %0d errors", errors);
    $finish;
  end

endmodule
