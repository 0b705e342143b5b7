// frames: every frame length, VLAN, padding, ICRC failures, malformed and foreign frames

task automatic send_flipped(frame_t f, int byte_at, int bit_at, bit from_bth = 1);
  offsets_t at;
  bytes_t   bytes = build_frame(f, at);
  bytes[(from_bth ? at.bth : 0) + byte_at] ^= 8'(1 << bit_at);
  send_bytes(bytes);
endtask

// Every handled opcode on a flow of its own, without and with VLAN, so that each field that the ingress
// extracts sits at both of its offsets and across beat boundaries. The records show what was taken: a
// duplicate gives the PSN and opcode, a completion the immediate and length, and a gap the expected PSN,
// which moved by the READ span. The second round complements the immediates and DMA lengths of the
// first, so a bit taken from the wrong beat differs in one of them.
task automatic field_sweep(bit [31:0] addr);
  bit [7:0]  opcodes[$];
  bit [31:0] imm[$];
  bit [31:0] dma[$];
  int        length[$];
  bit [23:0] qp;
  bit [23:0] psn;
  frame_t    f;
  int        k = 0;

  for (int op = 0; op < 256; op++)
    if (op_handled(8'(op)))
      opcodes.push_back(8'(op));
  for (int i = 0; i < 2 * opcodes.size(); i++) begin
    imm.push_back(random.next());
    dma.push_back(32'(random.range(0, 6000)));
    length.push_back(random.range(0, 60));
  end
  for (int round = 0; round < 2; round++)
    for (int vlan = 0; vlan < 2; vlan++)
      foreach (opcodes[i]) begin
        bit [7:0] op = opcodes[i];
        int       n = vlan * opcodes.size() + i;
        qp = qp_at(addr, k % 4, 160 + k / 4 % 80, 3 + k / 320);
        psn = 24'(random.next());
        send(rc(addr, qp, 8'h04, psn, 4));
        send(rc(addr, qp, 8'h04, psn + 24'd1, 4));
        psn += 2;
        f = rc(addr, qp, op, psn, length[n], round == 0 ? imm[n] : ~imm[n]);
        f.vlan = vlan[0];
        f.vlan_tci = 16'(random.next());
        f.dma_length = round == 0 ? dma[n] : dma[n] ^ 32'h1FFF;
        f.src_qp = 24'(random.next());
        send(f);
        send(f);
        if (op_has_imm(op))
          send_cpl(cpl(addr, qp, 32'(k), f.imm));
        f = rc(addr, qp, 8'h04, psn + 24'd80, 4);
        f.vlan = !vlan[0];
        send(f);
        k++;
      end
endtask

task automatic test_frames();
  bit [31:0] addr = 32'h0A04_0001;
  bit [23:0] qp[4];
  bit [23:0] psn[4];
  bit [23:0] twin;
  frame_t    f;
  int        s;

  watchdog_cycles = 120000;

  for (int i = 0; i < 4; i++) begin
    qp[i] = qp_at(addr, i, 70 + i);
    psn[i] = 24'h100;
  end

  // Every payload length from 0 to 200, so every tkeep pattern of the last beat, with and without VLAN
  for (int length = 0; length <= 200; length++) begin
    s = length % 4;
    f = rc(addr, qp[s], 8'h04, psn[s], length);
    f.vlan = length[2];
    f.vlan_tci = 16'(length);
    send(f, length % 3, length % 5 == 0 ? 30 : 0);
    psn[s] += 1;
    // A duplicate reports the PSN and opcode that the ingress took from the frame
    if (length % 16 == 0)
      send(rc(addr, qp[s], 8'h04, psn[s] - 24'd1, length));
  end

  // Ethernet padding, and bytes beyond the IPv4 total length, are outside the ICRC
  for (int i = 0; i < 8; i++) begin
    s = i % 4;
    f = rc(addr, qp[s], i < 4 ? 8'h04 : 8'h11, i < 4 ? psn[s] : 24'h333, 0);
    f.tail_bytes = i * 7;
    f.vlan = i[1];
    send(f);
    if (i < 4)
      psn[s] += 1;
  end

  // Masked fields may change anywhere on the path
  for (int i = 0; i < 4; i++) begin
    f = rc(addr, qp[i], 8'h04, psn[i], 40);
    f.ttl = 8'(i * 60 + 1);
    f.tos = 8'(i * 41);
    f.udp_checksum = 16'(i * 9999 + 1);
    f.bth_byte4 = 8'hC0;
    f.src_port = 16'(49152 + i);
    send(f);
    psn[i] += 1;
  end

  // ICRC failures: payload, ICRC bytes, PSN, QP, address and opcode bits; none changes a flow
  for (int i = 0; i < 4; i++) begin
    f = rc(addr, qp[i], 8'h04, psn[i], 64);
    send_flipped(f, 12 + 5 * i, i);
    f.icrc_xor = 32'h8000_0000 >> i;
    send(f);
    f.icrc_xor = 0;
    send_flipped(f, 9, i);
    send_flipped(f, 11, 7 - i);
    send_flipped(f, 10, 7);
    send_flipped(f, 5, i);
    send_flipped(f, 7, i + 2);
    send_flipped(f, -10, i);
    f.opcode = 8'h05;
    f.imm = 32'h0BAD;
    f.icrc_xor = 32'h1;
    send(f);
    send(rc(addr, qp[i], 8'h04, psn[i], 64));
    psn[i] += 1;
    send(rc(addr, qp[i], 8'h04, psn[i] + 24'd40, 64));
    psn[i] += 41;
  end

  // A flipped QP bit that lands on another flow leaves that flow alone too
  twin = qp[1] ^ 24'h000400;
  send(rc(addr, twin, 8'h04, 24'd7, 8));
  send(rc(addr, twin, 8'h04, 24'd8, 8));
  f = rc(addr, qp[1], 8'h04, 24'd9, 8);
  send_flipped(f, 6, 2);
  send(rc(addr, twin, 8'h04, 24'd9, 8));
  send(rc(addr, twin, 8'h04, 24'd9, 8));

  // Bad ICRC on a response and on a datagram
  f = rc(addr, qp[2], 8'h10, 24'h444, 16);
  f.icrc_xor = 32'h10;
  send(f);
  f = rc(addr, qp[3], 8'h65, 24'h444, 16, 32'h99);
  f.icrc_xor = 32'h10;
  send(f);
  send_cpl(cpl(addr, qp[3], 32'd16, 32'h99));

  // Malformed: total length short of the headers, past the last byte, pad past the length
  for (int i = 0; i < 4; i++) begin
    f = rc(addr, qp[i], i[0] ? 8'h0B : 8'h04, psn[i], 32, 32'h5);
    f.vlan = i[1];
    f.total_length_delta = -(32 + int'(f.pad) + 1);
    send(f);
    f = rc(addr, qp[i], 8'h04, psn[i], 100 + i);
    f.vlan = i[0];
    f.truncate = 1 + 30 * i;
    send(f);
    f = rc(addr, qp[i], 8'h04, psn[i], 0);
    f.pad = 2'd3;
    f.total_length_delta = -5 - i;
    f.tail_bytes = 20;
    send(f);
    f = rc(addr, qp[i], 8'h01, psn[i], 0);
    f.total_length_delta = 200;
    f.tail_bytes = 100;
    send(f);
    send(rc(addr, qp[i], 8'h04, psn[i], 8));
    psn[i] += 1;
  end

  // Not RoCEv2
  for (int i = 0; i < 16; i++) begin
    f = rc(addr, qp[i % 4], 8'h04, psn[i % 4], 24);
    case (i)
      0: f.ethertype = 16'h86DD;
      1: f.ethertype = 16'h0806;
      2: begin f.vlan = 1; f.ethertype = 16'h88A8; end
      3: f.version_ihl = 8'h46;
      4: f.version_ihl = 8'h65;
      5: f.protocol = 8'd6;
      6: f.flags_fragment = 16'h2000;
      7: f.flags_fragment = 16'h0010;
      8: f.dst_port = 16'd4790;
      9: f.tver = 4'd1;
      10: f.opcode = 8'h15;
      11: f.opcode = 8'h2C;
      12: f.opcode = 8'h40;
      13: f.opcode = 8'h66;
      14: f.opcode = 8'h81;
      default: begin f.opcode = 8'hFF; f.vlan = 1; end
    endcase
    send(f, 0, i % 2 == 0 ? 40 : 0);
  end
  f = rc(addr, qp[0], 8'h04, psn[0], 24);
  f.ethertype = 16'h8100;
  f.vlan = 1;
  f.vlan_tci = 16'h0800;
  send(f);

  // Long frames, back to back, at every path MTU
  for (int i = 0; i < 4; i++) begin
    f = rc(addr, qp[i], 8'h07, psn[i], 256 << i);
    send(f, 0, 10);
    psn[i] += 1;
  end
  f = rc(addr, qp[0], 8'h01, psn[0], 4096);
  send(f);
  psn[0] += 1;
  f = rc(addr, qp[0], 8'h01, psn[0], 4096);
  f.icrc_xor = 32'h2;
  send(f);
  psn[0] += 1;
  send(rc(addr, qp[0], 8'h02, psn[0] - 24'd1, 16));

  // Every opcode, with and without VLAN
  field_sweep(32'h0A04_8001);
endtask
