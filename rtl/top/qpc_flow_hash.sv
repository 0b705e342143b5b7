// Flow key to slice and bucket
module qpc_flow_hash (
  input  logic [31:0] addr,
  input  logic [23:0] qp,
  output logic [1:0]  slice,
  output logic [7:0]  bucket
);

  logic [45:0] quotient;
  logic [9:0]  fold;
  logic [9:0]  index;

  assign quotient = {addr, qp[23:10]};
  assign fold     = quotient[9:0] ^ quotient[19:10] ^ quotient[29:20] ^ quotient[39:30]
                  ^ {4'b0, quotient[45:40]};
  assign index    = qp[9:0] ^ fold;
  assign slice    = index[9:8];
  assign bucket   = index[7:0];

endmodule
