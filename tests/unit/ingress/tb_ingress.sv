// Unit testbench of qpc_ingress: frames built from the interface document, descriptors and counters checked

module tb_ingress;
  import qpc_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] pkt_tdata = '0;
  logic [31:0]  pkt_tkeep = '0;
  logic         pkt_tlast = 1'b0;
  logic         pkt_tvalid = 1'b0;
  logic         pkt_tready;
  logic         ingress_enable = 1'b0;
  logic [2:0]   mtu_code = 3'd2;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic [162:0] desc_data;
  logic [1:0]   desc_slice;
  logic         cnt_non_roce;
  logic         cnt_malformed;

  always #1 clk = ~clk;

  // The unit's asynchronous clear of its port handshake follows the reset here
  logic arst_n;
  assign arst_n = rst_n;

  qpc_ingress dut (.*);

  // Frame contents and the outcome that the interface document gives
  typedef enum int {
    NR_NONE, NR_ETHERTYPE, NR_IHL, NR_PROTOCOL, NR_MORE_FRAGMENTS, NR_FRAGMENT_OFFSET, NR_UDP_PORT, NR_VERSION,
    NR_DOUBLE_TAG
  } non_roce_t;

  typedef struct {
    bit          vlan;
    logic [7:0]  opcode;
    int          payload_len;
    int          pad;
    logic [31:0] dst_addr;
    logic [23:0] qp;
    logic [23:0] psn;
    logic [31:0] dma_len;
    logic [31:0] imm;
    bit          bad_icrc;
    int          length_delta;  // added to the IPv4 total length after the packet is built
    int          truncate;      // bytes cut from the end of the frame
    int          trailer;       // bytes sent after the IPv4 packet and any padding
    int          cut_to;        // frame length after cutting, 0 for no cut
    non_roce_t   non_roce;
  } frame_params_t;

  class frame_c;
    byte unsigned bytes[$];
  endclass

  typedef struct {
    logic [162:0] desc;
    logic [1:0]   slice;
  } expected_t;

  expected_t expected[$];
  longint    accept_cycles[$];
  int        expected_non_roce;
  int        expected_malformed;
  int        seen_non_roce;
  int        seen_malformed;
  int        seen_desc;
  int        seen_icrc_bad;
  int        errors;
  int        frames_sent;
  longint    cycle;
  bit        check_latency;
  int        ready_pct = 100;
  int        worst_latency;

  // Plain bitwise CRC-32, reflected, as the ICRC definition gives
  function automatic logic [31:0] crc32(byte unsigned data[$]);
    logic [31:0] c = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (c[0] ^ data[i][b]) c = (c >> 1) ^ 32'hEDB8_8320;
        else                   c = c >> 1;
      end
    end
    return ~c;
  endfunction

  // Flow hash written bit by bit: quotient bit i folds onto index bit i mod 10
  function automatic logic [9:0] flow_index(logic [31:0] addr, logic [23:0] qp);
    logic [45:0] q = {addr, qp[23:10]};
    logic [9:0]  index = qp[9:0];
    for (int i = 0; i < 46; i++) index[i % 10] ^= q[i];
    return index;
  endfunction

  function automatic bit handled(logic [7:0] op);
    return (op <= 8'h14) || (op >= 8'h20 && op <= 8'h2B) || op == 8'h64 || op == 8'h65;
  endfunction

  // Extension header bytes after the BTH
  function automatic int ext_len(logic [7:0] op);
    if (op == 8'h64) return 8;
    if (op == 8'h65) return 12;
    case (op & 8'h1F)
      8'h03, 8'h05, 8'h09: return 4;
      8'h06, 8'h0A:        return 16;
      8'h0B:               return 20;
      8'h0C:               return 16;
      8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11: return 4;
      8'h12:               return 12;
      8'h13, 8'h14:        return 28;
      default:             return 0;
    endcase
  endfunction

  function automatic bit has_imm(logic [7:0] op);
    return op == 8'h65 || (op < 8'h40 && ((op & 8'h1F) inside {8'h03, 8'h05, 8'h09, 8'h0B}));
  endfunction

  function automatic logic [31:0] response_count(logic [31:0] dma_len, logic [2:0] code);
    longint mtu = 256 << (code > 4 ? 4 : code);
    if (dma_len == 0) return 1;
    return 32'((longint'(dma_len) + mtu - 1) / mtu);
  endfunction

  function automatic void put16(ref byte unsigned f[$], input logic [15:0] v);
    f.push_back(v[15:8]);
    f.push_back(v[7:0]);
  endfunction

  function automatic void put24(ref byte unsigned f[$], input logic [23:0] v);
    f.push_back(v[23:16]);
    f.push_back(v[15:8]);
    f.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned f[$], input logic [31:0] v);
    put16(f, v[31:16]);
    put16(f, v[15:0]);
  endfunction

  function automatic void put_random(ref byte unsigned f[$], input int count);
    repeat (count) f.push_back(8'($urandom));
  endfunction

  // ICRC over the prefix and the masked bytes from the IPv4 header up to (not including) byte stop
  function automatic logic [31:0] icrc_of(byte unsigned f[$], int l2, int stop);
    byte unsigned covered[$];
    repeat (8) covered.push_back(8'hFF);
    for (int i = l2; i < stop; i++) begin
      int k = i - l2;
      if (k == 1 || k == 8 || k == 10 || k == 11 || k == 26 || k == 27 || k == 32) covered.push_back(8'hFF);
      else covered.push_back(f[i]);
    end
    return crc32(covered);
  endfunction

  // The reference model parses every frame too, so both readings of the interface document must agree
  logic [162:0] model_desc;

  function automatic void cross_check(frame_c fr, qpc_model_pkg::frame_class_t expected_class);
    qpc_model_pkg::bytes_t       copy = fr.bytes;
    qpc_model_pkg::desc_t        d;
    qpc_model_pkg::frame_class_t model_class = qpc_model_pkg::parse_frame(copy, mtu_code, d);
    if (model_class != expected_class) begin
      $error("testbench and reference model differ on a frame: %s against %s", expected_class.name(),
             model_class.name());
      errors++;
    end
    model_desc = {1'b0, d.bucket, d.addr, d.qp, d.opcode, d.psn, d.length, d.imm, d.has_imm, d.icrc_ok};
  endfunction

  // Build a frame and queue what the ingress must make of it
  function automatic frame_c build_frame(frame_params_t p);
    frame_c       fr = new();
    int           l2 = p.vlan ? 18 : 14;
    int           ext = ext_len(p.opcode);
    int           total_len = 20 + 8 + 12 + ext + p.payload_len + p.pad + 4;
    int           claimed = total_len + p.length_delta;
    logic [31:0]  icrc;
    bit           roce;
    bit           malformed;
    bit           icrc_good;
    int           flen;

    // Ethernet
    put_random(fr.bytes, 12);
    if (p.vlan || p.non_roce == NR_DOUBLE_TAG) begin
      put16(fr.bytes, 16'h8100);
      put16(fr.bytes, 16'($urandom));
    end
    if (p.non_roce == NR_DOUBLE_TAG) begin
      put16(fr.bytes, 16'h8100);
      put16(fr.bytes, 16'($urandom));
      l2 = 22;
    end
    put16(fr.bytes, p.non_roce == NR_ETHERTYPE ? 16'h86DD : 16'h0800);

    // IPv4
    fr.bytes.push_back(p.non_roce == NR_IHL ? 8'h46 : 8'h45);
    put_random(fr.bytes, 1);
    put16(fr.bytes, 16'(claimed));
    put_random(fr.bytes, 2);
    begin
      logic [15:0] fragment = $urandom_range(1) ? 16'h4000 : 16'h0000;
      if (p.non_roce == NR_MORE_FRAGMENTS)  fragment |= 16'h2000;
      if (p.non_roce == NR_FRAGMENT_OFFSET) fragment |= 16'(1 << $urandom_range(12));
      put16(fr.bytes, fragment);
    end
    put_random(fr.bytes, 1);
    fr.bytes.push_back(p.non_roce == NR_PROTOCOL ? 8'd6 : 8'd17);
    put_random(fr.bytes, 2);
    put_random(fr.bytes, 4);
    put32(fr.bytes, p.dst_addr);

    // UDP
    put_random(fr.bytes, 2);
    put16(fr.bytes, p.non_roce == NR_UDP_PORT ? 16'd4792 : 16'd4791);
    put16(fr.bytes, 16'(total_len - 20));
    put_random(fr.bytes, 2);

    // BTH
    fr.bytes.push_back(p.opcode);
    fr.bytes.push_back({2'($urandom), 2'(p.pad), p.non_roce == NR_VERSION ? 4'd1 : 4'd0});
    put_random(fr.bytes, 2);
    put_random(fr.bytes, 1);
    put24(fr.bytes, p.qp);
    put_random(fr.bytes, 1);
    put24(fr.bytes, p.psn);

    // Extension headers, in the order of the opcode table
    if (p.opcode == 8'h64 || p.opcode == 8'h65) begin
      put_random(fr.bytes, 8);
      if (p.opcode == 8'h65) put32(fr.bytes, p.imm);
    end else begin
      case (p.opcode & 8'h1F)
        8'h03, 8'h05, 8'h09: put32(fr.bytes, p.imm);
        8'h06, 8'h0A, 8'h0C: begin
          put_random(fr.bytes, 12);
          put32(fr.bytes, p.dma_len);
        end
        8'h0B: begin
          put_random(fr.bytes, 12);
          put32(fr.bytes, p.dma_len);
          put32(fr.bytes, p.imm);
        end
        default: put_random(fr.bytes, ext);
      endcase
    end

    put_random(fr.bytes, p.payload_len);
    repeat (p.pad) fr.bytes.push_back(8'h00);

    icrc = icrc_of(fr.bytes, l2, fr.bytes.size());
    if (p.bad_icrc) icrc ^= 32'(1) << $urandom_range(31);
    for (int i = 0; i < 4; i++) fr.bytes.push_back(icrc[8*i +: 8]);

    // Ethernet padding, then anything the sender adds
    while (fr.bytes.size() < 60) fr.bytes.push_back(8'($urandom));
    put_random(fr.bytes, p.trailer);
    repeat (p.truncate) void'(fr.bytes.pop_back());
    while (p.cut_to > 0 && fr.bytes.size() > p.cut_to) void'(fr.bytes.pop_back());
    flen = fr.bytes.size();

    // Outcome
    roce      = p.non_roce == NR_NONE && handled(p.opcode) && flen >= l2 + 40;
    malformed = claimed < 44 + ext + p.pad || l2 + claimed > flen;
    cross_check(fr, roce ? (malformed ? qpc_model_pkg::FRAME_MALFORMED : qpc_model_pkg::FRAME_ROCE)
                         : qpc_model_pkg::FRAME_NON_ROCE);
    if (!roce) begin
      expected_non_roce++;
    end else if (malformed) begin
      expected_malformed++;
    end else begin
      expected_t e;
      logic [9:0] index = flow_index(p.dst_addr, p.qp);
      int stop = l2 + claimed - 4;
      logic [31:0] carried = {fr.bytes[stop + 3], fr.bytes[stop + 2], fr.bytes[stop + 1], fr.bytes[stop]};
      icrc_good = icrc_of(fr.bytes, l2, stop) == carried;
      if (p.length_delta == 0 && p.truncate == 0 && p.cut_to == 0 && icrc_good == p.bad_icrc) begin
        $error("testbench: ICRC of an unchanged frame came out %0d with bad_icrc %0d", icrc_good, p.bad_icrc);
        errors++;
      end
      e.desc = '0;
      e.desc[DESC_KIND]               = 1'b0;
      e.desc[DESC_BUCKET_LSB +: 8]    = index[7:0];
      e.desc[DESC_ADDR_LSB +: 32]     = p.dst_addr;
      e.desc[DESC_QP_LSB +: 24]       = p.qp;
      e.desc[DESC_OPCODE_LSB +: 8]    = p.opcode;
      e.desc[DESC_PSN_LSB +: 24]      = p.psn;
      e.desc[DESC_LENGTH_LSB +: 32]   = p.opcode == 8'h0C ? response_count(p.dma_len, mtu_code)
                                                          : 32'(claimed - 44 - ext - p.pad);
      e.desc[DESC_IMM_LSB +: 32]      = has_imm(p.opcode) ? p.imm : 32'd0;
      e.desc[DESC_HAS_IMM]            = has_imm(p.opcode);
      e.desc[DESC_ICRC_OK]            = icrc_good;
      e.slice = index[9:8];
      if (model_desc != e.desc) begin
        $error("testbench and reference model differ on a descriptor: %h against %h", e.desc, model_desc);
        errors++;
      end
      expected.push_back(e);
    end
    return fr;
  endfunction

  function automatic frame_params_t good_params(logic [7:0] opcode, bit vlan);
    frame_params_t p;
    p = '{default: 0, non_roce: NR_NONE};
    p.vlan        = vlan;
    p.opcode      = opcode;
    p.payload_len = (opcode == 8'h0C || opcode == 8'h13 || opcode == 8'h14) ? 0 : $urandom_range(300);
    p.pad         = p.payload_len == 0 ? 0 : (4 - p.payload_len % 4) % 4;
    p.dst_addr    = $urandom;
    p.qp          = 24'($urandom);
    p.psn         = 24'($urandom);
    p.dma_len     = $urandom_range(3) == 0 ? 32'($urandom_range(4)) : $urandom;
    p.imm         = $urandom;
    p.non_roce    = NR_NONE;
    return p;
  endfunction

  function automatic logic [7:0] random_handled_opcode();
    logic [7:0] op;
    do op = 8'($urandom_range(8'h6F)); while (!handled(op));
    return op;
  endfunction

  // Beat driver, with tvalid gaps of gap_pct percent. The stimulus side of the bench moves on falling edges
  // only, and learns from beat_taken whether the rising edge before took the beat.
  logic beat_taken;

  always @(posedge clk) beat_taken <= pkt_tvalid & pkt_tready;

  task automatic send_beats(frame_c fr, int first_beat, int end_beat, int gap_pct, bit note_accept);
    int n = fr.bytes.size();
    for (int b = first_beat; b < end_beat; b++) begin
      while ($urandom_range(99) < gap_pct) begin
        pkt_tvalid = 1'b0;
        pkt_tdata  = {8{$urandom}};
        pkt_tlast  = 1'($urandom);
        @(negedge clk);
      end
      pkt_tvalid = 1'b1;
      pkt_tlast  = (b + 1) * 32 >= n;
      for (int k = 0; k < 32; k++) begin
        pkt_tdata[8*k +: 8] = 32 * b + k < n ? fr.bytes[32 * b + k] : 8'($urandom);
        pkt_tkeep[k]        = 32 * b + k < n;
      end
      @(negedge clk);
      while (!beat_taken) @(negedge clk);
      if ((b + 1) * 32 >= n && note_accept) accept_cycles.push_back(cycle - 1);
    end
    pkt_tvalid = 1'b0;
  endtask

  task automatic send_frame(frame_params_t p, int gap_pct);
    int count_before = expected.size();
    frame_c fr = build_frame(p);
    send_beats(fr, 0, (fr.bytes.size() + 31) / 32, gap_pct, expected.size() != count_before);
    frames_sent++;
  endtask

  // Descriptor monitor
  logic         last_valid;
  logic         last_ready;
  logic [162:0] last_data;
  longint       shown_since;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      if (last_valid && !last_ready && (!desc_valid || desc_data !== last_data)) begin
        $error("descriptor changed or withdrawn before it was taken");
        errors++;
      end
      if (desc_valid && (!last_valid || last_ready)) shown_since = cycle;
      if (desc_valid && desc_ready) begin
        seen_desc++;
        if (!desc_data[DESC_ICRC_OK]) seen_icrc_bad++;
        if (expected.size() == 0) begin
          $error("descriptor %h with none expected", desc_data);
          errors++;
        end else begin
          automatic expected_t e = expected.pop_front();
          automatic longint accepted = accept_cycles.pop_front();
          if (desc_data !== e.desc || desc_slice !== e.slice) begin
            $error("descriptor %h slice %0d, expected %h slice %0d", desc_data, desc_slice, e.desc, e.slice);
            errors++;
          end
          if (shown_since - accepted > worst_latency) worst_latency = int'(shown_since - accepted);
          if (check_latency && shown_since - accepted > 4) begin
            $error("descriptor shown %0d cycles after the last beat", shown_since - accepted);
            errors++;
          end
        end
      end
      last_valid <= desc_valid;
      last_ready <= desc_ready;
      last_data  <= desc_data;
      if (cnt_non_roce)  seen_non_roce++;
      if (cnt_malformed) seen_malformed++;
      if (cnt_non_roce && cnt_malformed) begin
        $error("both counter strobes in one cycle");
        errors++;
      end
    end
  end

  // Ready policy, and no ready while the ingress is disabled
  logic enable_q;

  always @(posedge clk) begin
    if (rst_n && !enable_q && pkt_tready) begin
      $error("pkt_tready high the cycle after ingress_enable was low");
      errors++;
    end
    enable_q   <= ingress_enable;
    desc_ready <= $urandom_range(99) < ready_pct;
  end

  task automatic drain_and_check(string phase);
    int wait_cycles = 0;
    ready_pct = 100;
    while ((expected.size() != 0 || seen_non_roce != expected_non_roce || seen_malformed != expected_malformed)
           && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (8) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%s: %0d descriptors missing", phase, expected.size());
      errors++;
    end
    if (seen_non_roce != expected_non_roce || seen_malformed != expected_malformed) begin
      $error("%s: non-RoCE %0d (expected %0d), malformed %0d (expected %0d)", phase, seen_non_roce,
             expected_non_roce, seen_malformed, expected_malformed);
      errors++;
    end
    $display("%s: %0d frames, %0d descriptors (%0d with a bad ICRC), %0d non-RoCE, %0d malformed, errors so far %0d",
             phase, frames_sent, seen_desc, seen_icrc_bad, seen_non_roce, seen_malformed, errors);
  endtask

  task automatic apply_reset(int cycles);
    rst_n          = 1'b0;
    ingress_enable = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    accept_cycles.delete();
    expected_non_roce  = 0;
    expected_malformed = 0;
    seen_non_roce      = 0;
    seen_malformed     = 0;
    repeat (3) @(negedge clk);
    ingress_enable = 1'b1;
  endtask

  // The first frame after every reset is dropped whole, so each reset is followed by one sacrificial frame
  task automatic resync();
    frame_c fr;
    frame_params_t p = good_params(8'h04, 1'b0);
    int before_desc = expected.size();
    int before_non_roce = expected_non_roce;
    int before_malformed = expected_malformed;
    fr = build_frame(p);
    while (expected.size() > before_desc) void'(expected.pop_back());
    expected_non_roce  = before_non_roce;
    expected_malformed = before_malformed;
    send_beats(fr, 0, (fr.bytes.size() + 31) / 32, 0, 1'b0);
  endtask

  initial begin
    frame_params_t p;
    byte unsigned  check[$];
    automatic string check_text = "123456789";
    int            seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // The CRC routine against the CRC-32 check value
    foreach (check_text[i]) check.push_back(check_text[i]);
    if (crc32(check) !== 32'hCBF4_3926) begin
      $error("crc32 routine gives %h for the check string", crc32(check));
      errors++;
    end

    apply_reset(10);
    resync();

    // Every handled opcode, with and without the tag, one frame straight after another
    check_latency = 1'b1;
    for (int op = 0; op < 256; op++) begin
      if (!handled(8'(op))) continue;
      for (int v = 0; v < 2; v++) send_frame(good_params(8'(op), 1'(v)), 0);
    end
    drain_and_check("opcodes");

    // READ response counts for every MTU code, with lengths around the MTU multiples
    for (int code = 0; code < 8; code++) begin
      mtu_code = 3'(code);
      @(negedge clk);
      for (int k = 0; k < 12; k++) begin
        automatic int mtu = 256 << (code > 4 ? 4 : code);
        p = good_params(8'h0C, 1'($urandom));
        case (k)
          0:       p.dma_len = 0;
          1:       p.dma_len = 1;
          2:       p.dma_len = mtu - 1;
          3:       p.dma_len = mtu;
          4:       p.dma_len = mtu + 1;
          5:       p.dma_len = 32'hFFFF_FFFF;
          default: p.dma_len = $urandom;
        endcase
        send_frame(p, 0);
      end
      drain_and_check($sformatf("read counts, MTU code %0d", code));
    end
    mtu_code = 3'd2;

    // Every lane for the region's last byte, with and without the tag
    for (int v = 0; v < 2; v++) begin
      for (int len = 64; len < 96; len++) begin
        p = good_params(8'h01, 1'(v));
        p.payload_len = len;
        p.pad         = len % 4;
        send_frame(p, 0);
      end
    end
    drain_and_check("end lanes");

    // Short frames: payloads of 0 to 16 bytes, so the frame is padded to 60 bytes
    for (int len = 0; len <= 16; len++) begin
      p = good_params(len % 2 ? 8'h04 : 8'h24, 1'($urandom));
      p.payload_len = len;
      p.pad         = (4 - len % 4) % 4;
      send_frame(p, 0);
      p = good_params(8'h64, 1'($urandom));
      p.payload_len = len;
      p.pad         = 0;
      send_frame(p, 0);
    end
    drain_and_check("padded frames");

    // Bad ICRC, region ending before tlast, and lengths past tlast
    for (int k = 0; k < 40; k++) begin
      p = good_params(random_handled_opcode(), 1'($urandom));
      p.bad_icrc = 1'b1;
      send_frame(p, 0);
      p = good_params(random_handled_opcode(), 1'($urandom));
      p.trailer = $urandom_range(1, 100);
      send_frame(p, 0);
      p = good_params(random_handled_opcode(), 1'($urandom));
      p.length_delta = $urandom_range(1, 40);
      send_frame(p, 0);
      p = good_params(random_handled_opcode(), 1'($urandom));
      p.truncate = $urandom_range(1, 8);
      send_frame(p, 0);
      p = good_params(random_handled_opcode(), 1'($urandom));
      p.length_delta = -$urandom_range(1, 60);
      send_frame(p, 0);
    end
    drain_and_check("ICRC and length faults");

    // Frames that are not RoCEv2
    for (int k = 0; k < 60; k++) begin
      p = good_params(random_handled_opcode(), 1'($urandom));
      p.non_roce = non_roce_t'($urandom_range(1, 8));
      send_frame(p, 0);
      p = good_params(8'($urandom), 1'($urandom));
      send_frame(p, 0);
    end
    for (int v = 0; v < 2; v++) begin
      for (int len = 50 + 4 * v; len < 58 + 4 * v; len++) begin
        p = good_params(8'h04, 1'(v));
        p.payload_len = 16;
        p.cut_to      = len;
        send_frame(p, 0);
      end
    end
    for (int k = 0; k < 20; k++) begin
      automatic frame_c fr = new();
      put_random(fr.bytes, $urandom_range(1, 53));
      expected_non_roce++;
      send_beats(fr, 0, (fr.bytes.size() + 31) / 32, 0, 1'b0);
    end
    drain_and_check("not RoCEv2");

    // Everything mixed, with tvalid gaps and a dispatcher that stalls
    check_latency = 1'b0;
    ready_pct = 50;
    for (int k = 0; k < 1500; k++) begin
      p = good_params(random_handled_opcode(), 1'($urandom));
      case ($urandom_range(9))
        0: p.bad_icrc = 1'b1;
        1: p.non_roce = non_roce_t'($urandom_range(1, 8));
        2: p.length_delta = $urandom_range(1) ? $urandom_range(1, 20) : -$urandom_range(1, 20);
        3: p.trailer = $urandom_range(1, 70);
        4: p.opcode = 8'($urandom);
        5: p.payload_len = $urandom_range(16);
        default: ;
      endcase
      if (p.opcode == 8'h0C || p.opcode == 8'h13 || p.opcode == 8'h14) p.payload_len = 0;
      p.pad = p.payload_len == 0 ? 0 : (4 - p.payload_len % 4) % 4;
      if (k % 100 == 0) ready_pct = $urandom_range(5, 100);
      send_frame(p, $urandom_range(40));
    end
    drain_and_check("mixed traffic");

    // Back to back with the dispatcher always ready: no beat of a frame may wait
    begin
      automatic longint start = cycle;
      automatic int beats = 0;
      check_latency = 1'b1;
      for (int k = 0; k < 200; k++) begin
        p = good_params(8'h01, 1'b0);
        p.payload_len = 64;
        p.pad         = 0;
        send_frame(p, 0);
        beats += 4;
      end
      drain_and_check("back to back");
      $display("back to back: %0d beats of 122-byte frames in %0d cycles", beats, cycle - start);
      if (cycle - start > beats + 20) begin
        $error("back to back frames were held up");
        errors++;
      end
    end

    // ingress_enable falling in the middle of a frame
    for (int k = 0; k < 20; k++) begin
      fork
        send_frame(good_params(random_handled_opcode(), 1'($urandom)), 10);
        begin
          repeat ($urandom_range(1, 6)) @(negedge clk);
          ingress_enable = 1'b0;
          repeat ($urandom_range(1, 10)) @(negedge clk);
          ingress_enable = 1'b1;
        end
      join
    end
    check_latency = 1'b0;
    drain_and_check("enable toggled");

    // A frame cut by reset: its remaining beats must vanish, and so must the first frame after an idle reset
    for (int k = 0; k < 10; k++) begin
      frame_c cut;
      int     beats;
      p = good_params(8'h0A, 1'($urandom));
      p.payload_len = 100 + $urandom_range(200);
      cut = build_frame(p);
      expected.delete();
      beats = (cut.bytes.size() + 31) / 32;
      send_frame(good_params(random_handled_opcode(), 1'($urandom)), 0);
      send_beats(cut, 0, 2, 0, 1'b0);
      apply_reset($urandom_range(8, 12));
      send_beats(cut, 2, beats, 5, 1'b0);
      repeat (6) @(negedge clk);
      send_frame(good_params(random_handled_opcode(), 1'($urandom)), 5);
      drain_and_check("after a reset mid-frame");
      apply_reset(8);
      resync();
      send_frame(good_params(random_handled_opcode(), 1'($urandom)), 5);
      drain_and_check("after a reset between frames");
    end

    if (errors == 0) $display("PASS tb_ingress: %0d frames in %0d cycles, worst latency %0d cycles", frames_sent, cycle,
                         worst_latency);
    else $fatal(1, "FAIL tb_ingress: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "FAIL tb_ingress: timeout");
  end

endmodule
