// Unit test of the event merge: credits, slice field, order and round-robin
module tb_event_merge;

  import qpc_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #470 clk = ~clk;

  logic [3:0]                  evt_valid;
  logic [3:0][SLICE_EVT_W-1:0] evt_data;
  logic [3:0]                  evt_credit;
  logic                        rec_valid;
  logic [EVT_W-1:0]            rec_data;
  logic                        rec_ready;

  qpc_event_merge dut (.*);

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Slice models: four event credits, one record per two cycles at most
  int                     credits [4];
  int                     budget [4];
  int                     raise_pct;
  int unsigned            seq [4];
  logic [SLICE_EVT_W-1:0] expected [4][$];
  bit                     last_raised [4];

  always @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        credits[s] = 4;
        seq[s] = 0;
        last_raised[s] = 0;
        expected[s].delete();
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (evt_credit[s])
          credits[s]++;
        check(credits[s] <= 4, $sformatf("slice %0d got more credits back than it used", s));
        evt_valid[s] <= 1'b0;
        if (budget[s] > 0 && credits[s] > 0 && !last_raised[s] && $urandom_range(99) < raise_pct) begin
          logic [SLICE_EVT_W-1:0] record;
          record = {$urandom, $urandom, $urandom, $urandom};
          record[31:0] = seq[s];
          record[33:32] = 2'(s);
          evt_valid[s] <= 1'b1;
          evt_data[s]  <= record;
          expected[s].push_back(record);
          seq[s]++;
          credits[s]--;
          budget[s]--;
          last_raised[s] = 1;
        end else begin
          last_raised[s] = 0;
        end
      end
    end
  end

  // Sink with a registered ready, as the FIFO's
  int ready_pct;
  int taken;
  int last_slice;
  int rotation_faults;
  bit saturated;

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
      taken = 0;
      last_slice = 3;
      rotation_faults = 0;
    end else begin
      if (rec_valid && rec_ready) begin
        int s;
        logic [SLICE_EVT_W-1:0] want;
        s = int'(rec_data[EVT_SLICE_LSB +: 2]);
        if (expected[s].size() == 0) begin
          check(1'b0, $sformatf("record from slice %0d that it never raised", s));
        end else begin
          want = expected[s].pop_front();
          check(rec_data === {want[SLICE_EVT_W-1:EVT_SLICE_LSB], 2'(s), want[EVT_SLICE_LSB-1:0]},
                $sformatf("slice %0d record %0d wrong or out of order", s, want[31:0]));
        end
        if (saturated && s != (last_slice + 1) % 4)
          rotation_faults++;
        last_slice = s;
        taken++;
      end
      rec_ready <= ($urandom_range(99) < ready_pct);
    end
  end

  // AXI-style hold while not taken
  logic             held;
  logic [EVT_W-1:0] held_data;

  always @(posedge clk) begin
    if (held)
      check(rec_valid && rec_data === held_data, "record changed while not taken");
    held      <= rst_n && rec_valid && !rec_ready;
    held_data <= rec_data;
  end

  task automatic run(input int records, input int raise, input int ready, input int cycles);
    #1 rst_n = 1'b0;
    budget = '{0, 0, 0, 0};
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    raise_pct = raise;
    ready_pct = ready;
    budget = '{records, records, records, records};
    repeat (cycles) @(posedge clk);
    #1 ready_pct = 100;
    budget = '{0, 0, 0, 0};
    repeat (40) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      check(expected[s].size() == 0, $sformatf("slice %0d: %0d records stranded", s, expected[s].size()));
      check(credits[s] == 4, $sformatf("slice %0d holds %0d credits at the end", s, credits[s]));
    end
    check(taken == 4 * records, $sformatf("%0d records taken of %0d", taken, 4 * records));
  endtask

  initial begin
    #(940 * 200000);
    $fatal(1, "FAIL tb_event_merge: time-out");
  end

  initial begin
    saturated = 0;

    // Random raising against a slow sink, so the entries fill
    run(500, 60, 30, 8000);
    run(500, 30, 70, 4000);

    // Every slice raising at its full rate into a sink that always takes:
    // the slices are served in strict rotation, one record a cycle
    saturated = 1;
    run(400, 100, 100, 1700);
    check(rotation_faults == 0, $sformatf("%0d grants out of rotation", rotation_faults));
    saturated = 0;

    if (errors == 0)
      $display("PASS tb_event_merge");
    else
      $fatal(1, "FAIL tb_event_merge: %0d errors", errors);
    $finish;
  end

endmodule
