// Packet ingress: header extractor, ICRC check and descriptor buffer
//
// Beats are registered at the port (stage A), where header fields are captured and the ICRC engine takes one
// beat a cycle. The cycle after a frame's last beat (stage B) reads the fields and the ICRC result and classifies
// the frame, stage C does the arithmetic, and the descriptor lands in a two-entry buffer four cycles after the
// last beat was accepted. A frame reserves a buffer entry with its first beat and holds it until the frame is
// dropped or its descriptor leaves, so pkt_tready only falls between frames and no frame in flight is lost.
module qpc_ingress
  import qpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              arst_n,

  input  logic [255:0]      pkt_tdata,
  input  logic [31:0]       pkt_tkeep,
  input  logic              pkt_tlast,
  input  logic              pkt_tvalid,
  output logic              pkt_tready,

  input  logic              ingress_enable,
  input  logic [2:0]        mtu_code,

  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [DESC_W-1:0] desc_data,
  output logic [1:0]        desc_slice,

  output logic              cnt_non_roce,
  output logic              cnt_malformed
);

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ROCE_UDP_PORT  = 16'd4791;

  // A buffered descriptor. Lengths stay below 2^25: a payload is under 2^16, a response count at most 2^24.
  typedef struct packed {
    logic [1:0]  slice;
    logic [7:0]  bucket;
    logic [31:0] addr;
    logic [23:0] qp;
    logic [7:0]  opcode;
    logic [23:0] psn;
    logic [24:0] length;
    logic [31:0] imm;
    logic        has_imm;
    logic        icrc_good;
  } entry_t;

  // Port side
  logic        accept;
  logic        frame_start;
  logic        open_q;
  logic        synced_q;
  logic [1:0]  port_beat_q;
  logic [1:0]  reserved_q;
  logic [1:0]  reserved_next;
  logic        open_next;
  logic        drop;
  logic        pop;

  assign accept      = pkt_tvalid & pkt_tready;
  assign frame_start = accept & !open_q;
  assign open_next   = accept ? !pkt_tlast : open_q;

  // Stage A: the registered beat
  logic         a_valid;
  logic         a_first;
  logic         a_last;
  logic         a_discard;
  logic         a_tagged;
  logic [1:0]   a_index;
  logic [255:0] a_data;
  logic [31:0]  a_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      synced_q    <= 1'b0;
      port_beat_q <= '0;
      a_valid     <= 1'b0;
      a_first     <= 1'b0;
      a_last      <= 1'b0;
      a_discard   <= 1'b0;
      a_tagged    <= 1'b0;
      a_index     <= '0;
      a_data      <= '0;
      a_keep      <= '0;
    end else begin
      a_valid   <= accept;
      a_first   <= !open_q;
      a_last    <= pkt_tlast;
      a_discard <= !synced_q;
      a_tagged  <= {pkt_tdata[8*12 +: 8], pkt_tdata[8*13 +: 8]} == ETHERTYPE_VLAN;
      a_index   <= port_beat_q;
      a_data    <= pkt_tdata;
      a_keep    <= pkt_tkeep;
      if (accept) begin
        open_q      <= !pkt_tlast;
        synced_q    <= synced_q | pkt_tlast;
        port_beat_q <= pkt_tlast ? 2'd0 : (port_beat_q == 2'd3 ? 2'd3 : port_beat_q + 2'd1);
      end
    end
  end

  // Tag and covered region, both known from the first beat
  logic        vlan_q;
  logic        vlan_cur;
  logic [15:0] first_total_len;
  logic [16:0] first_end_pos;
  logic [11:0] first_end_beat;
  logic        region_q;
  logic [10:0] to_end_q;
  logic        to_end_zero_q;
  logic [4:0]  end_lane_q;
  logic        at_end;

  assign vlan_cur        = a_first ? a_tagged : vlan_q;
  assign first_total_len = vlan_cur ? {a_data[8*20 +: 8], a_data[8*21 +: 8]}
                                    : {a_data[8*16 +: 8], a_data[8*17 +: 8]};
  assign first_end_pos   = {1'b0, first_total_len} + (vlan_cur ? 17'd17 : 17'd13);
  assign first_end_beat  = first_end_pos[16:5];
  assign at_end          = region_q & to_end_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vlan_q        <= 1'b0;
      region_q      <= 1'b0;
      to_end_q      <= '0;
      to_end_zero_q <= 1'b0;
      end_lane_q    <= '0;
    end else if (a_valid) begin
      if (a_first) begin
        vlan_q        <= vlan_cur;
        region_q      <= first_end_beat != '0;
        to_end_q      <= 11'(first_end_beat - 12'd1);
        to_end_zero_q <= first_end_beat == 12'd1;
        end_lane_q    <= first_end_pos[4:0];
      end else if (region_q) begin
        if (to_end_zero_q) begin
          region_q <= 1'b0;
        end else begin
          to_end_q      <= to_end_q - 11'd1;
          to_end_zero_q <= to_end_q == 11'd1;
        end
      end
    end
  end

  // ICRC engine
  logic icrc_good;

  qpc_icrc u_icrc (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (a_valid & (a_first | region_q)),
    .beat_first  (a_first),
    .beat_second (a_index == 2'd1),
    .beat_vlan   (vlan_cur),
    .beat_end    (!a_first & at_end),
    .end_lane    (end_lane_q),
    .beat_data   (a_data),
    .icrc_good   (icrc_good)
  );

  // Header fields, offsets from the IPv4 header
  logic [15:0] f_ethertype;
  logic [7:0]  f_version;
  logic [15:0] f_total_len;
  logic [13:0] f_fragment;   // MF and offset
  logic [7:0]  f_protocol;
  logic [31:0] f_dst_addr;
  logic [15:0] f_udp_port;
  logic [7:0]  f_opcode;
  logic [5:0]  f_bth_flags;  // pad count and version
  logic [23:0] f_qp;
  logic [23:0] f_psn;
  logic [31:0] f_ext0;
  logic [31:0] f_ext8;
  logic [31:0] f_ext12;
  logic [31:0] f_ext16;

  qpc_ingress_field #(.OFFSET(-2), .BYTES(2)) u_ethertype (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_ethertype));
  qpc_ingress_field #(.OFFSET(0), .BYTES(1)) u_version (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_version));
  qpc_ingress_field #(.OFFSET(2), .BYTES(2)) u_total_len (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_total_len));
  qpc_ingress_field #(.OFFSET(6), .BYTES(2), .WIDTH(14)) u_fragment (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_fragment));
  qpc_ingress_field #(.OFFSET(9), .BYTES(1)) u_protocol (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_protocol));
  qpc_ingress_field #(.OFFSET(16), .BYTES(4)) u_dst_addr (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_dst_addr));
  qpc_ingress_field #(.OFFSET(22), .BYTES(2)) u_udp_port (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_udp_port));
  qpc_ingress_field #(.OFFSET(28), .BYTES(1)) u_opcode (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_opcode));
  qpc_ingress_field #(.OFFSET(29), .BYTES(1), .WIDTH(6)) u_bth_flags (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_bth_flags));
  qpc_ingress_field #(.OFFSET(33), .BYTES(3)) u_qp (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_qp));
  qpc_ingress_field #(.OFFSET(37), .BYTES(3)) u_psn (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_psn));
  qpc_ingress_field #(.OFFSET(40), .BYTES(4)) u_ext0 (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_ext0));
  qpc_ingress_field #(.OFFSET(48), .BYTES(4)) u_ext8 (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_ext8));
  qpc_ingress_field #(.OFFSET(52), .BYTES(4)) u_ext12 (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_ext12));
  qpc_ingress_field #(.OFFSET(56), .BYTES(4)) u_ext16 (
    .clk(clk), .rst_n(rst_n), .beat_valid(a_valid), .beat_index(a_index), .beat_vlan(vlan_cur), .beat_data(a_data),
    .value(f_ext16));

  // Frame length checks on the last beat. A frame that ends inside its BTH counts as not RoCEv2. The total
  // length reaches past the frame unless the region ended already, or ends in this beat on a byte that is kept.
  logic a_short;
  logic a_long;

  assign a_short = a_first | (a_index == 2'd1 && !a_keep[vlan_cur ? 25 : 21]);
  assign a_long  = !a_first & region_q & !(to_end_zero_q & a_keep[end_lane_q]);

  // Stage B: classify and pick the fields
  logic b_valid;
  logic b_discard;
  logic b_short;
  logic b_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_discard <= 1'b0;
      b_short   <= 1'b0;
      b_long    <= 1'b0;
    end else begin
      b_valid   <= a_valid & a_last;
      b_discard <= a_discard;
      b_short   <= a_short;
      b_long    <= a_long;
    end
  end

  logic       op_handled;
  logic [4:0] op_ext_len;
  logic       op_has_imm;
  logic [1:0] op_imm_at;   // 0 ImmDt alone, 1 behind DETH, 2 behind RETH
  logic       op_read;

  // Opcode table
  always_comb begin
    op_handled = 1'b1;
    op_ext_len = 5'd0;
    op_has_imm = 1'b0;
    op_imm_at  = 2'd0;
    op_read    = 1'b0;
    case (f_opcode)
      8'h00, 8'h01, 8'h02, 8'h04, 8'h07, 8'h08,
      8'h20, 8'h21, 8'h22, 8'h24, 8'h27, 8'h28: ;
      8'h03, 8'h05, 8'h09, 8'h23, 8'h25, 8'h29: begin
        op_ext_len = 5'd4;
        op_has_imm = 1'b1;
      end
      8'h06, 8'h0A, 8'h26, 8'h2A: op_ext_len = 5'd16;
      8'h0B, 8'h2B: begin
        op_ext_len = 5'd20;
        op_has_imm = 1'b1;
        op_imm_at  = 2'd2;
      end
      8'h0C: begin
        op_ext_len = 5'd16;
        op_read    = 1'b1;
      end
      // The interface document gives every response an AETH, READ RESPONSE MIDDLE included
      8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11: op_ext_len = 5'd4;
      8'h12: op_ext_len = 5'd12;
      8'h13, 8'h14: op_ext_len = 5'd28;
      8'h64: op_ext_len = 5'd8;
      8'h65: begin
        op_ext_len = 5'd12;
        op_has_imm = 1'b1;
        op_imm_at  = 2'd1;
      end
      default: op_handled = 1'b0;
    endcase
  end

  logic       b_roce;
  logic [6:0] b_min_len;
  logic [31:0] b_imm;

  assign b_roce = !b_short && f_ethertype == ETHERTYPE_IPV4 && f_version == 8'h45 && f_protocol == 8'd17
               && f_fragment == '0 && f_udp_port == ROCE_UDP_PORT && f_bth_flags[3:0] == 4'd0
               && op_handled;

  // IPv4, UDP, BTH and ICRC, the extension headers and the pad
  assign b_min_len = 7'd44 + {2'b0, op_ext_len} + {5'b0, f_bth_flags[5:4]};

  // READ response count, ceil(length / MTU) and at least 1: the division here, the rounding in stage C
  logic [2:0]  mtu_shift;
  logic [23:0] b_read_quotient;
  logic        b_read_round;

  assign mtu_shift       = mtu_code > 3'd4 ? 3'd4 : mtu_code;
  assign b_read_quotient = 24'(f_ext12 >> (8 + mtu_shift));
  assign b_read_round    = (f_ext12 & ((32'd256 << mtu_shift) - 32'd1)) != '0 || f_ext12 == '0;

  always_comb begin
    case (op_imm_at)
      2'd1:    b_imm = f_ext8;
      2'd2:    b_imm = f_ext16;
      default: b_imm = f_ext0;
    endcase
    if (!op_has_imm) b_imm = '0;
  end

  // Stage C: lengths, hash, outcome
  logic        c_valid;
  logic        c_discard;
  logic        c_roce;
  logic        c_long;
  logic        c_icrc_good;
  logic [15:0] c_total_len;
  logic [6:0]  c_min_len;
  logic [31:0] c_dst_addr;
  logic [23:0] c_qp;
  logic [7:0]  c_opcode;
  logic [23:0] c_psn;
  logic [31:0] c_imm;
  logic        c_has_imm;
  logic        c_read;
  logic [23:0] c_read_quotient;
  logic        c_read_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid     <= 1'b0;
      c_discard   <= 1'b0;
      c_roce      <= 1'b0;
      c_long      <= 1'b0;
      c_icrc_good <= 1'b0;
      c_total_len <= '0;
      c_min_len   <= '0;
      c_dst_addr  <= '0;
      c_qp        <= '0;
      c_opcode    <= '0;
      c_psn       <= '0;
      c_imm       <= '0;
      c_has_imm   <= 1'b0;
      c_read      <= 1'b0;
      c_read_quotient <= '0;
      c_read_round    <= 1'b0;
    end else begin
      c_valid     <= b_valid;
      c_discard   <= b_discard;
      c_roce      <= b_roce;
      c_long      <= b_long;
      c_icrc_good <= icrc_good;
      c_total_len <= f_total_len;
      c_min_len   <= b_min_len;
      c_dst_addr  <= f_dst_addr;
      c_qp        <= f_qp;
      c_opcode    <= f_opcode;
      c_psn       <= f_psn;
      c_imm       <= b_imm;
      c_has_imm   <= op_has_imm;
      c_read      <= op_read;
      c_read_quotient <= b_read_quotient;
      c_read_round    <= b_read_round;
    end
  end

  logic        c_malformed;
  logic [15:0] c_payload;
  logic [1:0]  c_slice;
  logic [7:0]  c_bucket;
  logic        keep;
  entry_t      new_entry;

  assign c_malformed = c_long | (c_total_len < {9'b0, c_min_len});
  assign c_payload   = c_total_len - {9'b0, c_min_len};

  qpc_flow_hash u_hash (
    .addr   (c_dst_addr),
    .qp     (c_qp),
    .slice  (c_slice),
    .bucket (c_bucket)
  );

  assign keep = c_valid & !c_discard & c_roce & !c_malformed;
  assign drop = c_valid & !keep;

  assign new_entry = '{
    slice:     c_slice,
    bucket:    c_bucket,
    addr:      c_dst_addr,
    qp:        c_qp,
    opcode:    c_opcode,
    psn:       c_psn,
    length:    c_read ? {1'b0, c_read_quotient} + {24'b0, c_read_round} : {9'b0, c_payload},
    imm:       c_imm,
    has_imm:   c_has_imm,
    icrc_good: c_icrc_good
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_non_roce  <= 1'b0;
      cnt_malformed <= 1'b0;
    end else begin
      cnt_non_roce  <= c_valid & !c_discard & !c_roce;
      cnt_malformed <= c_valid & !c_discard & c_roce & c_malformed;
    end
  end

  // Descriptor buffer: the head drives the outputs, the tail is its one spare entry
  logic   head_valid_q;
  logic   tail_valid_q;
  entry_t head_q;
  entry_t tail_q;
  logic              head_load;

  assign pop       = head_valid_q & desc_ready;
  assign head_load = !head_valid_q | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      head_q       <= '0;
      tail_q       <= '0;
    end else begin
      if (head_load) begin
        head_q       <= tail_valid_q ? tail_q : new_entry;
        head_valid_q <= tail_valid_q | keep;
      end
      if (!tail_valid_q | pop) tail_q <= new_entry;
      tail_valid_q <= tail_valid_q ? (!pop | keep) : (keep & !head_load);
    end
  end

  assign desc_valid = head_valid_q;
  assign desc_slice = head_q.slice;

  always_comb begin
    desc_data                          = '0;
    desc_data[DESC_KIND]               = 1'b0;
    desc_data[DESC_BUCKET_LSB +: 8]    = head_q.bucket;
    desc_data[DESC_ADDR_LSB +: 32]     = head_q.addr;
    desc_data[DESC_QP_LSB +: 24]       = head_q.qp;
    desc_data[DESC_OPCODE_LSB +: 8]    = head_q.opcode;
    desc_data[DESC_PSN_LSB +: 24]      = head_q.psn;
    desc_data[DESC_LENGTH_LSB +: 25]   = head_q.length;
    desc_data[DESC_IMM_LSB +: 32]      = head_q.imm;
    desc_data[DESC_HAS_IMM]            = head_q.has_imm;
    desc_data[DESC_ICRC_OK]            = head_q.icrc_good;
  end

  // Entry reservations and ready
  assign reserved_next = reserved_q + {1'b0, frame_start} - {1'b0, drop} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved_q <= '0;
    else
      reserved_q <= reserved_next;
  end

  // Ready is also cleared at once by arst_n, which asserts with the core
  // reset, so no beat is taken at a clk edge at which rst_n is low.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      pkt_tready <= 1'b0;
    else if (!rst_n)
      pkt_tready <= 1'b0;
    else
      pkt_tready <= ingress_enable & (open_next | reserved_next < 2'd2);
  end

endmodule
