// latency: one packet at a time, from its last beat taken to its record, in every slice

// The slice loop works in two-cycle steps, so a probe is sent on a chosen cycle parity
task automatic latency_probe(frame_t f, bit corrupt = 0, int parity = 0);
  offsets_t at;
  bytes_t   bytes = build_frame(f, at);
  int       samples_start = latency_samples;
  if (corrupt)
    bytes[at.bth + 12] ^= 8'h01;
  settle();
  while (cycle % 2 != longint'(parity))
    @(posedge clk);
  latency_enable = 1;
  send_bytes(bytes);
  settle();
  latency_enable = 0;
  if (latency_samples != samples_start + 1)
    fail($sformatf("latency probe with opcode %02h and PSN %06h raised no single record", f.opcode, f.psn));
endtask

task automatic test_latency();
  bit [31:0] addr = 32'h0A08_0001;
  bit [23:0] qp;
  frame_t    f;

  watchdog_cycles = 60000;

  for (int s = 0; s < 4; s++) begin
    qp = qp_at(addr, s, 120 + s);
    send(rc(addr, qp, 8'h04, 24'd0, 8));
    send(rc(addr, qp, 8'h04, 24'd1, 8));

    // Duplicate, gap and bad ICRC, short and long, with and without VLAN, with every last-beat size
    for (int parity = 0; parity < 2; parity++) begin
      latency_probe(rc(addr, qp, 8'h04, 24'd0, 0), 0, parity);
      f = rc(addr, qp, 8'h04, 24'd0, 16);
      f.vlan = 1;
      latency_probe(f, 0, parity);
      for (int length = 1024; length < 1024 + 32; length += 4 + s) begin
        f = rc(addr, qp, 8'h07, 24'd0, length);
        f.vlan = length[2];
        latency_probe(f, 0, parity);
      end
    end
    latency_probe(rc(addr, qp, 8'h04, 24'd100, 8));
    f = rc(addr, qp, 8'h04, 24'd101, 4000);
    f.icrc_xor = 32'h1;
    latency_probe(f);
    latency_probe(rc(addr, qp, 8'h04, 24'd101, 200), 1);

    // A released immediate, and a message with an early packet passed over
    send(rc(addr, qp, 8'h05, 24'd101, 64, 32'h1));
    settle();
    latency_probe(rc(addr, qp, 8'h04, 24'd102, 64));
    send(rc(addr, qp, 8'h04, 24'd104, 8));
    settle();
    latency_probe(rc(addr, qp, 8'h04, 24'd103, 8));
  end

  note($sformatf("%0d latency samples, largest %0d cycles", latency_samples, latency_max));
  if (latency_samples > 0)
    $display("FIGURE event_latency_cycles %0d", latency_max);
  else
    fail("no latency sample");
endtask
