// Unit test of the synchronizers, the clock gate and the memory wrappers
module tb_wrappers;

  logic clk = 1'b0;
  logic rst_n;
  int   errors = 0;

  always #470 clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Synchronizer
  logic [3:0] sync_d;
  logic [3:0] sync_q;

  qpc_sync #(.WIDTH(4)) u_sync (.clk, .rst_n, .d(sync_d), .q(sync_q));

  // Reset synchronizer
  logic arst_n;
  logic sync_rst_n;

  qpc_reset_sync u_reset_sync (.clk, .arst_n, .rst_n(sync_rst_n));

  // Clock gate with a counter behind it
  logic       gate_enable;
  logic       gate_test;
  logic       gclk;
  logic [7:0] gated_count;

  qpc_clock_gate u_gate (.clk, .enable(gate_enable), .test_enable(gate_test), .gclk);

  always_ff @(posedge gclk) begin
    if (!rst_n)
      gated_count <= '0;
    else
      gated_count <= gated_count + 8'd1;
  end

  // Memories
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  narrow_wdata;
  logic [63:0]  narrow_rdata;
  logic [127:0] wide_wdata;
  logic [127:0] wide_rdata;

  sram_256x64 u_narrow (
    .clk, .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata(narrow_wdata), .rdata(narrow_rdata)
  );

  sram_256x128 u_wide (
    .clk, .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata(wide_wdata), .rdata(wide_rdata)
  );

  task automatic ram_cycle(input bit ce, input bit we, input logic [7:0] addr, input logic [127:0] data);
    ram_ce       <= ce;
    ram_we       <= we;
    ram_addr     <= addr;
    wide_wdata   <= data;
    narrow_wdata <= data[63:0];
    @(posedge clk);
    #1;
  endtask

  logic [127:0] model [256];
  logic [127:0] value;
  logic [7:0]   address;
  logic [7:0]   count_before;
  logic         four_state_probe;

  initial begin
    four_state_probe = 1'bx;
    rst_n       = 1'b0;
    arst_n      = 1'b0;
    sync_d      = 4'hf;
    gate_enable = 1'b1;
    gate_test   = 1'b0;
    ram_ce      = 1'b0;
    ram_we      = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    // Synchronizer holds zero in reset, then takes two edges
    check(sync_q === 4'h0, "sync output not cleared by reset");
    check(sync_rst_n === 1'b0, "reset synchronizer released while arst_n low");
    rst_n  = 1'b1;
    sync_d = 4'ha;
    @(posedge clk);
    #1;
    check(sync_q === 4'h0, "sync passed data after one edge");
    @(posedge clk);
    #1;
    check(sync_q === 4'ha, "sync did not pass data after two edges");

    // Reset synchronizer: release after two edges, assertion at once
    #100 arst_n = 1'b1;
    @(posedge clk);
    #1;
    check(sync_rst_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(sync_rst_n === 1'b1, "reset not released after two edges");
    #100 arst_n = 1'b0;
    #1;
    check(sync_rst_n === 1'b0, "reset not asserted without a clock edge");
    arst_n = 1'b1;

    // Clock gate: counts when enabled, stops when not, test enable overrides
    repeat (2) @(posedge clk);
    #1;
    count_before = gated_count;
    repeat (5) @(posedge clk);
    #1;
    check(gated_count == count_before + 8'd5, "gated clock missed edges while enabled");
    gate_enable = 1'b0;
    count_before = gated_count;
    repeat (5) @(posedge clk);
    #1;
    check(gated_count == count_before, "gated clock ran while disabled");
    gate_test = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check(gated_count == count_before + 8'd4, "test enable did not open the gate");
    gate_test = 1'b0;

    // Enable that changes while the clock is high must not cut a pulse
    @(posedge clk);
    #100 gate_enable = 1'b1;
    #100;
    check(gclk === 1'b0, "gate opened while the clock was high");
    gate_enable = 1'b0;

    // Memories: fill, read back, write returns old data, no ce gives unknown
    for (int i = 0; i < 256; i++) begin
      value = {$urandom, $urandom, $urandom, $urandom};
      model[i] = value;
      ram_cycle(1'b1, 1'b1, 8'(i), value);
    end
    for (int i = 0; i < 400; i++) begin
      address = 8'($urandom);
      value = {$urandom, $urandom, $urandom, $urandom};
      if ($urandom_range(1)) begin
        ram_cycle(1'b1, 1'b1, address, value);
        check(wide_rdata === model[address], "wide write did not return old data");
        check(narrow_rdata === model[address][63:0], "narrow write did not return old data");
        model[address] = value;
      end else begin
        ram_cycle(1'b1, 1'b0, address, value);
        check(wide_rdata === model[address], "wide read mismatch");
        check(narrow_rdata === model[address][63:0], "narrow read mismatch");
      end
    end
    // Unknown read data can only be seen by a four-state simulator
    ram_cycle(1'b0, 1'b1, 8'd7, '1);
    if ($isunknown(four_state_probe))
      check($isunknown(wide_rdata) && $isunknown(narrow_rdata), "read data valid without ce");
    ram_cycle(1'b1, 1'b0, 8'd7, '0);
    check(wide_rdata === model[7], "write without ce changed the memory");

    if (errors == 0)
      $display("PASS tb_wrappers");
    else
      $fatal(1, "FAIL tb_wrappers: %0d errors", errors);
    $finish;
  end

endmodule
