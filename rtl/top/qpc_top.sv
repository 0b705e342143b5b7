// Queue-pair correlator top: ingress, dispatch, four slices, event merge and FIFO
module qpc_top
  import qpc_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic [255:0] pkt_tdata,
  input  logic [31:0]  pkt_tkeep,
  input  logic         pkt_tlast,
  input  logic         pkt_tvalid,
  output logic         pkt_tready,

  input  logic [127:0] cpl_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,

  output logic [127:0] evt_tdata,
  output logic         evt_tvalid,
  input  logic         evt_tready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int SLICES = 4;

  // Reset synchronizers and distribution
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_rst_stage1_n;
  logic core_rst_stage2_n;
  logic ring_rst_stage1_n;
  logic ring_rst_stage2_n;

  qpc_reset_sync u_core_reset_sync (.clk(clk), .arst_n(rst_n), .rst_n(core_rst_sync_n));
  qpc_reset_sync u_ring_reset_sync (.clk(ring_clk), .arst_n(ring_rst_n), .rst_n(ring_rst_sync_n));

  // Each reset passes two register stages after its synchronizer. Stage 1
  // feeds the slices' registers and stage 2 the top logic, so a slice enters
  // and leaves each reset one cycle before the top logic. The core
  // synchronizer's output also clears pkt_tready, cpl_ready and evt_tvalid at
  // once, so no transfer completes at a clk edge at which rst_n is low.
  always_ff @(posedge clk) begin
    core_rst_stage1_n <= core_rst_sync_n;
    core_rst_stage2_n <= core_rst_stage1_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_stage1_n <= ring_rst_sync_n;
    ring_rst_stage2_n <= ring_rst_stage1_n;
  end

  // Ingress
  logic              ingress_enable;
  logic [2:0]        mtu_code;
  logic              pkt_desc_valid;
  logic              pkt_desc_ready;
  logic [DESC_W-1:0] pkt_desc_data;
  logic [1:0]        pkt_desc_slice;
  logic              cnt_non_roce;
  logic              cnt_malformed;

  qpc_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_stage2_n),
    .arst_n         (core_rst_sync_n),
    .pkt_tdata      (pkt_tdata),
    .pkt_tkeep      (pkt_tkeep),
    .pkt_tlast      (pkt_tlast),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready),
    .mtu_code       (mtu_code),
    .ingress_enable (ingress_enable),
    .desc_valid     (pkt_desc_valid),
    .desc_ready     (pkt_desc_ready),
    .desc_data      (pkt_desc_data),
    .desc_slice     (pkt_desc_slice),
    .cnt_non_roce   (cnt_non_roce),
    .cnt_malformed  (cnt_malformed)
  );

  // Completion intake
  logic              cpl_desc_valid;
  logic              cpl_desc_ready;
  logic [DESC_W-1:0] cpl_desc_data;
  logic [1:0]        cpl_desc_slice;
  logic              cnt_cpl_dropped;

  qpc_cpl_intake u_cpl_intake (
    .clk         (clk),
    .rst_n       (core_rst_stage2_n),
    .arst_n      (core_rst_sync_n),
    .scan_en     (scan_en),
    .enable      (ingress_enable),
    .cpl_data    (cpl_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .desc_valid  (cpl_desc_valid),
    .desc_ready  (cpl_desc_ready),
    .desc_data   (cpl_desc_data),
    .desc_slice  (cpl_desc_slice),
    .cnt_dropped (cnt_cpl_dropped)
  );

  // Dispatcher
  logic [SLICES-1:0]             op_valid;
  logic [SLICES-1:0][DESC_W-1:0] op_data;
  logic [SLICES-1:0]             op_credit;
  logic                          cnt_packets;
  logic                          cnt_icrc_fail;
  logic                          cnt_completions;

  qpc_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_stage2_n),
    .scan_en         (scan_en),
    .pkt_valid       (pkt_desc_valid),
    .pkt_ready       (pkt_desc_ready),
    .pkt_desc        (pkt_desc_data),
    .pkt_slice       (pkt_desc_slice),
    .cpl_valid       (cpl_desc_valid),
    .cpl_ready       (cpl_desc_ready),
    .cpl_desc        (cpl_desc_data),
    .cpl_slice       (cpl_desc_slice),
    .op_valid        (op_valid),
    .op_data         (op_data),
    .op_credit       (op_credit),
    .slices_ready    (ingress_enable),
    .cnt_packets     (cnt_packets),
    .cnt_icrc_fail   (cnt_icrc_fail),
    .cnt_completions (cnt_completions)
  );

  // Slices
  logic [SLICES-1:0]                  slice_evt_valid;
  logic [SLICES-1:0][SLICE_EVT_W-1:0] slice_evt_data;
  logic [SLICES-1:0]                  slice_evt_credit;
  logic [SLICES:0][7:0]               ring_hop_data;
  logic [SLICES:0]                    ring_hop_valid;
  logic [SLICES-1:0][7:0]             slice_ring_out_data;
  logic [SLICES-1:0]                  slice_ring_out_valid;
  logic [SLICES-1:0][3:0]             slice_scan_out;

  qpc_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_stage1_n),
    .ring_rst_n     (ring_rst_stage1_n),
    .scan_en        (scan_en),
    .op_data        (op_data[0]),
    .op_valid       (op_valid[0]),
    .op_credit      (op_credit[0]),
    .evt_data       (slice_evt_data[0]),
    .evt_valid      (slice_evt_valid[0]),
    .evt_credit     (slice_evt_credit[0]),
    .ring_in_data   (ring_hop_data[0]),
    .ring_in_valid  (ring_hop_valid[0]),
    .ring_out_data  (slice_ring_out_data[0]),
    .ring_out_valid (slice_ring_out_valid[0]),
    .scan_in        (scan_in[3:0]),
    .scan_out       (slice_scan_out[0])
  );

  qpc_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_stage1_n),
    .ring_rst_n     (ring_rst_stage1_n),
    .scan_en        (scan_en),
    .op_data        (op_data[1]),
    .op_valid       (op_valid[1]),
    .op_credit      (op_credit[1]),
    .evt_data       (slice_evt_data[1]),
    .evt_valid      (slice_evt_valid[1]),
    .evt_credit     (slice_evt_credit[1]),
    .ring_in_data   (ring_hop_data[1]),
    .ring_in_valid  (ring_hop_valid[1]),
    .ring_out_data  (slice_ring_out_data[1]),
    .ring_out_valid (slice_ring_out_valid[1]),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice_scan_out[1])
  );

  qpc_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_stage1_n),
    .ring_rst_n     (ring_rst_stage1_n),
    .scan_en        (scan_en),
    .op_data        (op_data[2]),
    .op_valid       (op_valid[2]),
    .op_credit      (op_credit[2]),
    .evt_data       (slice_evt_data[2]),
    .evt_valid      (slice_evt_valid[2]),
    .evt_credit     (slice_evt_credit[2]),
    .ring_in_data   (ring_hop_data[2]),
    .ring_in_valid  (ring_hop_valid[2]),
    .ring_out_data  (slice_ring_out_data[2]),
    .ring_out_valid (slice_ring_out_valid[2]),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice_scan_out[2])
  );

  qpc_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_stage1_n),
    .ring_rst_n     (ring_rst_stage1_n),
    .scan_en        (scan_en),
    .op_data        (op_data[3]),
    .op_valid       (op_valid[3]),
    .op_credit      (op_credit[3]),
    .evt_data       (slice_evt_data[3]),
    .evt_valid      (slice_evt_valid[3]),
    .evt_credit     (slice_evt_credit[3]),
    .ring_in_data   (ring_hop_data[3]),
    .ring_in_valid  (ring_hop_valid[3]),
    .ring_out_data  (slice_ring_out_data[3]),
    .ring_out_valid (slice_ring_out_valid[3]),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice_scan_out[3])
  );

  // Event merge and FIFO
  logic             merge_valid;
  logic [EVT_W-1:0] merge_data;
  logic             merge_ready;
  logic             cnt_events;

  qpc_event_merge u_event_merge (
    .clk        (clk),
    .rst_n      (core_rst_stage2_n),
    .scan_en    (scan_en),
    .evt_valid  (slice_evt_valid),
    .evt_data   (slice_evt_data),
    .evt_credit (slice_evt_credit),
    .rec_valid  (merge_valid),
    .rec_data   (merge_data),
    .rec_ready  (merge_ready)
  );

  qpc_event_fifo u_event_fifo (
    .clk        (clk),
    .rst_n      (core_rst_stage2_n),
    .arst_n     (core_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid),
    .in_data    (merge_data),
    .in_ready   (merge_ready),
    .evt_tdata  (evt_tdata),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready),
    .cnt_events (cnt_events)
  );

  // Register ring, node 0
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic [7:0]  node_ring_out_data;
  logic        node_ring_out_valid;

  // Ring input delay
  // The node leaves ring reset four cycles after ring_rst_n rises, so the
  // port is delayed by three registers without reset, and a frame sent in the
  // first cycle after the release still reaches the node whole.
  logic [2:0][7:0] ring_in_delay_data;
  logic [2:0]      ring_in_delay_valid;

  always_ff @(posedge ring_clk) begin
    ring_in_delay_data  <= {ring_in_delay_data[1:0], ring_in_data};
    ring_in_delay_valid <= {ring_in_delay_valid[1:0], ring_in_valid};
  end

  // The top answers status 2 until the slices have cleared their tables,
  // since its own registers were cleared by the same reset.
  logic core_busy;

  assign core_busy = !core_rst_stage2_n || !ingress_enable;

  qpc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_stage2_n),
    .ring_in_data   (ring_in_delay_data[2]),
    .ring_in_valid  (ring_in_delay_valid[2]),
    .ring_out_data  (node_ring_out_data),
    .ring_out_valid (node_ring_out_valid),
    .clk            (clk),
    .core_busy      (core_busy),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  qpc_top_regs u_top_regs (
    .clk             (clk),
    .rst_n           (core_rst_stage2_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .mtu_code        (mtu_code),
    .cnt_packets     (cnt_packets),
    .cnt_non_roce    (cnt_non_roce),
    .cnt_malformed   (cnt_malformed),
    .cnt_icrc_fail   (cnt_icrc_fail),
    .cnt_completions (cnt_completions),
    .cnt_cpl_dropped (cnt_cpl_dropped),
    .cnt_events      (cnt_events)
  );

  // Ring hops between nodes
  // A register sits in front of every slice node and before ring_out, so each
  // slice ring port is launched and captured by a flop of the top.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_stage2_n) begin
      ring_hop_valid <= '0;
      ring_hop_data  <= '0;
    end else begin
      ring_hop_valid <= {slice_ring_out_valid, node_ring_out_valid};
      ring_hop_data  <= {slice_ring_out_data, node_ring_out_data};
    end
  end

  assign ring_out_data  = ring_hop_data[SLICES];
  assign ring_out_valid = ring_hop_valid[SLICES];

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
