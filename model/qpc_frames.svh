// Frame builder, ingress parser, ICRC and flow hash

typedef byte unsigned bytes_t[$];

// Deterministic generator, so that every simulator sees the same stimulus
class rng;
  bit [63:0] state;

  function new(bit [63:0] seed = 64'h9E37_79B9_7F4A_7C15);
    set_seed(seed);
  endfunction

  function void set_seed(bit [63:0] seed);
    state = seed ^ 64'h2545_F491_4F6C_DD1D;
    if (state == 0)
      state = 64'h1;
    void'(next());
  endfunction

  function bit [31:0] next();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // Uniform in [low, high]
  function int range(int low, int high);
    bit [31:0] span;
    if (high <= low)
      return low;
    span = 32'(high - low + 1);
    return low + int'(next() % span);
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction
endclass

// Opcode classes
function automatic bit op_handled(bit [7:0] op);
  return op <= 8'h14 || (op >= 8'h20 && op <= 8'h2B) || op == 8'h64 || op == 8'h65;
endfunction

function automatic bit op_is_response(bit [7:0] op);
  return op >= 8'h0D && op <= 8'h12;
endfunction

function automatic bit op_is_read(bit [7:0] op);
  return op == 8'h0C;
endfunction

function automatic bit op_is_datagram(bit [7:0] op);
  return op == 8'h64 || op == 8'h65;
endfunction

function automatic bit op_is_request(bit [7:0] op);
  return op_handled(op) && !op_is_response(op) && !op_is_datagram(op);
endfunction

function automatic bit [7:0] op_base(bit [7:0] op);
  return (op >= 8'h20 && op <= 8'h2B) ? op - 8'h20 : op;
endfunction

function automatic bit op_is_first(bit [7:0] op);
  bit [7:0] b = op_base(op);
  return b == 8'h00 || b == 8'h06;
endfunction

function automatic bit op_is_middle(bit [7:0] op);
  bit [7:0] b = op_base(op);
  return b == 8'h01 || b == 8'h07;
endfunction

function automatic bit op_is_last(bit [7:0] op);
  bit [7:0] b = op_base(op);
  return b == 8'h02 || b == 8'h03 || b == 8'h08 || b == 8'h09;
endfunction

// READ and atomic requests count as ONLY, with no payload
function automatic bit op_is_only(bit [7:0] op);
  bit [7:0] b = op_base(op);
  return b == 8'h04 || b == 8'h05 || b == 8'h0A || b == 8'h0B || op == 8'h0C || op == 8'h13 || op == 8'h14;
endfunction

function automatic bit op_has_imm(bit [7:0] op);
  bit [7:0] b = op_base(op);
  return b == 8'h03 || b == 8'h05 || b == 8'h09 || b == 8'h0B || op == 8'h65;
endfunction

function automatic bit op_has_reth(bit [7:0] op);
  bit [7:0] b = op_base(op);
  return b == 8'h06 || b == 8'h0A || b == 8'h0B || op == 8'h0C;
endfunction

function automatic bit op_no_payload(bit [7:0] op);
  return op == 8'h0C || op == 8'h13 || op == 8'h14;
endfunction

// Extension header bytes after the BTH
function automatic int ext_header_bytes(bit [7:0] op);
  int bytes = 0;
  if (!op_handled(op))
    return 0;
  if (op_has_reth(op))
    bytes += 16;
  if (op_is_datagram(op))
    bytes += 8;
  if (op_is_response(op))
    bytes += 4;
  if (op == 8'h12)
    bytes += 8;
  if (op == 8'h13 || op == 8'h14)
    bytes += 28;
  if (op_has_imm(op))
    bytes += 4;
  return bytes;
endfunction

// Flow hash
function automatic bit [9:0] hash_fold(bit [45:0] q);
  return q[9:0] ^ q[19:10] ^ q[29:20] ^ q[39:30] ^ {4'b0, q[45:40]};
endfunction

function automatic bit [45:0] flow_key(bit [31:0] addr, bit [23:0] qp);
  return {addr, qp[23:10]};
endfunction

function automatic bit [9:0] flow_index(bit [31:0] addr, bit [23:0] qp);
  return qp[9:0] ^ hash_fold(flow_key(addr, qp));
endfunction

// QP whose key lands on a chosen index, for an address and QP[23:10]
function automatic bit [23:0] qp_for_index(bit [31:0] addr, bit [13:0] qp_high, bit [9:0] index);
  return {qp_high, index ^ hash_fold({addr, qp_high})};
endfunction

// ICRC: reflected CRC-32, taken one bit at a time
function automatic bit [31:0] crc32_byte(bit [31:0] crc, byte unsigned value);
  crc ^= {24'b0, value};
  for (int i = 0; i < 8; i++)
    crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
  return crc;
endfunction

// Over 8 bytes of 0xFF and the IPv4 header onwards, invariant fields masked
function automatic bit [31:0] icrc_of(const ref bytes_t frame, input int l3, input int covered);
  /* verilator no_inline_task */
  bit [31:0] crc = 32'hFFFF_FFFF;
  int l4 = l3 + 20;
  for (int i = 0; i < 8; i++)
    crc = crc32_byte(crc, 8'hFF);
  for (int i = l3; i < l3 + covered; i++) begin
    byte unsigned value = frame[i];
    if (i == l3 + 1 || i == l3 + 8 || i == l3 + 10 || i == l3 + 11 ||
        i == l4 + 6 || i == l4 + 7 || i == l4 + 12)
      value = 8'hFF;
    crc = crc32_byte(crc, value);
  end
  return ~crc;
endfunction

function automatic bit [15:0] ipv4_checksum(const ref bytes_t frame, input int l3, input int length);
  /* verilator no_inline_task */
  bit [31:0] sum = 0;
  for (int i = 0; i < length; i += 2)
    sum += {16'b0, frame[l3 + i], frame[l3 + i + 1]};
  while (sum[31:16] != 0)
    sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
  return ~sum[15:0];
endfunction

// READ response count for the path MTU code of TOP_CONTROL
function automatic bit [31:0] response_count(bit [31:0] dma_length, bit [2:0] mtu_code);
  int shift = 8 + ((mtu_code > 3'd4) ? 4 : int'(mtu_code));
  bit [31:0] count;
  if (dma_length == 0)
    return 1;
  count = dma_length >> shift;
  if ((dma_length & ((32'd1 << shift) - 1)) != 0)
    count += 1;
  return count;
endfunction

// One frame to build; fields default to a well-formed RC packet
typedef struct {
  bit        vlan;
  bit [15:0] vlan_tci;
  bit [15:0] ethertype;
  bit [47:0] dst_mac;
  bit [47:0] src_mac;
  bit [7:0]  version_ihl;
  bit [7:0]  tos;
  bit [15:0] ip_id;
  bit [15:0] flags_fragment;
  bit [7:0]  ttl;
  bit [7:0]  protocol;
  bit [31:0] src_addr;
  bit [31:0] dst_addr;
  bit [15:0] src_port;
  bit [15:0] dst_port;
  bit [15:0] udp_checksum;
  bit [7:0]  opcode;
  bit        solicited;
  bit        migrate;
  bit [1:0]  pad;
  bit [3:0]  tver;
  bit [15:0] pkey;
  bit [7:0]  bth_byte4;
  bit [23:0] qp;
  bit        ack_request;
  bit [23:0] psn;
  bit [63:0] virtual_address;
  bit [31:0] rkey;
  bit [31:0] dma_length;
  bit [31:0] qkey;
  bit [23:0] src_qp;
  bit [31:0] aeth;
  bit [31:0] imm;
  int        payload_length;
  bit [31:0] payload_seed;
  int        total_length_delta;
  int        truncate;
  int        tail_bytes;
  bit [31:0] icrc_xor;
} frame_t;

function automatic frame_t default_frame();
  /* verilator no_inline_task */
  frame_t f;
  f.vlan = 0;
  f.vlan_tci = 16'h0064;
  f.ethertype = 16'h0800;
  f.dst_mac = 48'h02_00_00_00_00_01;
  f.src_mac = 48'h02_00_00_00_00_02;
  f.version_ihl = 8'h45;
  f.tos = 8'h00;
  f.ip_id = 16'h1234;
  f.flags_fragment = 16'h4000;
  f.ttl = 8'h40;
  f.protocol = 8'd17;
  f.src_addr = 32'h0A00_0001;
  f.dst_addr = 32'h0A00_0002;
  f.src_port = 16'hC000;
  f.dst_port = 16'd4791;
  f.udp_checksum = 16'h0000;
  f.opcode = 8'h04;
  f.solicited = 0;
  f.migrate = 1;
  f.pad = 0;
  f.tver = 0;
  f.pkey = 16'hFFFF;
  f.bth_byte4 = 8'h00;
  f.qp = 24'h000100;
  f.ack_request = 0;
  f.psn = 0;
  f.virtual_address = 64'h0000_7F00_0000_0000;
  f.rkey = 32'h0000_1234;
  f.dma_length = 0;
  f.qkey = 32'h8001_0000;
  f.src_qp = 24'h000011;
  f.aeth = 32'h0000_0000;
  f.imm = 0;
  f.payload_length = 0;
  f.payload_seed = 32'h1;
  f.total_length_delta = 0;
  f.truncate = 0;
  f.tail_bytes = 0;
  f.icrc_xor = 0;
  return f;
endfunction

// Byte offsets inside a built frame
typedef struct {
  int l3;
  int l4;
  int bth;
} offsets_t;

function automatic void push_be(ref bytes_t frame, input bit [63:0] value, input int bytes);
  for (int i = bytes - 1; i >= 0; i--)
    frame.push_back(value[8*i +: 8]);
endfunction

function automatic bytes_t build_frame(frame_t f, output offsets_t at);
  /* verilator no_inline_task */
  bytes_t frame;
  int ext = ext_header_bytes(f.opcode);
  int options = (f.version_ihl[3:0] > 4'd5) ? 4 * (int'(f.version_ihl[3:0]) - 5) : 0;
  int total = 20 + options + 8 + 12 + ext + f.payload_length + int'(f.pad) + 4;
  bit [15:0] total_field = 16'(total + f.total_length_delta);
  bit [31:0] payload_state = f.payload_seed;
  bit [15:0] checksum;
  bit [31:0] icrc;

  // Ethernet
  push_be(frame, 64'(f.dst_mac), 6);
  push_be(frame, 64'(f.src_mac), 6);
  if (f.vlan) begin
    push_be(frame, 64'h8100, 2);
    push_be(frame, 64'(f.vlan_tci), 2);
  end
  push_be(frame, 64'(f.ethertype), 2);

  // IPv4
  at.l3 = frame.size();
  frame.push_back(f.version_ihl);
  frame.push_back(f.tos);
  push_be(frame, 64'(total_field), 2);
  push_be(frame, 64'(f.ip_id), 2);
  push_be(frame, 64'(f.flags_fragment), 2);
  frame.push_back(f.ttl);
  frame.push_back(f.protocol);
  push_be(frame, 64'h0, 2);
  push_be(frame, 64'(f.src_addr), 4);
  push_be(frame, 64'(f.dst_addr), 4);
  for (int i = 0; i < options; i++)
    frame.push_back(8'h01);
  checksum = ipv4_checksum(frame, at.l3, 20 + options);
  frame[at.l3 + 10] = checksum[15:8];
  frame[at.l3 + 11] = checksum[7:0];

  // UDP
  at.l4 = frame.size();
  push_be(frame, 64'(f.src_port), 2);
  push_be(frame, 64'(f.dst_port), 2);
  push_be(frame, 64'(16'(int'(total_field) - 20 - options)), 2);
  push_be(frame, 64'(f.udp_checksum), 2);

  // BTH
  at.bth = frame.size();
  frame.push_back(f.opcode);
  frame.push_back({f.solicited, f.migrate, f.pad, f.tver});
  push_be(frame, 64'(f.pkey), 2);
  frame.push_back(f.bth_byte4);
  push_be(frame, 64'(f.qp), 3);
  frame.push_back({f.ack_request, 7'b0});
  push_be(frame, 64'(f.psn), 3);

  // Extension headers
  if (op_handled(f.opcode)) begin
    if (op_has_reth(f.opcode)) begin
      push_be(frame, f.virtual_address, 8);
      push_be(frame, 64'(f.rkey), 4);
      push_be(frame, 64'(f.dma_length), 4);
    end
    if (op_is_datagram(f.opcode)) begin
      push_be(frame, 64'(f.qkey), 4);
      frame.push_back(8'h00);
      push_be(frame, 64'(f.src_qp), 3);
    end
    if (op_is_response(f.opcode))
      push_be(frame, 64'(f.aeth), 4);
    if (f.opcode == 8'h12)
      push_be(frame, 64'h0123_4567_89AB_CDEF, 8);
    if (f.opcode == 8'h13 || f.opcode == 8'h14) begin
      push_be(frame, f.virtual_address, 8);
      push_be(frame, 64'(f.rkey), 4);
      push_be(frame, 64'h0000_0000_0000_0001, 8);
      push_be(frame, 64'h0000_0000_0000_0000, 8);
    end
    if (op_has_imm(f.opcode))
      push_be(frame, 64'(f.imm), 4);
  end

  // Payload and pad
  for (int i = 0; i < f.payload_length; i++) begin
    payload_state = payload_state * 32'd1664525 + 32'd1013904223;
    frame.push_back(payload_state[31:24]);
  end
  for (int i = 0; i < int'(f.pad); i++)
    frame.push_back(8'h00);

  // ICRC, least significant byte first
  icrc = icrc_of(frame, at.l3, frame.size() - at.l3) ^ f.icrc_xor;
  for (int i = 0; i < 4; i++)
    frame.push_back(icrc[8*i +: 8]);

  // Ethernet padding, extra tail and truncation
  while (frame.size() < 60) begin
    payload_state = payload_state * 32'd1664525 + 32'd1013904223;
    frame.push_back(payload_state[31:24] | 8'h01);
  end
  for (int i = 0; i < f.tail_bytes; i++)
    frame.push_back(8'h5A);
  for (int i = 0; i < f.truncate && frame.size() > 1; i++)
    void'(frame.pop_back());
  return frame;
endfunction

// Descriptor as the ingress forms it, and the slice it goes to
typedef struct {
  bit        completion;
  bit [1:0]  slice;
  bit [7:0]  bucket;
  bit [31:0] addr;
  bit [23:0] qp;
  bit [7:0]  opcode;
  bit [23:0] psn;
  bit [31:0] length;
  bit [31:0] imm;
  bit        has_imm;
  bit        icrc_ok;
} desc_t;

typedef enum int {FRAME_NON_ROCE, FRAME_MALFORMED, FRAME_ROCE} frame_class_t;

function automatic bit [31:0] get_be(const ref bytes_t frame, input int at, input int bytes);
  bit [31:0] value = 0;
  for (int i = 0; i < bytes; i++)
    value = {value[23:0], frame[at + i]};
  return value;
endfunction

// The ingress checks of the interface document, in order
function automatic frame_class_t parse_frame(const ref bytes_t frame, input bit [2:0] mtu_code,
                                             output desc_t d);
  /* verilator no_inline_task */
  int size = frame.size();
  int l3 = 14;
  int l4;
  int bth;
  int ext;
  int total;
  int pad;
  int at;
  bit [15:0] ethertype;
  bit [31:0] dma_length = 0;
  bit [31:0] icrc_seen;
  bit [9:0]  index;

  d = '{default: 0};
  if (size < 14)
    return FRAME_NON_ROCE;
  ethertype = 16'(get_be(frame, 12, 2));
  if (ethertype == 16'h8100) begin
    if (size < 18)
      return FRAME_NON_ROCE;
    ethertype = 16'(get_be(frame, 16, 2));
    l3 = 18;
  end
  if (ethertype != 16'h0800 || size < l3 + 20 + 8 + 12)
    return FRAME_NON_ROCE;
  l4 = l3 + 20;
  bth = l4 + 8;
  if (frame[l3] != 8'h45 || frame[l3 + 9] != 8'd17)
    return FRAME_NON_ROCE;
  if (frame[l3 + 6][5] || {frame[l3 + 6][4:0], frame[l3 + 7]} != 13'd0)
    return FRAME_NON_ROCE;
  if (get_be(frame, l4 + 2, 2) != 32'd4791)
    return FRAME_NON_ROCE;
  if (frame[bth + 1][3:0] != 4'd0 || !op_handled(frame[bth]))
    return FRAME_NON_ROCE;

  d.opcode = frame[bth];
  ext = ext_header_bytes(d.opcode);
  pad = int'(frame[bth + 1][5:4]);
  total = int'(get_be(frame, l3 + 2, 2));
  if (total < 20 + 8 + 12 + ext + pad + 4 || l3 + total > size)
    return FRAME_MALFORMED;

  d.addr = get_be(frame, l3 + 16, 4);
  d.qp = 24'(get_be(frame, bth + 5, 3));
  d.psn = 24'(get_be(frame, bth + 9, 3));
  at = bth + 12;
  if (op_has_reth(d.opcode)) begin
    dma_length = get_be(frame, at + 12, 4);
    at += 16;
  end
  if (op_is_datagram(d.opcode))
    at += 8;
  if (op_has_imm(d.opcode)) begin
    d.imm = get_be(frame, at, 4);
    d.has_imm = 1;
  end
  if (op_is_read(d.opcode))
    d.length = response_count(dma_length, mtu_code);
  else
    d.length = 32'(total - (20 + 8 + 12 + ext + pad + 4));

  icrc_seen = {frame[l3 + total - 1], frame[l3 + total - 2], frame[l3 + total - 3], frame[l3 + total - 4]};
  d.icrc_ok = icrc_seen == icrc_of(frame, l3, total - 4);

  index = flow_index(d.addr, d.qp);
  d.slice = index[9:8];
  d.bucket = index[7:0];
  return FRAME_ROCE;
endfunction

// Completion record of the interface document
function automatic bit [127:0] make_completion(bit [31:0] addr, bit [23:0] qp, bit [31:0] byte_count,
                                               bit [31:0] imm, bit [3:0] opcode, bit [3:0] status);
  return {addr, qp, byte_count, imm, opcode, status};
endfunction

function automatic bit completion_dispatched(bit [127:0] c);
  return (c[7:4] == 4'd1 || c[7:4] == 4'd2) && c[3:0] == 4'd0;
endfunction

function automatic desc_t completion_desc(bit [127:0] c);
  /* verilator no_inline_task */
  desc_t d = '{default: 0};
  bit [9:0] index;
  d.completion = 1;
  d.addr = c[127:96];
  d.qp = c[95:72];
  d.length = c[71:40];
  d.imm = c[39:8];
  d.opcode = {4'b0, c[7:4]};
  d.has_imm = 1;
  d.icrc_ok = 1;
  index = flow_index(d.addr, d.qp);
  d.slice = index[9:8];
  d.bucket = index[7:0];
  return d;
endfunction
