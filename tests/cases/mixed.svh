// mixed: random traffic of every kind at once, with evt_tready toggling and counters read while it runs

task automatic read_while_running(int node, bit [7:0] addr, input bit [31:0] last, output bit [31:0] data);
  bit [1:0]  status;
  bit [1:0]  want_status;
  bit [31:0] now;
  ring_transfer(node, 0, addr, 32'h0, status, data);
  now = model.read_reg(node, addr, want_status);
  if (node != 0)
    now += 32'(model.waiting[node - 1].size());
  if (status != RING_DONE || data < last || data > now)
    fail($sformatf("node %0d address %02h read %0d (status %0d) while running, after %0d, model at %0d", node, addr,
                   data, status, last, now));
endtask

task automatic test_mixed();
  bit [31:0] addr = 32'h0A0A_0001;
  bit [23:0] qp[16];
  bit [23:0] psn[16];
  bit [31:0] pending_imm[16];
  int        bucket[16];
  bit [31:0] last_read[5];
  frame_t    f;
  int        steps;

  watchdog_cycles = 150000;
  steps = 400;
  void'($value$plusargs("steps=%d", steps));
  last_read = '{default: 0};

  for (int i = 0; i < 16; i++) begin
    bucket[i] = random.range(0, 7);
    qp[i] = qp_at(addr, i % 4, bucket[i], i);
    psn[i] = 24'(random.next());
    pending_imm[i] = 0;
    send(rc(addr, qp[i], 8'h04, psn[i], 8));
    psn[i] += 1;
  end

  for (int step = 0; step < steps; step++) begin
    int i = random.range(0, 15);
    int kind = random.range(0, 99);
    if (step % 50 == 0)
      evt_ready_percent = (step % 100 == 0) ? 100 : random.range(30, 95);
    if (kind < 45) begin
      // A short message, its packets swapped within the window now and then
      int count = random.range(1, 4);
      frame_t block[$];
      bit [31:0] imm = random.next();
      bit with_imm = random.chance(60);
      for (int k = 0; k < count; k++) begin
        bit [7:0] opcode;
        if (count == 1)
          opcode = with_imm ? 8'h0B : 8'h0A;
        else if (k == 0)
          opcode = 8'h06;
        else if (k == count - 1)
          opcode = with_imm ? 8'h09 : 8'h08;
        else
          opcode = 8'h07;
        block.push_back(rc(addr, qp[i], opcode, psn[i] + 24'(k), random.range(1, 200), imm));
      end
      if (count > 1 && random.chance(50)) begin
        frame_t t = block[0];
        int j = random.range(1, count - 1);
        block[0] = block[j];
        block[j] = t;
      end
      // Or the next message's ONLY goes ahead of this message's last packet
      if (count > 1 && random.chance(20)) begin
        block.insert(count - 1, rc(addr, qp[i], 8'h05, psn[i] + 24'(count), random.range(1, 200), ~imm));
        count++;
      end
      foreach (block[k]) begin
        int idle = random.range(0, 1);
        send(block[k], idle, random.chance(10) ? 20 : 0);
      end
      psn[i] += 24'(count);
      if (with_imm)
        pending_imm[i] = imm;
      if (with_imm && random.chance(50))
        send_cpl(cpl(addr, qp[i], 32'(random.range(0, 999)), imm, 4'd1));
    end else if (kind < 60) begin
      bit [31:0] bytes = 32'(random.range(0, 999));
      bit [31:0] imm = random.chance(80) ? pending_imm[i] : random.next();
      bit [3:0]  opcode = random.chance(50) ? 4'd1 : 4'd2;
      send_cpl(cpl(addr, qp[i], bytes, imm, opcode, random.chance(95) ? 4'd0 : 4'd3));
    end else if (kind < 68) begin
      int back = random.range(0, 3);
      f = rc(addr, qp[i], 8'h04, psn[i] - 24'(back), random.range(0, 64));
      f.icrc_xor = random.chance(50) ? 32'h1 << random.range(0, 31) : 0;
      send(f);
    end else if (kind < 74) begin
      send(rc(addr, qp[i], 8'h04, psn[i] + 24'(random.range(32, 200)), 8));
      psn[i] = 24'(random.next());
      send(rc(addr, qp[i], 8'h00, psn[i] - 24'd40, 8));
    end else if (kind < 80) begin
      f = rc(addr, qp[i], 8'h04, psn[i], 8);
      if (random.chance(50))
        f.total_length_delta = random.range(-20, -13);
      else
        f.dst_port = 16'(random.range(1, 4790));
      send(f);
    end else if (kind < 86) begin
      bit [7:0]  opcode = 8'h0D + 8'(random.range(0, 5));
      bit [23:0] psn_any = 24'(random.next());
      send(rc(addr, qp[i], opcode, psn_any, random.range(0, 64)));
      opcode = random.chance(50) ? 8'h64 : 8'h65;
      psn_any = 24'(random.next());
      begin
        int length = random.range(0, 64);
        send(rc(addr, qp[i], opcode, psn_any, length, random.next()));
      end
      pending_imm[i] = 0;
    end else if (kind < 92) begin
      // A stranger flow in a crowded bucket
      bit [31:0] other = addr + 32'(random.range(1, 3000) << 8);
      send(rc(other, qp_at(other, i % 4, bucket[i], 1), 8'h04, 24'(random.next()), 0));
    end else if (kind < 97) begin
      int node = random.range(0, 4);
      bit [31:0] value;
      read_while_running(node, 8'h01, last_read[node], value);
      last_read[node] = value;
    end else begin
      bit [31:0] length = 32'(random.range(0, 5000));
      send(read_request(addr, qp[i], psn[i], length));
      psn[i] += 24'(response_count(length, model.mtu_code));
    end
  end
  evt_ready_percent = 100;
endtask
