// table: all 4,096 ways filled, then evictions by the LFSR, and the flows that survive keep their state

// Messages of more than 2 MB, so that the offset of a context reaches bit 21 and the words of the
// given ways in every slice carry the high offset bits through their encoders and decoders. The last
// packet of each message carries an immediate, and the completion reports the whole length.
task automatic large_messages(bit [31:0] addr, int first_way, int last_way);
  bit [23:0] qp[4][4];
  bit [31:0] imm[4][4];
  for (int s = 0; s < 4; s++)
    for (int w = 0; w < 4; w++) begin
      qp[s][w] = qp_at(addr, s, 230, 40 + w);
      send(rc(addr, qp[s][w], 8'h04, 24'd0, 0));
    end
  for (int w = first_way; w <= last_way; w++)
    for (int s = 0; s < 4; s++) begin
      imm[s][w] = random.next();
      send(rc(addr, qp[s][w], 8'h00, 24'd1, 65488));
      for (int i = 0; i < 31; i++)
        send(rc(addr, qp[s][w], 8'h01, 24'(2 + i), 65488));
      send(rc(addr, qp[s][w], 8'h01, 24'd33, 2000 + 4 * s));
      send(rc(addr, qp[s][w], 8'h03, 24'd34, 4, imm[s][w]));
    end
  settle(300000 * (last_way - first_way + 1));
  for (int w = first_way; w <= last_way; w++)
    for (int s = 0; s < 4; s++)
      send_cpl(cpl(addr, qp[s][w], 32'd2097620, imm[s][w]));
endtask

task automatic test_table();
  bit [31:0] base_addr = 32'h0B00_0000;
  bit [31:0] addr;
  bit [23:0] qp;
  int        total;
  int        least;

  watchdog_cycles = 800000;

  // Messages of 2 MB in ways 0 and 1 of every slice, ahead of the fill
  large_messages(32'h0B80_0001, 0, 1);

  // Fill: way w of every bucket holds the flow of address base + w
  for (int b = 0; b < 256; b++)
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 4; s++) begin
        addr = base_addr + 32'(w << 8);
        send(rc(addr, qp_at(addr, s, b, 5), 8'h04, 24'(b * 16 + w), 0));
      end
  settle();
  for (int s = 0; s < 4; s++)
    for (int b = 0; b < 256; b++)
      for (int w = 0; w < 4; w++)
        if (!model.slices[s].table_[b][w].valid)
          fail($sformatf("model left slice %0d bucket %0d way %0d empty after the fill", s, b, w));

  // A fifth flow in 96 buckets of each slice evicts one of the four
  for (int b = 0; b < 96; b++)
    for (int s = 0; s < 4; s++) begin
      addr = base_addr + 32'h0001_0000;
      send(rc(addr, qp_at(addr, s, b, 6), 8'h04, 24'h500000, 0));
    end

  // Every flow of the first 96 buckets comes back with a gap of 40: a survivor reports it, an evicted one
  // allocates again and evicts in turn
  for (int b = 0; b < 96; b += 3)
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 4; s++) begin
        addr = base_addr + 32'(w << 8);
        send(rc(addr, qp_at(addr, s, b, 5), 8'h04, 24'(b * 16 + w) + 24'd41, 0));
      end

  // Untouched buckets still hold their flows
  for (int b = 200; b < 256; b += 5)
    for (int s = 0; s < 4; s++) begin
      addr = base_addr + 32'(3 << 8);
      qp = qp_at(addr, s, b, 5);
      send(rc(addr, qp, 8'h04, 24'(b * 16 + 3) - 24'd3, 0));
      send(rc(addr, qp, 8'h04, 24'(b * 16 + 3) + 24'd1, 0));
    end

  // Completions never allocate, and a completion to a full bucket evicts nothing
  for (int s = 0; s < 4; s++) begin
    addr = base_addr + 32'h0002_0000;
    send_cpl(cpl(addr, qp_at(addr, s, 250, 7), 32'd1, 32'd1));
    send(rc(addr, qp_at(addr, s, 250, 8), 8'h11, 24'd1, 0));
    send(rc(addr, qp_at(addr, s, 250, 8), 8'h64, 24'd1, 0));
  end

  // The LFSR spreads victims over all four ways
  settle();
  total = 0;
  least = 1 << 30;
  for (int w = 0; w < 4; w++) begin
    int count = 0;
    for (int s = 0; s < 4; s++)
      count += model.slices[s].victims[w];
    total += count;
    if (count < least)
      least = count;
  end
  note($sformatf("%0d evictions, fewest in one way %0d", total, least));
  if (total < 384)
    fail($sformatf("only %0d evictions", total));
  if (least * 8 < total)
    fail($sformatf("eviction victims are uneven: way with %0d of %0d", least, total));
  for (int s = 0; s < 4; s++) begin
    int slice_total = 0;
    int slice_least = 1 << 30;
    for (int w = 0; w < 4; w++) begin
      slice_total += model.slices[s].victims[w];
      if (model.slices[s].victims[w] < slice_least)
        slice_least = model.slices[s].victims[w];
    end
    if (slice_least * 8 < slice_total)
      fail($sformatf("eviction victims of slice %0d are uneven: way with %0d of %0d", s, slice_least,
                     slice_total));
  end
endtask
