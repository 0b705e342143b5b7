// Table clear after core reset, descriptor and event credits, slice registers
module tb_slice_clear;

  `include "slice_env.svh"

  int cycle = 0;
  int release_cycle = 0;
  int credit_cycles [$];

  always @(posedge clk) begin
    cycle++;
    if (rst_n && op_credit) credit_cycles.push_back(cycle - release_cycle);
  end

  // every word of the eight macros; X counts as not cleared
  function automatic int uncleared_words();
    int n;
    n = 0;
    for (int i = 0; i < 256; i++) begin
      n += int'(u_slice.g_way[0].u_tag_ram.u_ram.mem[i] !== '0);
      n += int'(u_slice.g_way[1].u_tag_ram.u_ram.mem[i] !== '0);
      n += int'(u_slice.g_way[2].u_tag_ram.u_ram.mem[i] !== '0);
      n += int'(u_slice.g_way[3].u_tag_ram.u_ram.mem[i] !== '0);
      n += int'(u_slice.g_way[0].u_ctx_ram.u_ram.mem[i] !== '0);
      n += int'(u_slice.g_way[1].u_ctx_ram.u_ram.mem[i] !== '0);
      n += int'(u_slice.g_way[2].u_ctx_ram.u_ram.mem[i] !== '0);
      n += int'(u_slice.g_way[3].u_ctx_ram.u_ram.mem[i] !== '0);
    end
    return n;
  endfunction

  // Release the core reset, then watch the clear and the credit pulses
  task automatic expect_clear(string what);
    logic [1:0]  status;
    logic [31:0] value;
    credit_cycles.delete();
    @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle + 1;
    check(u_slice.core_busy === 1'b1, {what, ": core not busy at reset release"});

    // a ring access during the clear is answered by the node itself
    ring_read(8'h01, status, value);
    check(status == RING_IN_RESET && value == '0,
          $sformatf("%s: ring read in the clear gave status %0d value %h", what, status, value));

    wait (!u_slice.core_busy);
    @(posedge clk);
    check(cycle - release_cycle >= 256,
          $sformatf("%s: clear ended %0d cycles after reset", what, cycle - release_cycle));
    wait_cycles(DESC_DEPTH + 20);
    check(uncleared_words() == 0, $sformatf("%s: %0d words not zero", what, uncleared_words()));
    check(credit_cycles.size() == DESC_DEPTH,
          $sformatf("%s: %0d credit pulses, want %0d", what, credit_cycles.size(), DESC_DEPTH));
    if (credit_cycles.size() == DESC_DEPTH) begin
      check(credit_cycles[0] > 256, $sformatf("%s: first credit %0d cycles after reset", what, credit_cycles[0]));
      check(credit_cycles[DESC_DEPTH-1] - credit_cycles[0] == DESC_DEPTH - 1,
            $sformatf("%s: credit pulses spread over %0d cycles", what,
                      credit_cycles[DESC_DEPTH-1] - credit_cycles[0] + 1));
    end
  endtask

  logic [31:0] addr;
  logic [1:0]  status;
  logic [31:0] value;

  initial begin
    // both resets, tables start unknown
    ring_rst_n <= 1'b0;
    rst_n      <= 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    wait_cycles(4);
    expect_clear("first clear");

    // registers
    expect_register(8'h01, 32'd0);
    ring_read(8'h07, status, value);
    check(status == RING_NO_REG && value == '0, $sformatf("address 7: status %0d value %h", status, value));
    ring_write(8'h02, 32'h1234_5678, status);
    check(status == RING_DONE, $sformatf("write to SLICE_COMPLETIONS: status %0d", status));
    expect_register(8'h02, 32'd0);
    ring_write(8'h00, 32'hFFFF_FFFF, status);
    expect_register(8'h00, 32'h007F_7F1F);
    ring_write(8'h00, 32'h0000_0000, status);
    expect_register(8'h00, 32'h0000_0000);

    // one completion per bucket, all miss in a clean table
    addr = 32'h0A00_0001;
    for (int b = 0; b < 256; b++)
      send_queue.push_back(completion(addr, qp_at(addr, 14'(b * 7), 8'(b)), 4'd2, 32'(1000 + b), 32'(b)));

    // with credits held back the slice stops after four records
    hold_evt_credits = 1'b1;
    wait_cycles(200);
    check(records_seen == 4, $sformatf("%0d records sent on four event credits", records_seen));
    hold_evt_credits = 1'b0;
    drain();

    check(records.size() == 256, $sformatf("%0d records for 256 completions", records.size()));
    for (int b = 0; b < 256; b++)
      expect_record($sformatf("bucket %0d", b), EVT_UNMATCHED, 2'd0, 8'(b), 4'd0, 4'd0,
                    qp_at(addr, 14'(b * 7), 8'(b)), {32'(b), 32'(1000 + b), 16'd0});
    check(credit_pulses == DESC_DEPTH + 256, $sformatf("%0d credit pulses for 256 operations", credit_pulses));

    expect_register(8'h01, 32'd0);
    expect_register(8'h02, 32'd256);
    expect_register(8'h03, 32'd0);
    expect_register(8'h04, 32'd0);
    expect_register(8'h06, 32'd256);

    // a ring reset keeps the counters
    ring_rst_n <= 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_register(8'h02, 32'd256);

    // fill some buckets, then reset the core in the middle of traffic
    sent = 0;
    for (int b = 0; b < 64; b++)
      send_queue.push_back(packet(addr, qp_at(addr, 14'(b), 8'(b * 3)), 8'h04, 24'(b * 100)));
    wait (sent > 40);
    wait_cycles(3);
    check(uncleared_words() > 0, "no flow written before the second reset");
    rst_n <= 1'b0;
    send_queue.delete();
    wait_cycles(8);
    records.delete();
    credit_pulses = 0;
    expect_clear("second clear");
    expect_register(8'h02, 32'd0);
    expect_register(8'h06, 32'd0);

    finish_bench("tb_slice_clear", 300);
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_slice_clear: timed out");
  end

endmodule
