// One lookup slice: descriptor queue, four-way flow table and the slice registers.
//
// An operation issues on an even cycle and reads its bucket from the four tag and
// four context macros. Cycle 1 decodes the eight words, takes the previous
// operation's write data for the ways it writes, and compares the tags. Cycle 2
// runs the per-flow machine, picks the way to allocate or evict, and builds the
// write data and the event record. Cycle 3 encodes and writes on the odd edge, so
// every macro sees one read and one write per operation.
module qpc_slice
  import qpc_pkg::*;
#(
  parameter int DESC_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  input  logic [DESC_W-1:0]      op_data,
  input  logic                   op_valid,
  output logic                   op_credit,

  output logic [SLICE_EVT_W-1:0] evt_data,
  output logic                   evt_valid,
  input  logic                   evt_credit,

  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,

  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam int WAYS       = 4;
  localparam int TAG_WORD_W = 64;
  localparam int CTX_WORD_W = 128;
  localparam int CREDIT_W   = $clog2(DESC_DEPTH + 1);
  localparam int EVT_CREDITS = 4;

  // The layout flow stitches the chains
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Table clear and descriptor credits
  // ---------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_addr;
  logic       core_busy;
  logic       issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == 8'hFF) clearing <= 1'b0;
    end
  end

  assign core_busy = !rst_n || clearing;

  logic [CREDIT_W-1:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      op_credit    <= 1'b0;
    end else begin
      op_credit <= credits_owed != '0;
      if (clearing && clear_addr == 8'hFF)
        credits_owed <= CREDIT_W'(DESC_DEPTH);
      else
        credits_owed <= credits_owed + CREDIT_W'(issue) - CREDIT_W'(credits_owed != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor intake and queue
  // ---------------------------------------------------------------------------

  logic              in_valid;
  logic [DESC_W-1:0] in_data;
  logic              queue_ready;
  logic [DESC_W-1:0] queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= op_valid;
      in_data  <= op_data;
    end
  end

  qpc_desc_queue #(.DEPTH(DESC_DEPTH)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data (in_data),
    .pop       (issue),
    .not_empty (queue_ready),
    .head      (queue_head)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic       phase;
  logic       evt_credit_in;
  logic [2:0] evt_credits;
  logic       update_valid;
  logic       raise;

  // Phase 0 cycles end on a read edge and phase 1 cycles on a write edge
  always_ff @(posedge clk) begin
    if (!rst_n) phase <= 1'b0;
    else        phase <= !phase;
  end

  assign issue = !clearing && !phase && queue_ready && evt_credits != '0;

  // An issue takes an event credit at once. An operation that ends without
  // a record gives it back a cycle later, off the per-flow machine's path.
  logic credit_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_credit_in <= 1'b0;
      credit_back   <= 1'b0;
      evt_credits   <= 3'(EVT_CREDITS);
    end else begin
      evt_credit_in <= evt_credit;
      credit_back   <= update_valid && !raise;
      evt_credits   <= evt_credits - 3'(issue) + 3'(evt_credit_in) + 3'(credit_back);
    end
  end

  logic              lookup_valid;
  logic              desc_gclk;
  logic [DESC_W-1:0] op_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
      update_valid <= lookup_valid;
    end
  end

  // Only one operation is ever in cycle 1 or 2, so one copy serves both
  qpc_clock_gate u_desc_cg (
    .clk         (clk),
    .enable      (!rst_n || issue),
    .test_enable (scan_en),
    .gclk        (desc_gclk)
  );

  always_ff @(posedge desc_gclk) begin
    if (!rst_n) op_desc <= '0;
    else        op_desc <= queue_head;
  end

  logic                 op_kind;
  logic [7:0]           op_bucket;
  logic [TAG_KEY_W-1:0] op_key;
  logic [23:0]          op_qp;

  assign op_kind   = op_desc[DESC_KIND];
  assign op_bucket = op_desc[DESC_BUCKET_LSB +: 8];
  assign op_key    = op_desc[DESC_QP_LSB + 10 +: TAG_KEY_W];
  assign op_qp     = op_desc[DESC_QP_LSB +: 24];

  // ---------------------------------------------------------------------------
  // Macros, decode and bypass
  // ---------------------------------------------------------------------------

  logic [7:0]       mem_addr;
  logic [7:0]       write_bucket;
  logic [WAYS-1:0]  write_way;
  logic [TAG_W-1:0] write_tag [WAYS];
  logic [CTX_W-1:0] write_ctx [WAYS];

  always_comb begin
    if (clearing)   mem_addr = clear_addr;
    else if (phase) mem_addr = write_bucket;
    else            mem_addr = queue_head[DESC_BUCKET_LSB +: 8];
  end

  logic              inject_armed;
  logic [2:0]        inject_target;
  logic              inject_second;
  logic [6:0]        inject_first_bit;
  logic [6:0]        inject_second_bit;
  logic [CTX_WORD_W-1:0] inject_pattern;

  // Bits to flip in the target word; a bit number past the word flips nothing
  always_comb begin
    for (int b = 0; b < CTX_WORD_W; b++)
      inject_pattern[b] = (inject_first_bit == 7'(b)) || (inject_second && inject_second_bit == 7'(b));
  end

  // The bypass hands on the flags that the injected word will show when read,
  // so a back-to-back operation sees the error as a later one would
  logic [1:0] tag_flips;
  logic [1:0] ctx_flips;
  logic       second_apart;

  assign second_apart = inject_second && inject_second_bit != inject_first_bit;
  assign tag_flips = 2'(inject_first_bit < 7'(TAG_WORD_W))
                   + 2'(second_apart && inject_second_bit < 7'(TAG_WORD_W));
  assign ctx_flips = 2'd1 + 2'(second_apart);

  logic             lookup_gclk;
  logic [TAG_W-1:0] way_tag        [WAYS];
  logic [CTX_W-1:0] way_ctx        [WAYS];
  logic [WAYS-1:0]  way_tag_single;
  logic [WAYS-1:0]  way_tag_double;
  logic [WAYS-1:0]  way_ctx_single;
  logic [WAYS-1:0]  way_ctx_double;
  logic [WAYS-1:0]  way_hit;

  qpc_clock_gate u_lookup_cg (
    .clk         (clk),
    .enable      (!rst_n || lookup_valid),
    .test_enable (scan_en),
    .gclk        (lookup_gclk)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic                  mem_ce;
    logic                  mem_we;
    logic [TAG_WORD_W-1:0] tag_code;
    logic [TAG_WORD_W-1:0] tag_wdata;
    logic [TAG_WORD_W-1:0] tag_rdata;
    logic [CTX_WORD_W-1:0] ctx_code;
    logic [CTX_WORD_W-1:0] ctx_wdata;
    logic [CTX_WORD_W-1:0] ctx_rdata;

    assign mem_ce = clearing || issue || write_way[w];
    assign mem_we = clearing || write_way[w];

    // write: encode, then apply an armed injection
    qpc_secded_enc #(.DATA_W(TAG_W), .WORD_W(TAG_WORD_W)) u_tag_enc (
      .data (write_tag[w]),
      .word (tag_code)
    );

    qpc_secded_enc #(.DATA_W(CTX_W), .WORD_W(CTX_WORD_W)) u_ctx_enc (
      .data (write_ctx[w]),
      .word (ctx_code)
    );

    assign tag_wdata = tag_code ^ ((inject_armed && write_way[w] && inject_target == 3'(w))
                                   ? inject_pattern[TAG_WORD_W-1:0] : '0);
    assign ctx_wdata = ctx_code ^ ((inject_armed && write_way[w] && inject_target == 3'(w + 4))
                                   ? inject_pattern : '0);

    sram_256x64 u_tag_ram (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata)
    );

    sram_256x128 u_ctx_ram (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (ctx_wdata),
      .rdata (ctx_rdata)
    );

    // read: decode, bypass, compare
    logic [TAG_W-1:0] tag_read;
    logic [CTX_W-1:0] ctx_read;
    logic             tag_single;
    logic             tag_double;
    logic             ctx_single;
    logic             ctx_double;
    logic             bypass;
    logic [TAG_W-1:0] tag_seen;
    logic [CTX_W-1:0] ctx_seen;
    logic             tag_seen_double;
    logic             ctx_seen_double;
    logic             hit;

    qpc_secded_dec #(.DATA_W(TAG_W), .WORD_W(TAG_WORD_W)) u_tag_dec (
      .word         (tag_rdata),
      .data         (tag_read),
      .single_error (tag_single),
      .double_error (tag_double)
    );

    qpc_secded_dec #(.DATA_W(CTX_W), .WORD_W(CTX_WORD_W)) u_ctx_dec (
      .word         (ctx_rdata),
      .data         (ctx_read),
      .single_error (ctx_single),
      .double_error (ctx_double)
    );

    logic tag_injected;
    logic ctx_injected;
    logic tag_seen_single;
    logic ctx_seen_single;

    assign tag_injected = inject_armed && inject_target == 3'(w);
    assign ctx_injected = inject_armed && inject_target == 3'(w + 4);

    assign bypass          = write_way[w] && write_bucket == op_bucket;
    assign tag_seen        = bypass ? write_tag[w] : tag_read;
    assign ctx_seen        = bypass ? write_ctx[w] : ctx_read;
    assign tag_seen_single = bypass ? tag_injected && tag_flips == 2'd1 : tag_single;
    assign tag_seen_double = bypass ? tag_injected && tag_flips == 2'd2 : tag_double;
    assign ctx_seen_single = bypass ? ctx_injected && ctx_flips == 2'd1 : ctx_single;
    assign ctx_seen_double = bypass ? ctx_injected && ctx_flips == 2'd2 : ctx_double;
    assign hit = tag_seen[TAG_VALID] && !tag_seen_double && !ctx_seen_double
              && tag_seen[TAG_KEY_LSB +: TAG_KEY_W] == op_key;

    always_ff @(posedge lookup_gclk) begin
      if (!rst_n) begin
        way_tag[w]        <= '0;
        way_ctx[w]        <= '0;
        way_tag_single[w] <= 1'b0;
        way_tag_double[w] <= 1'b0;
        way_ctx_single[w] <= 1'b0;
        way_ctx_double[w] <= 1'b0;
        way_hit[w]        <= 1'b0;
      end else begin
        way_tag[w]        <= tag_seen;
        way_ctx[w]        <= ctx_seen;
        way_tag_single[w] <= tag_seen_single;
        way_tag_double[w] <= tag_seen_double;
        way_ctx_single[w] <= ctx_seen_single;
        way_ctx_double[w] <= ctx_seen_double;
        way_hit[w]        <= hit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update: way choice, per-flow machine, write data and record
  // ---------------------------------------------------------------------------

  logic [15:0] lfsr;

  always_ff @(posedge clk) begin
    if (!rst_n) lfsr <= 16'h0001;
    else        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // way state after decode
  logic [WAYS-1:0] tag_valid;
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] way_double;
  logic [WAYS-1:0] way_repair;
  logic [3:0]      corrected_words;
  logic [2:0]      uncorrected_words;

  // A context error behind an invalid tag is ignored. A tag with a
  // double-bit error cannot say whether it was valid, so it always counts.
  always_comb begin
    corrected_words   = '0;
    uncorrected_words = '0;
    for (int w = 0; w < WAYS; w++) begin
      tag_valid[w]  = way_tag[w][TAG_VALID] && !way_tag_double[w];
      way_live[w]   = tag_valid[w] && !way_ctx_double[w];
      way_double[w] = way_tag_double[w] || (tag_valid[w] && way_ctx_double[w]);
      way_repair[w] = way_tag_single[w] || way_tag_double[w]
                   || (tag_valid[w] && (way_ctx_single[w] || way_ctx_double[w]));
      corrected_words   = corrected_words + 4'(way_tag_single[w])
                        + 4'(tag_valid[w] && way_ctx_single[w]);
      uncorrected_words = uncorrected_words + 3'(way_double[w]);
    end
  end

  // hit, allocation, eviction
  logic            any_hit;
  logic [1:0]      hit_index;
  logic            alloc_allowed;
  logic            allocates;
  logic            alloc;
  logic            any_free;
  logic [1:0]      free_index;
  logic [1:0]      alloc_index;
  logic            evict;
  logic [1:0]      target_index;
  logic [WAYS-1:0] target;

  qpc_alloc_rule u_alloc_rule (
    .desc      (op_desc),
    .allocates (alloc_allowed)
  );

  always_comb begin
    any_hit    = |way_hit;
    hit_index  = '0;
    any_free   = !(&way_live);
    free_index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w])   hit_index  = 2'(w);
      if (!way_live[w]) free_index = 2'(w);
    end

    allocates   = alloc_allowed && !op_kind && op_desc[DESC_ICRC_OK];
    alloc       = !any_hit && allocates;
    alloc_index = any_free ? free_index : lfsr[1:0];
    evict       = alloc && !any_free;

    if (any_hit)    target_index = hit_index;
    else if (alloc) target_index = alloc_index;
    else            target_index = '0;
    target = (any_hit || alloc) ? WAYS'(1) << target_index : '0;
  end

  // hit way into the per-flow machine
  logic [TAG_STATE_W-1:0] hit_state;
  logic [CTX_W-1:0]       hit_ctx;

  always_comb begin
    hit_state = '0;
    hit_ctx   = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_state |= way_hit[w] ? way_tag[w][TAG_STATE_W-1:0] : '0;
      hit_ctx   |= way_hit[w] ? way_ctx[w] : '0;
    end
  end

  logic                   flow_write;
  logic [TAG_STATE_W-1:0] flow_state;
  logic [CTX_W-1:0]       flow_ctx;
  logic [3:0]             flow_code;
  logic [3:0]             flow_flags;
  logic [EVT_BODY_W-1:0]  flow_body;
  logic                   flow_untracked;

  qpc_flow_update u_flow_update (
    .alloc         (alloc),
    .hit           (any_hit),
    .desc          (op_desc),
    .tag_state     (hit_state),
    .ctx           (hit_ctx),
    .write_flow    (flow_write),
    .new_tag_state (flow_state),
    .new_ctx       (flow_ctx),
    .evt_code      (flow_code),
    .evt_flags     (flow_flags),
    .evt_body      (flow_body),
    .untracked     (flow_untracked)
  );

  // write data: the flow's way, corrected words, zero words
  logic [WAYS-1:0]  next_write_way;
  logic [TAG_W-1:0] next_tag [WAYS];
  logic [CTX_W-1:0] next_ctx [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      next_write_way[w] = (target[w] && flow_write) || way_repair[w];
      if (target[w] && flow_write) begin
        next_tag[w] = {1'b1, op_key, flow_state};
        next_ctx[w] = flow_ctx;
      end else if (way_double[w] || !tag_valid[w]) begin
        next_tag[w] = '0;
        next_ctx[w] = '0;
      end else begin
        next_tag[w] = way_tag[w];
        next_ctx[w] = way_ctx[w];
      end
    end
  end

  logic write_gclk;

  qpc_clock_gate u_write_cg (
    .clk         (clk),
    .enable      (!rst_n || update_valid),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (!rst_n) begin
      write_bucket <= '0;
      for (int w = 0; w < WAYS; w++) begin
        write_tag[w] <= '0;
        write_ctx[w] <= '0;
      end
    end else begin
      write_bucket <= op_bucket;
      for (int w = 0; w < WAYS; w++) begin
        write_tag[w] <= next_tag[w];
        write_ctx[w] <= next_ctx[w];
      end
    end
  end

  // Enables last exactly one cycle, which is the odd write cycle
  always_ff @(posedge clk) begin
    if (!rst_n) write_way <= '0;
    else        write_way <= update_valid ? next_write_way : '0;
  end

  // evicted flow: its QP low bits come back through the hash, since both
  // flows share the index {slice, bucket}
  function automatic logic [9:0] fold(logic [TAG_KEY_W-1:0] quotient);
    return quotient[9:0] ^ quotient[19:10] ^ quotient[29:20] ^ quotient[39:30]
         ^ {4'b0, quotient[45:40]};
  endfunction

  logic [TAG_KEY_W-1:0] victim_key;
  logic [23:0]          victim_psn;
  logic [23:0]          victim_qp;

  always_comb begin
    victim_key = '0;
    victim_psn = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (lfsr[1:0] == 2'(w)) begin
        victim_key = way_tag[w][TAG_KEY_LSB +: TAG_KEY_W];
        victim_psn = way_ctx[w][CTX_EPSN_LSB +: 24];
      end
    end
    victim_qp = {victim_key[13:0], op_qp[9:0] ^ fold(op_key) ^ fold(victim_key)};
  end

  // record
  logic [3:0]             own_code;
  logic [3:0]             record_code;
  logic [3:0]             record_flags;
  logic [23:0]            record_qp;
  logic [EVT_BODY_W-1:0]  record_body;
  logic [SLICE_EVT_W-1:0] record;

  always_comb begin
    own_code     = evict ? EVT_EVICT : flow_code;
    record_flags = {flow_flags[3:1], 1'b0};

    if (own_code != EVT_NONE)  record_code = own_code;
    else if (|way_double)      record_code = EVT_ECC;
    else if (|record_flags)    record_code = EVT_REASM;
    else                       record_code = EVT_NONE;

    if (evict) begin
      record_qp   = victim_qp;
      record_body = {victim_key[45:14], victim_psn, 24'b0};
    end else begin
      record_qp   = op_qp;
      record_body = (own_code != EVT_NONE) ? flow_body : '0;
    end

    raise  = record_code != EVT_NONE;
    record = {record_code, target_index, op_bucket, record_flags, way_double, record_qp, record_body};
  end

  logic evt_gclk;

  qpc_clock_gate u_evt_cg (
    .clk         (clk),
    .enable      (!rst_n || update_valid),
    .test_enable (scan_en),
    .gclk        (evt_gclk)
  );

  always_ff @(posedge evt_gclk) begin
    if (!rst_n) evt_data <= '0;
    else        evt_data <= record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) evt_valid <= 1'b0;
    else        evt_valid <= update_valid && raise;
  end

  // ---------------------------------------------------------------------------
  // Registers and ring node
  // ---------------------------------------------------------------------------

  logic       count_packet;
  logic       count_completion;
  logic [3:0] count_corrected;
  logic [2:0] count_uncorrected;
  logic       count_untracked;
  logic       count_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_packet      <= 1'b0;
      count_completion  <= 1'b0;
      count_corrected   <= '0;
      count_uncorrected <= '0;
      count_untracked   <= 1'b0;
      count_event       <= 1'b0;
    end else begin
      count_packet      <= update_valid && !op_kind;
      count_completion  <= update_valid && op_kind;
      count_corrected   <= update_valid ? corrected_words : '0;
      count_uncorrected <= update_valid ? uncorrected_words : '0;
      count_untracked   <= update_valid && flow_untracked;
      count_event       <= update_valid && raise;
    end
  end

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic        inject_done;

  assign inject_done = inject_armed && write_way[inject_target[1:0]];

  qpc_slice_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_status        (reg_status),
    .inject_armed      (inject_armed),
    .inject_target     (inject_target),
    .inject_second     (inject_second),
    .inject_first_bit  (inject_first_bit),
    .inject_second_bit (inject_second_bit),
    .inject_done       (inject_done),
    .count_packet      (count_packet),
    .count_completion  (count_completion),
    .count_corrected   (count_corrected),
    .count_uncorrected (count_uncorrected),
    .count_untracked   (count_untracked),
    .count_event       (count_event)
  );

  qpc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .core_busy      (core_busy),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

endmodule
