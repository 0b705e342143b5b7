// Unit test of the top registers: TOP_CONTROL, counters and answers
module tb_top_regs;

  import qpc_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #470 clk = ~clk;

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic [2:0]  mtu_code;
  logic        cnt_packets, cnt_non_roce, cnt_malformed, cnt_icrc_fail;
  logic        cnt_completions, cnt_cpl_dropped, cnt_events;

  qpc_top_regs dut (.*);

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Strobes at random. A counter shows a strobe two cycles after it, so the
  // bench compares with its count as it stood one update earlier.
  logic [6:0]  strobes;
  int unsigned model [7];
  int unsigned model_seen [7];
  int          strobe_pct;
  int unsigned seen_at_access [7];

  assign {cnt_events, cnt_cpl_dropped, cnt_completions, cnt_icrc_fail,
          cnt_malformed, cnt_non_roce, cnt_packets} = strobes;

  always @(posedge clk) begin
    if (!rst_n) begin
      strobes <= '0;
      for (int i = 0; i < 7; i++) begin
        model[i] = 0;
        model_seen[i] = 0;
      end
    end else begin
      for (int i = 0; i < 7; i++) begin
        model_seen[i] = model[i];
        if (strobes[i])
          model[i]++;
      end
      for (int i = 0; i < 7; i++)
        strobes[i] <= ($urandom_range(99) < strobe_pct);
    end
  end

  // One access: request in one cycle, answer sampled in that cycle
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [1:0] status);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk);
    rdata  = reg_rdata;
    status = reg_status;
    seen_at_access = model_seen;
    @(posedge clk);
    #1 reg_req = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    logic [1:0]  status;
    logic [31:0] kept;

    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    strobe_pct = 0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Reset values
    access(1'b0, 8'h00, '0, rdata, status);
    check(status == RING_DONE && rdata == 32'd2, $sformatf("TOP_CONTROL reads %0h after reset", rdata));
    check(mtu_code == 3'd2, "path MTU code not 1024 after reset");
    for (int a = 1; a <= 7; a++) begin
      access(1'b0, 8'(a), '0, rdata, status);
      check(status == RING_DONE && rdata == 0, $sformatf("counter %0d not 0 after reset", a));
    end

    // Every code reads back as written, other bits read 0
    for (int code = 0; code < 8; code++) begin
      access(1'b1, 8'h00, 32'hFFFF_FFF8 | code, rdata, status);
      check(status == RING_DONE, "TOP_CONTROL write not answered done");
      access(1'b0, 8'h00, '0, rdata, status);
      check(rdata == 32'(code) && mtu_code == 3'(code), $sformatf("TOP_CONTROL code %0d reads %0h", code, rdata));
    end

    // Addresses past the last register
    for (int i = 0; i < 4; i++) begin
      logic [7:0] addrs [4];
      addrs = '{8'h08, 8'h10, 8'h80, 8'hFF};
      access(1'b0, addrs[i], '0, rdata, status);
      check(status == RING_NO_REG && rdata == 0, $sformatf("address %0h answered %0d", addrs[i], status));
      access(1'b1, addrs[i], '1, rdata, status);
      check(status == RING_NO_REG, $sformatf("write to %0h answered %0d", addrs[i], status));
    end

    // Counters count their strobes, and reads give the value before any update
    strobe_pct = 50;
    repeat (2000) begin
      int a;
      a = $urandom_range(1, 7);
      access(1'b0, 8'(a), '0, rdata, status);
      check(status == RING_DONE && rdata == seen_at_access[a - 1],
            $sformatf("counter %0d reads %0d, bench %0d", a, rdata, seen_at_access[a - 1]));
      repeat ($urandom_range(3)) @(posedge clk);
    end

    // Every counter through the carry from bit 15 to bit 16. From a reset and
    // with a strobe every cycle all counters move together, so the one read
    // in the cycle of the carry shows it.
    strobe_pct = 100;
    #1 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int i = 0; i < 70000; i++) begin
      int a;
      a = $urandom_range(1, 7);
      access(1'b0, 8'(a), '0, rdata, status);
      check(rdata == seen_at_access[a - 1],
            $sformatf("counter %0d reads %0h, bench %0h", a, rdata, seen_at_access[a - 1]));
    end
    check(seen_at_access[0] > 32'h1_0000, "counters never passed 65536");

    // A write to a counter is answered and changes nothing
    strobe_pct = 0;
    repeat (4) @(posedge clk);
    access(1'b0, 8'h03, '0, rdata, status);
    kept = rdata;
    access(1'b1, 8'h03, 32'h1234_5678, rdata, status);
    check(status == RING_DONE, "write to a counter not answered done");
    access(1'b0, 8'h03, '0, rdata, status);
    check(rdata == kept, "write changed a counter");

    // The core reset clears the counters and reaches TOP_CONTROL behind its gate
    access(1'b1, 8'h00, 32'd5, rdata, status);
    #1 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    access(1'b0, 8'h00, '0, rdata, status);
    check(rdata == 32'd2, "TOP_CONTROL kept its value through reset");
    access(1'b0, 8'h03, '0, rdata, status);
    check(rdata == 0, "counter kept its value through reset");

    if (errors == 0)
      $display("PASS tb_top_regs");
    else
      $fatal(1, "FAIL tb_top_regs: %0d errors", errors);
    $finish;
  end

endmodule
