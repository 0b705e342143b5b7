// Event merge.
// The slice ports land in plain registers, since the slice's budget leaves
// the top no time for logic behind a far slice pin. From there each record is
// written into one of its slice's four entries; the slice's event credits
// keep them from overflowing. One record a cycle is taken round-robin over
// the slices that hold one, gets its slice number at bits [123:122] and waits
// in the output register for the FIFO. Taking a record returns an event
// credit to its slice.
module qpc_event_merge
  import qpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [3:0]                   evt_valid,
  input  logic [3:0][SLICE_EVT_W-1:0]  evt_data,
  output logic [3:0]                   evt_credit,

  output logic                         rec_valid,
  output logic [EVT_W-1:0]             rec_data,
  input  logic                         rec_ready
);

  // Port registers
  logic [3:0]                  in_valid;
  logic [3:0][SLICE_EVT_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_data  <= '0;
    end else begin
      in_valid <= evt_valid;
      in_data  <= evt_data;
    end
  end

  // Record entries, one clock gate each
  logic [SLICE_EVT_W-1:0] entry [4][4];
  logic [3:0][1:0]        wr_ptr;
  logic [3:0][1:0]        rd_ptr;
  logic [3:0][2:0]        count;
  logic [3:0]             pending;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic                   entry_clk;
      logic [SLICE_EVT_W-1:0] entry_q;

      qpc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((in_valid[s] && wr_ptr[s] == 2'(e)) || !rst_n),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n)
          entry_q <= '0;
        else
          entry_q <= in_data[s];
      end

      assign entry[s][e] = entry_q;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++)
      pending[s] = (count[s] != 3'd0);
  end

  // Round-robin grant, starting after the last slice served
  logic [1:0] last;
  logic       advance;
  logic       grant_any;
  logic [1:0] grant_slice;
  logic [3:0] grant;

  assign advance = !rec_valid || rec_ready;

  always_comb begin
    grant_any   = 1'b0;
    grant_slice = last;
    for (int i = 1; i <= 4; i++) begin
      if (!grant_any && pending[2'(last + 2'(i))]) begin
        grant_any   = 1'b1;
        grant_slice = 2'(last + 2'(i));
      end
    end
    for (int s = 0; s < 4; s++)
      grant[s] = advance && grant_any && (grant_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      count      <= '0;
      last       <= 2'd3;
      evt_credit <= '0;
      rec_valid  <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (in_valid[s])
          wr_ptr[s] <= wr_ptr[s] + 2'd1;
        if (grant[s])
          rd_ptr[s] <= rd_ptr[s] + 2'd1;
        count[s] <= count[s] + 3'(in_valid[s]) - 3'(grant[s]);
      end
      if (advance && grant_any)
        last <= grant_slice;
      evt_credit <= grant;
      if (advance)
        rec_valid <= grant_any;
    end
  end

  // Output register
  logic [SLICE_EVT_W-1:0] head;
  logic                   rec_clk;

  assign head = entry[grant_slice][rd_ptr[grant_slice]];

  qpc_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      ((advance && grant_any) || !rst_n),
    .test_enable (scan_en),
    .gclk        (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    if (!rst_n)
      rec_data <= '0;
    else
      rec_data <= {head[SLICE_EVT_W-1:EVT_SLICE_LSB], grant_slice, head[EVT_SLICE_LSB-1:0]};
  end

endmodule
