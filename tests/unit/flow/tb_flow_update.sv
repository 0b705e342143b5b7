// Unit test of the per-flow machine and the allocation rule
module tb_flow_update;
  import qpc_pkg::*;

  // Opcodes
  localparam logic [7:0] SEND_FIRST      = 8'h00;
  localparam logic [7:0] SEND_MIDDLE     = 8'h01;
  localparam logic [7:0] SEND_LAST       = 8'h02;
  localparam logic [7:0] SEND_LAST_IMM   = 8'h03;
  localparam logic [7:0] SEND_ONLY       = 8'h04;
  localparam logic [7:0] SEND_ONLY_IMM   = 8'h05;
  localparam logic [7:0] WRITE_FIRST     = 8'h06;
  localparam logic [7:0] WRITE_MIDDLE    = 8'h07;
  localparam logic [7:0] WRITE_LAST_IMM  = 8'h09;
  localparam logic [7:0] WRITE_ONLY      = 8'h0A;
  localparam logic [7:0] WRITE_ONLY_IMM  = 8'h0B;
  localparam logic [7:0] READ_REQUEST    = 8'h0C;
  localparam logic [7:0] READ_RESPONSE   = 8'h10;
  localparam logic [7:0] ACK             = 8'h11;
  localparam logic [7:0] FETCH_ADD       = 8'h14;
  localparam logic [7:0] UC_SEND_FIRST   = 8'h20;
  localparam logic [7:0] UC_SEND_MIDDLE  = 8'h21;
  localparam logic [7:0] UC_SEND_LAST    = 8'h22;
  localparam logic [7:0] UC_WRITE_MIDDLE = 8'h27;
  localparam logic [7:0] UD_SEND         = 8'h64;
  localparam logic [7:0] UD_SEND_IMM     = 8'h65;

  typedef struct {
    logic [23:0] expected;
    logic [31:1] bitmap;
    logic [31:0] offset;
    logic [31:0] imm;
    logic        pending;
    logic [1:0]  msg;
    logic [4:0]  last_psn;
    logic        lost_cur;
    logic        lost_next;
    logic        pend_invalid;
  } flow_t;

  // Design under test
  logic                   alloc;
  logic                   hit;
  logic [DESC_W-1:0]      desc;
  logic [TAG_STATE_W-1:0] tag_state;
  logic [CTX_W-1:0]       ctx;
  logic                   write_flow;
  logic [TAG_STATE_W-1:0] new_tag_state;
  logic [CTX_W-1:0]       new_ctx;
  logic [3:0]             evt_code;
  logic [3:0]             evt_flags;
  logic [EVT_BODY_W-1:0]  evt_body;
  logic                   untracked;
  logic                   allocates;

  qpc_flow_update u_dut (
    .alloc, .hit, .desc, .tag_state, .ctx,
    .write_flow, .new_tag_state, .new_ctx, .evt_code, .evt_flags, .evt_body, .untracked
  );

  qpc_alloc_rule u_rule (.desc, .allocates);

  int checks = 0;
  int errors = 0;

  flow_t flow;

  // Last operation's outputs
  logic [3:0]            seen_code;
  logic [3:0]            seen_flags;
  logic [EVT_BODY_W-1:0] seen_body;
  logic                  seen_write;
  logic                  seen_untracked;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Record layouts
  function automatic logic [TAG_STATE_W-1:0] tag_of(flow_t f);
    logic [TAG_STATE_W-1:0] t;
    t[ST_MSG_LSB +: 2]      = f.msg;
    t[ST_LAST_PSN_LSB +: 5] = f.last_psn;
    t[ST_LOST_CUR]          = f.lost_cur;
    t[ST_LOST_NEXT]         = f.lost_next;
    t[ST_PEND_INVALID]      = f.pend_invalid;
    return t;
  endfunction

  function automatic logic [CTX_W-1:0] ctx_of(flow_t f);
    logic [CTX_W-1:0] c;
    c[CTX_EPSN_LSB +: 24]   = f.expected;
    c[CTX_BITMAP_LSB +: 31] = f.bitmap;
    c[CTX_OFFSET_LSB +: 32] = f.offset;
    c[CTX_IMM_LSB +: 32]    = f.imm;
    c[CTX_PENDING]          = f.pending;
    return c;
  endfunction

  function automatic flow_t flow_from(logic [TAG_STATE_W-1:0] t, logic [CTX_W-1:0] c);
    flow_t f;
    f.msg          = t[ST_MSG_LSB +: 2];
    f.last_psn     = t[ST_LAST_PSN_LSB +: 5];
    f.lost_cur     = t[ST_LOST_CUR];
    f.lost_next    = t[ST_LOST_NEXT];
    f.pend_invalid = t[ST_PEND_INVALID];
    f.expected     = c[CTX_EPSN_LSB +: 24];
    f.bitmap       = c[CTX_BITMAP_LSB +: 31];
    f.offset       = c[CTX_OFFSET_LSB +: 32];
    f.imm          = c[CTX_IMM_LSB +: 32];
    f.pending      = c[CTX_PENDING];
    return f;
  endfunction

  // A flow in normal state, nothing open or pending
  function automatic flow_t quiet_flow(logic [23:0] expected);
    flow_t f;
    f.expected     = expected;
    f.bitmap       = '0;
    f.offset       = '0;
    f.imm          = '0;
    f.pending      = 1'b0;
    f.msg          = MSG_NORMAL;
    f.last_psn     = '0;
    f.lost_cur     = 1'b0;
    f.lost_next    = 1'b0;
    f.pend_invalid = 1'b0;
    return f;
  endfunction

  // Descriptors
  function automatic logic [DESC_W-1:0] packet_desc(logic [7:0] opcode, logic [23:0] psn, logic [31:0] length,
                                                    logic [31:0] imm, logic icrc_ok);
    logic has_imm;
    has_imm = opcode inside {8'h03, 8'h05, 8'h09, 8'h0B, 8'h23, 8'h25, 8'h29, 8'h2B, 8'h65};
    return {1'b0, 8'h5A, 32'h0A00_0001, 24'h00_1234, opcode, psn, length, has_imm ? imm : 32'd0, has_imm, icrc_ok};
  endfunction

  function automatic logic [DESC_W-1:0] completion_desc(logic [31:0] byte_count, logic [31:0] imm);
    return {1'b1, 8'h5A, 32'h0A00_0001, 24'h00_1234, 8'h02, 24'd0, byte_count, imm, 1'b1, 1'b1};
  endfunction

  // One operation on the bench's flow; the flow takes the written state
  task automatic operate(input logic [DESC_W-1:0] d, input bit is_alloc, input bit is_hit);
    desc      = d;
    alloc     = is_alloc;
    hit       = is_hit;
    tag_state = is_alloc ? $urandom : tag_of(flow);
    ctx       = is_alloc ? {$urandom, $urandom, $urandom, $urandom} : ctx_of(flow);
    #1;
    seen_code      = evt_code;
    seen_flags     = evt_flags;
    seen_body      = evt_body;
    seen_write     = write_flow;
    seen_untracked = untracked;
    check(!$isunknown({write_flow, evt_code, evt_flags, evt_body, untracked}), "unknown output");
    if (write_flow) begin
      check(!$isunknown({new_tag_state, new_ctx}), "unknown state written");
      flow = flow_from(new_tag_state, new_ctx);
    end
    #1;
  endtask

  task automatic packet(input logic [7:0] opcode, input logic [23:0] psn, input logic [31:0] length = 32'd256,
                        input logic [31:0] imm = 32'd0);
    operate(packet_desc(opcode, psn, length, imm, 1'b1), 1'b0, 1'b1);
  endtask

  task automatic first_packet(input logic [7:0] opcode, input logic [23:0] psn, input logic [31:0] length = 32'd256,
                              input logic [31:0] imm = 32'd0);
    operate(packet_desc(opcode, psn, length, imm, 1'b1), 1'b1, 1'b0);
  endtask

  task automatic completion(input logic [31:0] byte_count, input logic [31:0] imm, input bit is_hit = 1'b1);
    operate(completion_desc(byte_count, imm), 1'b0, is_hit);
  endtask

  // Expectations
  task automatic expect_event(input logic [3:0] code, input logic [3:0] flags, input logic [79:0] body,
                              input bit written, input string where, input bit counted_untracked = 1'b0);
    check(seen_code === code, $sformatf("%s: code %h, expected %h", where, seen_code, code));
    check(seen_flags === flags, $sformatf("%s: flags %b, expected %b", where, seen_flags, flags));
    check(seen_body === body, $sformatf("%s: body %h, expected %h", where, seen_body, body));
    check(seen_write === written, $sformatf("%s: write_flow %b, expected %b", where, seen_write, written));
    check(seen_untracked === counted_untracked,
          $sformatf("%s: untracked %b, expected %b", where, seen_untracked, counted_untracked));
  endtask

  task automatic expect_quiet(input string where);
    expect_event(EVT_NONE, 4'b0000, '0, 1'b1, where);
  endtask

  task automatic expect_nothing(input string where);
    expect_event(EVT_NONE, 4'b0000, '0, 1'b0, where);
  endtask

  task automatic expect_psn(input logic [23:0] expected, input logic [31:1] bitmap, input string where);
    check(flow.expected === expected, $sformatf("%s: expected PSN %h, should be %h", where, flow.expected, expected));
    check(flow.bitmap === bitmap, $sformatf("%s: bitmap %h, should be %h", where, flow.bitmap, bitmap));
  endtask

  task automatic expect_message(input logic [31:0] offset, input logic [1:0] msg, input logic lost_cur,
                                input logic lost_next, input string where);
    check(flow.offset === offset, $sformatf("%s: offset %h, should be %h", where, flow.offset, offset));
    check(flow.msg === msg, $sformatf("%s: message state %0d, should be %0d", where, flow.msg, msg));
    check(flow.lost_cur === lost_cur, $sformatf("%s: lost_cur %b, should be %b", where, flow.lost_cur, lost_cur));
    check(flow.lost_next === lost_next, $sformatf("%s: lost_next %b, should be %b", where, flow.lost_next, lost_next));
  endtask

  task automatic expect_pending(input logic pending, input logic [31:0] imm, input logic [31:0] length,
                                input logic pend_invalid, input string where);
    check(flow.pending === pending, $sformatf("%s: pending %b, should be %b", where, flow.pending, pending));
    if (pending) begin
      check(flow.imm === imm, $sformatf("%s: pending immediate %h, should be %h", where, flow.imm, imm));
      check(flow.offset === length, $sformatf("%s: pending length %h, should be %h", where, flow.offset, length));
      check(flow.pend_invalid === pend_invalid,
            $sformatf("%s: pend_invalid %b, should be %b", where, flow.pend_invalid, pend_invalid));
    end
  endtask

  // Cases
  `include "cases_flow_update.svh"

  initial begin
    alloc     = 1'b0;
    hit       = 1'b0;
    desc      = '0;
    tag_state = '0;
    ctx       = '0;
    #1;

    run_cases();

    if (checks > 0 && errors == 0)
      $display("PASS tb_flow_update (%0d checks)", checks);
    else
      $fatal(1, "FAIL tb_flow_update: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
