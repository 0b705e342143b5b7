// reorder: reassembly by PSN, duplicates, gaps, the PSN wrap, datagrams, responses and READ requests

// Sends the packets of one message in a chosen order; kinds are 0 FIRST, 1 MIDDLE, 2 LAST
task automatic send_in_order(bit [31:0] addr, bit [23:0] qp, bit [23:0] base, int count, int order[$],
                             bit [31:0] imm, bit write_message = 0);
  for (int i = 0; i < count; i++) begin
    int k = order[i];
    bit [7:0] opcode;
    if (k == 0)
      opcode = write_message ? 8'h06 : 8'h00;
    else if (k == count - 1)
      opcode = write_message ? 8'h09 : 8'h03;
    else
      opcode = write_message ? 8'h07 : 8'h01;
    send(rc(addr, qp, opcode, base + 24'(k), 256 + 16 * k, imm));
  end
endtask

// Permutation number n of 0 .. count-1
function automatic void permutation(int count, int n, output int order[$]);
  /* verilator no_inline_task */
  int pool[$];
  order = {};
  for (int i = 0; i < count; i++)
    pool.push_back(i);
  for (int i = count; i > 0; i--) begin
    int pick = n % i;
    n = n / i;
    order.push_back(pool[pick]);
    pool.delete(pick);
  end
endfunction

function automatic int message_bytes(int count);

  /* verilator no_inline_task */
  int total = 0;
  for (int k = 0; k < count; k++)
    total += 256 + 16 * k;
  return total;
endfunction

// Random messages of several flows, sent in shuffled blocks within the window, with repeats
task automatic random_reorder_rounds(bit [31:0] addr, int flows, int rounds);
  bit [23:0] qp[$];
  bit [23:0] psn[$];
  bit [31:0] imms[$][$];
  frame_t    block[$];
  frame_t    sent[$];
  for (int i = 0; i < flows; i++) begin
    qp.push_back(qp_at(addr, i % 4, 40 + i, 3));
    psn.push_back(24'(random.next()));
    send(rc(addr, qp[i], 8'h04, psn[i], 8));
    psn[i] += 1;
    send(rc(addr, qp[i], 8'h04, psn[i], 8));
    psn[i] += 1;
  end
  for (int r = 0; r < rounds; r++) begin
    imms = {};
    for (int i = 0; i < flows; i++) begin
      bit [31:0] flow_imms[$];
      block = {};
      // Messages until the block holds about 12 packets
      while (block.size() < 12) begin
        int kind = random.range(0, 5);
        bit [31:0] imm = random.next();
        int length = random.range(1, 5);
        case (kind)
          0: block.push_back(rc(addr, qp[i], 8'h04, psn[i] + 24'(block.size()), random.range(0, 300)));
          1: begin
            block.push_back(rc(addr, qp[i], 8'h05, psn[i] + 24'(block.size()), random.range(0, 300), imm));
            flow_imms.push_back(imm);
          end
          2: begin
            block.push_back(rc(addr, qp[i], 8'h0B, psn[i] + 24'(block.size()), random.range(0, 300), imm));
            flow_imms.push_back(imm);
          end
          3: begin
            for (int k = 0; k < length; k++) begin
              bit [7:0] opcode = k == 0 ? 8'h00 : (k == length - 1 ? 8'h03 : 8'h01);
              if (length == 1)
                opcode = 8'h05;
              block.push_back(rc(addr, qp[i], opcode, psn[i] + 24'(block.size()), random.range(1, 300), imm));
            end
            flow_imms.push_back(imm);
          end
          4: begin
            for (int k = 0; k < length; k++) begin
              bit [7:0] opcode = k == 0 ? 8'h06 : (k == length - 1 ? 8'h08 : 8'h07);
              if (length == 1)
                opcode = 8'h0A;
              block.push_back(rc(addr, qp[i], opcode, psn[i] + 24'(block.size()), random.range(1, 300)));
            end
          end
          default: block.push_back(read_request(addr, qp[i], psn[i] + 24'(block.size()), 32'd1024));
        endcase
      end
      psn[i] += 24'(block.size());
      // Shuffle, and repeat a few packets
      for (int k = block.size() - 1; k > 0; k--) begin
        int j = random.range(0, k);
        frame_t t = block[k];
        block[k] = block[j];
        block[j] = t;
      end
      sent = {};
      foreach (block[k]) begin
        send(block[k], random.range(0, 2));
        sent.push_back(block[k]);
        if (random.chance(8))
          send(sent[random.range(0, sent.size() - 1)]);
      end
      imms.push_back(flow_imms);
    end
    // Completions in message order: the last one can still match
    for (int i = 0; i < flows; i++)
      for (int k = 0; k < imms[i].size(); k++)
        send_cpl(cpl(addr, qp[i], 32'd0, imms[i][k]));
  end
endtask

task automatic test_reorder();
  bit [31:0] addr = 32'h0A02_0001;
  bit [23:0] qp;
  int        order[$];
  int        n;
  bit [23:0] base;
  frame_t    f;

  watchdog_cycles = 150000;

  // Every order of a three- and a four-packet message, each with its completion
  qp = qp_at(addr, 0, 20);
  send(rc(addr, qp, 8'h04, 24'd1000, 8));
  send(rc(addr, qp, 8'h04, 24'd1001, 8));
  base = 24'd1002;
  for (n = 0; n < 6; n++) begin
    permutation(3, n, order);
    send_in_order(addr, qp, base, 3, order, 32'h3000 + 32'(n), n[0]);
    send_cpl(cpl(addr, qp, 32'(message_bytes(3)), 32'h3000 + 32'(n), n[0] ? 4'd1 : 4'd2));
    base += 3;
  end
  qp = qp_at(addr, 1, 21);
  send(rc(addr, qp, 8'h04, 24'd0, 8));
  send(rc(addr, qp, 8'h04, 24'd1, 8));
  base = 24'd2;
  for (n = 0; n < 24; n++) begin
    permutation(4, n, order);
    send_in_order(addr, qp, base, 4, order, 32'h4000 + 32'(n), n[1]);
    send_cpl(cpl(addr, qp, 32'(message_bytes(4)), 32'h4000 + 32'(n)));
    base += 4;
  end

  // A later message's packet passed over: 10 FIRST, 12 ONLY with b, 11 LAST with a
  qp = qp_at(addr, 2, 22);
  send(rc(addr, qp, 8'h04, 24'd8, 8));
  send(rc(addr, qp, 8'h04, 24'd9, 8));
  send(rc(addr, qp, 8'h00, 24'd10, 1024));
  send(rc(addr, qp, 8'h05, 24'd12, 100, 32'hBBBB_0002));
  send(rc(addr, qp, 8'h03, 24'd11, 512, 32'hAAAA_0001));
  send_cpl(cpl(addr, qp, 32'd1536, 32'hAAAA_0001));
  send_cpl(cpl(addr, qp, 32'd100, 32'hBBBB_0002));

  // Early FIRST of a later message, then both messages close
  send(rc(addr, qp, 8'h00, 24'd13, 64));
  send(rc(addr, qp, 8'h00, 24'd15, 64));
  send(rc(addr, qp, 8'h03, 24'd16, 64, 32'hCC));
  send(rc(addr, qp, 8'h03, 24'd14, 64, 32'hDD));
  send_cpl(cpl(addr, qp, 32'd128, 32'hDD));
  send_cpl(cpl(addr, qp, 32'd128, 32'hCC));

  // Duplicates: behind the window and early ones
  qp = qp_at(addr, 3, 23);
  for (int i = 0; i < 6; i++)
    send(rc(addr, qp, 8'h04, 24'd500 + 24'(i), 16));
  send(rc(addr, qp, 8'h04, 24'd503, 16));
  send(rc(addr, qp, 8'h04, 24'd508, 16));
  send(rc(addr, qp, 8'h04, 24'd510, 16));
  send(rc(addr, qp, 8'h04, 24'd508, 16));
  send(rc(addr, qp, 8'h04, 24'd506, 16));
  send(rc(addr, qp, 8'h04, 24'd507, 16));
  send(rc(addr, qp, 8'h04, 24'd509, 16));
  send(rc(addr, qp, 8'h04, 24'd500 - 24'd40, 16));

  // Gaps: beyond the window with early packets counted out, and dropping an open message
  send(rc(addr, qp, 8'h04, 24'd513, 16));
  send(rc(addr, qp, 8'h04, 24'd520, 16));
  send(rc(addr, qp, 8'h04, 24'd600, 16));
  send(rc(addr, qp, 8'h06, 24'd601, 16));
  send(rc(addr, qp, 8'h07, 24'd602, 16));
  send(rc(addr, qp, 8'h07, 24'd700, 16));
  send(rc(addr, qp, 8'h09, 24'd701, 16, 32'hEE));
  send_cpl(cpl(addr, qp, 32'd16, 32'hEE, 4'd1));

  // A pending immediate stays pending across a gap
  send(rc(addr, qp, 8'h05, 24'd702, 40, 32'hEF));
  send(rc(addr, qp, 8'h04, 24'd800, 16));
  send_cpl(cpl(addr, qp, 32'd40, 32'hEF));

  // The PSN wrap, in order and out of order
  qp = qp_at(addr, 0, 24);
  send(rc(addr, qp, 8'h04, 24'hFFFFF6, 8));
  send(rc(addr, qp, 8'h04, 24'hFFFFF7, 8));
  for (int i = 0; i < 12; i++)
    send(rc(addr, qp, 8'h04, 24'hFFFFF8 + 24'(i ^ 3), 8));
  send(rc(addr, qp, 8'h04, 24'hFFFFF9, 8));
  send(rc(addr, qp, 8'h00, 24'h000004, 8));
  send(rc(addr, qp, 8'h03, 24'h000006, 8, 32'h77));
  send(rc(addr, qp, 8'h01, 24'h000005, 8));
  send_cpl(cpl(addr, qp, 32'd24, 32'h77));
  send(rc(addr, qp, 8'h04, 24'h000007 + 24'd40, 8));
  send(rc(addr, qp, 8'h04, 24'hFFFFF0, 8));

  // A fresh flow takes a swapped first pair silently
  qp = qp_at(addr, 1, 25);
  send(rc(addr, qp, 8'h04, 24'd101, 8));
  send(rc(addr, qp, 8'h04, 24'd100, 8));
  send(rc(addr, qp, 8'h04, 24'd102, 8));
  send(rc(addr, qp, 8'h04, 24'd100, 8));

  // Fresh flows: an early packet or a gap ends fresh; silent packets and duplicates leave it fresh
  qp = qp_at(addr, 2, 30);
  send(rc(addr, qp, 8'h04, 24'd200, 8));
  send(rc(addr, qp, 8'h04, 24'd203, 8));
  send(rc(addr, qp, 8'h04, 24'd203, 8));
  send(rc(addr, qp, 8'h04, 24'd199, 8));
  send(rc(addr, qp, 8'h04, 24'd201, 8));
  send(rc(addr, qp, 8'h04, 24'd202, 8));
  send(rc(addr, qp, 8'h04, 24'd204, 8));
  qp = qp_at(addr, 3, 31);
  send(rc(addr, qp, 8'h04, 24'd500, 8));
  send(rc(addr, qp, 8'h04, 24'd470, 8));
  send(rc(addr, qp, 8'h04, 24'd469, 8));
  send(rc(addr, qp, 8'h04, 24'd468, 8));
  send(rc(addr, qp, 8'h04, 24'd499, 8));
  send(rc(addr, qp, 8'h04, 24'd505, 8));
  send(rc(addr, qp, 8'h04, 24'd470, 8));
  send(rc(addr, qp, 8'h04, 24'd501, 8));
  qp = qp_at(addr, 0, 32);
  send(rc(addr, qp, 8'h00, 24'd700, 100));
  send(rc(addr, qp, 8'h04, 24'd690, 8));
  send(rc(addr, qp, 8'h02, 24'd800, 100));
  send(rc(addr, qp, 8'h04, 24'd799, 8));
  qp = qp_at(addr, 1, 33);
  send(rc(addr, qp, 8'h09, 24'hFFFFFF, 100, 32'h99));
  send(rc(addr, qp, 8'h08, 24'hFFFFFE, 100));
  send_cpl(cpl(addr, qp, 32'd100, 32'h99, 4'd1));

  // A flow first seen on a LAST or a MIDDLE, and a nearer LAST that replaces one recorded further ahead
  qp = qp_at(addr, 2, 34);
  send(rc(addr, qp, 8'h03, 24'd30, 10, 32'h31));
  send_cpl(cpl(addr, qp, 32'd10, 32'h31));
  send(rc(addr, qp, 8'h04, 24'd0, 4));
  send(rc(addr, qp, 8'h04, 24'd31, 4));
  send(rc(addr, qp, 8'h04, 24'd0, 4));
  send(rc(addr, qp, 8'h03, 24'd35, 13, 32'hA));
  send(rc(addr, qp, 8'h03, 24'd33, 11, 32'hB));
  send(rc(addr, qp, 8'h00, 24'd32, 10));
  send_cpl(cpl(addr, qp, 32'd34, 32'hB));
  send_cpl(cpl(addr, qp, 32'd13, 32'hA));
  qp = qp_at(addr, 3, 35);
  send(rc(addr, qp, 8'h07, 24'd7, 100));
  send(rc(addr, qp, 8'h09, 24'd8, 100, 32'h35));
  send_cpl(cpl(addr, qp, 32'd200, 32'h35, 4'd1));

  // Two UD senders on one QP
  qp = qp_at(addr, 2, 26);
  for (int i = 0; i < 8; i++) begin
    f = rc(addr, qp, i[0] ? 8'h64 : 8'h65, i[1] ? 24'd7000 + 24'(i) : 24'd30 - 24'(i), 32 + i, 32'h6500 + 32'(i));
    f.src_qp = i[0] ? 24'h000011 : 24'h000022;
    f.src_addr = i[0] ? 32'h0A02_0101 : 32'h0A02_0202;
    send(f);
  end
  send_cpl(cpl(addr, qp, 32'd38, 32'h6506));
  f = rc(addr, qp, 8'h65, 24'd3, 12, 32'h6599);
  send(f);
  send_cpl(cpl(addr, qp, 32'd12, 32'h6599));

  // Responses mixed into a flow's requests change nothing
  qp = qp_at(addr, 3, 27);
  send(rc(addr, qp, 8'h04, 24'd40, 8));
  for (int i = 0; i < 12; i++) begin
    send(rc(addr, qp, 8'h00 + 8'(i == 0 ? 0 : (i == 11 ? 3 : 1)), 24'd41 + 24'(i), 64, 32'h1234));
    send(rc(addr, qp, 8'h0D + 8'(i % 6), 24'(random.next()), 32));
  end
  send_cpl(cpl(addr, qp, 32'd768, 32'h1234));

  // READ requests in order and early, at several path MTUs
  qp = qp_at(addr, 0, 28);
  settle();
  write_reg(0, 8'h00, 32'd0);
  send(rc(addr, qp, 8'h04, 24'd200, 8));
  send(rc(addr, qp, 8'h04, 24'd201, 8));
  send(read_request(addr, qp, 24'd202, 32'd1000));
  send(rc(addr, qp, 8'h04, 24'd206, 8));
  send(read_request(addr, qp, 24'd209, 32'd700));
  send(rc(addr, qp, 8'h04, 24'd207, 8));
  send(rc(addr, qp, 8'h04, 24'd208, 8));
  send(rc(addr, qp, 8'h04, 24'd212, 8));
  send(read_request(addr, qp, 24'd213, 32'd0));
  send(read_request(addr, qp, 24'd214, 32'd40 * 256));
  send(rc(addr, qp, 8'h04, 24'd254, 8));
  settle();
  write_reg(0, 8'h00, 32'd4);
  send(read_request(addr, qp, 24'd255, 32'd8192));
  send(rc(addr, qp, 8'h04, 24'd257, 8));
  settle();
  write_reg(0, 8'h00, 32'd7);
  send(read_request(addr, qp, 24'd258, 32'd4097));
  send(rc(addr, qp, 8'h04, 24'd260, 8));
  send(rc(addr, qp, 8'h13, 24'd261, 0));
  send(rc(addr, qp, 8'h14, 24'd262, 0));
  send(rc(addr, qp, 8'h04, 24'd263, 8));
  settle();
  write_reg(0, 8'h00, 32'd1);
  send(read_request(addr, qp, 24'd264, 32'd1025));
  send(rc(addr, qp, 8'h04, 24'd267, 8));
  settle();
  write_reg(0, 8'h00, 32'd3);
  send(read_request(addr, qp, 24'd268, 32'd2048));
  send(read_request(addr, qp, 24'd269, 32'd2049));
  send(rc(addr, qp, 8'h04, 24'd271, 8));
  settle();
  write_reg(0, 8'h00, 32'd2);

  // In-order READ requests of spans 1 to 33 in every slice; the packet after each span is in order, and a
  // gap then reports where the expected PSN stands
  for (int s = 0; s < 4; s++) begin
    qp = qp_at(addr, s, 36 + s);
    base = 24'(random.next());
    send(rc(addr, qp, 8'h04, base, 8));
    base += 1;
    for (int span = 1 + s; span <= 33; span += 4) begin
      send(read_request(addr, qp, base, 32'(span - 1) * 32'd1024 + 32'(random.range(1, 1024))));
      send(rc(addr, qp, 8'h04, base + 24'(span), 8));
      send(rc(addr, qp, 8'h04, base + 24'(span) + 24'd40, 8));
      base += 24'(span) + 24'd41;
    end
  end

  // A UC flow
  qp = qp_at(addr, 1, 29);
  send(rc(addr, qp, 8'h24, 24'd0, 8));
  send(rc(addr, qp, 8'h21, 24'd2, 100));
  send(rc(addr, qp, 8'h20, 24'd1, 100));
  send(rc(addr, qp, 8'h23, 24'd3, 100, 32'h2323));
  send_cpl(cpl(addr, qp, 32'd300, 32'h2323));
  send(rc(addr, qp, 8'h2B, 24'd4, 60, 32'h2B2B));
  send_cpl(cpl(addr, qp, 32'd60, 32'h2B2B, 4'd1));

  // The flow model's counterexamples
  protocol_cases();

  // Random reordering of several flows
  random_reorder_rounds(32'h0A02_8001, 8, 6);
endtask
