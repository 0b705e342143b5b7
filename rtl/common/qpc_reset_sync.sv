// Reset synchronizer: asynchronous assertion, synchronous release
module qpc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic sync_q1;
  logic sync_q2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  assign rst_n = sync_q2;

endmodule
