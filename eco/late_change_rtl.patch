Late change: the slice checks the byte count of completions of RDMA WRITE with immediate (qpc_length_check, code 0xA LENGTH_MISMATCH).
It also adds the code to the package, the new file to the file lists of both designs and the slice benches, and the unit bench tb_length_check.
diff --git a/designs/qpc_slice.json b/designs/qpc_slice.json
index b8bd7b4..37cb9bd 100644
--- a/designs/qpc_slice.json
+++ b/designs/qpc_slice.json
@@ -14,6 +14,7 @@
     "rtl/slice/qpc_flow_update.sv",
     "rtl/slice/qpc_desc_queue.sv",
     "rtl/slice/qpc_slice_regs.sv",
+    "rtl/slice/qpc_length_check.sv",
     "rtl/slice/qpc_slice.sv"
   ],
   "inc": [],
@@ -69,7 +70,7 @@
     "plusargs": [
       "+test=smoke",
       "+test=reorder",
-      "+test=immediates",
+      "+test=immediates,lengths",
       "+test=frames",
       "+test=table",
       "+test=ecc",
diff --git a/designs/qpc_top.json b/designs/qpc_top.json
index 6116bfd..b01958a 100644
--- a/designs/qpc_top.json
+++ b/designs/qpc_top.json
@@ -14,6 +14,7 @@
     "rtl/slice/qpc_flow_update.sv",
     "rtl/slice/qpc_desc_queue.sv",
     "rtl/slice/qpc_slice_regs.sv",
+    "rtl/slice/qpc_length_check.sv",
     "rtl/slice/qpc_slice.sv",
     "rtl/top/qpc_cpl_intake.sv",
     "rtl/top/qpc_dispatch.sv",
@@ -69,7 +70,7 @@
     "plusargs": [
       "+test=smoke",
       "+test=reorder",
-      "+test=immediates",
+      "+test=immediates,lengths",
       "+test=frames",
       "+test=table",
       "+test=ecc",
diff --git a/rtl/common/qpc_pkg.sv b/rtl/common/qpc_pkg.sv
index e6fdceb..8d1e128 100644
--- a/rtl/common/qpc_pkg.sv
+++ b/rtl/common/qpc_pkg.sv
@@ -37,6 +37,7 @@ package qpc_pkg;
   localparam logic [3:0] EVT_EVICT     = 4'h7;
   localparam logic [3:0] EVT_ECC       = 4'h8;
   localparam logic [3:0] EVT_REASM     = 4'h9;
+  localparam logic [3:0] EVT_LENGTH_MISMATCH = 4'hA;
 
   // Event flags, record bits [111:108]
   localparam int FLAG_REASM_LOST     = 3;
diff --git a/rtl/slice/qpc_length_check.sv b/rtl/slice/qpc_length_check.sv
new file mode 100644
index 0000000..0b70afa
--- /dev/null
+++ b/rtl/slice/qpc_length_check.sv
@@ -0,0 +1,51 @@
+// Length check of completions of RDMA WRITE with immediate.
+//
+// A flop beside the event register keeps whether the operation was a completion with opcode 1.
+// When the registered record is then a MATCH without length_invalid and the completion's byte count
+// differs from the reassembled length, we send its code out as LENGTH_MISMATCH, and every other bit
+// goes out as registered. The check sits after the event register to keep it off the update cycle.
+module qpc_length_check
+  import qpc_pkg::*;
+(
+  input  logic                   evt_gclk,
+  input  logic                   rst_n,
+  input  logic [DESC_W-1:0]      desc,
+  input  logic [SLICE_EVT_W-1:0] evt_record,
+  output logic [SLICE_EVT_W-1:0] evt_data
+);
+
+  localparam int CODE_LSB       = SLICE_EVT_W - 4;
+  localparam int INVALID_BIT    = EVT_FLAGS_LSB + FLAG_LENGTH_INVALID;
+  localparam int LENGTH_LSB     = 48;
+  localparam int BYTE_COUNT_LSB = 16;
+
+  localparam logic [7:0] CPL_WRITE_IMM = 8'h01;
+
+  // operation kind, loaded with the event register
+  logic write_completion;
+  logic record_write;
+
+  assign write_completion = desc[DESC_KIND] && desc[DESC_OPCODE_LSB +: 8] == CPL_WRITE_IMM;
+
+  always_ff @(posedge evt_gclk) begin
+    if (!rst_n) record_write <= 1'b0;
+    else        record_write <= write_completion;
+  end
+
+  // code of the registered record
+  logic [3:0]  record_code;
+  logic        length_invalid;
+  logic [31:0] length;
+  logic [31:0] byte_count;
+  logic        mismatch;
+
+  assign record_code    = evt_record[CODE_LSB +: 4];
+  assign length_invalid = evt_record[INVALID_BIT];
+  assign length         = evt_record[LENGTH_LSB +: 32];
+  assign byte_count     = evt_record[BYTE_COUNT_LSB +: 32];
+  assign mismatch       = record_write && record_code == EVT_MATCH && !length_invalid && length != byte_count;
+
+  assign evt_data[CODE_LSB +: 4]    = mismatch ? EVT_LENGTH_MISMATCH : record_code;
+  assign evt_data[CODE_LSB - 1 : 0] = evt_record[CODE_LSB - 1 : 0];
+
+endmodule
diff --git a/rtl/slice/qpc_slice.sv b/rtl/slice/qpc_slice.sv
index 851b82a..743d4b8 100644
--- a/rtl/slice/qpc_slice.sv
+++ b/rtl/slice/qpc_slice.sv
@@ -574,11 +574,21 @@ module qpc_slice
     .gclk        (evt_gclk)
   );
 
+  logic [SLICE_EVT_W-1:0] evt_record;
+
   always_ff @(posedge evt_gclk) begin
-    if (!rst_n) evt_data <= '0;
-    else        evt_data <= record;
+    if (!rst_n) evt_record <= '0;
+    else        evt_record <= record;
   end
 
+  qpc_length_check u_length_check (
+    .evt_gclk   (evt_gclk),
+    .rst_n      (rst_n),
+    .desc       (op_desc),
+    .evt_record (evt_record),
+    .evt_data   (evt_data)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) evt_valid <= 1'b0;
     else        evt_valid <= update_valid && raise;
diff --git a/tests/fourstate/tb_fourstate_slice.f b/tests/fourstate/tb_fourstate_slice.f
index 4b50a9a..5b0d420 100644
--- a/tests/fourstate/tb_fourstate_slice.f
+++ b/tests/fourstate/tb_fourstate_slice.f
@@ -13,6 +13,7 @@ rtl/slice/qpc_alloc_rule.sv
 rtl/slice/qpc_flow_update.sv
 rtl/slice/qpc_desc_queue.sv
 rtl/slice/qpc_slice_regs.sv
+rtl/slice/qpc_length_check.sv
 rtl/slice/qpc_slice.sv
 tb/models/fakeram_256x64.sv
 tb/models/fakeram_256x128.sv
diff --git a/tests/fourstate/tb_fourstate_top.f b/tests/fourstate/tb_fourstate_top.f
index 5c95d41..bbf3846 100644
--- a/tests/fourstate/tb_fourstate_top.f
+++ b/tests/fourstate/tb_fourstate_top.f
@@ -13,6 +13,7 @@ rtl/slice/qpc_alloc_rule.sv
 rtl/slice/qpc_flow_update.sv
 rtl/slice/qpc_desc_queue.sv
 rtl/slice/qpc_slice_regs.sv
+rtl/slice/qpc_length_check.sv
 rtl/slice/qpc_slice.sv
 rtl/top/qpc_cpl_intake.sv
 rtl/top/qpc_dispatch.sv
diff --git a/tests/unit/slice/tb_length_check.f b/tests/unit/slice/tb_length_check.f
new file mode 100644
index 0000000..be110b8
--- /dev/null
+++ b/tests/unit/slice/tb_length_check.f
@@ -0,0 +1,5 @@
+rtl/common/qpc_pkg.sv
+rtl/common/qpc_clock_gate.sv
+tb/models/ICGx1_ASAP7_75t_R.sv
+rtl/slice/qpc_length_check.sv
+tests/unit/slice/tb_length_check.sv
diff --git a/tests/unit/slice/tb_length_check.sv b/tests/unit/slice/tb_length_check.sv
new file mode 100644
index 0000000..a3d6205
--- /dev/null
+++ b/tests/unit/slice/tb_length_check.sv
@@ -0,0 +1,257 @@
+// Unit test of the length check behind the slice's event register
+module tb_length_check;
+
+  import qpc_pkg::*;
+
+  logic clk = 1'b0;
+  logic rst_n;
+  logic scan_en = 1'b0;
+  logic update;
+  int   errors = 0;
+  int   checks = 0;
+
+  always #470 clk = ~clk;
+
+  logic                   evt_gclk;
+  logic [DESC_W-1:0]      desc;
+  logic [SLICE_EVT_W-1:0] evt_record;
+  logic [SLICE_EVT_W-1:0] evt_data;
+
+  // The event register's gate, as in the slice
+  qpc_clock_gate u_evt_cg (
+    .clk         (clk),
+    .enable      (!rst_n || update),
+    .test_enable (scan_en),
+    .gclk        (evt_gclk)
+  );
+
+  qpc_length_check dut (.*);
+
+  task automatic check(input bit ok, input string what);
+    checks++;
+    if (!ok) begin
+      errors++;
+      $error("%s", what);
+    end
+  endtask
+
+  // Stimulus
+  function automatic logic [DESC_W-1:0] make_desc(input bit completion, input logic [7:0] opcode);
+    logic [DESC_W-1:0] result;
+    result = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
+    result[DESC_KIND] = completion;
+    result[DESC_OPCODE_LSB +: 8] = opcode;
+    return result;
+  endfunction
+
+  function automatic logic [SLICE_EVT_W-1:0] make_record(input logic [3:0] code, input logic [2:0] flags,
+                                                         input logic [31:0] length, input logic [31:0] byte_count);
+    logic [SLICE_EVT_W-1:0] result;
+    result = {$urandom, $urandom, $urandom, $urandom};
+    result[125:122] = code;
+    result[111:108] = {flags, 1'b0};
+    result[79:48]   = length;
+    result[47:16]   = byte_count;
+    return result;
+  endfunction
+
+  // One operation: the descriptor stands in the update cycle, the gate
+  // opens, and the event register shows the record after that edge
+  task automatic operate(input logic [DESC_W-1:0] op_desc, input logic [SLICE_EVT_W-1:0] record);
+    @(negedge clk);
+    desc   = op_desc;
+    update = 1'b1;
+    @(posedge clk);
+    #1;
+    update     = 1'b0;
+    evt_record = record;
+    #1;
+  endtask
+
+  // Cycles with the gate shut, the descriptor changed and a new record shown
+  task automatic idle(input int cycles, input logic [DESC_W-1:0] other_desc, input logic [SLICE_EVT_W-1:0] record);
+    @(negedge clk);
+    desc = other_desc;
+    repeat (cycles) @(posedge clk);
+    #1;
+    evt_record = record;
+    #1;
+  endtask
+
+  // Every field of the record against the registered one, the code against its expected value
+  task automatic expect_code(input logic [3:0] code, input string name);
+    check(evt_data[125:122] === code,
+          $sformatf("%s: code %h, expected %h", name, evt_data[125:122], code));
+    check(evt_data[121:120] === evt_record[121:120],
+          $sformatf("%s: way %h, registered %h", name, evt_data[121:120], evt_record[121:120]));
+    check(evt_data[119:112] === evt_record[119:112],
+          $sformatf("%s: bucket %h, registered %h", name, evt_data[119:112], evt_record[119:112]));
+    check(evt_data[111:108] === evt_record[111:108],
+          $sformatf("%s: flags %h, registered %h", name, evt_data[111:108], evt_record[111:108]));
+    check(evt_data[107:104] === evt_record[107:104],
+          $sformatf("%s: double-bit ways %h, registered %h", name, evt_data[107:104], evt_record[107:104]));
+    check(evt_data[103:80] === evt_record[103:80],
+          $sformatf("%s: QP %h, registered %h", name, evt_data[103:80], evt_record[103:80]));
+    check(evt_data[79:48] === evt_record[79:48],
+          $sformatf("%s: length %h, registered %h", name, evt_data[79:48], evt_record[79:48]));
+    check(evt_data[47:16] === evt_record[47:16],
+          $sformatf("%s: byte count %h, registered %h", name, evt_data[47:16], evt_record[47:16]));
+    check(evt_data[15:0] === evt_record[15:0],
+          $sformatf("%s: immediate %h, registered %h", name, evt_data[15:0], evt_record[15:0]));
+  endtask
+
+  localparam logic [2:0] NO_FLAGS       = 3'b000;
+  localparam logic [2:0] LENGTH_INVALID = 3'b010;
+
+  logic [7:0] other_opcodes [6] = '{8'h00, 8'h03, 8'h11, 8'h21, 8'h81, 8'hFF};
+
+  logic [DESC_W-1:0] write_cpl;
+  logic [DESC_W-1:0] send_cpl;
+
+  initial begin
+    #(940 * 100000);
+    $fatal(1, "FAIL tb_length_check: time-out");
+  end
+
+  initial begin
+    update     = 1'b0;
+    desc       = '0;
+    evt_record = '0;
+    write_cpl  = make_desc(1'b1, 8'h01);
+    send_cpl   = make_desc(1'b1, 8'h02);
+
+    // reset
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    #1;
+    expect_code(EVT_NONE, "after reset");
+
+    // completions of RDMA WRITE with immediate
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd4096, 32'd4096));
+    expect_code(EVT_MATCH, "equal counts");
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd4096, 32'd4095));
+    expect_code(EVT_LENGTH_MISMATCH, "shorter byte count");
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd4096, 32'd4097));
+    expect_code(EVT_LENGTH_MISMATCH, "longer byte count");
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd0, 32'd0));
+    expect_code(EVT_MATCH, "equal counts of zero");
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'hFFFF_FFFF, 32'hFFFF_FFFF));
+    expect_code(EVT_MATCH, "equal counts of all ones");
+
+    // a difference in one bit of either count
+    for (int b = 0; b < 32; b++) begin
+      logic [31:0] length;
+      length = $urandom;
+      operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, length, length ^ (32'd1 << b)));
+      expect_code(EVT_LENGTH_MISMATCH, $sformatf("counts apart in bit %0d", b));
+      operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, length, length));
+      expect_code(EVT_MATCH, $sformatf("equal counts, bit %0d case", b));
+    end
+
+    // length flagged invalid
+    operate(write_cpl, make_record(EVT_MATCH, LENGTH_INVALID, 32'd4096, 32'd4000));
+    expect_code(EVT_MATCH, "length_invalid, shorter byte count");
+    operate(write_cpl, make_record(EVT_MATCH, LENGTH_INVALID | 3'b101, 32'd100, 32'd200));
+    expect_code(EVT_MATCH, "length_invalid among other flags");
+    operate(write_cpl, make_record(EVT_MATCH, LENGTH_INVALID, 32'd512, 32'd512));
+    expect_code(EVT_MATCH, "length_invalid, equal counts");
+
+    // the other flags do not stop the check
+    operate(write_cpl, make_record(EVT_MATCH, 3'b100, 32'd4096, 32'd64));
+    expect_code(EVT_LENGTH_MISMATCH, "reasm_lost, counts apart");
+    operate(write_cpl, make_record(EVT_MATCH, 3'b001, 32'd4096, 32'd64));
+    expect_code(EVT_LENGTH_MISMATCH, "open_dropped, counts apart");
+
+    // completions of SEND with immediate and other descriptors
+    operate(send_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd4096, 32'd4136));
+    expect_code(EVT_MATCH, "SEND completion, counts apart");
+    operate(make_desc(1'b0, 8'h01), make_record(EVT_MATCH, NO_FLAGS, 32'd4096, 32'd1024));
+    expect_code(EVT_MATCH, "packet with opcode 0x01, counts apart");
+    operate(make_desc(1'b0, 8'h65), make_record(EVT_MATCH, NO_FLAGS, 32'd4096, 32'd1024));
+    expect_code(EVT_MATCH, "UD SEND with immediate, counts apart");
+    foreach (other_opcodes[i]) begin
+      operate(make_desc(1'b1, other_opcodes[i]), make_record(EVT_MATCH, NO_FLAGS, 32'd4096, 32'd1024));
+      expect_code(EVT_MATCH, $sformatf("completion opcode %h, counts apart", other_opcodes[i]));
+    end
+
+    // codes other than MATCH pass unchanged
+    for (int code = 0; code < 16; code++) begin
+      if (code == int'(EVT_MATCH))
+        continue;
+      operate(write_cpl, make_record(4'(code), NO_FLAGS, 32'h1234_5678, 32'h8765_4321));
+      expect_code(4'(code), $sformatf("code %h, halves apart", code));
+      operate(write_cpl, make_record(4'(code), 3'b111, 32'h0000_0001, 32'h0000_0000));
+      expect_code(4'(code), $sformatf("code %h with every flag, halves apart", code));
+    end
+
+    // the flop loads only on the gated clock
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd10, 32'd20));
+    expect_code(EVT_LENGTH_MISMATCH, "write completion before a shut gate");
+    idle(5, send_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd30, 32'd40));
+    expect_code(EVT_LENGTH_MISMATCH, "shut gate, SEND completion standing");
+    idle(3, make_desc(1'b0, 8'h0B), make_record(EVT_MATCH, NO_FLAGS, 32'd30, 32'd40));
+    expect_code(EVT_LENGTH_MISMATCH, "shut gate, packet standing");
+    operate(send_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd10, 32'd20));
+    expect_code(EVT_MATCH, "SEND completion before a shut gate");
+    idle(5, write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd30, 32'd40));
+    expect_code(EVT_MATCH, "shut gate, write completion standing");
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd30, 32'd40));
+    expect_code(EVT_LENGTH_MISMATCH, "gate open again, write completion");
+
+    // reset clears the flop while a write completion stands
+    operate(write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd50, 32'd60));
+    expect_code(EVT_LENGTH_MISMATCH, "write completion before reset");
+    @(negedge clk);
+    rst_n      = 1'b0;
+    desc       = write_cpl;
+    evt_record = '0;
+    repeat (3) @(posedge clk);
+    #1;
+    expect_code(EVT_NONE, "in reset");
+    rst_n = 1'b1;
+    idle(2, write_cpl, '0);
+    expect_code(EVT_NONE, "after reset, all-zero record");
+    idle(2, write_cpl, make_record(EVT_MATCH, NO_FLAGS, 32'd50, 32'd60));
+    expect_code(EVT_MATCH, "after reset, gate shut, counts apart");
+
+    // random operations against the rule, with shut-gate cycles between them
+    for (int n = 0; n < 3000; n++) begin
+      logic [DESC_W-1:0]      op_desc;
+      logic [SLICE_EVT_W-1:0] record;
+      logic [31:0]            length;
+      bit                     is_write;
+      logic [3:0]             code;
+
+      case ($urandom_range(3))
+        0:       op_desc = make_desc(1'b1, 8'h02);
+        1:       op_desc = make_desc(1'($urandom), 8'($urandom));
+        default: op_desc = make_desc(1'b1, 8'h01);
+      endcase
+      is_write = op_desc[DESC_KIND] && op_desc[DESC_OPCODE_LSB +: 8] == 8'h01;
+      code     = ($urandom_range(1) == 0) ? EVT_MATCH : 4'($urandom);
+      length   = $urandom;
+      record   = make_record(code, 3'($urandom), length, ($urandom_range(2) == 0) ? length : 32'($urandom));
+
+      operate(op_desc, record);
+      expect_code((is_write && code == EVT_MATCH && !record[110] && record[79:48] != record[47:16])
+                  ? EVT_LENGTH_MISMATCH : code, $sformatf("random operation %0d", n));
+
+      if ($urandom_range(3) == 0) begin
+        record = make_record(EVT_MATCH, 3'b000, length, length + 32'd1);
+        idle($urandom_range(1, 4), make_desc(1'($urandom), 8'($urandom_range(3))), record);
+        expect_code(is_write ? EVT_LENGTH_MISMATCH : EVT_MATCH, $sformatf("shut gate after random operation %0d", n));
+      end
+    end
+
+    if (checks < 30000)
+      $fatal(1, "FAIL tb_length_check: only %0d checks ran", checks);
+    if (errors == 0)
+      $display("PASS tb_length_check: %0d checks", checks);
+    else
+      $fatal(1, "FAIL tb_length_check: %0d of %0d checks failed", errors, checks);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/slice/tb_slice_bypass.f b/tests/unit/slice/tb_slice_bypass.f
index 8242ed9..57ceb97 100644
--- a/tests/unit/slice/tb_slice_bypass.f
+++ b/tests/unit/slice/tb_slice_bypass.f
@@ -14,5 +14,6 @@ rtl/slice/qpc_secded_enc.sv
 rtl/slice/qpc_secded_dec.sv
 rtl/slice/qpc_desc_queue.sv
 rtl/slice/qpc_slice_regs.sv
+rtl/slice/qpc_length_check.sv
 rtl/slice/qpc_slice.sv
 tests/unit/slice/tb_slice_bypass.sv
diff --git a/tests/unit/slice/tb_slice_clear.f b/tests/unit/slice/tb_slice_clear.f
index 2ca8da9..e6f9e1f 100644
--- a/tests/unit/slice/tb_slice_clear.f
+++ b/tests/unit/slice/tb_slice_clear.f
@@ -14,5 +14,6 @@ rtl/slice/qpc_secded_enc.sv
 rtl/slice/qpc_secded_dec.sv
 rtl/slice/qpc_desc_queue.sv
 rtl/slice/qpc_slice_regs.sv
+rtl/slice/qpc_length_check.sv
 rtl/slice/qpc_slice.sv
 tests/unit/slice/tb_slice_clear.sv
diff --git a/tests/unit/slice/tb_slice_serial.f b/tests/unit/slice/tb_slice_serial.f
index f34c353..ba585af 100644
--- a/tests/unit/slice/tb_slice_serial.f
+++ b/tests/unit/slice/tb_slice_serial.f
@@ -14,5 +14,6 @@ rtl/slice/qpc_secded_enc.sv
 rtl/slice/qpc_secded_dec.sv
 rtl/slice/qpc_desc_queue.sv
 rtl/slice/qpc_slice_regs.sv
+rtl/slice/qpc_length_check.sv
 rtl/slice/qpc_slice.sv
 tests/unit/slice/tb_slice_serial.sv
diff --git a/tests/unit/top/tb_top_reset.f b/tests/unit/top/tb_top_reset.f
--- a/tests/unit/top/tb_top_reset.f
+++ b/tests/unit/top/tb_top_reset.f
@@ -11,6 +11,7 @@ rtl/slice/qpc_alloc_rule.sv
 rtl/slice/qpc_flow_update.sv
 rtl/slice/qpc_desc_queue.sv
 rtl/slice/qpc_slice_regs.sv
+rtl/slice/qpc_length_check.sv
 rtl/slice/qpc_slice.sv
 rtl/top/qpc_cpl_intake.sv
 rtl/top/qpc_dispatch.sv
