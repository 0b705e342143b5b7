// Slice registers on the ring: SLICE_INJECT and the six event counters
module qpc_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  output logic        inject_armed,
  output logic [2:0]  inject_target,
  output logic        inject_second,
  output logic [6:0]  inject_first_bit,
  output logic [6:0]  inject_second_bit,
  input  logic        inject_done,

  input  logic        count_packet,
  input  logic        count_completion,
  input  logic [3:0]  count_corrected,
  input  logic [2:0]  count_uncorrected,
  input  logic        count_untracked,
  input  logic        count_event
);

  import qpc_pkg::*;

  localparam logic [7:0] ADDR_INJECT      = 8'h00;
  localparam logic [7:0] ADDR_PACKETS     = 8'h01;
  localparam logic [7:0] ADDR_COMPLETIONS = 8'h02;
  localparam logic [7:0] ADDR_CORRECTED   = 8'h03;
  localparam logic [7:0] ADDR_UNCORRECTED = 8'h04;
  localparam logic [7:0] ADDR_UNTRACKED   = 8'h05;
  localparam logic [7:0] ADDR_EVENTS      = 8'h06;

  // SLICE_INJECT
  logic config_write;
  logic config_gclk;

  assign config_write = reg_req && reg_write && reg_addr == ADDR_INJECT;

  qpc_clock_gate u_config_cg (
    .clk         (clk),
    .enable      (!rst_n || config_write || inject_done),
    .test_enable (scan_en),
    .gclk        (config_gclk)
  );

  // A ring write in the cycle that uses up the injection wins, so the new
  // setting applies from the next table write.
  always_ff @(posedge config_gclk) begin
    if (!rst_n) begin
      inject_armed      <= 1'b0;
      inject_target     <= '0;
      inject_second     <= 1'b0;
      inject_first_bit  <= '0;
      inject_second_bit <= '0;
    end else if (config_write) begin
      inject_armed      <= reg_wdata[0];
      inject_target     <= reg_wdata[3:1];
      inject_second     <= reg_wdata[4];
      inject_first_bit  <= reg_wdata[14:8];
      inject_second_bit <= reg_wdata[22:16];
    end else begin
      inject_armed      <= 1'b0;
    end
  end

  // counters
  logic [31:0] packets;
  logic [31:0] completions;
  logic [31:0] corrected;
  logic [31:0] uncorrected;
  logic [31:0] untracked;
  logic [31:0] events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets     <= '0;
      completions <= '0;
      corrected   <= '0;
      uncorrected <= '0;
      untracked   <= '0;
      events      <= '0;
    end else begin
      packets     <= packets + 32'(count_packet);
      completions <= completions + 32'(count_completion);
      corrected   <= corrected + 32'(count_corrected);
      uncorrected <= uncorrected + 32'(count_uncorrected);
      untracked   <= untracked + 32'(count_untracked);
      events      <= events + 32'(count_event);
    end
  end

  // read side
  always_comb begin
    reg_status = RING_DONE;
    case (reg_addr)
      ADDR_INJECT:      reg_rdata = {9'b0, inject_second_bit, 1'b0, inject_first_bit, 3'b0,
                                     inject_second, inject_target, inject_armed};
      ADDR_PACKETS:     reg_rdata = packets;
      ADDR_COMPLETIONS: reg_rdata = completions;
      ADDR_CORRECTED:   reg_rdata = corrected;
      ADDR_UNCORRECTED: reg_rdata = uncorrected;
      ADDR_UNTRACKED:   reg_rdata = untracked;
      ADDR_EVENTS:      reg_rdata = events;
      default: begin
        reg_rdata  = '0;
        reg_status = RING_NO_REG;
      end
    endcase
  end

endmodule
