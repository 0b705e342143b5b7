`timescale 1ns/1fs
// Unit test of qpc_top: no beat, completion or record changes hands while rst_n is low
module tb_top_reset;

  localparam real CLK_HALF_NS  = 0.470588;
  localparam real RING_HALF_NS = 2.5;
  localparam int  RESET_CYCLES = 8;
  localparam int  CLEAR_LIMIT  = 300;
  localparam int  RESUME_LIMIT = 200;
  localparam int  MIN_STREAK   = 8;
  localparam int  SHOWN        = 12;

  localparam logic [3:0] CODE_UNMATCHED = 4'h2;
  localparam logic [3:0] CODE_ICRC_FAIL = 4'h6;

  int errors = 0;
  int reports = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_HALF_NS) clk = !clk;

  initial begin
    #($urandom_range(4999, 1) * 1.0e-3);
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // Design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] pkt_tdata = '0;
  logic [31:0]  pkt_tkeep = '0;
  logic         pkt_tlast = 1'b0;
  logic         pkt_tvalid = 1'b0;
  logic         pkt_tready;
  logic [127:0] cpl_data = '0;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [127:0] evt_tdata;
  logic         evt_tvalid;
  logic         evt_tready = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [19:0]  scan_out;

  qpc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .pkt_tdata      (pkt_tdata),
    .pkt_tkeep      (pkt_tkeep),
    .pkt_tlast      (pkt_tlast),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready),
    .cpl_data       (cpl_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .evt_tdata      (evt_tdata),
    .evt_tvalid     (evt_tvalid),
    .evt_tready     (evt_tready),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
  );

  // Frames
  typedef byte unsigned bytes_t [$];

  function automatic void put(ref bytes_t data, input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      data.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t header);
    logic [31:0] sum = 0;
    for (int i = 0; i < header.size(); i += 2)
      sum += {header[i], header[i+1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // A SEND ONLY, RC or UC, to a random flow. Its ICRC is computed and then
  // one bit is flipped, so every frame dispatched raises ICRC_FAIL.
  function automatic bytes_t make_frame();
    bytes_t      frame, ip, udp, bth, payload, covered;
    int          payload_length = 4 * $urandom_range(30, 10);
    int          ip_length = 20 + 8 + 12 + payload_length + 4;
    logic [7:0]  opcode = $urandom_range(1) ? 8'h24 : 8'h04;
    logic [15:0] checksum;
    logic [31:0] icrc;

    put(ip, {16'h4500, 16'(ip_length)}, 4);
    put(ip, {16'($urandom), 16'h4000}, 4);
    put(ip, 32'h4011_0000, 4);
    put(ip, {8'd10, 24'($urandom)}, 4);
    put(ip, {8'd10, 24'($urandom)}, 4);
    checksum = ip_checksum(ip);
    ip[10] = checksum[15:8];
    ip[11] = checksum[7:0];

    put(udp, {16'hC000 | 16'($urandom_range(16'h3FFF)), 16'd4791}, 4);
    put(udp, {16'(ip_length - 20), 16'h0000}, 4);
    put(bth, {opcode, 8'h00, 16'hFFFF}, 4);
    put(bth, {8'h00, 24'($urandom)}, 4);
    put(bth, {8'h00, 24'($urandom)}, 4);
    repeat (payload_length)
      payload.push_back(8'($urandom));

    // Covered bytes with the variant fields masked
    repeat (8)
      covered.push_back(8'hFF);
    foreach (ip[i])
      covered.push_back(i inside {1, 8, 10, 11} ? 8'hFF : ip[i]);
    foreach (udp[i])
      covered.push_back(i inside {6, 7} ? 8'hFF : udp[i]);
    foreach (bth[i])
      covered.push_back(i == 4 ? 8'hFF : bth[i]);
    foreach (payload[i])
      covered.push_back(payload[i]);
    icrc = crc32(covered) ^ (32'h1 << $urandom_range(31));

    put(frame, 32'h0200_0000, 4);
    put(frame, 32'h0001_0200, 4);
    put(frame, 32'h0000_0002, 4);
    if ($urandom_range(3) == 0)
      put(frame, {16'h8100, 4'h0, 12'($urandom_range(4094, 1))}, 4);
    put(frame, 32'h0800, 2);
    frame = {frame, ip, udp, bth, payload};
    for (int i = 0; i < 4; i++)
      frame.push_back(icrc[8*i +: 8]);
    return frame;
  endfunction

  // A quarter of the completions are dispatched (opcode 1 or 2, status 0)
  // and raise UNMATCHED, the rest are dropped by opcode or status
  function automatic logic [127:0] make_completion();
    logic [3:0] opcode;
    logic [3:0] status;
    case ($urandom_range(3))
      0: begin opcode = 4'($urandom_range(2, 1)); status = 4'h0; end
      1: begin opcode = 4'h0; status = 4'h0; end
      2: begin opcode = 4'($urandom_range(2, 1)); status = 4'($urandom_range(15, 1)); end
      default: begin opcode = 4'($urandom_range(15, 3)); status = 4'h0; end
    endcase
    return {8'd10, 24'($urandom), 24'($urandom), 32'($urandom_range(4096)), 32'($urandom), opcode, status};
  endfunction

  // Handshakes as seen at each rising edge
  bit   pkt_taken;
  bit   cpl_taken;
  bit   evt_taken;
  bit   all_high;
  int   evt_streak = 0;
  int   low_edges = 0;
  int   beats = 0;
  int   completions = 0;
  int   records = 0;
  int   icrc_records = 0;
  int   beats_in_reset = 0;
  int   completions_in_reset = 0;
  int   records_in_reset = 0;

  function automatic void taken_in_reset(input string what);
    errors++;
    if (reports++ < SHOWN)
      $error("%s taken at clk edge %0d with rst_n low (%0t)", what, low_edges, $realtime);
  endfunction

  always @(posedge clk) begin
    pkt_taken = (pkt_tvalid && pkt_tready) === 1'b1;
    cpl_taken = (cpl_valid && cpl_ready) === 1'b1;
    evt_taken = (evt_tvalid && evt_tready) === 1'b1;
    all_high  = {pkt_tvalid, pkt_tready, cpl_valid, cpl_ready, evt_tvalid, evt_tready} === 6'b111111;
    evt_streak = evt_taken ? evt_streak + 1 : 0;

    if (!rst_n) begin
      low_edges++;
      if ((pkt_tvalid && pkt_tready) !== 1'b0) begin
        beats_in_reset++;
        taken_in_reset("beat");
      end
      if ((cpl_valid && cpl_ready) !== 1'b0) begin
        completions_in_reset++;
        taken_in_reset("completion");
      end
      if ((evt_tvalid && evt_tready) !== 1'b0) begin
        records_in_reset++;
        taken_in_reset("record");
      end
    end else begin
      low_edges = 0;
    end

    beats += pkt_taken;
    completions += cpl_taken;
    if (evt_taken) begin
      records++;
      icrc_records += evt_tdata[127:124] == CODE_ICRC_FAIL;
      check(evt_tdata[127:124] inside {CODE_UNMATCHED, CODE_ICRC_FAIL},
            $sformatf("record with code %0h, want %0h or %0h", evt_tdata[127:124], CODE_UNMATCHED, CODE_ICRC_FAIL));
    end
  end

  // Sources change on the falling edge and hold until taken
  bit     pkt_source_on = 0;
  bit     cpl_source_on = 0;
  bytes_t frame;
  int     frame_offset;

  always @(negedge clk) begin
    if (pkt_source_on && (!pkt_tvalid || pkt_taken)) begin
      if (!pkt_tvalid || pkt_tlast) begin
        frame = make_frame();
        frame_offset = 0;
      end else begin
        frame_offset += 32;
      end
      pkt_tdata = '0;
      pkt_tkeep = '0;
      for (int k = 0; k < 32 && frame_offset + k < frame.size(); k++) begin
        pkt_tdata[8*k +: 8] = frame[frame_offset + k];
        pkt_tkeep[k] = 1'b1;
      end
      pkt_tlast  = frame_offset + 32 >= frame.size();
      pkt_tvalid = 1'b1;
    end

    if (cpl_source_on && (!cpl_valid || cpl_taken)) begin
      cpl_data  = make_completion();
      cpl_valid = 1'b1;
    end
  end

  // Falling edges until both readies were high at a rising edge
  task automatic wait_ready(output int cycles);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(pkt_tready === 1'b1 && cpl_ready === 1'b1) && cycles < 2 * CLEAR_LIMIT);
  endtask

  task automatic finish();
    $display("transfers at clk edges with rst_n low: %0d beats, %0d completions, %0d records",
             beats_in_reset, completions_in_reset, records_in_reset);
    if (errors == 0)
      $display("PASS tb_top_reset");
    else
      $fatal(1, "FAIL tb_top_reset: %0d errors, %0d transfers with rst_n low", errors,
             beats_in_reset + completions_in_reset + records_in_reset);
    $finish;
  endtask

  // Watchdog
  initial begin
    #20000;
    $fatal(1, "FAIL tb_top_reset: time-out");
  end

  initial begin
    int  cycles;
    int  fill_cycles;
    int  settle_cycles;
    int  hold;
    bit  backlog;
    bit  found;
    int  beats_before;
    int  completions_before;
    int  records_before;

    $timeformat(-9, 3, " ns", 0);

    // Power-up reset of both domains
    hold = RESET_CYCLES + $urandom_range(4);
    fork
      begin
        repeat (hold) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (hold) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
      end
    join

    wait_ready(cycles);
    check(cycles <= CLEAR_LIMIT, $sformatf("readies high %0d cycles after the power-up reset, want %0d at most",
                                           cycles, CLEAR_LIMIT));
    $display("readies high %0d cycles after the power-up reset", cycles);

    // Traffic with evt_tready low, so records gather in the FIFO
    pkt_source_on = 1;
    cpl_source_on = 1;
    fill_cycles = $urandom_range(500, 300);
    repeat (fill_cycles) @(negedge clk);
    backlog = evt_tvalid === 1'b1;
    evt_tready = 1'b1;

    // Edge 0: every handshake completing, with the FIFO still draining
    settle_cycles = $urandom_range(48, MIN_STREAK);
    repeat (settle_cycles) @(negedge clk);
    found = 0;
    for (int i = 0; i < 64 && !found; i++) begin
      @(negedge clk);
      found = backlog && all_high && evt_streak >= MIN_STREAK;
    end
    if (!found) begin
      check(0, $sformatf("no edge with every valid and ready high and records waiting (records %0d, backlog %0d)",
                         records, backlog));
      finish();
    end
    $display("edge 0 at %0t: %0d beats, %0d completions and %0d records taken, the last %0d records back to back",
             $realtime - CLK_HALF_NS, beats, completions, records, evt_streak);

    // Core reset between edges 0 and 1, with every source still offering
    rst_n = 1'b0;
    hold = RESET_CYCLES + $urandom_range(4);
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n low for %0d clk edges", hold);

    // Traffic resumes once the tables are clear
    wait_ready(cycles);
    check(cycles <= CLEAR_LIMIT, $sformatf("readies high %0d cycles after the release, want %0d at most",
                                           cycles, CLEAR_LIMIT));
    $display("readies high %0d cycles after the release", cycles);
    beats_before = beats;
    completions_before = completions;
    records_before = records;
    cycles = 0;
    while (cycles < RESUME_LIMIT &&
           !(beats > beats_before && completions > completions_before && records > records_before)) begin
      @(negedge clk);
      cycles++;
    end
    check(beats > beats_before, "no beat taken after the reset");
    check(completions > completions_before, "no completion taken after the reset");
    check(records > records_before, "no record sent after the reset");
    check(icrc_records > 0, "no ICRC_FAIL record in the run");
    $display("%0d beats, %0d completions and %0d records in all, %0d of them ICRC_FAIL", beats, completions,
             records, icrc_records);
    finish();
  end

endmodule
