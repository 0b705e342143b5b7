// Back-to-back operations on one bucket through the bypass, eviction, and
// injected single- and double-bit errors, also read back through the bypass
module tb_slice_bypass;

  `include "slice_env.svh"

  localparam logic [7:0] BUCKET       = 8'h5A;
  localparam logic [7:0] OTHER_BUCKET = 8'h5B;
  localparam logic [7:0] FULL_BUCKET  = 8'hC3;
  localparam logic [7:0] SEND_ONLY    = 8'h04;
  localparam logic [3:0] ANY_FLAGS    = 4'h0;

  // issue spacing and bypass use
  int cycle = 0;
  int issue_cycles [$];
  int bypass_lookups = 0;

  always @(posedge clk) begin
    cycle++;
    if (u_slice.issue) issue_cycles.push_back(cycle);
    if (u_slice.lookup_valid && (u_slice.g_way[0].bypass || u_slice.g_way[1].bypass
                                 || u_slice.g_way[2].bypass || u_slice.g_way[3].bypass))
      bypass_lookups++;
  end

  logic [31:0] addr_f = 32'hC0A8_0001;
  logic [31:0] addr_g = 32'hC0A8_0002;
  logic [31:0] addr_m = 32'hC0A8_0003;
  logic [31:0] addr_h = 32'hC0A8_0004;
  logic [23:0] qp_h;
  logic [23:0] qp_f;
  logic [23:0] qp_g;
  logic [23:0] qp_m;
  logic [31:0] addr_e [5];
  logic [23:0] qp_e [5];
  logic [1:0]  status;
  logic [31:0] value;
  logic [1:0]  victim;

  task automatic send(logic [DESC_W-1:0] desc);
    send_queue.push_back(desc);
  endtask

  task automatic send_alone(logic [DESC_W-1:0] desc);
    send_queue.push_back(desc);
    drain();
  endtask

  task automatic arm(logic [2:0] target, logic [6:0] first_bit, logic second = 1'b0,
                     logic [6:0] second_bit = '0);
    ring_write(8'h00, {9'b0, second_bit, 1'b0, first_bit, 3'b0, second, target, 1'b1}, status);
    check(status == RING_DONE, $sformatf("arming SLICE_INJECT: status %0d", status));
  endtask

  initial begin
    // The credit round trip is five cycles, so back-to-back issue needs three entries
    if (DESC_DEPTH < 3)
      $fatal(1, "FAIL tb_slice_bypass: DESC_DEPTH %0d cannot issue back to back", DESC_DEPTH);

    qp_f = qp_at(addr_f, 14'h0011, BUCKET);
    qp_g = qp_at(addr_g, 14'h0022, BUCKET);
    qp_m = qp_at(addr_m, 14'h0033, OTHER_BUCKET);
    qp_h = qp_at(addr_h, 14'h0044, BUCKET);
    for (int i = 0; i < 5; i++) begin
      addr_e[i] = 32'h0B00_0000 + 32'(i);
      qp_e[i]   = qp_at(addr_e[i], 14'(16'h100 + i), FULL_BUCKET);
    end

    ring_rst_n <= 1'b0;
    reset_core(16);
    ring_rst_n <= 1'b1;
    wait (!u_slice.core_busy);
    wait_cycles(DESC_DEPTH + 4);

    // -------------------------------------------------------------------------
    // One burst, issued back to back
    // -------------------------------------------------------------------------
    issue_cycles.delete();
    send(packet(addr_f, qp_f, SEND_ONLY, 24'd100));  // allocates way 0
    send(packet(addr_f, qp_f, SEND_ONLY, 24'd200));  // sees way 0 only through the bypass
    send(packet(addr_g, qp_g, SEND_ONLY, 24'd5));    // way 0 valid through the bypass, takes way 1
    send(packet(addr_g, qp_g, SEND_ONLY, 24'd40));
    send(packet(addr_f, qp_f, SEND_ONLY, 24'd201));
    send(packet(addr_f, qp_f, SEND_ONLY, 24'd201));  // duplicate of the one just before
    send(packet(addr_m, qp_m, SEND_ONLY, 24'd7));    // other bucket, way 0
    send(packet(addr_f, qp_f, SEND_ONLY, 24'd300));  // must not take the way 0 write of the other bucket
    send(packet(addr_m, qp_m, SEND_ONLY, 24'd50));
    drain();

    check(issue_cycles.size() == 9, $sformatf("%0d operations issued, want 9", issue_cycles.size()));
    for (int i = 1; i < issue_cycles.size(); i++)
      check(issue_cycles[i] - issue_cycles[i-1] == 2,
            $sformatf("operation %0d issued %0d cycles after the one before", i, issue_cycles[i] - issue_cycles[i-1]));
    check(bypass_lookups >= 5, $sformatf("bypass used in %0d lookups", bypass_lookups));

    expect_record("gap through the bypass", EVT_GAP, 2'd0, BUCKET, ANY_FLAGS, 4'd0, qp_f,
                  {24'd101, 24'd200, 24'd99, 8'd0}, ANY_FLAGS);
    expect_record("second flow in way 1", EVT_GAP, 2'd1, BUCKET, ANY_FLAGS, 4'd0, qp_g,
                  {24'd6, 24'd40, 24'd34, 8'd0}, ANY_FLAGS);
    expect_record("duplicate through the bypass", EVT_DUPLICATE, 2'd0, BUCKET, ANY_FLAGS, 4'd0, qp_f,
                  {24'd201, SEND_ONLY, 48'd0}, ANY_FLAGS);
    expect_record("no bypass across buckets", EVT_GAP, 2'd0, BUCKET, ANY_FLAGS, 4'd0, qp_f,
                  {24'd202, 24'd300, 24'd98, 8'd0}, ANY_FLAGS);
    expect_record("other bucket", EVT_GAP, 2'd0, OTHER_BUCKET, ANY_FLAGS, 4'd0, qp_m,
                  {24'd8, 24'd50, 24'd42, 8'd0}, ANY_FLAGS);
    expect_no_record("burst");

    // -------------------------------------------------------------------------
    // Eviction from a full bucket
    // -------------------------------------------------------------------------
    for (int i = 0; i < 4; i++) send(packet(addr_e[i], qp_e[i], SEND_ONLY, 24'(1000 * i)));
    send(packet(addr_e[4], qp_e[4], SEND_ONLY, 24'd4000));
    drain();
    check(records.size() == 1, $sformatf("%0d records from a full bucket, want 1", records.size()));
    if (records.size() == 1) begin
      victim = records[0][121:120];
      expect_record("evict", EVT_EVICT, victim, FULL_BUCKET, ANY_FLAGS, 4'd0, qp_e[victim],
                    {addr_e[victim], 24'(1000 * victim + 1), 24'd0}, ANY_FLAGS);
      send_alone(packet(addr_e[4], qp_e[4], SEND_ONLY, 24'd4100));
      expect_record("new flow in the evicted way", EVT_GAP, victim, FULL_BUCKET, ANY_FLAGS, 4'd0, qp_e[4],
                    {24'd4001, 24'd4100, 24'd99, 8'd0}, ANY_FLAGS);
    end
    records.delete();

    // -------------------------------------------------------------------------
    // Injected errors; F is in way 0 of BUCKET (expected PSN 301), G in way 1 (41)
    // -------------------------------------------------------------------------
    arm(3'd0, 7'd5);
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd301));
    expect_register(8'h00, 32'h0000_0500);
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd302));
    expect_no_record("single-bit tag error of the hit way");
    expect_register(8'h03, 32'd1);
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd303));
    expect_register(8'h03, 32'd1);

    // single-bit error in a way that the operation does not hit
    arm(3'd5, 7'd127);
    send_alone(packet(addr_g, qp_g, SEND_ONLY, 24'd41));
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd304));
    expect_register(8'h03, 32'd2);
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd305));
    expect_register(8'h03, 32'd2);
    expect_no_record("corrected words");

    // a bit number past the tag word flips nothing
    arm(3'd1, 7'd100);
    send_alone(packet(addr_g, qp_g, SEND_ONLY, 24'd42));
    expect_register(8'h00, 32'h0000_6402);
    send_alone(packet(addr_g, qp_g, SEND_ONLY, 24'd43));
    expect_register(8'h03, 32'd2);

    // double-bit context error invalidates the way, and the flow allocates again
    arm(3'd4, 7'd10, 1'b1, 7'd20);
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd306));
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd307));
    expect_record("context double-bit error", EVT_ECC, 2'd0, BUCKET, 4'd0, 4'b0001, qp_f, 80'd0, ANY_FLAGS);
    expect_register(8'h04, 32'd1);
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd400));
    expect_record("reallocated flow", EVT_GAP, 2'd0, BUCKET, ANY_FLAGS, 4'd0, qp_f,
                  {24'd308, 24'd400, 24'd92, 8'd0}, ANY_FLAGS);

    // double-bit tag error in way 1, seen by an operation that hits way 0
    arm(3'd1, 7'd0, 1'b1, 7'd63);
    send_alone(packet(addr_g, qp_g, SEND_ONLY, 24'd44));
    send_alone(packet(addr_f, qp_f, SEND_ONLY, 24'd401));
    expect_record("tag double-bit error", EVT_ECC, 2'd0, BUCKET, 4'd0, 4'b0010, qp_f, 80'd0, ANY_FLAGS);
    expect_register(8'h04, 32'd2);
    send_alone(packet(addr_g, qp_g, SEND_ONLY, 24'd45));
    expect_no_record("second flow allocates again");
    send_alone(packet(addr_g, qp_g, SEND_ONLY, 24'd46));
    send_alone(packet(addr_g, qp_g, SEND_ONLY, 24'd100));
    expect_record("second flow back in way 1", EVT_GAP, 2'd1, BUCKET, ANY_FLAGS, 4'd0, qp_g,
                  {24'd47, 24'd100, 24'd53, 8'd0}, ANY_FLAGS);
    expect_register(8'h04, 32'd2);
    expect_register(8'h03, 32'd2);

    // an injected write read back to back through the bypass shows its error
    arm(3'd6, 7'd3, 1'b1, 7'd77);
    issue_cycles.delete();
    send(packet(addr_h, qp_h, SEND_ONLY, 24'd10));
    send(packet(addr_f, qp_f, SEND_ONLY, 24'd402));
    drain();
    check(issue_cycles.size() == 2 && issue_cycles[1] - issue_cycles[0] == 2, "injected pair not back to back");
    expect_record("double-bit error through the bypass", EVT_ECC, 2'd0, BUCKET, 4'd0, 4'b0100, qp_f, 80'd0,
                  ANY_FLAGS);
    expect_register(8'h04, 32'd3);

    arm(3'd2, 7'd9);
    issue_cycles.delete();
    send(packet(addr_h, qp_h, SEND_ONLY, 24'd20));
    send(packet(addr_f, qp_f, SEND_ONLY, 24'd403));
    drain();
    check(issue_cycles.size() == 2 && issue_cycles[1] - issue_cycles[0] == 2, "injected pair not back to back");
    expect_no_record("single-bit error through the bypass");
    expect_register(8'h03, 32'd3);
    send_alone(packet(addr_h, qp_h, SEND_ONLY, 24'd100));
    expect_record("corrected flow", EVT_GAP, 2'd2, BUCKET, ANY_FLAGS, 4'd0, qp_h,
                  {24'd21, 24'd100, 24'd79, 8'd0}, ANY_FLAGS);
    expect_register(8'h03, 32'd3);

    finish_bench("tb_slice_bypass", 40);
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_slice_bypass: timed out");
  end

endmodule
