Late change, bench side: the reference model raises LENGTH_MISMATCH (0xA) for a WRITE completion whose byte count differs from an unflagged length.
Adds the run lengths (+test=lengths), splits the workload traffic into hot_workload, and makes mixed send wrong byte counts now and then.
diff --git a/model/qpc_flow_table.svh b/model/qpc_flow_table.svh
index bb8f5d5..02509f3 100644
--- a/model/qpc_flow_table.svh
+++ b/model/qpc_flow_table.svh
@@ -33,6 +33,13 @@ typedef struct {
 
 localparam bit [127:0] RECORD_ALL = '1;
 
+// The RTL package names this code EVT_LENGTH_MISMATCH. The model keeps a name of its own, because the bench
+// imports both packages and one name in both would be ambiguous there.
+localparam bit [3:0] CODE_LENGTH_MISMATCH = 4'hA;
+
+// Completion opcode of a receive of an RDMA WRITE with immediate
+localparam bit [7:0] CPL_WRITE_IMM = 8'h01;
+
 function automatic bit [127:0] make_record(bit [3:0] code, bit [1:0] slice, bit [1:0] way, bit [7:0] bucket,
                                            bit [3:0] flags, bit [3:0] dbe, bit [23:0] qp, bit [79:0] body);
   return {code, slice, way, bucket, flags, dbe, qp, body};
@@ -49,6 +56,7 @@ function automatic string code_name(bit [3:0] code);
     EVT_EVICT:     return "EVICT";
     EVT_ECC:       return "ECC";
     EVT_REASM:     return "REASM";
+    CODE_LENGTH_MISMATCH: return "LENGTH_MISMATCH";
     default:       return $sformatf("code %0h", code);
   endcase
 endfunction
@@ -99,6 +107,11 @@ function automatic step_t flow_step(flow_t f, desc_t d, bit allocate);
       s.code = EVT_MATCH;
       s.body = {f.offset, d.length, d.imm[15:0]};
       s.flags[FLAG_LENGTH_INVALID] = f.pend_invalid;
+
+      // Length check of writes with immediate, skipped for a length already flagged invalid
+      if (d.opcode == CPL_WRITE_IMM && !f.pend_invalid && f.offset != d.length)
+        s.code = CODE_LENGTH_MISMATCH;
+
       s.flow.pending = 0;
       s.flow.pend_invalid = 0;
       s.flow.offset = 0;
diff --git a/tb/README.rst b/tb/README.rst
index c1406d6..a6f6bd3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,7 +20,8 @@ A test can also name the records that one flow must raise, in order, each
 with its code, flags and body. Every record of that flow is then checked
 against its named record as well as against the model, and the run fails on
 a named record that never came or on any further record of the flow. The
-reorder run names the records of the flow model's three newest cases.
+reorder run names the records of the flow model's three newest cases, and the
+lengths run those of its directed flows.
 
 Packets and completions reach the dispatcher after paths of different
 lengths, so the model takes each at its port cycle plus its path delay. Where
@@ -42,7 +43,7 @@ Runs
 
 A run is chosen with ``+test=NAME`` and ``+seed=N`` (default 1). Each prints
 ``BENCH PASS`` or ``BENCH FAIL`` lines as its last output, and a watchdog ends
-a run that hangs. The twelve runs take about 30 s together in Verilator. Most
+a run that hangs. The thirteen runs take about 30 s together in Verilator. Most
 of it goes to the 2 MB messages of the ``table`` and ``ecc`` runs (about
 66,000 cycles each, since the ingress takes 32 bytes a cycle) and to the
 reset sweep.
@@ -54,7 +55,7 @@ reset sweep.
      - Covers
    * - ``smoke``
      - registers after reset, ring rules (hop counts, dropped and cut frames),
-       one record of every code
+       one record of each code from ``MATCH`` to ``REASM``
    * - ``reorder``
      - every FIRST/MIDDLE/LAST order, duplicates, gaps, the PSN wrap, fresh
        flows, two UD senders, responses mixed in, READ requests at each path
@@ -96,7 +97,16 @@ reset sweep.
        each, over background flows, prints ``FIGURE hot_qp_mpps``
    * - ``mixed``
      - random traffic of every kind with ``evt_tready`` toggling and counters
-       read while it runs
+       read while it runs, WRITE completions with a wrong byte count now and
+       then
+   * - ``lengths``
+     - byte counts of WRITE completions against the reassembled length:
+       equal, shorter and longer counts and each single differing bit in every
+       slice, SEND and datagram completions, lengths flagged invalid, errors in
+       the bucket, back-to-back completions and completions held behind a full
+       FIFO, the event counters, equal completion latency for ``MATCH`` and
+       ``LENGTH_MISMATCH``, the workload's hot queue pair with a wrong count on
+       every sixth completion
 
 Building
 --------
@@ -107,6 +117,11 @@ The bench needs the design's files, then ``tb/models/``,
 Verilator that is ``--binary --timing --timescale 1ns/1ps``. The run is given
 ``+period_ns=0.941176`` for ``clk``, and ``ring_clk`` runs at 5 ns.
 
+A run may name several cases, separated by commas (``+test=immediates,lengths``),
+which follow each other without a reset. The sign-off command takes at most
+12 runs of a bench, so the ECO design's ``lengths`` follows ``immediates`` in
+one run.
+
 With ``+verbose`` the bench prints every record it takes.
 
 ``qpc_model_selftest`` checks the model alone against cases worked by hand
diff --git a/tb/qpc_model_selftest.sv b/tb/qpc_model_selftest.sv
index 3610c9e..965fe87 100644
--- a/tb/qpc_model_selftest.sv
+++ b/tb/qpc_model_selftest.sv
@@ -33,8 +33,12 @@ module qpc_model_selftest;
   endfunction
 
   function automatic desc_t completion(bit [31:0] bytes, bit [31:0] imm, bit [23:0] qp = 24'h000123,
-                                      bit [31:0] addr = 32'h0A00_0002);
-    return completion_desc(make_completion(addr, qp, bytes, imm, 4'd2, 4'd0));
+                                      bit [31:0] addr = 32'h0A00_0002, bit [3:0] opcode = 4'd2);
+    return completion_desc(make_completion(addr, qp, bytes, imm, opcode, 4'd0));
+  endfunction
+
+  function automatic desc_t write_completion(bit [31:0] bytes, bit [31:0] imm);
+    return completion(bytes, imm, 24'h000123, 32'h0A00_0002, 4'd1);
   endfunction
 
   // Runs one operation on the model and compares the record it raises
@@ -387,6 +391,53 @@ module qpc_model_selftest;
       check(m.slices[1].table_[8'h55][3].epsn == 24'd5, "in its own way");
     end
 
+    // Length check of writes with immediate: equal, shorter and longer byte counts
+    m = new();
+    expect_op(m, packet(8'h0B, 24'd10, 32'd100, 32'h1234_0001), EVT_NONE, 0, 0, "WRITE ONLY of 100 bytes");
+    expect_op(m, write_completion(32'd100, 32'h1234_0001), EVT_MATCH, 0, {32'd100, 32'd100, 16'h0001},
+              "WRITE completion of 100 bytes");
+    expect_op(m, packet(8'h0B, 24'd11, 32'd100, 32'h1234_0002), EVT_NONE, 0, 0, "WRITE ONLY of 100 bytes");
+    expect_op(m, write_completion(32'd99, 32'h1234_0002), CODE_LENGTH_MISMATCH, 0, {32'd100, 32'd99, 16'h0002},
+              "WRITE completion of 99 bytes");
+    expect_op(m, write_completion(32'd100, 32'h1234_0002), EVT_UNMATCHED, 0, {32'h1234_0002, 32'd100, 16'h0},
+              "the mismatch cleared the pending immediate");
+    expect_op(m, packet(8'h06, 24'd12, 32'd1024), EVT_NONE, 0, 0, "WRITE FIRST");
+    expect_op(m, packet(8'h07, 24'd13, 32'd1024), EVT_NONE, 0, 0, "WRITE MIDDLE");
+    expect_op(m, packet(8'h09, 24'd14, 32'd50, 32'h1234_0003), EVT_NONE, 0, 0, "WRITE LAST with immediate");
+    expect_op(m, write_completion(32'h8000_0832, 32'h1234_0003), CODE_LENGTH_MISMATCH, 0,
+              {32'd2098, 32'h8000_0832, 16'h0003}, "byte count 2098 with bit 31 set");
+    expect_op(m, packet(8'h0B, 24'd15, 32'd0, 32'h1234_0004), EVT_NONE, 0, 0, "WRITE ONLY without payload");
+    expect_op(m, write_completion(32'hFFFF_FFFF, 32'h1234_0004), CODE_LENGTH_MISMATCH, 0,
+              {32'd0, 32'hFFFF_FFFF, 16'h0004}, "byte count all ones");
+    check(m.slices[packet(8'h0B, 0, 0).slice].events == 5, "five records counted, three of them LENGTH_MISMATCH");
+
+    // SEND and datagram completions keep MATCH; the check follows the completion opcode alone
+    expect_op(m, packet(8'h05, 24'd16, 32'd64, 32'h55), EVT_NONE, 0, 0, "SEND ONLY with immediate");
+    expect_op(m, completion(32'd60, 32'h55), EVT_MATCH, 0, {32'd64, 32'd60, 16'h0055}, "SEND completion, 60 bytes");
+    expect_op(m, packet(8'h65, 24'd0, 32'd24, 32'h56), EVT_NONE, 0, 0, "UD SEND with immediate");
+    expect_op(m, completion(32'd64, 32'h56), EVT_MATCH, 0, {32'd24, 32'd64, 16'h0056}, "UD completion with the GRH");
+    expect_op(m, packet(8'h0B, 24'd17, 32'd64, 32'h57), EVT_NONE, 0, 0, "WRITE ONLY with immediate");
+    expect_op(m, completion(32'd65, 32'h57), EVT_MATCH, 0, {32'd64, 32'd65, 16'h0057}, "reported as a SEND");
+    expect_op(m, packet(8'h05, 24'd18, 32'd64, 32'h58), EVT_NONE, 0, 0, "SEND ONLY with immediate");
+    expect_op(m, write_completion(32'd63, 32'h58), CODE_LENGTH_MISMATCH, 0, {32'd64, 32'd63, 16'h0058},
+              "reported as a WRITE");
+
+    // A length flagged invalid is not checked
+    m = new();
+    expect_op(m, packet(8'h07, 24'd7, 32'd100), EVT_NONE, 0, 0, "allocating WRITE MIDDLE");
+    expect_op(m, packet(8'h09, 24'd8, 32'd100, 32'h35), EVT_NONE, 0, 0, "WRITE LAST with immediate");
+    expect_op(m, write_completion(32'd300, 32'h35), EVT_MATCH, 4'b0100, {32'd200, 32'd300, 16'h0035},
+              "flagged length, 300 bytes");
+    expect_op(m, packet(8'h06, 24'd9, 32'd100), EVT_NONE, 0, 0, "WRITE FIRST");
+    expect_op(m, packet(8'h07, 24'd60, 32'd100), EVT_GAP, 4'b0010, {24'd10, 24'd60, 24'd50, 8'b0},
+              "MIDDLE beyond the window");
+    expect_op(m, packet(8'h09, 24'd61, 32'd100, 32'h36), EVT_NONE, 0, 0, "LAST after the gap");
+    expect_op(m, write_completion(32'd200, 32'h36), EVT_MATCH, 4'b0100, {32'd100, 32'd200, 16'h0036},
+              "the gap lost the head");
+    expect_op(m, packet(8'h0B, 24'd62, 32'd40, 32'h37), EVT_NONE, 0, 0, "whole message after it");
+    expect_op(m, write_completion(32'd41, 32'h37), CODE_LENGTH_MISMATCH, 0, {32'd40, 32'd41, 16'h0037},
+              "pend_invalid does not carry over");
+
     if (failures == 0) begin
       $display("model self-test: %0d checks", checks);
       $display("BENCH PASS");
diff --git a/tb/qpc_tb.sv b/tb/qpc_tb.sv
index 6b0464f..6dec1c9 100644
--- a/tb/qpc_tb.sv
+++ b/tb/qpc_tb.sv
@@ -106,6 +106,8 @@ module qpc_tb;
   rng              ready_random;
   rng              bubble_random;
   string           test_name;
+  string           tests[$];
+  int              case_start;
   int              seed;
   longint          cycle;
   longint          watchdog_cycles;
@@ -185,6 +187,8 @@ module qpc_tb;
   // Workload
   int           hot_completion_delay;
   bit           hot_enable;
+  int           hot_wrong_every;
+  int           hot_wrong_count;
 
 
   // Reporting
@@ -802,13 +806,30 @@ module qpc_tb;
   endfunction
 
 
+  // A byte count that differs from the given one, by one, in one bit or by more
+  function automatic bit [31:0] wrong_count(bit [31:0] bytes);
+    case (random.range(0, 3))
+      0: return bytes + 32'd1;
+      1: return bytes - 32'd1;
+      2: return bytes ^ (32'd1 << random.range(0, 31));
+      default: return bytes + 32'(random.range(2, 5000));
+    endcase
+  endfunction
+
+  // Every hot_wrong_every-th hot completion carries its byte count with one bit flipped, each time the next bit
   function automatic void hot_frame_taken(desc_t d);
 
     tx_completion c;
+    bit [31:0] bytes;
     if (!hot_enable)
       return;
+    bytes = d.length;
+    if (hot_wrong_every > 0 && hot_packets % hot_wrong_every == 0) begin
+      bytes ^= 32'd1 << (hot_wrong_count % 32);
+      hot_wrong_count++;
+    end
     c = new();
-    c.data = cpl(d.addr, d.qp, d.length, d.imm, 4'd1);
+    c.data = cpl(d.addr, d.qp, bytes, d.imm, 4'd1);
     c.idle_before = 0;
     c.not_before = cycle + ((hot_completion_delay < 1) ? longint'(1) : longint'(hot_completion_delay));
     cpl_queue.push_back(c);
@@ -828,7 +849,7 @@ module qpc_tb;
 
   function automatic void finish_run_now();
     string codes = "";
-    for (int c = 1; c <= 9; c++)
+    for (int c = 1; c <= 10; c++)
       codes = {codes, $sformatf(" %s %0d", code_name(4'(c)), codes_seen[c])};
     $display("records:%s", codes);
     if (fail_count == 0) begin
@@ -854,6 +875,7 @@ module qpc_tb;
   `include "latency.svh"
   `include "workload.svh"
   `include "mixed.svh"
+  `include "lengths.svh"
 
   initial begin
     rst_n = 1'b0;
@@ -911,6 +933,8 @@ module qpc_tb;
     packet_path_delay = 0;
     completion_path_delay = 0;
     hot_enable = 0;
+    hot_wrong_every = 0;
+    hot_wrong_count = 0;
 
     verbose = $test$plusargs("verbose");
     test_name = "smoke";
@@ -937,20 +961,33 @@ module qpc_tb;
     join
     wait_ready();
 
-    case (test_name)
-      "smoke":        test_smoke();
-      "reorder":      test_reorder();
-      "immediates":   test_immediates();
-      "frames":       test_frames();
-      "table":        test_table();
-      "ecc":          test_ecc();
-      "backpressure": test_backpressure();
-      "resets":       test_resets();
-      "latency":      test_latency();
-      "workload":     test_workload();
-      "mixed":        test_mixed();
-      default:        fail($sformatf("no run named %s", test_name));
-    endcase
+    // A run may name several cases, separated by commas, which follow each other without a reset
+    tests = {};
+    case_start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(case_start, i - 1));
+        case_start = i + 1;
+      end
+    end
+
+    foreach (tests[t]) begin
+      case (tests[t])
+        "smoke":        test_smoke();
+        "reorder":      test_reorder();
+        "immediates":   test_immediates();
+        "frames":       test_frames();
+        "table":        test_table();
+        "ecc":          test_ecc();
+        "backpressure": test_backpressure();
+        "resets":       test_resets();
+        "latency":      test_latency();
+        "workload":     test_workload();
+        "mixed":        test_mixed();
+        "lengths":      test_lengths();
+        default:        fail($sformatf("no run named %s", tests[t]));
+      endcase
+    end
 
     drain_and_check();
     finish_run_now();
diff --git a/tests/cases/lengths.svh b/tests/cases/lengths.svh
new file mode 100644
index 0000000..a87c136
--- /dev/null
+++ b/tests/cases/lengths.svh
@@ -0,0 +1,295 @@
+// lengths: the byte count of a completion against the reassembled length, for writes with immediate
+
+// A completion for a pending message of this length, and the MATCH or LENGTH_MISMATCH record it must raise
+task automatic complete_named(bit [31:0] addr, bit [23:0] qp, bit [31:0] length, bit [31:0] bytes, bit [31:0] imm,
+                              bit [3:0] opcode, bit [3:0] code, string what, bit [3:0] flags = 0);
+  send_cpl(cpl(addr, qp, bytes, imm, opcode));
+  name_record(addr, qp, code, flags, {length, bytes, imm[15:0]}, what);
+endtask
+
+// A WRITE ONLY with immediate and its WRITE completion
+task automatic write_only_named(bit [31:0] addr, bit [23:0] qp, bit [23:0] psn, int length, bit [31:0] bytes,
+                                bit [31:0] imm, bit [3:0] code, string what);
+  send(rc(addr, qp, 8'h0B, psn, length, imm));
+  complete_named(addr, qp, 32'(length), bytes, imm, 4'd1, code, what);
+endtask
+
+// Reads one counter over the ring
+task automatic read_counter(int node, bit [7:0] addr, output bit [31:0] value);
+  bit [1:0] status;
+  ring_transfer(node, 0, addr, 32'h0, status, value);
+  if (status != RING_DONE)
+    fail($sformatf("node %0d address %02h answered status %0d", node, addr, status));
+endtask
+
+// Cycles from a lone completion taken to its record, started on a chosen cycle parity
+task automatic completion_latency(bit [31:0] addr, bit [23:0] qp, bit [31:0] bytes, bit [31:0] imm, int parity,
+                                  output int cycles);
+  longint records_before;
+  settle();
+  while (cycle % 2 != longint'(parity))
+    @(posedge clk);
+  records_before = records_seen;
+  send_cpl(cpl(addr, qp, bytes, imm, 4'd1));
+  settle();
+  cycles = int'(record_last_cycle - cpl_taken_cycle);
+  if (records_seen != records_before + 1)
+    fail($sformatf("completion with byte count %0d raised %0d records", bytes, records_seen - records_before));
+endtask
+
+task automatic test_lengths();
+  bit [31:0] addr = 32'h0A0C_0001;
+  bit [31:0] hot_addr = 32'h0A0C_8001;
+  bit [23:0] qp;
+  bit [23:0] other;
+  bit [23:0] psn;
+  bit [23:0] burst_qp[8];
+  bit [31:0] burst_length[8];
+  bit [23:0] filler[4];
+  bit [3:0]  burst_code[8] = '{CODE_LENGTH_MISMATCH, EVT_MATCH, CODE_LENGTH_MISMATCH, EVT_MATCH, EVT_MATCH, EVT_MATCH,
+                               CODE_LENGTH_MISMATCH, EVT_MATCH};
+  bit [31:0] events_before;
+  bit [31:0] events_after;
+  bit [31:0] top_before;
+  bit [31:0] top_after;
+  int        mismatches_before;
+  int        matches_before;
+  int        overruns_before;
+  int        hot_count;
+  int        cycles_match;
+  int        cycles_mismatch;
+  int        length;
+
+  watchdog_cycles = 200000;
+
+  // Equal, shorter and longer byte counts of writes with immediate, in every slice
+  for (int s = 0; s < 4; s++) begin
+    qp = qp_at(addr, s, 10 + s);
+    write_only_named(addr, qp, 24'd0, 100, 32'd100, 32'hA100_0000, EVT_MATCH, "WRITE ONLY, equal count");
+    write_only_named(addr, qp, 24'd1, 100, 32'd99, 32'hA100_0001, CODE_LENGTH_MISMATCH, "WRITE ONLY, one byte short");
+    write_only_named(addr, qp, 24'd2, 100, 32'd101, 32'hA100_0002, CODE_LENGTH_MISMATCH, "WRITE ONLY, one byte long");
+    write_only_named(addr, qp, 24'd3, 0, 32'd0, 32'hA100_0003, EVT_MATCH, "WRITE ONLY without payload");
+    write_only_named(addr, qp, 24'd4, 0, 32'hFFFF_FFFF, 32'hA100_0004, CODE_LENGTH_MISMATCH,
+                     "WRITE ONLY without payload, count all ones");
+    write_only_named(addr, qp, 24'd5, 4, 32'd0, 32'hA100_0005, CODE_LENGTH_MISMATCH, "WRITE ONLY of 4 bytes, count 0");
+
+    // Three-packet writes: the count compared with the sum
+    psn = 24'd6;
+    for (int round = 0; round < 2; round++) begin
+      bit [31:0] imm = 32'hA200_0000 + 32'(round);
+      send(rc(addr, qp, 8'h06, psn, 1024));
+      send(rc(addr, qp, 8'h07, psn + 24'd1, 1024));
+      send(rc(addr, qp, 8'h09, psn + 24'd2, 50, imm));
+      if (round == 0)
+        complete_named(addr, qp, 32'd2098, 32'd2098, imm, 4'd1, EVT_MATCH, "WRITE of 2098 bytes, equal count");
+      else
+        complete_named(addr, qp, 32'd2098, 32'h8000_0832, imm, 4'd1, CODE_LENGTH_MISMATCH,
+                       "WRITE of 2098 bytes, count with bit 31 set");
+      psn += 3;
+    end
+
+    // A count that differs from the length in one bit, for each of the 32 bits
+    for (int b = 0; b < 32; b++) begin
+      length = 300 + 37 * b;
+      write_only_named(addr, qp, psn, length, 32'(length) ^ (32'd1 << b), 32'hA300_0000 + 32'(b),
+                       CODE_LENGTH_MISMATCH, $sformatf("WRITE ONLY of %0d bytes, count bit %0d flipped", length, b));
+      psn += 1;
+    end
+
+    // UC writes are checked as well
+    send(rc(addr, qp, 8'h2B, psn, 60, 32'hA400_0000));
+    complete_named(addr, qp, 32'd60, 32'd61, 32'hA400_0000, 4'd1, CODE_LENGTH_MISMATCH, "UC WRITE ONLY, one byte long");
+  end
+
+  // SEND completions keep MATCH whatever the count: RC, UC and UD
+  qp = qp_at(addr, 0, 20);
+  send(rc(addr, qp, 8'h05, 24'd0, 64, 32'hB100_0000));
+  complete_named(addr, qp, 32'd64, 32'd60, 32'hB100_0000, 4'd2, EVT_MATCH, "RC SEND ONLY, count short");
+  send(rc(addr, qp, 8'h00, 24'd1, 256));
+  send(rc(addr, qp, 8'h03, 24'd2, 17, 32'hB100_0001));
+  complete_named(addr, qp, 32'd273, 32'd9999, 32'hB100_0001, 4'd2, EVT_MATCH, "RC SEND of two packets, count long");
+  qp = qp_at(addr, 1, 21);
+  send(rc(addr, qp, 8'h25, 24'd0, 64, 32'hB200_0000));
+  complete_named(addr, qp, 32'd64, 32'd65, 32'hB200_0000, 4'd2, EVT_MATCH, "UC SEND ONLY, count long");
+  send(rc(addr, qp, 8'h20, 24'd1, 512));
+  send(rc(addr, qp, 8'h23, 24'd2, 8, 32'hB200_0001));
+  complete_named(addr, qp, 32'd520, 32'd0, 32'hB200_0001, 4'd2, EVT_MATCH, "UC SEND of two packets, count 0");
+  qp = qp_at(addr, 2, 22);
+  send(rc(addr, qp, 8'h65, 24'd4000, 24, 32'hB300_0000));
+  complete_named(addr, qp, 32'd24, 32'd64, 32'hB300_0000, 4'd2, EVT_MATCH, "UD SEND, count with the 40-byte GRH");
+  send(rc(addr, qp, 8'h65, 24'd17, 200, 32'hB300_0001));
+  complete_named(addr, qp, 32'd200, 32'd240, 32'hB300_0001, 4'd2, EVT_MATCH, "UD SEND, count with the GRH");
+
+  // The completion opcode decides, not the message: a WRITE reported as a SEND keeps MATCH, and a SEND or a
+  // datagram reported as a WRITE is checked
+  qp = qp_at(addr, 3, 23);
+  send(rc(addr, qp, 8'h0B, 24'd0, 80, 32'hB400_0000));
+  complete_named(addr, qp, 32'd80, 32'd81, 32'hB400_0000, 4'd2, EVT_MATCH, "WRITE with a SEND completion");
+  send(rc(addr, qp, 8'h05, 24'd1, 80, 32'hB400_0001));
+  complete_named(addr, qp, 32'd80, 32'd79, 32'hB400_0001, 4'd1, CODE_LENGTH_MISMATCH, "SEND with a WRITE completion");
+  send(rc(addr, qp, 8'h05, 24'd2, 80, 32'hB400_0002));
+  complete_named(addr, qp, 32'd80, 32'd80, 32'hB400_0002, 4'd1, EVT_MATCH, "SEND with a WRITE completion, equal");
+  qp = qp_at(addr, 0, 24);
+  send(rc(addr, qp, 8'h65, 24'd9, 32, 32'hB500_0000));
+  complete_named(addr, qp, 32'd32, 32'd72, 32'hB500_0000, 4'd1, CODE_LENGTH_MISMATCH,
+                 "UD SEND with a WRITE completion");
+
+  // Completions that match nothing stay UNMATCHED: a released message, and another immediate
+  qp = qp_at(addr, 1, 25);
+  send(rc(addr, qp, 8'h0B, 24'd0, 40, 32'hB600_0000));
+  send(rc(addr, qp, 8'h0B, 24'd1, 50, 32'hB600_0001));
+  name_record(addr, qp, EVT_OVERRUN, 4'b0000, {32'hB600_0000, 32'd40, 16'h0}, "the second write releases the first");
+  send_cpl(cpl(addr, qp, 32'd41, 32'hB600_0000, 4'd1));
+  name_record(addr, qp, EVT_UNMATCHED, 4'b0000, {32'hB600_0000, 32'd41, 16'h0}, "late completion of the first");
+  send_cpl(cpl(addr, qp, 32'd51, 32'hB600_0002, 4'd1));
+  name_record(addr, qp, EVT_UNMATCHED, 4'b0000, {32'hB600_0002, 32'd51, 16'h0}, "completion with another immediate");
+  complete_named(addr, qp, 32'd50, 32'd51, 32'hB600_0001, 4'd1, CODE_LENGTH_MISMATCH,
+                 "the second write, one byte long");
+
+  // Lengths flagged invalid are not checked. A flow first seen on a MIDDLE has lost its message's head.
+  qp = qp_at(addr, 2, 26);
+  send(rc(addr, qp, 8'h07, 24'd7, 100));
+  send(rc(addr, qp, 8'h09, 24'd8, 100, 32'hC100_0000));
+  complete_named(addr, qp, 32'd200, 32'd300, 32'hC100_0000, 4'd1, EVT_MATCH, "flow first seen on a MIDDLE", 4'b0100);
+  write_only_named(addr, qp, 24'd9, 100, 32'd101, 32'hC100_0001, CODE_LENGTH_MISMATCH,
+                   "the next message is whole again");
+
+  // A gap at a MIDDLE drops the message's head
+  send(rc(addr, qp, 8'h06, 24'd10, 100));
+  send(rc(addr, qp, 8'h07, 24'd60, 100));
+  name_record(addr, qp, EVT_GAP, 4'b0010, {24'd11, 24'd60, 24'd49, 8'b0}, "MIDDLE beyond the window");
+  send(rc(addr, qp, 8'h09, 24'd61, 100, 32'hC100_0002));
+  complete_named(addr, qp, 32'd100, 32'd200, 32'hC100_0002, 4'd1, EVT_MATCH, "the gap lost the head", 4'b0100);
+
+  // A counted early MIDDLE may belong to the next message, so both lengths are flagged
+  send(rc(addr, qp, 8'h06, 24'd62, 256));
+  send(rc(addr, qp, 8'h07, 24'd65, 304));
+  send(rc(addr, qp, 8'h09, 24'd63, 272, 32'hC100_0003));
+  complete_named(addr, qp, 32'd832, 32'd900, 32'hC100_0003, 4'd1, EVT_MATCH, "early MIDDLE counted", 4'b0100);
+  send(rc(addr, qp, 8'h06, 24'd64, 288));
+  name_record(addr, qp, EVT_REASM, 4'b1000, 80'b0, "FIRST 64 passes the early MIDDLE");
+  send(rc(addr, qp, 8'h09, 24'd66, 320, 32'hC100_0004));
+  complete_named(addr, qp, 32'd608, 32'd912, 32'hC100_0004, 4'd1, EVT_MATCH, "message after the early MIDDLE",
+                 4'b0100);
+  send(rc(addr, qp, 8'h0B, 24'd67, 32, 32'hC100_0005));
+  complete_named(addr, qp, 32'd32, 32'd32, 32'hC100_0005, 4'd1, EVT_MATCH, "whole message, equal count");
+
+  // An early LAST alone leaves the length whole, so it is checked
+  send(rc(addr, qp, 8'h06, 24'd68, 128));
+  send(rc(addr, qp, 8'h09, 24'd70, 64, 32'hC100_0006));
+  send(rc(addr, qp, 8'h07, 24'd69, 96));
+  complete_named(addr, qp, 32'd288, 32'd287, 32'hC100_0006, 4'd1, CODE_LENGTH_MISMATCH, "early LAST, one byte short");
+  send(rc(addr, qp, 8'h06, 24'd71, 128));
+  send(rc(addr, qp, 8'h09, 24'd73, 64, 32'hC100_0007));
+  send(rc(addr, qp, 8'h07, 24'd72, 96));
+  complete_named(addr, qp, 32'd288, 32'd288, 32'hC100_0007, 4'd1, EVT_MATCH, "early LAST, equal count");
+
+  // Errors in the bucket: a double-bit error in another way's tag rides on the LENGTH_MISMATCH record, and a
+  // corrected bit in the matched way's context leaves the length intact
+  qp = qp_at(addr, 3, 27, 1);
+  other = qp_at(addr, 3, 27, 2);
+  send(rc(addr, qp, 8'h04, 24'd0, 8));
+  send(rc(addr, other, 8'h04, 24'd0, 8));
+  send(rc(addr, qp, 8'h0B, 24'd1, 150, 32'hD100_0000));
+  arm_injection(3, 1, 5, 40);
+  send(rc(addr, other, 8'h04, 24'd1, 8));
+  complete_named(addr, qp, 32'd150, 32'd149, 32'hD100_0000, 4'd1, CODE_LENGTH_MISMATCH,
+                 "mismatch with a double-bit error in way 1");
+  arm_injection(3, 4, 70);
+  send(rc(addr, qp, 8'h0B, 24'd2, 160, 32'hD100_0001));
+  complete_named(addr, qp, 32'd160, 32'd161, 32'hD100_0001, 4'd1, CODE_LENGTH_MISMATCH,
+                 "mismatch after a corrected context bit");
+  arm_injection(3, 4, 33);
+  send(rc(addr, qp, 8'h0B, 24'd3, 170, 32'hD100_0002));
+  complete_named(addr, qp, 32'd170, 32'd170, 32'hD100_0002, 4'd1, EVT_MATCH, "match after a corrected context bit");
+
+  // Back-to-back completions in one slice that alternate between the outcomes, first freely and then held
+  // behind a full FIFO
+  for (int round = 0; round < 2; round++) begin
+    for (int i = 0; i < 8; i++) begin
+      burst_qp[i] = qp_at(addr, 1, i < 4 ? 60 + round : 62 + 8 * round + i, 10 * round + i + 1);
+      burst_length[i] = 32'(64 + 8 * i);
+      send(rc(addr, burst_qp[i], 8'h0B, 24'd0, int'(burst_length[i]), 32'hE000_0000 + 32'(i)));
+    end
+    settle();
+    if (round == 1) begin
+      for (int s = 0; s < 4; s++) begin
+        filler[s] = qp_at(addr, s, 41, 3);
+        send(rc(addr, filler[s], 8'h04, 24'd0, 0));
+        send(rc(addr, filler[s], 8'h04, 24'd1, 0));
+      end
+      settle();
+      evt_ready_manual = 1;
+      @(negedge clk);
+      evt_tready = 1'b0;
+      for (int i = 0; i < 600; i++)
+        send(rc(addr, filler[i % 3 == 0 ? 0 : (i % 3 == 1 ? 2 : 3)], 8'h04, 24'd0, 0));
+    end
+    // WRITE completions on even i, equal counts on i = 1, 4 and 7
+    for (int i = 0; i < 8; i++) begin
+      bit [31:0] bytes = i % 3 == 1 ? burst_length[i] : burst_length[i] + 32'd40;
+      complete_named(addr, burst_qp[i], burst_length[i], bytes, 32'hE000_0000 + 32'(i), i % 2 == 0 ? 4'd1 : 4'd2,
+                     burst_code[i], $sformatf("burst %0d, completion %0d", round, i));
+    end
+    if (round == 1) begin
+      repeat (3000) @(posedge clk);
+      if (pkt_queue.size() == 0)
+        fail("the packet input kept taking frames with every record held back");
+      @(negedge clk);
+      evt_tready = 1'b1;
+      evt_ready_manual = 0;
+    end
+    settle(50000);
+  end
+
+  // The slice's and the top's event counters count LENGTH_MISMATCH
+  qp = qp_at(addr, 3, 50);
+  send(rc(addr, qp, 8'h04, 24'd0, 8));
+  settle();
+  read_counter(4, 8'h06, events_before);
+  read_counter(0, 8'h07, top_before);
+  mismatches_before = codes_seen[CODE_LENGTH_MISMATCH];
+  for (int i = 0; i < 6; i++)
+    write_only_named(addr, qp, 24'(1 + i), 20 + i, 32'(21 + i), 32'hF000_0000 + 32'(i), CODE_LENGTH_MISMATCH,
+                     "counted mismatch");
+  settle();
+  read_counter(4, 8'h06, events_after);
+  read_counter(0, 8'h07, top_after);
+  if (events_after - events_before != 32'd6 || top_after - top_before != 32'd6 ||
+      codes_seen[CODE_LENGTH_MISMATCH] - mismatches_before != 6)
+    fail($sformatf("six LENGTH_MISMATCH records: SLICE_EVENTS rose by %0d, TOP_EVENTS by %0d, %0d seen",
+                   events_after - events_before, top_after - top_before,
+                   codes_seen[CODE_LENGTH_MISMATCH] - mismatches_before));
+
+  // The check adds no cycle between a completion and its record
+  qp = qp_at(addr, 0, 51);
+  send(rc(addr, qp, 8'h04, 24'd0, 8));
+  for (int parity = 0; parity < 2; parity++) begin
+    send(rc(addr, qp, 8'h0B, 24'(1 + 2 * parity), 90, 32'hF100_0000));
+    completion_latency(addr, qp, 32'd90, 32'hF100_0000, parity, cycles_match);
+    send(rc(addr, qp, 8'h0B, 24'(2 + 2 * parity), 90, 32'hF100_0001));
+    completion_latency(addr, qp, 32'd91, 32'hF100_0001, parity, cycles_mismatch);
+    note($sformatf("completion to record on parity %0d: MATCH %0d cycles, LENGTH_MISMATCH %0d", parity,
+                   cycles_match, cycles_mismatch));
+    if (cycles_match != cycles_mismatch)
+      fail($sformatf("LENGTH_MISMATCH took %0d cycles from its completion, MATCH %0d", cycles_mismatch,
+                     cycles_match));
+  end
+
+  // The workload's hot queue pair, with a wrong byte count on every sixth completion
+  hot_count = 480;
+  matches_before = codes_seen[EVT_MATCH];
+  mismatches_before = codes_seen[CODE_LENGTH_MISMATCH];
+  overruns_before = codes_seen[EVT_OVERRUN];
+  hot_wrong_every = 6;
+  hot_workload(hot_addr, qp_at(hot_addr, 2, 77), hot_count);
+  hot_wrong_every = 0;
+  note($sformatf("%0d hot packets in %0d cycles, %0d with a wrong byte count", hot_packets,
+                 hot_last_cycle - hot_first_cycle, hot_wrong_count));
+  if (hot_wrong_count != hot_count / 6 || codes_seen[CODE_LENGTH_MISMATCH] - mismatches_before != hot_wrong_count ||
+      codes_seen[EVT_MATCH] - matches_before != hot_count - hot_wrong_count ||
+      codes_seen[EVT_OVERRUN] != overruns_before)
+    fail($sformatf("%0d hot packets, %0d wrong counts: %0d LENGTH_MISMATCH, %0d MATCH and %0d OVERRUN records",
+                   hot_count, hot_wrong_count, codes_seen[CODE_LENGTH_MISMATCH] - mismatches_before,
+                   codes_seen[EVT_MATCH] - matches_before, codes_seen[EVT_OVERRUN] - overruns_before));
+endtask
diff --git a/tests/cases/mixed.svh b/tests/cases/mixed.svh
index 0fba468..bf16afc 100644
--- a/tests/cases/mixed.svh
+++ b/tests/cases/mixed.svh
@@ -18,6 +18,7 @@ task automatic test_mixed();
   bit [23:0] qp[16];
   bit [23:0] psn[16];
   bit [31:0] pending_imm[16];
+  bit [31:0] pending_length[16];
   int        bucket[16];
   bit [31:0] last_read[5];
   frame_t    f;
@@ -33,6 +34,7 @@ task automatic test_mixed();
     qp[i] = qp_at(addr, i % 4, bucket[i], i);
     psn[i] = 24'(random.next());
     pending_imm[i] = 0;
+    pending_length[i] = 0;
     send(rc(addr, qp[i], 8'h04, psn[i], 8));
     psn[i] += 1;
   end
@@ -48,7 +50,9 @@ task automatic test_mixed();
       frame_t block[$];
       bit [31:0] imm = random.next();
       bit with_imm = random.chance(60);
+      bit [31:0] length = 0;
       for (int k = 0; k < count; k++) begin
+        int payload = random.range(1, 200);
         bit [7:0] opcode;
         if (count == 1)
           opcode = with_imm ? 8'h0B : 8'h0A;
@@ -58,7 +62,8 @@ task automatic test_mixed();
           opcode = with_imm ? 8'h09 : 8'h08;
         else
           opcode = 8'h07;
-        block.push_back(rc(addr, qp[i], opcode, psn[i] + 24'(k), random.range(1, 200), imm));
+        block.push_back(rc(addr, qp[i], opcode, psn[i] + 24'(k), payload, imm));
+        length += 32'(payload);
       end
       if (count > 1 && random.chance(50)) begin
         frame_t t = block[0];
@@ -76,12 +81,15 @@ task automatic test_mixed();
         send(block[k], idle, random.chance(10) ? 20 : 0);
       end
       psn[i] += 24'(count);
-      if (with_imm)
+      if (with_imm) begin
         pending_imm[i] = imm;
+        pending_length[i] = length;
+      end
+      // The byte count is wrong now and then, so that whole lengths raise LENGTH_MISMATCH
       if (with_imm && random.chance(50))
-        send_cpl(cpl(addr, qp[i], 32'(random.range(0, 999)), imm, 4'd1));
+        send_cpl(cpl(addr, qp[i], random.chance(25) ? wrong_count(length) : length, imm, 4'd1));
     end else if (kind < 60) begin
-      bit [31:0] bytes = 32'(random.range(0, 999));
+      bit [31:0] bytes = random.chance(70) ? pending_length[i] : wrong_count(pending_length[i]);
       bit [31:0] imm = random.chance(80) ? pending_imm[i] : random.next();
       bit [3:0]  opcode = random.chance(50) ? 4'd1 : 4'd2;
       send_cpl(cpl(addr, qp[i], bytes, imm, opcode, random.chance(95) ? 4'd0 : 4'd3));
diff --git a/tests/cases/workload.svh b/tests/cases/workload.svh
index 2e79b2f..73fca9a 100644
--- a/tests/cases/workload.svh
+++ b/tests/cases/workload.svh
@@ -1,9 +1,8 @@
 // workload: one hot queue pair of 128-byte WRITE ONLY with immediate frames, each completion returned before
 // the flow's next packet, over background flows in every slice
 
-task automatic test_workload();
-  bit [31:0] addr = 32'h0A09_0001;
-  bit [23:0] hot_qp;
+// Background flows, the path lengths, then the hot frames with their completions
+task automatic hot_workload(bit [31:0] addr, bit [23:0] hot_qp, int hot_count);
   bit [23:0] background[64];
   bit [23:0] background_psn[64];
   bit [23:0] psn;
@@ -11,14 +10,7 @@ task automatic test_workload();
   offsets_t  at;
   int        packet_latency;
   int        completion_latency;
-  int        hot_count;
-  real       mpps;
-
-  watchdog_cycles = 100000;
-  hot_count = 1500;
-  void'($value$plusargs("hot_packets=%d", hot_count));
 
-  hot_qp = qp_at(addr, 2, 77);
   for (int i = 0; i < 64; i++) begin
     background[i] = qp_at(addr + 32'h100, i % 4, 140 + i / 4);
     background_psn[i] = 24'(i * 1000);
@@ -75,6 +67,18 @@ task automatic test_workload();
   end
   settle(60000);
   hot_enable = 0;
+endtask
+
+task automatic test_workload();
+  bit [31:0] addr = 32'h0A09_0001;
+  int        hot_count;
+  real       mpps;
+
+  watchdog_cycles = 100000;
+  hot_count = 1500;
+  void'($value$plusargs("hot_packets=%d", hot_count));
+
+  hot_workload(addr, qp_at(addr, 2, 77), hot_count);
 
   if (hot_packets > 1) begin
     mpps = real'(hot_packets - 1) * 1000.0 / (real'(hot_last_cycle - hot_first_cycle) * period_ns);
