// Does a descriptor allocate a way when it misses
module qpc_alloc_rule
  import qpc_pkg::*;
(
  input  logic [DESC_W-1:0] desc,
  output logic              allocates
);

  logic [7:0] opcode;
  logic       send_or_write;
  logic       tracked_request;

  assign opcode = desc[DESC_OPCODE_LSB +: 8];

  // RC and UC SEND and RDMA WRITE (0x00-0x0B, 0x20-0x2B), then the RC-only READ and atomics
  assign send_or_write   = (opcode[7:6] == 2'b00) && (opcode[4:0] <= 5'h0B);
  assign tracked_request = send_or_write || (opcode == 8'h0C) || (opcode == 8'h13) || (opcode == 8'h14);

  // Bad ICRC and completions never allocate, nor do responses and plain datagrams
  assign allocates = !desc[DESC_KIND] && desc[DESC_ICRC_OK] && (tracked_request || (opcode == 8'h65));

endmodule
