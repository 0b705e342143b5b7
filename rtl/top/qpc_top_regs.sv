// Top registers of ring node 0: TOP_CONTROL and the event counters
module qpc_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  output logic [2:0]  mtu_code,

  input  logic        cnt_packets,
  input  logic        cnt_non_roce,
  input  logic        cnt_malformed,
  input  logic        cnt_icrc_fail,
  input  logic        cnt_completions,
  input  logic        cnt_cpl_dropped,
  input  logic        cnt_events
);

  import qpc_pkg::RING_DONE;
  import qpc_pkg::RING_NO_REG;

  localparam logic [7:0] ADDR_CONTROL     = 8'h00;
  localparam logic [7:0] ADDR_LAST        = 8'h07;
  localparam logic [2:0] MTU_RESET        = 3'd2;
  localparam int         COUNTERS         = 7;

  // TOP_CONTROL
  logic control_write;
  logic control_enable;
  logic control_clk;

  assign control_write  = reg_req && reg_write && reg_addr == ADDR_CONTROL;
  assign control_enable = control_write || !rst_n;

  qpc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      mtu_code <= MTU_RESET;
    else
      mtu_code <= reg_wdata[2:0];
  end

  // Counters, addresses 1 to 7
  // Each counts in two halves. low_full tells ahead of time that the low
  // half is all ones, so the carry into the high half needs no 32-bit chain.
  logic [COUNTERS-1:0]       strobe;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe   <= '0;
      count    <= '0;
      low_full <= '0;
    end else begin
      strobe <= {cnt_events, cnt_cpl_dropped, cnt_completions, cnt_icrc_fail,
                 cnt_malformed, cnt_non_roce, cnt_packets};
      for (int i = 0; i < COUNTERS; i++) begin
        if (strobe[i]) begin
          count[i][15:0] <= count[i][15:0] + 16'd1;
          if (low_full[i])
            count[i][31:16] <= count[i][31:16] + 16'd1;
        end
        low_full[i] <= strobe[i] ? (count[i][15:0] == 16'hFFFE) : (count[i][15:0] == 16'hFFFF);
      end
    end
  end

  // Ring access, answered in the cycle of reg_req
  always_comb begin
    reg_rdata  = '0;
    reg_status = RING_DONE;
    if (reg_addr > ADDR_LAST)
      reg_status = RING_NO_REG;
    else if (reg_addr == ADDR_CONTROL)
      reg_rdata = {29'b0, mtu_code};
    else
      for (int i = 0; i < COUNTERS; i++)
        if (reg_addr[2:0] == 3'(i + 1))
          reg_rdata = count[i];
  end

endmodule
