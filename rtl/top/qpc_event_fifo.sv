// Event FIFO: 512 records in four 256x64 macros, sent as AXI4-Stream.
// Row r holds records 2r and 2r+1. Macros 0 and 1 hold the even records and
// macros 2 and 3 the odd ones, each pair with its own address and enables,
// so the pointers count records and any two consecutive records go in one
// access. Staged records are written on even cycles, alone if they have no
// partner yet, and read on odd cycles into a four-record output queue whose
// head is the evt_tdata register. While the memory and the staging are
// empty, records take a one-flop pass-through stage instead, so the order
// is kept without a round trip through the macros.
module qpc_event_fifo
  import qpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [EVT_W-1:0] in_data,
  output logic             in_ready,

  output logic [EVT_W-1:0] evt_tdata,
  output logic             evt_tvalid,
  input  logic             evt_tready,

  output logic             cnt_events
);

  localparam int DEPTH     = 512;
  localparam int OUT_DEPTH = 4;
  localparam int BUF_DEPTH = OUT_DEPTH - 1;

  logic             read_phase;
  logic [8:0]       wr_ptr;
  logic [8:0]       rd_ptr;
  logic [9:0]       mem_count;
  logic [1:0]       stage_valid;
  logic [EVT_W-1:0] stage_data [2];
  logic             pass_valid;
  logic [EVT_W-1:0] pass_data;
  logic             rd_pending;
  logic             rd_two;
  logic             rd_half;
  logic [EVT_W-1:0] buf_data [BUF_DEPTH];
  logic [1:0]       buf_head;
  logic [1:0]       buf_tail;
  logic [1:0]       buf_count;

  function automatic logic [1:0] buf_next(input logic [1:0] index);
    return (index == 2'(BUF_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // Occupancy
  logic       take;
  logic       pop;
  logic [1:0] stage_count;
  logic [2:0] out_count;
  logic       mem_empty;

  assign take        = in_valid && in_ready;
  assign pop         = evt_tvalid && evt_tready;
  assign stage_count = 2'(stage_valid[0]) + 2'(stage_valid[1]);
  assign out_count   = 3'(evt_tvalid) + 3'(buf_count);
  assign mem_empty   = (mem_count == 10'd0);

  // Pass-through or staging
  // The pass stage drains only into room that exists without this cycle's
  // pop, and no read issues while it holds a record, so a record that passed
  // always enters the output queue ahead of any record staged after it.
  logic pass_drain;
  logic pass_take;
  logic stage_take;
  logic stage_slot;
  logic write_now;

  assign pass_drain = pass_valid && !rd_pending && (out_count < 3'(OUT_DEPTH));
  assign pass_take  = take && mem_empty && (stage_valid == 2'b00) && (!pass_valid || pass_drain);
  assign stage_take = take && !pass_take;
  assign write_now  = !read_phase && (stage_valid != 2'b00);
  assign stage_slot = wr_ptr[0] ^ stage_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      pass_valid  <= 1'b0;
    end else begin
      if (write_now)
        stage_valid <= '0;
      if (stage_take)
        stage_valid[stage_slot] <= 1'b1;
      if (pass_take)
        pass_valid <= 1'b1;
      else if (pass_drain)
        pass_valid <= 1'b0;
    end
  end

  logic [1:0] stage_clk;
  logic       pass_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage
    qpc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      ((stage_take && stage_slot == 1'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (stage_clk[slot])
    );

    logic [EVT_W-1:0] stage_q;

    always_ff @(posedge stage_clk[slot]) begin
      if (!rst_n)
        stage_q <= '0;
      else
        stage_q <= in_data;
    end

    assign stage_data[slot] = stage_q;
  end

  qpc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_take || !rst_n),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n)
      pass_data <= '0;
    else
      pass_data <= in_data;
  end

  // Reads
  logic [1:0] read_count;
  logic [2:0] out_room;

  assign out_room = 3'(OUT_DEPTH) - out_count;

  always_comb begin
    read_count = 2'd0;
    if (read_phase && !pass_valid) begin
      if (mem_count >= 10'd2 && out_room >= 3'd2)
        read_count = 2'd2;
      else if (mem_count != 10'd0 && out_room != 3'd0)
        read_count = 2'd1;
    end
  end

  // Memory pointers and phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      mem_count  <= '0;
      rd_pending <= 1'b0;
      rd_two     <= 1'b0;
      rd_half    <= 1'b0;
    end else begin
      read_phase <= !read_phase;
      if (write_now) begin
        wr_ptr    <= wr_ptr + 9'(stage_count);
        mem_count <= mem_count + 10'(stage_count);
      end else begin
        rd_ptr    <= rd_ptr + 9'(read_count);
        mem_count <= mem_count - 10'(read_count);
      end
      rd_pending <= (read_count != 2'd0);
      rd_two     <= (read_count == 2'd2);
      rd_half    <= rd_ptr[0];
    end
  end

  // Macros
  // Pair 1 always takes the row of the pointer, pair 0 the next row when the
  // pointer is odd.
  logic [1:0]       pair_ce;
  logic [1:0][7:0]  pair_addr;
  logic [8:0]       mem_ptr;
  logic [EVT_W-1:0] pair_rdata [2];

  assign mem_ptr = read_phase ? rd_ptr : wr_ptr;

  always_comb begin
    pair_addr[1] = mem_ptr[8:1];
    pair_addr[0] = mem_ptr[8:1] + 8'(mem_ptr[0]);
    if (read_phase) begin
      pair_ce[0] = rd_ptr[0] ? (read_count == 2'd2) : (read_count != 2'd0);
      pair_ce[1] = rd_ptr[0] ? (read_count != 2'd0) : (read_count == 2'd2);
    end else begin
      pair_ce = write_now ? stage_valid : 2'b00;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x64 u_ram (
        .clk   (clk),
        .ce    (pair_ce[pair]),
        .we    (!read_phase),
        .addr  (pair_addr[pair]),
        .wdata (stage_data[pair][64*half +: 64]),
        .rdata (pair_rdata[pair][64*half +: 64])
      );
    end
  end

  // Output queue
  // Records arrive in order from the memory (one or two) or from the pass
  // stage (one), never both in one cycle. The evt_tdata register takes the
  // oldest of the buffer and the arrivals, and the buffer keeps the rest.
  // evt_tready arrives late, so it steers only data multiplexers and
  // pointers: the buffer's clock gates open for every arrival, and an entry
  // written with a record that went to evt_tdata is simply not counted.
  logic             push_one;
  logic             push_two;
  logic [EVT_W-1:0] push_first;
  logic [EVT_W-1:0] push_second;
  logic             out_load;
  logic             out_from_buf;
  logic             out_from_push;
  logic [1:0]       buf_writes;
  logic [EVT_W-1:0] buf_write_first;
  logic [1:0]       buf_count_next;

  assign push_one    = rd_pending || pass_drain;
  assign push_two    = rd_pending && rd_two;
  assign push_first  = rd_pending ? pair_rdata[rd_half] : pass_data;
  assign push_second = pair_rdata[!rd_half];

  assign out_load      = !evt_tvalid || evt_tready;
  assign out_from_buf  = out_load && (buf_count != 2'd0);
  assign out_from_push = out_load && (buf_count == 2'd0) && push_one;

  always_comb begin
    buf_writes      = 2'(push_one) + 2'(push_two) - 2'(out_from_push);
    buf_write_first = out_from_push ? push_second : push_first;
    buf_count_next  = buf_count + buf_writes - 2'(out_from_buf);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_head   <= '0;
      buf_tail   <= '0;
      buf_count  <= '0;
    end else begin
      if (out_from_buf)
        buf_head <= buf_next(buf_head);
      if (buf_writes == 2'd1)
        buf_tail <= buf_next(buf_tail);
      else if (buf_writes == 2'd2)
        buf_tail <= buf_next(buf_next(buf_tail));
      buf_count  <= buf_count_next;
    end
  end

  // Valid is also cleared at once by arst_n, which asserts with the core
  // reset, so no record is handed out at a clk edge at which rst_n is low.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      evt_tvalid <= 1'b0;
    else if (!rst_n)
      evt_tvalid <= 1'b0;
    else if (out_load)
      evt_tvalid <= out_from_buf || out_from_push;
  end

  logic [EVT_W-1:0] buf_head_data;

  always_comb begin
    case (buf_head)
      2'd0:    buf_head_data = buf_data[0];
      2'd1:    buf_head_data = buf_data[1];
      default: buf_head_data = buf_data[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      evt_tdata <= '0;
    else if (out_from_buf)
      evt_tdata <= buf_head_data;
    else if (out_from_push)
      evt_tdata <= push_first;
  end

  for (genvar entry = 0; entry < BUF_DEPTH; entry++) begin : g_buf
    logic             buf_clk;
    logic             at_tail;
    logic             after_tail;
    logic [EVT_W-1:0] buf_q;

    assign at_tail    = buf_tail == 2'(entry);
    assign after_tail = buf_next(buf_tail) == 2'(entry);

    qpc_clock_gate u_buf_gate (
      .clk         (clk),
      .enable      ((push_one && at_tail) || (push_two && after_tail) || !rst_n),
      .test_enable (scan_en),
      .gclk        (buf_clk)
    );

    always_ff @(posedge buf_clk) begin
      if (!rst_n)
        buf_q <= '0;
      else
        buf_q <= at_tail ? buf_write_first : push_second;
    end

    assign buf_data[entry] = buf_q;
  end

  assign cnt_events = pop;

  // Room in the memory and staging
  // At most one record is taken in this cycle and one in the next, so ready
  // stays high only while two more fit. The last two places of the memory
  // may stay unused, since the pass stage and the output queue hold five.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= (mem_count + 10'(stage_count)) < 10'(DEPTH - 1);
  end

endmodule
