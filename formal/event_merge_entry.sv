// Event merge against its copy without the reset term in one entry's gate

module event_merge_entry_miter
  import qpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  evt_valid,
  input  logic [3:0][SLICE_EVT_W-1:0] evt_data,
  input  logic                        rec_ready
);

  // Both copies on the same inputs
  // The job script takes the reset term out of u_mutant's gate of
  // g_slice[3].g_entry[3] after elaboration.
  logic [3:0]       gold_credit;
  logic [3:0]       mutant_credit;
  logic             gold_valid;
  logic             mutant_valid;
  logic [EVT_W-1:0] gold_data;
  logic [EVT_W-1:0] mutant_data;

  qpc_event_merge u_gold (
    .clk,
    .rst_n,
    .scan_en,
    .evt_valid,
    .evt_data,
    .evt_credit (gold_credit),
    .rec_valid  (gold_valid),
    .rec_data   (gold_data),
    .rec_ready
  );

  qpc_event_merge u_mutant (
    .clk,
    .rst_n,
    .scan_en,
    .evt_valid,
    .evt_data,
    .evt_credit (mutant_credit),
    .rec_valid  (mutant_valid),
    .rec_data   (mutant_data),
    .rec_ready
  );

  // Reset over the first two clock edges
  // The first edge can find any clock gate's latch closed, so a single
  // reset edge would leave gated registers of both copies at power-up values.
  logic [1:0] reset_edges = 2'd0;
  logic       running;

  always_ff @(posedge clk)
    if (!running)
      reset_edges <= reset_edges + 2'd1;

  assign running = reset_edges == 2'd2;

  // Relational invariants
  logic        control_same;
  logic [15:0] entry_same;
  logic        outputs_same;
  logic        slice3_unwrapped;

  assign control_same = u_gold.in_valid == u_mutant.in_valid
                        && u_gold.in_data == u_mutant.in_data
                        && u_gold.wr_ptr == u_mutant.wr_ptr
                        && u_gold.rd_ptr == u_mutant.rd_ptr
                        && u_gold.count == u_mutant.count
                        && u_gold.last == u_mutant.last;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign entry_same[4*s + e] = u_gold.entry[s][e] == u_mutant.entry[s][e];
    end
  end

  assign outputs_same = gold_credit == mutant_credit
                        && gold_valid == mutant_valid
                        && gold_data == mutant_data;

  // While entry 3 of slice 3 has not been written since reset, no record of
  // slice 3 has wrapped and rd_ptr <= wr_ptr <= 3, so that entry is not live.
  assign slice3_unwrapped = u_gold.rd_ptr[3] <= u_gold.wr_ptr[3]
                            && u_gold.count[3]
                               == 3'(u_gold.wr_ptr[3] - u_gold.rd_ptr[3]);

  // Covered sequence
  logic entry_read;
  logic was_stale = 1'b0;

  assign entry_read = u_gold.grant[3] && u_gold.rd_ptr[3] == 2'd3;

  always_ff @(posedge clk)
    if (running && !entry_same[15])
      was_stale <= 1'b1;

  always_comb begin
    if (!running)
      assume (!rst_n);

`ifdef SCAN_FREE
    // Zero record data keeps the unrolled comparison small. The mutant's
    // entry still starts from its power-up value.
    assume (evt_data == '0);
`else
    assume (!scan_en);
`endif

    if (running) begin
      outputs_equal: assert (outputs_same);
      control_equal: assert (control_same);
      entries_equal: assert (entry_same[14:0] == '1);
      stale_unread: assert (entry_same[15] || slice3_unwrapped);
    end

    entry_stale: cover (running && !entry_same[15]);
    entry_read_after_stale: cover (running && was_stale && entry_read);
  end

endmodule
