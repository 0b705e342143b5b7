// ecc: single- and double-bit errors through SLICE_INJECT in hit and other ways, tags and contexts

// A bucket with flows in ways 0 to 3 (or 0 to ways-1), each at PSN 0 and then 1
task automatic ecc_bucket(bit [31:0] addr, int slice, int bucket, int ways, output bit [23:0] qp[4]);
  for (int w = 0; w < 4; w++)
    qp[w] = qp_at(addr, slice, bucket, 11 + w);
  for (int w = 0; w < ways; w++) begin
    send(rc(addr, qp[w], 8'h04, 24'd0, 4));
    send(rc(addr, qp[w], 8'h04, 24'd1, 4));
  end
endtask

// The injection is taken by the next write of its macro, and its armed bit clears
task automatic check_disarmed(int slice);
  settle();
  check_reg(slice + 1, 8'h00, "SLICE_INJECT after its write");
endtask

// Stored bit of a code position; position 0 stands for the overall parity bit
function automatic int stored_bit(int word_bits, int position);
  return position == 0 ? 0 : word_bits - position;
endfunction

// Single-bit errors at every code position of every way, four slices at a time. For way w, slice s takes
// the positions p = s + w (mod 4) and the last one, whose syndrome has every bit set. An early packet
// carries the error into the words of a flow with a pending immediate; its completion then reports the
// length and immediate, and a gap the expected PSN and the bitmap, so a miscorrected bit shows.
task automatic ecc_position_sweep(bit [31:0] addr, int bucket);
  bit [23:0] qp[4][4];
  bit [23:0] psn[4][4];
  bit [31:0] imm[4];
  int        length[4];
  int        round = 0;

  for (int s = 0; s < 4; s++)
    for (int w = 0; w < 4; w++) begin
      qp[s][w] = qp_at(addr, s, bucket, 21 + 5 * w);
      psn[s][w] = 24'(random.next());
      send(rc(addr, qp[s][w], 8'h04, psn[s][w], 8));
      psn[s][w] += 1;
    end

  for (int kind = 0; kind < 2; kind++)
    for (int w = 0; w < 4; w++)
      for (int j = 0; j <= (kind == 0 ? 16 : 32); j++) begin
        int word_bits = kind == 0 ? 64 : 128;
        int early = 1 + round % 31;

        for (int s = 0; s < 4; s++) begin
          imm[s] = random.next();
          length[s] = random.range(0, 300);
          send(rc(addr, qp[s][w], 8'h05, psn[s][w], length[s], imm[s]));
          psn[s][w] += 1;
        end
        for (int s = 0; s < 4; s++) begin
          int position = j == word_bits / 4 ? word_bits - 1 : 4 * j + (s + w) % 4;
          arm_injection(s, 4 * kind + w, stored_bit(word_bits, position));
        end

        // An operation on another way leaves the injection armed
        if (j == 0) begin
          for (int s = 0; s < 4; s++) begin
            int other = (w + 1 + s % 3) % 4;
            send(rc(addr, qp[s][other], 8'h04, psn[s][other], 4));
            psn[s][other] += 1;
          end
          settle();
          for (int s = 0; s < 4; s++)
            check_reg(s + 1, 8'h00, "SLICE_INJECT after an operation on another way");
        end

        for (int s = 0; s < 4; s++)
          send(rc(addr, qp[s][w], 8'h04, psn[s][w] + 24'(early), 4));
        for (int s = 0; s < 4; s++)
          send_cpl(cpl(addr, qp[s][w], 32'(length[s] + 1), imm[s], 4'(1 + s % 2)));
        for (int s = 0; s < 4; s++) begin
          send(rc(addr, qp[s][w], 8'h04, psn[s][w] + 24'd40, 4));
          psn[s][w] += 41;
        end
        round++;
      end
endtask

// Back-to-back operations on one bucket in every slice and way, with keys, PSNs and immediates of random
// bits and then their complements. Frames of two beats keep a slice's operations back to back, so each
// one reads the words that the one before wrote through the bypass.
task automatic bypass_sweep(int bucket);
  bit [31:0] addr[4][4];
  bit [23:0] qp[4][4];
  bit [23:0] psn[4][4];
  bit [31:0] imm[4][4];

  for (int round = 0; round < 2; round++)
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 4; w++) begin
        bit [13:0] high;
        if (round == 0) begin
          addr[s][w] = random.next();
          high = 14'(random.next());
          psn[s][w] = 24'(random.next());
        end else begin
          addr[s][w] = ~addr[s][w];
          high = ~qp[s][w][23:10];
          psn[s][w] = ~psn[s][w];
        end
        qp[s][w] = qp_for_index(addr[s][w], high, {2'(s), 8'(bucket + round)});
        send(rc(addr[s][w], qp[s][w], 8'h04, psn[s][w], 0));
        psn[s][w] += 1;
      end
      for (int w = 0; w < 4; w++) begin
        int other = (w + 1) % 4;
        imm[s][w] = round == 0 ? random.next() : ~imm[s][w];
        send(rc(addr[s][w], qp[s][w], 8'h05, psn[s][w], random.range(0, 2), imm[s][w]));
        send(rc(addr[s][w], qp[s][w], 8'h04, psn[s][w] + 24'd1, random.range(0, 6)));
        send(rc(addr[s][other], qp[s][other], 8'h04, psn[s][other], 0));
        send(rc(addr[s][w], qp[s][w], 8'h04, psn[s][w] + 24'd3, 0));
        send(rc(addr[s][w], qp[s][w], 8'h04, psn[s][w] + 24'd2, 0));
        psn[s][w] += 4;
        psn[s][other] += 1;
      end
    end
endtask

task automatic test_ecc();
  bit [31:0] addr = 32'h0A05_0001;
  bit [23:0] qp[4];
  bit [23:0] next[4];
  int        bucket;
  int        s;

  watchdog_cycles = 1000000;
  bucket = 100;

  // Single-bit errors: tag and context, read by the hit way's flow and by another flow
  for (int target = 0; target < 8; target++) begin
    s = target % 4;
    ecc_bucket(addr, s, bucket, 4, qp);
    next = '{24'd2, 24'd2, 24'd2, 24'd2};
    // The carrier is an in-order packet of the target way's flow, which rewrites that way
    arm_injection(s, target, target * 9 % 64);
    send(rc(addr, qp[target % 4], 8'h04, next[target % 4], 4));
    next[target % 4] += 1;
    check_disarmed(s);
    if (target < 4) begin
      send(rc(addr, qp[target % 4], 8'h04, next[target % 4], 4));
      next[target % 4] += 1;
    end else begin
      send(rc(addr, qp[(target + 1) % 4], 8'h04, next[(target + 1) % 4], 4));
      next[(target + 1) % 4] += 1;
    end
    // The corrected word was written back: nothing is counted again
    for (int w = 0; w < 4; w++)
      send(rc(addr, qp[w], 8'h04, next[w], 4));
    bucket++;
  end

  // Parity bit, first and last code positions, and a second bit beyond the word
  foreach (qp[i])
    qp[i] = 0;
  for (int i = 0; i < 6; i++) begin
    s = i % 4;
    ecc_bucket(addr, s, bucket, 4, qp);
    case (i)
      0: arm_injection(s, 1, 0);
      1: arm_injection(s, 1, 63);
      2: arm_injection(s, 5, 127);
      3: arm_injection(s, 1, 12, 100);
      4: arm_injection(s, 1, 1);
      default: arm_injection(s, 5, 1);
    endcase
    send(rc(addr, qp[1], 8'h04, 24'd2, 4));
    check_disarmed(s);
    send(rc(addr, qp[0], 8'h04, 24'd2, 4));
    bucket++;
  end

  // A bit beyond the word flips nothing
  ecc_bucket(addr, 0, bucket, 4, qp);
  arm_injection(0, 2, 64);
  send(rc(addr, qp[2], 8'h04, 24'd2, 4));
  check_disarmed(0);
  send(rc(addr, qp[0], 8'h04, 24'd2, 4));
  bucket++;

  // Double-bit errors in the hit way: the flow misses and starts again in the freed way
  for (int target = 0; target < 8; target++) begin
    s = (target + 1) % 4;
    ecc_bucket(addr, s, bucket, 4, qp);
    arm_injection(s, target, 3 + target, 40 + target);
    send(rc(addr, qp[target % 4], 8'h04, 24'd2, 4));
    check_disarmed(s);
    send(rc(addr, qp[target % 4], 8'h04, 24'd50, 4));
    send(rc(addr, qp[target % 4], 8'h04, 24'd51, 4));
    send(rc(addr, qp[(target + 2) % 4], 8'h04, 24'd2, 4));
    bucket++;
  end

  // Double-bit errors in another way, found by a packet, a duplicate, a completion, a response and a bad ICRC
  for (int kind = 0; kind < 5; kind++)
    for (int half = 0; half < 2; half++) begin
      frame_t f;
      s = (kind + half) % 4;
      ecc_bucket(addr, s, bucket, 4, qp);
      arm_injection(s, half * 4 + 3, 20, 21);
      send(rc(addr, qp[3], 8'h04, 24'd2, 4));
      check_disarmed(s);
      case (kind)
        0: send(rc(addr, qp[0], 8'h04, 24'd2, 4));
        1: send(rc(addr, qp[0], 8'h04, 24'd0, 4));
        2: send_cpl(cpl(addr, qp[0], 32'd4, 32'd4));
        3: send(rc(addr, qp[0], 8'h11, 24'd77, 0));
        default: begin
          f = rc(addr, qp[0], 8'h04, 24'd2, 4);
          f.icrc_xor = 32'h4;
          send(f);
        end
      endcase
      send(rc(addr, qp[3], 8'h04, 24'd3, 4));
      send(rc(addr, qp[3], 8'h04, 24'd4, 4));
      bucket++;
    end

  // Back-to-back operations on one bucket: each error is reported and counted once
  for (int i = 0; i < 8; i++) begin
    int target = i < 4 ? i * 2 % 8 : i;
    s = i % 4;
    ecc_bucket(addr, s, bucket, 4, qp);
    if (i < 4)
      arm_injection(s, target, 30 + i);
    else
      arm_injection(s, target, 30 + i, 60);
    send(rc(addr, qp[target % 4], 8'h04, 24'd2, 4));
    check_disarmed(s);
    for (int k = 0; k < 8; k++)
      send(rc(addr, qp[(k + i) % 4], 8'h04, 24'd2 + 24'(k / 4), 4));
    bucket++;
  end

  // The operation right behind the carrier sees the injected error through the bypass: single and double
  // errors in each of the eight memories
  for (int i = 0; i < 16; i++) begin
    int target = i % 8;
    int way = target % 4;
    s = (i + 2) % 4;
    ecc_bucket(addr, s, bucket, 4, qp);
    if (i < 8)
      arm_injection(s, target, 10 + i);
    else
      arm_injection(s, target, 10 + i, 70 + i);
    send(rc(addr, qp[way], 8'h04, 24'd2, 4));
    send(rc(addr, qp[(way + 1) % 4], 8'h04, 24'd2, 4));
    send(rc(addr, qp[way], 8'h04, 24'd3, 4));
    check_disarmed(s);
    bucket++;
  end

  // An error in an empty bucket's way after a new flow lands there, with other ways empty
  ecc_bucket(addr, 3, bucket, 1, qp);
  arm_injection(3, 1, 5, 6);
  send(rc(addr, qp[1], 8'h04, 24'd0, 4));
  check_disarmed(3);
  send(rc(addr, qp[2], 8'h04, 24'd0, 4));
  send(rc(addr, qp[1], 8'h04, 24'd1, 4));
  bucket++;

  // Every code position in some slice and memory, then the bypass with keys of every bit
  ecc_position_sweep(32'h0A05_8001, 20);
  bypass_sweep(30);

  // Messages of 2 MB in ways 2 and 3 of every slice
  large_messages(32'h0A05_C001, 2, 3);
endtask
