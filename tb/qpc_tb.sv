`timescale 1ns/1ps
// Self-checking testbench of qpc_top. Every record on evt_tdata is compared, field by field and in order per
// slice, with the reference model, and the counters are read back over the register ring at the end of a run.
module qpc_tb;
  import qpc_pkg::*;
  import qpc_model_pkg::*;

  // Frame and completion on their way into the design
  class tx_frame;
    bytes_t  bytes;
    int      idle_before;
    int      bubble_percent;
    bit      flush;
    bit      hot;
    longint  last_cycle;
  endclass

  // One item of a test's stimulus, taken in order by the stimulus process
  class stimulus;
    bit         completion;
    bit         prebuilt;
    frame_t     frame;
    bytes_t     bytes;
    bit [127:0] data;
    int         idle;
    int         bubble_percent;
  endclass

  // One access of the ring master
  class ring_request;
    int         hop;
    bit         write;
    bit [7:0]   addr;
    bit [31:0]  wdata;
    int         timeout_cycles;
    int         length;
    bit [5:0]   command_bits;
    bit         has_second;
    bit [63:0]  second;
    bit         done;
    bit         returned;
    bit [63:0]  reply;
  endclass

  class tx_completion;
    bit [127:0] data;
    int         idle_before;
    longint     not_before;
    longint     last_cycle;
  endclass

  // Clocks
  real  period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Design
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [255:0] pkt_tdata;
  logic [31:0]  pkt_tkeep;
  logic         pkt_tlast;
  logic         pkt_tvalid;
  logic         pkt_tready;
  logic [127:0] cpl_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] evt_tdata;
  logic         evt_tvalid;
  logic         evt_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  qpc_top dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n, .scan_en,
    .pkt_tdata, .pkt_tkeep, .pkt_tlast, .pkt_tvalid, .pkt_tready,
    .cpl_data, .cpl_valid, .cpl_ready,
    .evt_tdata, .evt_tvalid, .evt_tready,
    .ring_in_data, .ring_in_valid, .ring_out_data, .ring_out_valid,
    .scan_in, .scan_out
  );

  // Run state
  correlator_model model;
  rng              random;
  rng              ready_random;
  rng              bubble_random;
  string           test_name;
  int              seed;
  longint          cycle;
  longint          watchdog_cycles;
  int              fail_count;
  bit              verbose;
  bit              core_in_reset;
  bit              ring_in_reset;
  longint          core_release_cycle;
  int              reset_low_cycles;
  int              flush_count;

  // Packet source
  tx_frame pkt_queue[$];
  tx_frame pkt_current;
  int      pkt_position;
  int      pkt_idle;
  int      pkt_left;
  longint  pkt_last_cycle;
  longint  pkt_beats;
  longint  pkt_stalls;
  longint  hot_first_cycle;
  longint  hot_last_cycle;
  int      hot_packets;
  int      packets_sent;
  longint  latency_start;
  bit      latency_armed;

  // Packets and completions taken, on their way into the model in the order that they reach the dispatcher
  tx_frame      feed_packets[$];
  tx_completion feed_completions[$];
  int           packet_path_delay;
  int           completion_path_delay;

  // Completion source
  tx_completion cpl_queue[$];
  tx_completion cpl_current;
  int           cpl_idle;
  longint       cpl_last_cycle;
  longint       cpl_taken_cycle;

  // Record sink
  int           evt_ready_percent;
  bit           evt_ready_manual;
  bit           evt_was_stalled;
  logic [127:0] evt_stalled_data;
  longint       records_seen;
  int           codes_seen[16];
  longint       record_last_cycle;
  int           latency_max;
  int           latency_samples;
  int           latency_now;
  bit           latency_enable;

  // Records that a test names for a flow, checked in order on evt_tdata besides the model
  typedef struct {
    bit [3:0]  code;
    bit [3:0]  flags;
    bit [79:0] body;
    string     what;
  } named_record_t;
  named_record_t named_records[bit [33:0]][$];

  // Stimulus waiting for its turn
  stimulus      stimuli[$];
  bit           stimulus_busy;

  // Ring master: frames are packed with byte i in bits [8i+7:8i]
  ring_request  ring_requests[$];
  bit [7:0]     ring_rx[$];
  bit [63:0]    ring_frames[$];
  int           ring_reset_age;

  // Ordering of packets and completions per slice
  bit [1:0]     since_settle[4];
  int           settle_quiet;

  // Workload
  int           hot_completion_delay;
  bit           hot_enable;


  // Reporting
  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 40)
      $display("BENCH FAIL: [cycle %0d] %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  // The next record of flow (addr, qp) must carry this code, flags and body. A flow with named records may
  // raise no others.
  function automatic void name_record(bit [31:0] addr, bit [23:0] qp, bit [3:0] code, bit [3:0] flags,
                                      bit [79:0] body, string what);
    named_record_t n;
    n.code = code;
    n.flags = flags;
    n.body = body;
    n.what = what;
    named_records[{flow_index(addr, qp), qp}].push_back(n);
  endfunction

  function automatic void named_record_in(bit [127:0] r);
    bit [33:0] flow = {r[123:122], r[119:112], r[103:80]};
    named_record_t n;
    if (!named_records.exists(flow))
      return;
    if (named_records[flow].size() == 0) begin
      fail($sformatf("record beyond those named for its flow: %s", record_text(r)));
      return;
    end
    n = named_records[flow].pop_front();
    if (r[127:124] != n.code || r[111:108] != n.flags || r[79:0] != n.body)
      fail($sformatf("%s: record %s, named %s flags %b body %020h", n.what, record_text(r), code_name(n.code),
                     n.flags, n.body));
  endfunction

  function automatic void named_records_left();
    foreach (named_records[flow])
      foreach (named_records[flow][i])
        fail($sformatf("%s: named record %s flags %b never came", named_records[flow][i].what,
                       code_name(named_records[flow][i].code), named_records[flow][i].flags));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run_now();
    end
    while (model != null && model.errors.size() != 0)
      fail(model.errors.pop_front());
  end


  // A packet's descriptor and a completion reach the dispatcher after paths of different lengths. The model
  // takes each at its port cycle plus its path delay, a packet first when both fall in one cycle.
  function automatic void feed_model();
    desc_t d;
    while (feed_packets.size() != 0 || feed_completions.size() != 0) begin
      longint packet_at = feed_packets.size() != 0 ?
                          feed_packets[0].last_cycle + longint'(packet_path_delay) : longint'(1) << 62;
      longint completion_at = feed_completions.size() != 0 ?
                              feed_completions[0].last_cycle + longint'(completion_path_delay) : longint'(1) << 62;
      if (packet_at > cycle && completion_at > cycle)
        break;
      if (packet_at <= completion_at)
        void'(model.packet_in(feed_packets.pop_front().bytes, d));
      else
        void'(model.completion_in(feed_completions.pop_front().data));
    end
  endfunction

  function automatic void frame_taken(tx_frame t);
    desc_t d;
    frame_class_t kind;
    pkt_last_cycle = cycle;
    t.last_cycle = cycle;
    if (t.flush)
      return;
    packets_sent++;
    feed_packets.push_back(t);
    kind = parse_frame(t.bytes, model.mtu_code, d);
    if (t.hot) begin
      if (hot_packets == 0)
        hot_first_cycle = cycle;
      hot_last_cycle = cycle;
      hot_packets++;
      hot_frame_taken(d);
    end
    latency_start = cycle;
    latency_armed = kind == FRAME_ROCE;
  endfunction

  // Packet source
  always @(posedge clk) begin
    if (pkt_tvalid === 1'b1 && pkt_tready !== 1'b1)
      pkt_stalls++;
    if (pkt_tvalid && pkt_tready && !core_in_reset)
      pkt_beats++;
    if (pkt_tvalid && pkt_tready && !core_in_reset) begin
      if (pkt_tlast) begin
        frame_taken(pkt_current);
        pkt_current = null;
      end else begin
        pkt_position += 32;
      end
    end

    if (core_in_reset) begin
      pkt_tvalid <= 1'b0;
      pkt_current = null;
    end else if (!(pkt_tvalid && !pkt_tready)) begin
      if (pkt_current == null && pkt_queue.size() != 0) begin
        pkt_current = pkt_queue.pop_front();
        pkt_position = 0;
        pkt_idle = pkt_current.idle_before;
      end
      if (pkt_current == null) begin
        pkt_tvalid <= 1'b0;
      end else if (pkt_idle > 0) begin
        pkt_idle--;
        pkt_tvalid <= 1'b0;
      end else if (pkt_position > 0 && pkt_current.bubble_percent > 0 &&
                   bubble_random.chance(pkt_current.bubble_percent)) begin
        pkt_tvalid <= 1'b0;
      end else begin
        logic [255:0] data;
        logic [31:0]  keep;
        pkt_left = pkt_current.bytes.size() - pkt_position;
        data = '0;
        keep = '0;
        for (int i = 0; i < 32 && i < pkt_left; i++) begin
          data[8*i +: 8] = pkt_current.bytes[pkt_position + i];
          keep[i] = 1'b1;
        end
        pkt_tdata <= data;
        pkt_tkeep <= keep;
        pkt_tlast <= pkt_left <= 32;
        pkt_tvalid <= 1'b1;
      end
    end
  end


  // Completion source
  always @(posedge clk) begin
    if (cpl_valid && cpl_ready && !core_in_reset) begin
      cpl_current.last_cycle = cycle;
      feed_completions.push_back(cpl_current);
      cpl_last_cycle = cycle;
      cpl_taken_cycle = cycle;
      cpl_current = null;
    end

    if (core_in_reset) begin
      cpl_valid <= 1'b0;
      cpl_current = null;
    end else if (!(cpl_valid && !cpl_ready)) begin
      if (cpl_current == null && cpl_queue.size() != 0 && cpl_queue[0].not_before <= cycle) begin
        cpl_current = cpl_queue.pop_front();
        cpl_idle = cpl_current.idle_before;
      end
      if (cpl_current == null) begin
        cpl_valid <= 1'b0;
      end else if (cpl_idle > 0) begin
        cpl_idle--;
        cpl_valid <= 1'b0;
      end else begin
        cpl_data <= cpl_current.data;
        cpl_valid <= 1'b1;
      end
    end
  end


  // Ready stays low from the reset until the tables are clear, and no record leaves in that time
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;
    flush_count = 0;
    // The power-up reset gives the synchronizers no edge at time zero, so it is judged from its sixth cycle
    if ((reset_low_cycles > (core_release_cycle == 0 ? 5 : 0) || (!core_in_reset && cycle < core_release_cycle + 256)) &&
        (pkt_tready !== 1'b0 || cpl_ready !== 1'b0 || evt_tvalid !== 1'b0))
      fail($sformatf("pkt_tready %b, cpl_ready %b, evt_tvalid %b %0s", pkt_tready, cpl_ready, evt_tvalid,
                     core_in_reset ? "in reset" : "while the tables clear"));
  end

  // Record sink, with the AXI4-Stream hold rule and latency measurement
  always @(posedge clk) begin
    feed_model();
    if (!core_in_reset && cycle > core_release_cycle + 4) begin
      if ($isunknown(evt_tvalid) || $isunknown(pkt_tready) || $isunknown(cpl_ready))
        fail("evt_tvalid, pkt_tready or cpl_ready is unknown out of reset");
      if (evt_was_stalled && (!evt_tvalid || evt_tdata !== evt_stalled_data))
        fail($sformatf("evt_tvalid fell or evt_tdata changed while waiting for evt_tready: %s",
                       record_text(evt_stalled_data)));
    end
    evt_was_stalled = evt_tvalid === 1'b1 && evt_tready === 1'b0 && !core_in_reset;
    evt_stalled_data = evt_tdata;

    if (evt_tvalid === 1'b1 && evt_tready === 1'b1 && !core_in_reset) begin
      if ($isunknown(evt_tdata))
        fail("evt_tdata is unknown in a transfer");
      records_seen++;
      codes_seen[evt_tdata[127:124]]++;
      record_last_cycle = cycle;
      if (latency_enable && latency_armed) begin
        latency_now = int'(cycle - latency_start);
        if (verbose)
          note($sformatf("latency %0d cycles: %s", latency_now, record_text(evt_tdata)));
        latency_samples++;
        if (latency_now > latency_max)
          latency_max = latency_now;
        latency_armed = 0;
      end
      if (verbose)
        note(record_text(evt_tdata));
      model.record_in(evt_tdata);
      named_record_in(evt_tdata);
    end

    if (!evt_ready_manual)
      evt_tready <= (evt_ready_percent >= 100) || ready_random.chance(evt_ready_percent);
  end


  // Register ring master
  always @(posedge ring_clk) begin
    if (ring_in_reset) begin
      ring_rx.delete();
    end else if (ring_out_valid === 1'b1) begin
      ring_rx.push_back(ring_out_data);
      if (ring_rx.size() == 8) begin
        ring_frames.push_back({ring_rx[7], ring_rx[6], ring_rx[5], ring_rx[4], ring_rx[3], ring_rx[2],
                               ring_rx[1], ring_rx[0]});
        ring_rx.delete();
      end
    end else if (ring_rx.size() != 0) begin
      if (ring_reset_age > 16)
        fail($sformatf("ring frame of %0d bytes came back", ring_rx.size()));
      ring_rx.delete();
    end
    ring_reset_age = ring_in_reset ? 0 : ring_reset_age + 1;
  end

  // One frame out and back. returned is 0 when nothing came back in time.
  task automatic ring_access(int hop, bit write, bit [7:0] addr, bit [31:0] wdata, output bit returned,
                             output bit [63:0] reply, input int timeout_cycles = 400);
    ring_request r = new();
    r.hop = hop;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.timeout_cycles = timeout_cycles;
    r.length = 8;
    r.command_bits = 0;
    r.has_second = 0;
    r.second = 0;
    r.done = 0;
    ring_requests.push_back(r);
    while (!r.done)
      @(posedge ring_clk);
    returned = r.returned;
    reply = r.reply;
  endtask

  initial begin : ring_master
    ring_request r;
    bit [63:0]   frame;
    forever begin
      @(posedge ring_clk);
      if (ring_requests.size() == 0)
        continue;
      r = ring_requests.pop_front();
      frame = {r.wdata, 8'h00, r.addr, {1'b0, r.command_bits, r.write}, 8'(r.hop)};
      ring_frames.delete();
      for (int i = 0; i < r.length; i++) begin
        @(negedge ring_clk);
        ring_in_valid = !ring_in_reset;
        ring_in_data = frame[8*i +: 8];
      end
      for (int i = 0; r.has_second && i < 8; i++) begin
        @(negedge ring_clk);
        ring_in_valid = !ring_in_reset;
        ring_in_data = r.second[8*i +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      r.returned = 0;
      r.reply = 0;
      for (int i = 0; i < r.timeout_cycles; i++) begin
        if (ring_frames.size() != 0) begin
          r.reply = ring_frames.pop_front();
          r.returned = 1;
          break;
        end
        @(posedge ring_clk);
      end
      if (r.returned && ring_frames.size() != 0)
        fail("more than one ring frame came back");
      r.done = 1;
    end
  end

  // A frame cut after some bytes, or followed at once by a second frame, against the one-frame rule
  task automatic ring_unusual(int hop, int length, bit has_second, bit [63:0] second, output bit returned,
                              output bit [63:0] reply, input bit [5:0] command_bits = 0);
    ring_request r = new();
    r.hop = hop;
    r.command_bits = command_bits;
    r.write = 0;
    r.addr = 8'h00;
    r.wdata = 32'h0;
    r.timeout_cycles = 200;
    r.length = length;
    r.has_second = has_second;
    r.second = second;
    r.done = 0;
    ring_requests.push_back(r);
    while (!r.done)
      @(posedge ring_clk);
    returned = r.returned;
    reply = r.reply;
  endtask

  // An access that must be answered by its node: checks the echo and returns status and data
  task automatic ring_transfer(int node, bit write, bit [7:0] addr, bit [31:0] wdata, output bit [1:0] status,
                               output bit [31:0] data);
    bit returned;
    bit [63:0] reply;
    ring_access(node, write, addr, wdata, returned, reply);
    status = 2'd3;
    data = 0;
    if (!returned) begin
      fail($sformatf("ring %s of node %0d address %02h never came back", write ? "write" : "read", node, addr));
      return;
    end
    if (reply[7:0] != 8'(node - 4) || reply[15:8] != {1'b1, 6'b0, write} || reply[23:16] != addr)
      fail($sformatf("ring reply to node %0d address %02h has hop count %02h, command %02h and address %02h",
                     node, addr, reply[7:0], reply[15:8], reply[23:16]));
    status = reply[25:24];
    data = reply[63:32];
    if (reply[31:26] != 0 || status == 2'd3)
      fail($sformatf("ring status byte %02h", reply[31:24]));
    if (write ? data != wdata : (status != RING_DONE && data != 0))
      fail($sformatf("ring %s of node %0d address %02h answered status %0d with data %08h",
                     write ? "write" : "read", node, addr, status, data));
  endtask

  // Read one register and compare it with the model
  task automatic check_reg(int node, bit [7:0] addr, input string name = "");
    bit [1:0] status;
    bit [31:0] data;
    bit [1:0] want_status;
    bit [31:0] want;
    ring_transfer(node, 0, addr, 32'h0, status, data);
    want = model.read_reg(node, addr, want_status);
    if (status != want_status || data != want)
      fail($sformatf("register %s (node %0d address %02h): read %0d (status %0d), expected %0d (status %0d)", name,
                     node, addr, data, status, want, want_status));
  endtask

  task automatic write_reg(int node, bit [7:0] addr, bit [31:0] value);
    bit [1:0] status;
    bit [31:0] data;
    bit [1:0] want_status;
    ring_transfer(node, 1, addr, value, status, data);
    void'(model.read_reg(node, addr, want_status));
    if (status != want_status || (status == RING_DONE && data != value))
      fail($sformatf("ring write of node %0d address %02h: status %0d data %08h", node, addr, status, data));
    if (status == RING_DONE)
      model.write_reg(node, addr, value);
  endtask

  task automatic check_counters();
    string top_names[8] = '{"TOP_CONTROL", "TOP_PACKETS", "TOP_NON_ROCE", "TOP_MALFORMED", "TOP_ICRC_FAIL",
                            "TOP_COMPLETIONS", "TOP_CPL_DROPPED", "TOP_EVENTS"};
    string slice_names[7] = '{"SLICE_INJECT", "SLICE_PACKETS", "SLICE_COMPLETIONS", "SLICE_CORRECTED",
                              "SLICE_UNCORRECTED", "SLICE_UNTRACKED", "SLICE_EVENTS"};
    for (int a = 0; a < 8; a++)
      check_reg(0, 8'(a), top_names[a]);
    for (int s = 0; s < 4; s++)
      for (int a = 0; a < 7; a++)
        check_reg(s + 1, 8'(a), $sformatf("%s of slice %0d", slice_names[a], s));
  endtask

  // Resets
  task automatic wait_ready();
    int waited = 0;
    while (pkt_tready !== 1'b1 || cpl_ready !== 1'b1) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("pkt_tready and cpl_ready did not rise after reset");
        return;
      end
    end
  endtask

  // The ingress drops beats up to the first pkt_tlast after a core reset
  // The frame given for it alternates between zeros and a RoCEv2 frame with a bad ICRC, either of which
  // would show in a counter or a record if the ingress took it
  task automatic push_flush();
    tx_frame  t = new();
    frame_t   f;
    offsets_t at;
    flush_count++;
    if (flush_count % 2 == 0) begin
      f = rc(32'h0A0F_0001, 24'h000F00 + 24'(flush_count % 4), 8'h04, 24'(flush_count), 40);
      f.icrc_xor = 32'h0000_0001;
      t.bytes = build_frame(f, at);
    end else begin
      for (int i = 0; i < 64; i++)
        t.bytes.push_back(8'h00);
    end
    t.idle_before = 0;
    t.bubble_percent = 0;
    t.flush = 1;
    t.hot = 0;
    pkt_queue.push_front(t);
  endtask

  // Inputs that tasks drive change on the falling edge, away from the design's sampling edge
  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    core_in_reset = 1;
    stimuli.delete();
    pkt_queue.delete();
    cpl_queue.delete();
    feed_packets.delete();
    feed_completions.delete();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    model.reset_core();
    core_in_reset = 0;
    core_release_cycle = cycle;
    records_seen = 0;
    since_settle = '{default: 0};
    push_flush();
  endtask

  task automatic core_reset(int cycles = 8);
    core_reset_begin();
    repeat (cycles) @(posedge clk);
    core_reset_end();
  endtask

  task automatic ring_reset(int cycles = 8);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_in_valid = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_reset = 0;
  endtask

  // Ordering between packets and completions of one slice: the bench lets the design go quiet
  // before it changes from one to the other, since their paths to the slice differ in length.

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (pkt_queue.size() != 0 || pkt_current != null || cpl_queue.size() != 0 || cpl_current != null ||
           feed_packets.size() != 0 || feed_completions.size() != 0 || !model.idle() ||
           cycle < pkt_last_cycle + longint'(settle_quiet) || cycle < cpl_last_cycle + longint'(settle_quiet)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("design did not go quiet: %0d records outstanding", model.outstanding()));
        break;
      end
    end
    since_settle = '{default: 0};
  endtask

  // Waits until every stimulus so far has gone in and the design is quiet
  task automatic settle(int limit = 20000);
    int waited = 0;
    while ((stimuli.size() != 0 || stimulus_busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet(limit);
  endtask

  function automatic int slice_of_frame(const ref bytes_t bytes);
    desc_t d;
    if (parse_frame(bytes, model.mtu_code, d) != FRAME_ROCE)
      return -1;
    return int'(d.slice);
  endfunction

  task automatic send_bytes(bytes_t bytes, int idle = 0, int bubble_percent = 0);
    stimulus st = new();
    st.completion = 0;
    st.prebuilt = 1;
    st.bytes = bytes;
    st.idle = idle;
    st.bubble_percent = bubble_percent;
    stimuli.push_back(st);
  endtask

  task automatic send(frame_t f, int idle = 0, int bubble_percent = 0);
    stimulus st = new();
    st.completion = 0;
    st.prebuilt = 0;
    st.frame = f;
    st.idle = idle;
    st.bubble_percent = bubble_percent;
    stimuli.push_back(st);
  endtask

  task automatic send_cpl(bit [127:0] data, int idle = 0);
    stimulus st = new();
    st.completion = 1;
    st.data = data;
    st.idle = idle;
    stimuli.push_back(st);
  endtask

  // Takes the tests' stimulus in order into the sources, letting the design go quiet where needed
  initial begin : stimulus_process
    stimulus      st;
    tx_frame      t;
    tx_completion c;
    offsets_t     at;
    int           s;
    forever begin
      @(posedge clk);
      while (stimuli.size() != 0 && !core_in_reset) begin
        stimulus_busy = 1;
        st = stimuli[0];
        if (st.completion) begin
          s = completion_dispatched(st.data) ? int'(completion_desc(st.data).slice) : -1;
          if (s >= 0 && since_settle[s][0])
            wait_quiet(20000);
          if (stimuli.size() == 0 || stimuli[0] != st)
            continue;
          if (s >= 0)
            since_settle[s][1] = 1;
          c = new();
          c.data = st.data;
          c.idle_before = st.idle;
          c.not_before = 0;
          cpl_queue.push_back(c);
        end else begin
          if (!st.prebuilt)
            st.bytes = build_frame(st.frame, at);
          s = slice_of_frame(st.bytes);
          if (s >= 0 && since_settle[s][1])
            wait_quiet(20000);
          if (stimuli.size() == 0 || stimuli[0] != st)
            continue;
          if (s >= 0)
            since_settle[s][0] = 1;
          t = new();
          t.bytes = st.bytes;
          t.idle_before = st.idle;
          t.bubble_percent = st.bubble_percent;
          t.flush = 0;
          t.hot = 0;
          pkt_queue.push_back(t);
        end
        void'(stimuli.pop_front());
      end
      stimulus_busy = 0;
    end
  end

  // Frames of one flow
  function automatic frame_t rc(bit [31:0] addr, bit [23:0] qp, bit [7:0] opcode, bit [23:0] psn,
                                int payload = 16, bit [31:0] imm = 0);
    /* verilator no_inline_task */
    frame_t f = default_frame();
    f.dst_addr = addr;
    f.qp = qp;
    f.opcode = opcode;
    f.psn = psn;
    f.payload_length = op_no_payload(opcode) ? 0 : payload;
    f.pad = 2'((4 - f.payload_length % 4) % 4);
    f.imm = imm;
    f.payload_seed = {psn[15:0], opcode, qp[7:0]};
    f.src_addr = addr ^ 32'h0000_0100;
    return f;
  endfunction

  function automatic frame_t read_request(bit [31:0] addr, bit [23:0] qp, bit [23:0] psn, bit [31:0] length);

    /* verilator no_inline_task */
    frame_t f = rc(addr, qp, 8'h0C, psn, 0);
    f.dma_length = length;
    return f;
  endfunction

  function automatic bit [127:0] cpl(bit [31:0] addr, bit [23:0] qp, bit [31:0] bytes, bit [31:0] imm,
                                     bit [3:0] opcode = 4'd2, bit [3:0] status = 4'd0);

    /* verilator no_inline_task */
    return make_completion(addr, qp, bytes, imm, opcode, status);
  endfunction

  // A QP whose flow lands in the given slice and bucket
  function automatic bit [23:0] qp_at(bit [31:0] addr, int slice, int bucket, int salt = 1);
    /* verilator no_inline_task */
    return qp_for_index(addr, 14'(salt), {2'(slice), 8'(bucket)});
  endfunction


  function automatic void hot_frame_taken(desc_t d);

    tx_completion c;
    if (!hot_enable)
      return;
    c = new();
    c.data = cpl(d.addr, d.qp, d.length, d.imm, 4'd1);
    c.idle_before = 0;
    c.not_before = cycle + ((hot_completion_delay < 1) ? longint'(1) : longint'(hot_completion_delay));
    cpl_queue.push_back(c);
  endfunction

  // End of a run
  task automatic drain_and_check();
    settle(50000);
    model.check_drained();
    while (model.errors.size() != 0)
      fail(model.errors.pop_front());
    named_records_left();
    check_counters();
    if (records_seen != longint'(model.top_events))
      fail($sformatf("%0d records seen, model counted %0d", records_seen, model.top_events));
  endtask

  function automatic void finish_run_now();
    string codes = "";
    for (int c = 1; c <= 9; c++)
      codes = {codes, $sformatf(" %s %0d", code_name(4'(c)), codes_seen[c])};
    $display("records:%s", codes);
    if (fail_count == 0) begin
      $display("run %s: %0d packets, %0d records checked, %0d cycles", test_name, packets_sent,
               model.records_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors", test_name, fail_count);
      $error("testbench run %s failed", test_name);
    end
    $finish;
  endfunction

  `include "smoke.svh"
  `include "protocol.svh"
  `include "reorder.svh"
  `include "immediates.svh"
  `include "frames.svh"
  `include "table.svh"
  `include "ecc.svh"
  `include "backpressure.svh"
  `include "resets.svh"
  `include "latency.svh"
  `include "workload.svh"
  `include "mixed.svh"

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pkt_tdata = '0;
    pkt_tkeep = '0;
    pkt_tlast = 1'b0;
    pkt_tvalid = 1'b0;
    cpl_data = '0;
    cpl_valid = 1'b0;
    evt_tready = 1'b1;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;

    cycle = 0;
    watchdog_cycles = 200000;
    fail_count = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    core_release_cycle = 0;
    reset_low_cycles = 0;
    pkt_current = null;
    pkt_position = 0;
    pkt_idle = 0;
    pkt_last_cycle = 0;
    pkt_beats = 0;
    pkt_stalls = 0;
    hot_first_cycle = 0;
    hot_last_cycle = 0;
    hot_packets = 0;
    packets_sent = 0;
    latency_start = 0;
    latency_armed = 0;
    cpl_current = null;
    cpl_idle = 0;
    cpl_last_cycle = 0;
    cpl_taken_cycle = 0;
    evt_ready_percent = 100;
    evt_ready_manual = 0;
    evt_was_stalled = 0;
    evt_stalled_data = '0;
    records_seen = 0;
    codes_seen = '{default: 0};
    record_last_cycle = 0;
    latency_max = 0;
    latency_samples = 0;
    latency_enable = 0;
    ring_reset_age = 0;
    since_settle = '{default: 0};
    settle_quiet = 32;
    hot_completion_delay = 0;
    stimulus_busy = 0;
    packet_path_delay = 0;
    completion_path_delay = 0;
    hot_enable = 0;

    verbose = $test$plusargs("verbose");
    test_name = "smoke";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'h1_0000_0001 + 64'd7);
    ready_random = new(64'(seed) * 64'h1_0000_0001 + 64'd8);
    bubble_random = new(64'(seed) * 64'h1_0000_0001 + 64'd9);
    model = new();

    // Both resets from the start, each at its minimum length
    fork
      begin
        repeat (8) @(posedge clk);
        core_reset_end();
      end
      begin
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_reset = 0;
      end
    join
    wait_ready();

    case (test_name)
      "smoke":        test_smoke();
      "reorder":      test_reorder();
      "immediates":   test_immediates();
      "frames":       test_frames();
      "table":        test_table();
      "ecc":          test_ecc();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "latency":      test_latency();
      "workload":     test_workload();
      "mixed":        test_mixed();
      default:        fail($sformatf("no run named %s", test_name));
    endcase

    drain_and_check();
    finish_run_now();
  end
endmodule
