// Completion intake.
// A record taken on the port is registered, filtered by opcode and status,
// hashed to its slice and bucket, and queued as a completion descriptor.
// cpl_ready is a flop, so it is lowered one record early: it rises only when
// the queue has room for the record in the input register as well as the
// one that may be taken next.
module qpc_cpl_intake
  import qpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              arst_n,
  input  logic              scan_en,
  input  logic              enable,

  input  logic [127:0]      cpl_data,
  input  logic              cpl_valid,
  output logic              cpl_ready,

  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [DESC_W-1:0] desc_data,
  output logic [1:0]        desc_slice,

  output logic              cnt_dropped
);

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [1:0]  slice;
    logic [7:0]  bucket;
    logic [31:0] addr;
    logic [23:0] qp;
    logic [3:0]  opcode;
    logic [31:0] byte_count;
    logic [31:0] immediate;
  } cpl_entry_t;

  // Port register
  logic         in_valid;
  logic [127:0] in_data;
  logic         take;

  assign take = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= take;
  end

  logic in_clk;

  qpc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (!rst_n)
      in_data <= '0;
    else
      in_data <= cpl_data;
  end

  // Filter and hash
  logic       accept;
  logic [1:0] hash_slice;
  logic [7:0] hash_bucket;
  cpl_entry_t entry;

  qpc_flow_hash u_flow_hash (
    .addr   (in_data[127:96]),
    .qp     (in_data[95:72]),
    .slice  (hash_slice),
    .bucket (hash_bucket)
  );

  assign accept = (in_data[7:4] == 4'd1 || in_data[7:4] == 4'd2) && in_data[3:0] == 4'd0;

  assign entry = '{
    slice:      hash_slice,
    bucket:     hash_bucket,
    addr:       in_data[127:96],
    qp:         in_data[95:72],
    opcode:     in_data[7:4],
    byte_count: in_data[71:40],
    immediate:  in_data[39:8]
  };

  // Descriptor queue
  cpl_entry_t       queue [QUEUE_DEPTH];
  logic             wr_ptr;
  logic             rd_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  cpl_entry_t       head;

  assign push = in_valid && accept;
  assign pop  = desc_valid && desc_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr      <= 1'b0;
      rd_ptr      <= 1'b0;
      count       <= '0;
      cnt_dropped <= 1'b0;
    end else begin
      if (push)
        wr_ptr <= !wr_ptr;
      if (pop)
        rd_ptr <= !rd_ptr;
      count       <= count_next;
      cnt_dropped <= in_valid && !accept;
    end
  end

  // Ready is also cleared at once by arst_n, which asserts with the core
  // reset, so no record is taken at a clk edge at which rst_n is low.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      cpl_ready <= 1'b0;
    else if (!rst_n)
      cpl_ready <= 1'b0;
    else
      cpl_ready <= enable && (count_next + 2'(take)) < 2'(QUEUE_DEPTH);
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic       slot_clk;
    cpl_entry_t slot_q;

    qpc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((push && wr_ptr == 1'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n)
        slot_q <= '0;
      else
        slot_q <= entry;
    end

    assign queue[slot] = slot_q;
  end

  // Completion descriptor
  assign head       = queue[rd_ptr];
  assign desc_valid = (count != 2'd0);
  assign desc_slice = head.slice;
  assign desc_data  = {1'b1, head.bucket, head.addr, head.qp, 4'b0, head.opcode, 24'b0,
                       head.byte_count, head.immediate, 1'b1, 1'b1};

endmodule
