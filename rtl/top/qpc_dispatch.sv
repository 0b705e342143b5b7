// Descriptor dispatcher with one credit counter per slice.
// Each cycle it can send one descriptor to every slice that holds a credit.
// A packet and a completion for the same slice never go together: the
// packet is sent and the completion waits. The slice's op_credit pulses are
// registered before they reach the counters, and op_valid/op_data leave
// straight from flops. A slice counts as up once its first burst of credits
// after the table clear has ended, whatever its queue depth.
module qpc_dispatch
  import qpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    pkt_valid,
  output logic                    pkt_ready,
  input  logic [DESC_W-1:0]       pkt_desc,
  input  logic [1:0]              pkt_slice,

  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  logic [DESC_W-1:0]       cpl_desc,
  input  logic [1:0]              cpl_slice,

  output logic [3:0]              op_valid,
  output logic [3:0][DESC_W-1:0]  op_data,
  input  logic [3:0]              op_credit,

  output logic                    slices_ready,
  output logic                    cnt_packets,
  output logic                    cnt_icrc_fail,
  output logic                    cnt_completions
);

  // Wide enough for a slice queue of up to 15 entries
  localparam int CREDIT_W = 4;

  logic [3:0]               credit_in;
  logic [3:0][CREDIT_W-1:0] credit;
  logic [3:0]               credit_seen;
  logic [3:0]               slice_up;
  logic [3:0]      has_credit;
  logic            pkt_go;
  logic            cpl_go;
  logic [3:0]      send_pkt;
  logic [3:0]      send_cpl;

  always_comb begin
    for (int s = 0; s < 4; s++)
      has_credit[s] = (credit[s] != '0);
  end

  // Ready does not wait for valid, so there is no loop through the ingress
  assign pkt_ready = has_credit[pkt_slice];
  assign cpl_ready = has_credit[cpl_slice] && !(pkt_valid && pkt_slice == cpl_slice);
  assign pkt_go    = pkt_valid && pkt_ready;
  assign cpl_go    = cpl_valid && cpl_ready;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      send_pkt[s] = pkt_go && (pkt_slice == 2'(s));
      send_cpl[s] = cpl_go && (cpl_slice == 2'(s));
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in    <= '0;
      credit       <= '0;
      credit_seen  <= '0;
      slice_up     <= '0;
      slices_ready <= 1'b0;
    end else begin
      credit_in   <= op_credit;
      credit_seen <= credit_seen | credit_in;
      slice_up    <= slice_up | (credit_seen & ~credit_in);
      for (int s = 0; s < 4; s++)
        credit[s] <= credit[s] + CREDIT_W'(credit_in[s]) - CREDIT_W'(send_pkt[s] | send_cpl[s]);
      slices_ready <= &slice_up;
    end
  end

  // Slice ports
  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid <= '0;
    else
      op_valid <= send_pkt | send_cpl;
  end

  for (genvar s = 0; s < 4; s++) begin : g_op
    logic              op_clk;
    logic [DESC_W-1:0] op_data_q;

    qpc_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (send_pkt[s] || send_cpl[s] || !rst_n),
      .test_enable (scan_en),
      .gclk        (op_clk)
    );

    always_ff @(posedge op_clk) begin
      if (!rst_n)
        op_data_q <= '0;
      else
        op_data_q <= send_pkt[s] ? pkt_desc : cpl_desc;
    end

    assign op_data[s] = op_data_q;
  end

  // Counter strobes
  assign cnt_packets     = pkt_go;
  assign cnt_icrc_fail   = pkt_go && !pkt_desc[DESC_ICRC_OK];
  assign cnt_completions = cpl_go;

endmodule
