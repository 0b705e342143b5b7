// Scan shift test of the top's final netlist with the slice's netlist in its
// four instances. With scan_en held at 1, each of the 20 chains must return a
// random pattern after as many clocks as it has flops, inverted for an odd
// length, since every SDFH flop has only QN. Top chain 4s+k must also pass
// through the ports of chain k of u_slice<s>.
module scan_shift_top_tb;

  localparam int CHAINS = 20;
  localparam int SLICE_CHAINS = 16;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 4096;
  localparam time PERIOD = 10ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         pkt_tready;
  logic         cpl_ready;
  logic [127:0] evt_tdata;
  logic         evt_tvalid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  qpc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b0),
    .ring_rst_n     (1'b0),
    .scan_en        (1'b1),
    .pkt_tdata      ('0),
    .pkt_tkeep      ('0),
    .pkt_tlast      (1'b0),
    .pkt_tvalid     (1'b0),
    .pkt_tready     (pkt_tready),
    .cpl_data       ('0),
    .cpl_valid      (1'b0),
    .cpl_ready      (cpl_ready),
    .evt_tdata      (evt_tdata),
    .evt_tvalid     (evt_tvalid),
    .evt_tready     (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Slice ends of chains 0 to 15
  logic [SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICE_CHAINS-1:0] slice_scan_out;
  assign slice_scan_in = {dut.u_slice3.scan_in, dut.u_slice2.scan_in, dut.u_slice1.scan_in, dut.u_slice0.scan_in};
  assign slice_scan_out = {dut.u_slice3.scan_out, dut.u_slice2.scan_out, dut.u_slice1.scan_out,
                           dut.u_slice0.scan_out};

  // Both clocks at the shift rate, ring_clk a quarter period behind
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  string clock [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int crossed [CHAINS];
  logic [MAX_LENGTH+EXTRA-1:0] sent [CHAINS];

  // One chain: a new bit before each rising edge, the output read before the
  // next. After edge k the last flop holds the bit sent for edge k-length+1.
  task automatic shift_chain(input int chain);
    int edges;
    logic bit_in;
    logic expected;
    edges = length[chain] + EXTRA;
    for (int k = 0; k < edges; k++) begin
      if (clock[chain] == "ring_clk") @(negedge ring_clk); else @(negedge clk);

      // The slice must see the top's ports on the same bit
      if (chain < SLICE_CHAINS && (slice_scan_in[chain] !== scan_in[chain] || slice_scan_out[chain] !== scan_out[chain])) begin
        if (crossed[chain] == 0)
          $display("chain %0d: ports differ from chain %0d of u_slice%0d at edge %0d", chain, chain % 4, chain / 4, k);
        crossed[chain]++;
      end

      if (k >= length[chain]) begin
        expected = sent[chain][k - length[chain]] ^ logic'(length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5)
            $display("chain %0d: bit %0d came out %b, expected %b", chain, k - length[chain], scan_out[chain], expected);
          mismatches[chain]++;
        end
      end

      bit_in = 1'($urandom(chain * 65536 + k));
      sent[chain][k] = bit_in;
      scan_in[chain] = bit_in;
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d given", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock[chain]))
        $fatal(1, "no +clock%0d given", chain);
      if (clock[chain] != "clk" && clock[chain] != "ring_clk")
        $fatal(1, "chain %0d: unknown clock %s", chain, clock[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int forked = chain;
        shift_chain(forked);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = mismatches[chain] == 0 && crossed[chain] == 0 && checked[chain] == EXTRA;
      $display("chain %0d: %0d flops on %s, %0d bits checked, %0d wrong, %0d edges off the slice ports, %s", chain,
               length[chain], clock[chain], checked[chain], mismatches[chain], crossed[chain], good ? "pass" : "fail");
      if (!good) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift failed");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * (MAX_LENGTH + EXTRA) * 2);
    $fatal(1, "scan shift did not finish");
  end

endmodule
