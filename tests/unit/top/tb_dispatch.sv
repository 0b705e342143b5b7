// Unit test of the dispatcher: credits, packet priority, order and strobes
module tb_dispatch;

  import qpc_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  int   errors = 0;

  always #470 clk = ~clk;

  logic                   pkt_valid;
  logic                   pkt_ready;
  logic [DESC_W-1:0]      pkt_desc;
  logic [1:0]             pkt_slice;
  logic                   cpl_valid;
  logic                   cpl_ready;
  logic [DESC_W-1:0]      cpl_desc;
  logic [1:0]             cpl_slice;
  logic [3:0]             op_valid;
  logic [3:0][DESC_W-1:0] op_data;
  logic [3:0]             op_credit;
  logic                   slices_ready;
  logic                   cnt_packets;
  logic                   cnt_icrc_fail;
  logic                   cnt_completions;

  logic scan_en = 1'b0;

  qpc_dispatch dut (.*);

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  function automatic logic [DESC_W-1:0] random_desc(input bit completion);
    logic [DESC_W-1:0] desc;
    desc = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    desc[DESC_KIND] = completion;
    if (completion)
      desc[DESC_ICRC_OK] = 1'b1;
    return desc;
  endfunction

  // Slice models: credits after a table clear, then one back per issue
  int               clear_cycles [4];
  int               slice_depth;
  int               issue_pct;
  logic [DESC_W-1:0] slice_queue [4][$];
  int               credits_due [4];
  int               since_reset;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_credit   <= '0;
      since_reset <= 0;
      for (int s = 0; s < 4; s++) begin
        slice_queue[s].delete();
        credits_due[s] = slice_depth;
      end
    end else begin
      since_reset <= since_reset + 1;
      for (int s = 0; s < 4; s++) begin
        op_credit[s] <= 1'b0;
        if (since_reset >= clear_cycles[s] && credits_due[s] > 0) begin
          op_credit[s] <= 1'b1;
          credits_due[s]--;
        end else if (credits_due[s] == 0 && slice_queue[s].size() != 0 && $urandom_range(99) < issue_pct) begin
          void'(slice_queue[s].pop_front());
          op_credit[s] <= 1'b1;
        end
      end
    end
  end

  // Expected descriptors per slice, in acceptance order
  logic [DESC_W-1:0] expected [4][$];
  logic [3:0]        sent_last;
  int                credit_model [4];
  logic [3:0]        credit_in_model;
  int                packets, icrc_fails, completions;
  int                strobe_packets, strobe_icrc, strobe_completions;
  int                same_slice_meets, both_sent;
  int                ready_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent_last       <= '0;
      credit_in_model <= '0;
      for (int s = 0; s < 4; s++) begin
        expected[s].delete();
        credit_model[s] = 0;
      end
    end else begin
      logic [3:0] sent_now;
      sent_now = '0;

      // Ready follows the credits exactly, packet first on one slice
      check(pkt_ready === (credit_model[pkt_slice] != 0), "packet ready differs from the credits");
      check(cpl_ready === (credit_model[cpl_slice] != 0 && !(pkt_valid && pkt_slice == cpl_slice)),
            "completion ready differs from the credits or the packet priority");
      if (pkt_valid && cpl_valid && pkt_slice == cpl_slice && credit_model[pkt_slice] != 0)
        same_slice_meets++;
      if (pkt_valid && pkt_ready && cpl_valid && cpl_ready)
        both_sent++;

      if (pkt_valid && pkt_ready) begin
        expected[pkt_slice].push_back(pkt_desc);
        sent_now[pkt_slice] = 1'b1;
        packets++;
        if (!pkt_desc[DESC_ICRC_OK])
          icrc_fails++;
      end
      if (cpl_valid && cpl_ready) begin
        check(!sent_now[cpl_slice], "two descriptors for one slice in one cycle");
        expected[cpl_slice].push_back(cpl_desc);
        sent_now[cpl_slice] = 1'b1;
        completions++;
      end

      // Delivery one cycle later, in order, into a queue that never overflows
      for (int s = 0; s < 4; s++) begin
        check(op_valid[s] === sent_last[s], $sformatf("slice %0d op_valid not one cycle after the send", s));
        if (op_valid[s] === 1'b1) begin
          if (expected[s].size() == 0) begin
            check(1'b0, $sformatf("slice %0d got an unexpected descriptor", s));
          end else begin
            check(op_data[s] === expected[s].pop_front(), $sformatf("slice %0d descriptor mismatch", s));
            slice_queue[s].push_back(op_data[s]);
            check(slice_queue[s].size() <= slice_depth, $sformatf("slice %0d queue overflow", s));
          end
        end
        credit_model[s] = credit_model[s] + credit_in_model[s] - sent_now[s];
        check(credit_model[s] >= 0 && credit_model[s] <= slice_depth,
              $sformatf("slice %0d credit model out of range", s));
      end
      sent_last       <= sent_now;
      credit_in_model <= op_credit;

      if (op_credit != 4'b0 && !slices_ready)
        last_credit_cycle = since_reset;
      if (slices_ready && ready_cycle < 0)
        ready_cycle = since_reset;

      strobe_packets     += cnt_packets;
      strobe_icrc        += cnt_icrc_fail;
      strobe_completions += cnt_completions;
    end
  end

  // Sources: valid holds with its data until taken
  int pkt_budget, cpl_budget;
  int pkt_gap_pct, cpl_gap_pct;
  int slice_span;

  always @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      cpl_valid <= 1'b0;
      pkt_slice <= 2'd0;
      cpl_slice <= 2'd0;
    end else begin
      if (!pkt_valid || pkt_ready) begin
        pkt_valid <= 1'b0;
        if (pkt_budget > 0 && slices_ready && $urandom_range(99) >= pkt_gap_pct) begin
          pkt_valid <= 1'b1;
          pkt_desc  <= random_desc(1'b0);
          pkt_slice <= 2'($urandom_range(slice_span - 1));
          pkt_budget--;
        end
      end
      if (!cpl_valid || cpl_ready) begin
        cpl_valid <= 1'b0;
        if (cpl_budget > 0 && slices_ready && $urandom_range(99) >= cpl_gap_pct) begin
          cpl_valid <= 1'b1;
          cpl_desc  <= random_desc(1'b1);
          cpl_slice <= 2'($urandom_range(slice_span - 1));
          cpl_budget--;
        end
      end
    end
  end

  // slices_ready rises four cycles after the last of the first credits
  int last_credit_cycle;

  task automatic run(input int cycles);
    rst_n = 1'b0;
    pkt_budget = 0;
    cpl_budget = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    packets = 0; icrc_fails = 0; completions = 0;
    strobe_packets = 0; strobe_icrc = 0; strobe_completions = 0;
    last_credit_cycle = -1;
    ready_cycle = -1;
    for (int i = 0; i < 400 && ready_cycle < 0; i++)
      @(posedge clk);
    // Two stages to the counter, then the per-slice flag and the joint one
    check(ready_cycle == last_credit_cycle + 4,
          $sformatf("slices ready at %0d, last credit at %0d", ready_cycle, last_credit_cycle));
    foreach (credits_due[s])
      check(credits_due[s] == 0, "slices ready before every credit came back");
    pkt_budget = cycles / 2;
    cpl_budget = cycles / 2;
    repeat (cycles) @(posedge clk);
    pkt_budget = 0;
    cpl_budget = 0;
    issue_pct = 100;
    repeat (20) @(posedge clk);
    for (int s = 0; s < 4; s++)
      check(expected[s].size() == 0, $sformatf("slice %0d: %0d descriptors never delivered", s, expected[s].size()));
    check(!pkt_valid && !cpl_valid, "a source still waits");
    check(strobe_packets == packets && strobe_icrc == icrc_fails && strobe_completions == completions,
          "counter strobes differ from the descriptors sent");
  endtask

  // Watchdog
  initial begin
    #(940 * 100000);
    $fatal(1, "FAIL tb_dispatch: time-out");
  end

  initial begin
    same_slice_meets = 0;
    both_sent = 0;

    // All to one slice: packets win every meeting
    clear_cycles = '{20, 25, 30, 35};
    slice_depth = 8;
    issue_pct = 50;
    pkt_gap_pct = 0;
    cpl_gap_pct = 0;
    slice_span = 1;
    run(2000);
    check(same_slice_meets > 100, "packets and completions rarely met on one slice");
    check(completions > 0, "completions starved");

    // Two slices, slow issue, so credits run out, at another queue depth
    clear_cycles = '{60, 10, 300, 40};
    slice_depth = 4;
    issue_pct = 20;
    slice_span = 2;
    run(3000);

    // All four slices, fast issue: both sources go in one cycle
    clear_cycles = '{256, 256, 256, 256};
    slice_depth = 8;
    issue_pct = 90;
    pkt_gap_pct = 20;
    cpl_gap_pct = 20;
    slice_span = 4;
    run(5000);
    check(both_sent > 500, "packet and completion rarely sent together");

    $display("%0d same-slice meetings, %0d cycles with both sent", same_slice_meets, both_sent);
    if (errors == 0)
      $display("PASS tb_dispatch");
    else
      $fatal(1, "FAIL tb_dispatch: %0d errors", errors);
    $finish;
  end

endmodule
