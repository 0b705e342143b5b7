// Register block behind a ring node in the unit testbench
module tb_ring_core #(
  parameter int CLEAR_CYCLES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_busy,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status
);

  logic [31:0] control;
  logic [31:0] scratch;
  logic [31:0] counter;
  logic [8:0]  clear_count;

  // Table clear after reset, as a slice does it
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_count <= 9'(CLEAR_CYCLES);
    else if (clear_count != 0)
      clear_count <= clear_count - 9'd1;
  end

  assign core_busy = !rst_n || clear_count != 0;

  // Address 0 and 2 read and write, 1 a free-running counter, 3 a constant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
      scratch <= '0;
      counter <= '0;
    end else begin
      counter <= counter + 32'd1;
      if (reg_req && reg_write) begin
        if (reg_addr == 8'h00)
          control <= reg_wdata;
        if (reg_addr == 8'h02)
          scratch <= reg_wdata;
      end
    end
  end

  always_comb begin
    reg_status = 2'd0;
    case (reg_addr)
      8'h00:   reg_rdata = control;
      8'h01:   reg_rdata = counter;
      8'h02:   reg_rdata = scratch;
      8'h03:   reg_rdata = 32'hc0de_0003;
      default: begin
        reg_rdata  = '0;
        reg_status = 2'd1;
      end
    endcase
  end

endmodule
