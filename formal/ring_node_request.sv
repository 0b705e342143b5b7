// Request of the ring node on the late-frame branch

module ring_node_request_check (
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic       ring_in_valid,
  input logic [7:0] ring_in_data,
  input logic [2:0] in_count,
  input logic       taking,
  input logic       receiving,
  input logic       requesting,
  input logic       ring_req
);

  logic started = 1'b0;
  logic served  = 1'b0;

  // Served flag, cleared by the ring reset
  always_ff @(posedge ring_clk) begin
    started <= 1'b1;
    if (!ring_rst_n)
      served <= 1'b0;
    else if (started && ring_req)
      served <= 1'b1;
  end

  // Late branch at the second byte
  // The false variant drops the mode term, so it also takes frames that
  // arrive while the node still waits for the core with its request up.
  logic late_branch;

`ifdef WITHOUT_MODE
  assign late_branch = ring_rst_n && ring_in_valid && in_count == 3'd1
                       && ring_in_data[7];
`else
  assign late_branch = ring_rst_n && ring_in_valid && taking && in_count == 3'd1
                       && ring_in_data[7];
`endif

  always_comb begin
    if (!started)
      assume (!ring_rst_n);

    // A state with the request up and the node idle is unreachable but
    // closed under every transition, so plain k-induction never excludes it.
    // These two invariants close the induction.
    if (started) begin
      request_state: assert (ring_req == requesting);
      take_receives: assert (!(taking && in_count != 3'd0) || receiving);
      if (late_branch)
        request_low: assert (!ring_req);
    end

    late_reached: cover (started && late_branch);
    late_after_request: cover (started && served && late_branch);
  end

endmodule

bind qpc_ring_node ring_node_request_check u_request_check (
  .ring_clk,
  .ring_rst_n,
  .ring_in_valid,
  .ring_in_data,
  .in_count,
  .taking     (in_mode == MODE_TAKE),
  .receiving  (node_state == NODE_RECEIVE),
  .requesting (node_state == NODE_REQUEST),
  .ring_req
);
