`timescale 1ns/1fs
// Four-state reset check of qpc_top: no control output unknown after reset
module tb_fourstate_top;
  import qpc_pkg::*;
  import qpc_model_pkg::*;

  localparam string LEVEL = "qpc_top";

  logic [255:0] pkt_tdata = '0;
  logic [31:0]  pkt_tkeep = '0;
  logic         pkt_tlast = 1'b0;
  logic         pkt_tvalid = 1'b0;
  logic         pkt_tready;
  logic [127:0] cpl_data = '0;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [127:0] evt_tdata;
  logic         evt_tvalid;
  logic         evt_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [19:0]  scan_out;

  `include "fourstate_env.svh"

  qpc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .pkt_tdata      (pkt_tdata),
    .pkt_tkeep      (pkt_tkeep),
    .pkt_tlast      (pkt_tlast),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready),
    .cpl_data       (cpl_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .evt_tdata      (evt_tdata),
    .evt_tvalid     (evt_tvalid),
    .evt_tready     (evt_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
  );

  // Control outputs are pkt_tready, cpl_ready and evt_tvalid on clk and
  // ring_out_valid on ring_clk, checked on both edges of their clock from the
  // end of the hold. The data outputs evt_tdata and ring_out_data must be known
  // while their valid is high. scan_out is left out because it carries scan
  // data, and scan_en is held at 0.
  always @(clk)
    if (core_watch) begin
      known("pkt_tready", $isunknown(pkt_tready), 0);
      known("cpl_ready", $isunknown(cpl_ready), 0);
      known("evt_tvalid", $isunknown(evt_tvalid), 0);
      if (evt_tvalid === 1'b1)
        known("evt_tdata", $isunknown(evt_tdata), 0);
    end

  always @(ring_clk)
    if (ring_watch) begin
      known("ring_out_valid", $isunknown(ring_out_valid), 1);
      if (ring_out_valid === 1'b1)
        known("ring_out_data", $isunknown(ring_out_data), 1);
    end

  // Record sink, with evt_tready held high
  logic [127:0] records [$];
  int           record_cycle = 0;

  always @(posedge clk)
    if (core_watch && evt_tvalid === 1'b1) begin
      records.push_back(evt_tdata);
      record_cycle = core_cycle;
    end

  // Inputs change on the falling edge, and a beat is taken on a rising edge with pkt_tready high
  task automatic send_frame(bytes_t frame, string what);
    int beats = (frame.size() + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      int waited = 0;
      @(negedge clk);
      pkt_tvalid = 1'b1;
      pkt_tlast  = beat == beats - 1;
      pkt_tdata  = '0;
      pkt_tkeep  = '0;
      for (int k = 0; k < 32 && 32 * beat + k < frame.size(); k++) begin
        pkt_tdata[8*k +: 8] = frame[32 * beat + k];
        pkt_tkeep[k] = 1'b1;
      end
      do begin
        @(posedge clk);
        waited++;
      end while (pkt_tready !== 1'b1 && waited < TIMEOUT_CYCLES);
      if (pkt_tready !== 1'b1) begin
        fail($sformatf("beat %0d of the %s was not taken", beat, what));
        break;
      end
    end
    @(negedge clk);
    pkt_tvalid = 1'b0;
    pkt_tlast  = 1'b0;
    pkt_tdata  = '0;
    pkt_tkeep  = '0;
  endtask

  task automatic send_completion(bit [127:0] record);
    int waited = 0;
    @(negedge clk);
    cpl_valid = 1'b1;
    cpl_data  = record;
    do begin
      @(posedge clk);
      waited++;
    end while (cpl_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (cpl_ready !== 1'b1)
      fail("the completion was not taken");
    @(negedge clk);
    cpl_valid = 1'b0;
    cpl_data  = '0;
  endtask

  // One flow: a SEND ONLY with immediate, then its completion, which gives a MATCH record
  localparam logic [31:0] ADDR      = 32'h0A00_0002;
  localparam logic [23:0] QP        = 24'h000123;
  localparam logic [31:0] IMMEDIATE = 32'hC0DE_0001;
  localparam int          LENGTH    = 64;

  initial begin
    bytes_t   flush;
    bytes_t   packet;
    frame_t   f;
    offsets_t at;
    int       waited;

    f = default_frame();
    f.dst_addr = ADDR;
    f.qp = QP;
    f.opcode = 8'h05;
    f.psn = 24'h000100;
    f.imm = IMMEDIATE;
    f.payload_length = LENGTH;
    packet = build_frame(f, at);
    for (int i = 0; i < 64; i++)
      flush.push_back(8'h00);

    reset_hold();
    wait_core(16);

    // The ingress drops beats up to the first pkt_tlast after a core reset
    send_frame(flush, "frame dropped after reset");
    send_frame(packet, "packet");

    // Let the packet reach its slice before the completion, whose path is shorter
    wait_core(40);
    send_completion(make_completion(ADDR, QP, 32'(LENGTH), IMMEDIATE, 4'd2, 4'd0));

    waited = 0;
    while (records.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    wait_core(16);
    if (records.size() != 1 || records[0][127:124] != EVT_MATCH)
      fail($sformatf("%0d records, the first with code %0h, want one MATCH", records.size(),
                     records.size() > 0 ? records[0][127:124] : 4'h0));
    else
      $display("MATCH record at clk cycle %0d after the reset hold", record_cycle);

    ring_read(8'h01, 32'd1);
    wait_core(16);
    finish_run();
  end

endmodule
