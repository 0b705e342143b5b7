// Unit test of the completion intake: filter, hash, descriptor and ready
module tb_cpl_intake;

  import qpc_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #470 clk = ~clk;

  logic              enable;
  logic [127:0]      cpl_data;
  logic              cpl_valid;
  logic              cpl_ready;
  logic              desc_valid;
  logic              desc_ready;
  logic [DESC_W-1:0] desc_data;
  logic [1:0]        desc_slice;
  logic              cnt_dropped;

  // The unit's asynchronous clear of its port handshake follows the reset here
  logic arst_n;
  assign arst_n = rst_n;

  qpc_cpl_intake dut (.*);

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Flow hash as the interface document gives it
  function automatic logic [9:0] flow_index(input logic [31:0] addr, input logic [23:0] qp);
    logic [45:0] q;
    logic [9:0]  h;
    q = {addr, qp[23:10]};
    h = q[9:0] ^ q[19:10] ^ q[29:20] ^ q[39:30] ^ {4'b0, q[45:40]};
    return qp[9:0] ^ h;
  endfunction

  function automatic logic [DESC_W-1:0] expected_desc(input logic [127:0] record);
    logic [9:0] index;
    index = flow_index(record[127:96], record[95:72]);
    return {1'b1, index[7:0], record[127:96], record[95:72], 4'b0, record[7:4], 24'b0,
            record[71:40], record[39:8], 1'b1, 1'b1};
  endfunction

  function automatic bit dispatched(input logic [127:0] record);
    return (record[7:4] == 4'd1 || record[7:4] == 4'd2) && record[3:0] == 4'd0;
  endfunction

  // Source: a record holds until taken; about a third are to be dropped
  int               budget;
  int               gap_pct;
  logic [127:0]     expected [$];
  int               taken, dropped, drop_strobes, delivered;

  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      if (cpl_valid && cpl_ready) begin
        taken++;
        if (dispatched(cpl_data))
          expected.push_back(cpl_data);
        else
          dropped++;
      end
      if (!cpl_valid || cpl_ready) begin
        cpl_valid <= 1'b0;
        if (budget > 0 && $urandom_range(99) >= gap_pct) begin
          logic [127:0] record;
          record = {$urandom, $urandom, $urandom, $urandom};
          case ($urandom_range(5))
            0, 1:    record[7:0] = 8'h10;
            2, 3:    record[7:0] = 8'h20;
            4:       record[7:4] = 4'($urandom_range(15));
            default: record[3:0] = 4'($urandom_range(1, 15));
          endcase
          cpl_valid <= 1'b1;
          cpl_data  <= record;
          budget--;
        end
      end
    end
  end

  // Sink with a random ready
  int desc_ready_pct;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      check(!(cpl_ready && !enable && !$past(enable)), "ready while not enabled");
      drop_strobes += cnt_dropped;
      if (desc_valid && desc_ready) begin
        if (expected.size() == 0) begin
          check(1'b0, "descriptor without a completion");
        end else begin
          logic [127:0] record;
          logic [9:0]   index;
          record = expected.pop_front();
          index = flow_index(record[127:96], record[95:72]);
          check(desc_data === expected_desc(record), "descriptor fields differ");
          check(desc_slice === index[9:8], "descriptor sent for the wrong slice");
        end
        delivered++;
      end
      desc_ready <= ($urandom_range(99) < desc_ready_pct);
    end
  end

  int take_cycles;

  task automatic run(input int records, input int gap, input int ready, input int cycles);
    #1 rst_n = 1'b0;
    enable = 1'b0;
    budget = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    taken = 0; dropped = 0; drop_strobes = 0; delivered = 0;
    expected.delete();
    gap_pct = gap;
    desc_ready_pct = ready;
    budget = records;
    repeat (20) @(posedge clk);
    check(taken == 0, "completion taken before the slices were ready");
    #1 enable = 1'b1;
    repeat (cycles) @(posedge clk);
    #1 desc_ready_pct = 100;
    take_cycles = cycles;
    for (int i = 0; i < 4 * records && (budget != 0 || cpl_valid || expected.size() != 0); i++) begin
      @(posedge clk);
      if (taken < records)
        take_cycles++;
    end
    repeat (4) @(posedge clk);
    check(budget == 0 && !cpl_valid, "source not drained");
    check(expected.size() == 0, $sformatf("%0d completions never dispatched", expected.size()));
    check(drop_strobes == dropped, $sformatf("%0d drop strobes for %0d dropped", drop_strobes, dropped));
    check(taken == records, $sformatf("%0d of %0d records taken", taken, records));
  endtask

  initial begin
    #(940 * 100000);
    $fatal(1, "FAIL tb_cpl_intake: time-out");
  end

  initial begin
    run(3000, 30, 50, 6000);
    run(3000, 0, 20, 6000);

    // Two records in three cycles when nothing stalls
    run(900, 0, 100, 0);
    check(take_cycles <= 900 * 3 / 2 + 4, $sformatf("900 records took %0d cycles", take_cycles));

    if (errors == 0)
      $display("PASS tb_cpl_intake");
    else
      $fatal(1, "FAIL tb_cpl_intake: %0d errors", errors);
    $finish;
  end

endmodule
