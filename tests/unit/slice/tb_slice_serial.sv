// Random traffic on a few buckets into two slices: one fed at full rate, so
// operations on one bucket meet in the bypass, and one fed an operation at a
// time. Records and counters must agree.
module tb_slice_serial;

  import qpc_pkg::*;

  parameter int OPS  = 3000;
  parameter int SEED = 1;

  localparam int FLOWS = 12;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;
  always #23 ring_clk = !ring_clk;

  // the two slices and the top side of each
  logic [DESC_W-1:0]      op_data   [2];
  logic                   op_valid  [2];
  logic                   op_credit [2];
  logic [SLICE_EVT_W-1:0] evt_data  [2];
  logic                   evt_valid [2];
  logic                   evt_credit [2];
  logic [DESC_W-1:0]      send_queue [2][$];
  logic [SLICE_EVT_W-1:0] records [2][$];
  int                     credits [2];
  bit                     one_at_a_time [2] = '{1'b0, 1'b1};

  logic idle_fast;
  logic idle_serial;

  qpc_slice u_fast (
    .clk (clk), .ring_clk (ring_clk), .rst_n (rst_n), .ring_rst_n (rst_n), .scan_en (1'b0),
    .op_data (op_data[0]), .op_valid (op_valid[0]), .op_credit (op_credit[0]),
    .evt_data (evt_data[0]), .evt_valid (evt_valid[0]), .evt_credit (evt_credit[0]),
    .ring_in_data (8'd0), .ring_in_valid (1'b0), .ring_out_data (), .ring_out_valid (),
    .scan_in (4'd0), .scan_out ()
  );

  qpc_slice u_serial (
    .clk (clk), .ring_clk (ring_clk), .rst_n (rst_n), .ring_rst_n (rst_n), .scan_en (1'b0),
    .op_data (op_data[1]), .op_valid (op_valid[1]), .op_credit (op_credit[1]),
    .evt_data (evt_data[1]), .evt_valid (evt_valid[1]), .evt_credit (evt_credit[1]),
    .ring_in_data (8'd0), .ring_in_valid (1'b0), .ring_out_data (), .ring_out_valid (),
    .scan_in (4'd0), .scan_out ()
  );

  assign idle_fast   = u_fast.u_queue.count == 0 && !u_fast.in_valid && !u_fast.lookup_valid
                    && !u_fast.update_valid && u_fast.write_way == '0;
  assign idle_serial = u_serial.u_queue.count == 0 && !u_serial.in_valid && !u_serial.lookup_valid
                    && !u_serial.update_valid && u_serial.write_way == '0;

  for (genvar s = 0; s < 2; s++) begin : g_host
    always @(posedge clk) begin
      op_valid[s]   <= 1'b0;
      evt_credit[s] <= 1'b0;
      if (!rst_n) begin
        credits[s] = 0;
      end else begin
        if (op_credit[s]) credits[s]++;
        if (evt_valid[s]) begin
          records[s].push_back(evt_data[s]);
          evt_credit[s] <= 1'b1;
        end
        if (credits[s] > 0 && send_queue[s].size() > 0
            && (!one_at_a_time[s] || (s == 1 && idle_serial && !op_valid[s]))) begin
          op_valid[s] <= 1'b1;
          op_data[s]  <= send_queue[s].pop_front();
          credits[s]--;
        end
      end
    end
  end

  int bypass_lookups = 0;

  always @(posedge clk)
    if (u_fast.lookup_valid && (u_fast.g_way[0].bypass || u_fast.g_way[1].bypass
                                || u_fast.g_way[2].bypass || u_fast.g_way[3].bypass))
      bypass_lookups++;

  // flows: four per bucket, so no bucket ever evicts
  function automatic logic [9:0] fold(logic [45:0] quotient);
    return quotient[9:0] ^ quotient[19:10] ^ quotient[29:20] ^ quotient[39:30] ^ {4'b0, quotient[45:40]};
  endfunction

  logic [31:0] flow_addr [FLOWS];
  logic [23:0] flow_qp   [FLOWS];
  logic [7:0]  flow_bucket [FLOWS];
  logic [23:0] flow_psn  [FLOWS];

  localparam logic [7:0] OPCODES [20] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
    8'h0A, 8'h0B, 8'h0C, 8'h0E, 8'h13, 8'h64, 8'h65, 8'h24, 8'h29, 8'h04};

  localparam logic [31:0] IMMEDIATES [4] = '{32'h0, 32'h1111_0001, 32'h2222_0002, 32'hDEAD_BEEF};

  function automatic bit has_immediate(logic [7:0] opcode);
    case (opcode[4:0])
      5'h03, 5'h05, 5'h09, 5'h0B: return opcode[7:5] != 3'b011;
      default:                    return opcode == 8'h65;
    endcase
  endfunction

  function automatic logic [DESC_W-1:0] random_op();
    int f;
    logic [7:0]  opcode;
    logic [23:0] psn;
    logic [31:0] length;
    logic [31:0] immediate;
    f = $urandom_range(FLOWS - 1);
    immediate = IMMEDIATES[$urandom_range(3)];
    if ($urandom_range(9) < 2)
      return {1'b1, flow_bucket[f], flow_addr[f], flow_qp[f], 4'd0, 4'($urandom_range(1, 2)), 24'd0,
              32'($urandom_range(4096)), immediate, 1'b1, 1'b1};

    opcode = OPCODES[$urandom_range(19)];
    case ($urandom_range(9))
      0:       psn = flow_psn[f] + 24'($urandom_range(32, 200));
      1:       psn = flow_psn[f] - 24'($urandom_range(1, 40));
      2, 3:    psn = flow_psn[f] + 24'($urandom_range(1, 6));
      default: psn = flow_psn[f];
    endcase
    if (psn - flow_psn[f] < 24'h80_0000) flow_psn[f] = psn + 24'd1;
    length = (opcode == 8'h0C) ? 32'($urandom_range(1, 40)) : 32'($urandom_range(4096));
    if (!has_immediate(opcode)) immediate = '0;
    return {1'b0, flow_bucket[f], flow_addr[f], flow_qp[f], opcode, psn, length, immediate,
            has_immediate(opcode), 1'($urandom_range(19) != 0)};
  endfunction

  int errors = 0;
  int compared = 0;
  logic [DESC_W-1:0] desc;

  initial begin
    void'($urandom(SEED));
    for (int f = 0; f < FLOWS; f++) begin
      flow_bucket[f] = (f < 4) ? 8'h10 : (f < 8) ? 8'h11 : 8'h80;
      flow_addr[f]   = 32'h0A01_0000 + 32'(f * 17);
      flow_qp[f]     = {14'(f + 3), {2'b00, flow_bucket[f]} ^ fold({flow_addr[f], 14'(f + 3)})};
      flow_psn[f]    = 24'($urandom);
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    for (int n = 0; n < OPS; n++) begin
      desc = random_op();
      send_queue[0].push_back(desc);
      send_queue[1].push_back(desc);
    end

    wait (send_queue[0].size() == 0 && send_queue[1].size() == 0);
    repeat (40) @(posedge clk);
    wait (idle_fast && idle_serial);
    repeat (10) @(posedge clk);

    if (records[0].size() != records[1].size()) begin
      errors++;
      $error("%0d records at full rate, %0d one at a time", records[0].size(), records[1].size());
    end
    while (records[0].size() > 0 && records[1].size() > 0) begin
      logic [SLICE_EVT_W-1:0] fast;
      logic [SLICE_EVT_W-1:0] serial;
      fast   = records[0].pop_front();
      serial = records[1].pop_front();
      compared++;
      if (fast !== serial) begin
        errors++;
        if (errors < 10) $error("record %0d: %h at full rate, %h one at a time", compared, fast, serial);
      end
    end

    if (u_fast.u_regs.packets !== u_serial.u_regs.packets
        || u_fast.u_regs.completions !== u_serial.u_regs.completions
        || u_fast.u_regs.untracked !== u_serial.u_regs.untracked
        || u_fast.u_regs.events !== u_serial.u_regs.events
        || u_fast.u_regs.packets + u_fast.u_regs.completions != OPS) begin
      errors++;
      $error("counters differ: packets %0d/%0d completions %0d/%0d untracked %0d/%0d events %0d/%0d",
             u_fast.u_regs.packets, u_serial.u_regs.packets, u_fast.u_regs.completions,
             u_serial.u_regs.completions, u_fast.u_regs.untracked, u_serial.u_regs.untracked,
             u_fast.u_regs.events, u_serial.u_regs.events);
    end

    if (errors != 0)
      $fatal(1, "FAIL tb_slice_serial: %0d mismatches over %0d records", errors, compared);
    if (compared < OPS / 10 || bypass_lookups < OPS / 10)
      $fatal(1, "FAIL tb_slice_serial: only %0d records and %0d bypassed lookups", compared, bypass_lookups);
    $display("PASS tb_slice_serial: %0d records agree, %0d lookups through the bypass", compared, bypass_lookups);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_slice_serial: timed out");
  end

endmodule
