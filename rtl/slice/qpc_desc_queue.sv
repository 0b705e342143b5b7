// Descriptor queue of a slice: DEPTH clock-gated entries in a ring
module qpc_desc_queue
  import qpc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [DESC_W-1:0] push_data,
  input  logic              pop,
  output logic              not_empty,
  output logic [DESC_W-1:0] head
);

  localparam int PTR_W   = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [DESC_W-1:0]  entry [DEPTH];

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              gclk;
    logic [DESC_W-1:0] stored;

    qpc_clock_gate u_cg (
      .clk         (clk),
      .enable      (!rst_n || (push && write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) stored <= '0;
      else        stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // pointers
  function automatic logic [PTR_W-1:0] advance(logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= advance(write_ptr);
      if (pop)  read_ptr  <= advance(read_ptr);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign not_empty = count != '0;
  assign head      = entry[read_ptr];

endmodule
