`timescale 1ns/1fs
// Four-state reset check of qpc_slice: no control output unknown after reset
module tb_fourstate_slice;
  import qpc_pkg::*;
  import qpc_model_pkg::*;

  localparam string LEVEL = "qpc_slice";

  logic [DESC_W-1:0]      op_data = '0;
  logic                   op_valid = 1'b0;
  logic                   op_credit;
  logic [SLICE_EVT_W-1:0] evt_data;
  logic                   evt_valid;
  logic                   evt_credit = 1'b0;
  logic [7:0]             ring_in_data = '0;
  logic                   ring_in_valid = 1'b0;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;
  logic [3:0]             scan_out;

  `include "fourstate_env.svh"

  qpc_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .op_data        (op_data),
    .op_valid       (op_valid),
    .op_credit      (op_credit),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_credit     (evt_credit),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  // Control outputs are op_credit and evt_valid on clk and ring_out_valid on
  // ring_clk, checked on both edges of their clock from the end of the hold.
  // The data outputs evt_data and ring_out_data must be known while their
  // valid is high. scan_out is left out because it carries scan data, and
  // scan_en is held at 0.
  always @(clk)
    if (core_watch) begin
      known("op_credit", $isunknown(op_credit), 0);
      known("evt_valid", $isunknown(evt_valid), 0);
      if (evt_valid === 1'b1)
        known("evt_data", $isunknown(evt_data), 0);
    end

  always @(ring_clk)
    if (ring_watch) begin
      known("ring_out_valid", $isunknown(ring_out_valid), 1);
      if (ring_out_valid === 1'b1)
        known("ring_out_data", $isunknown(ring_out_data), 1);
    end

  // Top side of both credit interfaces
  int                     credits = 0;
  logic [SLICE_EVT_W-1:0] records [$];
  int                     record_cycle = 0;

  always @(posedge clk) begin
    evt_credit <= 1'b0;
    if (core_watch) begin
      if (op_credit === 1'b1)
        credits++;
      if (evt_valid === 1'b1) begin
        records.push_back(evt_data);
        record_cycle = core_cycle;
        evt_credit <= 1'b1;
      end
    end
  end

  task automatic send(logic [DESC_W-1:0] desc, string what);
    int waited = 0;
    while (credits == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (credits == 0) begin
      fail({"no descriptor credit for the ", what});
      return;
    end
    credits--;
    op_valid <= 1'b1;
    op_data  <= desc;
    @(posedge clk);
    op_valid <= 1'b0;
    op_data  <= '0;
  endtask

  // One flow: a SEND ONLY with immediate, then its completion, which gives a MATCH record
  localparam logic [31:0] ADDR      = 32'h0A00_0002;
  localparam logic [23:0] QP        = 24'h000123;
  localparam logic [31:0] IMMEDIATE = 32'hC0DE_0001;
  localparam logic [31:0] LENGTH    = 32'd64;

  function automatic logic [DESC_W-1:0] descriptor(bit completion);
    bit [9:0] index = flow_index(ADDR, QP);
    if (completion)
      return {1'b1, index[7:0], ADDR, QP, 8'h02, 24'd0, LENGTH, IMMEDIATE, 1'b1, 1'b1};
    return {1'b0, index[7:0], ADDR, QP, 8'h05, 24'h000100, LENGTH, IMMEDIATE, 1'b1, 1'b1};
  endfunction

  initial begin
    int waited;

    reset_hold();
    wait_core(16);

    send(descriptor(0), "packet");
    wait_core(8);
    send(descriptor(1), "completion");

    waited = 0;
    while (records.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    wait_core(16);
    if (records.size() != 1 || records[0][125:122] != EVT_MATCH)
      fail($sformatf("%0d records, the first with code %0h, want one MATCH", records.size(),
                     records.size() > 0 ? records[0][125:122] : 4'h0));
    else
      $display("MATCH record at clk cycle %0d after the reset hold", record_cycle);

    ring_read(8'h01, 32'd1);
    wait_core(16);
    finish_run();
  end

endmodule
