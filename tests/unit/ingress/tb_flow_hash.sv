// Unit testbench of qpc_flow_hash: worked examples and random keys against a bitwise fold

module tb_flow_hash;

  logic [31:0] addr;
  logic [23:0] qp;
  logic [1:0]  slice;
  logic [7:0]  bucket;
  int          errors;

  qpc_flow_hash dut (.*);

  // Quotient bit i lands on index bit i mod 10
  function automatic logic [9:0] reference(logic [31:0] a, logic [23:0] q);
    logic [45:0] quotient = {a, q[23:10]};
    logic [9:0]  index = q[9:0];
    for (int i = 0; i < 46; i++) index[i % 10] ^= quotient[i];
    return index;
  endfunction

  task automatic check(logic [31:0] a, logic [23:0] q, logic [9:0] expected);
    addr = a;
    qp   = q;
    #1;
    if ({slice, bucket} !== expected) begin
      $error("addr %h qp %h: slice %0d bucket %h, expected slice %0d bucket %h", a, q, slice, bucket,
             expected[9:8], expected[7:0]);
      errors++;
    end
  endtask

  initial begin
    // Worked by hand from the fold
    check(32'h0000_0000, 24'h000001, 10'h001);
    check(32'h0000_0001, 24'h000000, 10'h010);
    check(32'hC0A8_0001, 24'h000123, 10'h1AB);
    check(32'hFFFF_FFFF, 24'hFFFFFF, 10'h3C0);
    check(32'h0A00_0002, 24'h800400, 10'h22B);

    for (int i = 0; i < 100000; i++) begin
      automatic logic [31:0] a = $urandom;
      automatic logic [23:0] q = 24'($urandom);
      check(a, q, reference(a, q));
    end

    if (errors == 0) $display("PASS tb_flow_hash");
    else $fatal(1, "FAIL tb_flow_hash: %0d errors", errors);
    $finish;
  end

endmodule
