// Scan shift test of the slice's final netlist. With scan_en held at 1, a
// random pattern goes into every chain, and each scan_out must give it back
// after as many clocks as the chain has flops. Every SDFH flop has only QN,
// so a chain of odd length returns the pattern inverted. The lengths come
// from the layout's record as +length0 to +length3.
module scan_shift_tb;
  import qpc_pkg::*;

  localparam int CHAINS = 4;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 4096;
  localparam time PERIOD = 10ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic                   op_credit;
  logic [SLICE_EVT_W-1:0] evt_data;
  logic                   evt_valid;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;

  qpc_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b0),
    .ring_rst_n     (1'b0),
    .scan_en        (1'b1),
    .op_data        ('0),
    .op_valid       (1'b0),
    .op_credit      (op_credit),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_credit     (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift rate, ring_clk a quarter period behind
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [MAX_LENGTH+EXTRA-1:0] sent [CHAINS];

  // One chain: a new bit before each rising edge, the output read before the
  // next. After edge k the last flop holds the bit sent for edge k-length+1.
  task automatic shift_chain(input int chain, input int seed);
    int edges;
    logic bit_in;
    logic expected;
    edges = length[chain] + EXTRA;
    for (int k = 0; k < edges; k++) begin
      if (chain == 3) @(negedge ring_clk); else @(negedge clk);
      if (k >= length[chain]) begin
        expected = sent[chain][k - length[chain]] ^ logic'(length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5)
            $display("chain %0d: bit %0d came out %b, expected %b", chain, k - length[chain], scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
      bit_in = 1'($urandom(seed + k));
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
    end

    fork
      shift_chain(0, 1000);
      shift_chain(1, 2000);
      shift_chain(2, 3000);
      shift_chain(3, 4000);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != EXTRA) failed++;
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
