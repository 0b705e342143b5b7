// Slice bench environment: clocks, the top's side of both credit interfaces,
// a ring master, and descriptor and record helpers. Included inside each slice bench module.

import qpc_pkg::*;

parameter int DESC_DEPTH = 4;

logic clk = 1'b0;
logic ring_clk = 1'b0;
logic rst_n = 1'b0;
logic ring_rst_n = 1'b0;

always #5 clk = !clk;
always #23 ring_clk = !ring_clk;

logic [DESC_W-1:0]      op_data = '0;
logic                   op_valid = 1'b0;
logic                   op_credit;
logic [SLICE_EVT_W-1:0] evt_data;
logic                   evt_valid;
logic                   evt_credit = 1'b0;
logic [7:0]             ring_in_data = '0;
logic                   ring_in_valid = 1'b0;
logic [7:0]             ring_out_data;
logic                   ring_out_valid;
logic [3:0]             scan_out;

qpc_slice #(.DESC_DEPTH(DESC_DEPTH)) u_slice (
  .clk            (clk),
  .ring_clk       (ring_clk),
  .rst_n          (rst_n),
  .ring_rst_n     (ring_rst_n),
  .scan_en        (1'b0),
  .op_data        (op_data),
  .op_valid       (op_valid),
  .op_credit      (op_credit),
  .evt_data       (evt_data),
  .evt_valid      (evt_valid),
  .evt_credit     (evt_credit),
  .ring_in_data   (ring_in_data),
  .ring_in_valid  (ring_in_valid),
  .ring_out_data  (ring_out_data),
  .ring_out_valid (ring_out_valid),
  .scan_in        (4'b0),
  .scan_out       (scan_out)
);

int errors = 0;
int checks = 0;

task automatic check(bit ok, string what);
  checks++;
  if (!ok) begin
    errors++;
    $error("%s", what);
  end
endtask

// Invariants watched every cycle count only when broken
task automatic watch(bit ok, string what);
  if (!ok) begin
    errors++;
    $error("%s", what);
  end
endtask

// ---------------------------------------------------------------------------
// Descriptors
// ---------------------------------------------------------------------------

function automatic logic [9:0] fold(logic [45:0] quotient);
  return quotient[9:0] ^ quotient[19:10] ^ quotient[29:20] ^ quotient[39:30] ^ {4'b0, quotient[45:40]};
endfunction

// A QP whose flow lands in slice 0 at the given bucket
function automatic logic [23:0] qp_at(logic [31:0] addr, logic [13:0] qp_high, logic [7:0] bucket);
  return {qp_high, {2'b00, bucket} ^ fold({addr, qp_high})};
endfunction

function automatic logic [7:0] bucket_of(logic [31:0] addr, logic [23:0] qp);
  logic [9:0] index;
  index = qp[9:0] ^ fold({addr, qp[23:10]});
  return index[7:0];
endfunction

function automatic logic [DESC_W-1:0] packet(logic [31:0] addr, logic [23:0] qp, logic [7:0] opcode,
                                             logic [23:0] psn, logic [31:0] length = 32'd64,
                                             logic icrc_ok = 1'b1);
  return {1'b0, bucket_of(addr, qp), addr, qp, opcode, psn, length, 32'b0, 1'b0, icrc_ok};
endfunction

function automatic logic [DESC_W-1:0] completion(logic [31:0] addr, logic [23:0] qp, logic [3:0] opcode,
                                                 logic [31:0] byte_count, logic [31:0] immediate);
  return {1'b1, bucket_of(addr, qp), addr, qp, 4'b0, opcode, 24'b0, byte_count, immediate, 1'b1, 1'b1};
endfunction

// ---------------------------------------------------------------------------
// Top side: descriptor credits and sends
// ---------------------------------------------------------------------------

logic [DESC_W-1:0] send_queue [$];
int  op_credits = 0;
int  credit_pulses = 0;
int  sent = 0;

always @(posedge clk) begin
  op_valid <= 1'b0;
  if (!rst_n) begin
    op_credits = 0;
  end else begin
    if (op_credit) begin
      op_credits++;
      credit_pulses++;
    end
    watch(op_credits <= DESC_DEPTH, $sformatf("%0d descriptor credits held", op_credits));
    if (op_credits > 0 && send_queue.size() > 0) begin
      op_valid <= 1'b1;
      op_data  <= send_queue.pop_front();
      op_credits--;
      sent++;
    end
  end
end

// ---------------------------------------------------------------------------
// Top side: records and event credits
// ---------------------------------------------------------------------------

logic [SLICE_EVT_W-1:0] records [$];
int  records_seen = 0;
int  evt_owed = 0;
int  evt_outstanding = 0;
bit  hold_evt_credits = 1'b0;

always @(posedge clk) begin
  evt_credit <= 1'b0;
  if (!rst_n) begin
    evt_owed = 0;
    evt_outstanding = 0;
  end else begin
    if (evt_valid) begin
      records.push_back(evt_data);
      records_seen++;
      evt_owed++;
      evt_outstanding++;
      watch(evt_outstanding <= 4, $sformatf("%0d records held without credit", evt_outstanding));
    end
    if (evt_owed > 0 && !hold_evt_credits) begin
      evt_credit <= 1'b1;
      evt_owed--;
      evt_outstanding--;
    end
  end
end

task automatic reset_core(int cycles = 8);
  rst_n <= 1'b0;
  repeat (cycles) @(posedge clk);
  rst_n <= 1'b1;
endtask

task automatic wait_cycles(int cycles);
  repeat (cycles) @(posedge clk);
endtask

// Wait until every send went out and the slice has been quiet for a while
task automatic drain(int quiet = 24);
  int idle;
  idle = 0;
  while (idle < quiet) begin
    @(posedge clk);
    if (send_queue.size() == 0 && !op_valid && !evt_valid && u_slice.u_queue.count == 0)
      idle++;
    else
      idle = 0;
  end
endtask

// The flags come from the per-flow machine, so a bench may leave them out
task automatic expect_record(string what, logic [3:0] code, logic [1:0] way, logic [7:0] bucket,
                             logic [3:0] flags, logic [3:0] doubles, logic [23:0] qp, logic [79:0] body,
                             logic [3:0] flags_mask = 4'hF);
  logic [SLICE_EVT_W-1:0] want;
  logic [SLICE_EVT_W-1:0] got;
  logic [SLICE_EVT_W-1:0] mask;
  want = {code, way, bucket, flags, doubles, qp, body};
  mask = ~(SLICE_EVT_W'(~flags_mask) << 108);
  if (records.size() == 0) begin
    check(1'b0, $sformatf("%s: no record, want %h", what, want));
    return;
  end
  got = records.pop_front();
  check((got & mask) === (want & mask), $sformatf("%s: record %h, want %h", what, got, want));
endtask

task automatic expect_no_record(string what);
  check(records.size() == 0, $sformatf("%s: %0d unexpected records, first %h", what, records.size(),
                                       records.size() ? records[0] : '0));
  records.delete();
endtask

// ---------------------------------------------------------------------------
// Ring master, one node at hop 0
// ---------------------------------------------------------------------------

task automatic ring_access(bit write, logic [7:0] addr, logic [31:0] wdata,
                           output logic [1:0] status, output logic [31:0] rdata);
  logic [7:0] frame [8];
  logic [7:0] answer [8];
  int n;
  frame = '{8'd0, {7'd0, write}, addr, 8'd0, wdata[7:0], wdata[15:8], wdata[23:16], wdata[31:24]};
  @(posedge ring_clk);
  for (int i = 0; i < 8; i++) begin
    ring_in_valid <= 1'b1;
    ring_in_data  <= frame[i];
    @(posedge ring_clk);
  end
  ring_in_valid <= 1'b0;
  ring_in_data  <= '0;
  n = 0;
  fork
    begin
      while (n < 8) begin
        @(posedge ring_clk);
        if (ring_out_valid) answer[n++] = ring_out_data;
      end
    end
    begin
      repeat (200) @(posedge ring_clk);
    end
  join_any
  disable fork;
  check(n == 8, $sformatf("ring access to %h: %0d bytes came back", addr, n));
  check(answer[1] == {1'b1, 6'd0, write}, $sformatf("ring access to %h: command byte %h", addr, answer[1]));
  status = answer[3][1:0];
  rdata  = {answer[7], answer[6], answer[5], answer[4]};
endtask

task automatic ring_read(logic [7:0] addr, output logic [1:0] status, output logic [31:0] rdata);
  ring_access(1'b0, addr, '0, status, rdata);
endtask

task automatic ring_write(logic [7:0] addr, logic [31:0] wdata, output logic [1:0] status);
  logic [31:0] ignored;
  ring_access(1'b1, addr, wdata, status, ignored);
endtask

task automatic expect_register(logic [7:0] addr, logic [31:0] want);
  logic [1:0]  status;
  logic [31:0] value;
  ring_read(addr, status, value);
  check(status == RING_DONE && value === want,
        $sformatf("register %h: status %0d value %0d, want %0d", addr, status, value, want));
endtask

task automatic finish_bench(string name, int least_checks);
  if (errors != 0)
    $fatal(1, "FAIL %s: %0d of %0d checks failed", name, errors, checks);
  if (checks < least_checks)
    $fatal(1, "FAIL %s: only %0d checks ran", name, checks);
  $display("PASS %s: %0d checks", name, checks);
  $finish;
endtask
