// SEC-DED decoder for the layout of qpc_secded_enc
module qpc_secded_dec #(
  parameter int DATA_W = 57,
  parameter int WORD_W = 64
) (
  input  logic [WORD_W-1:0] word,
  output logic [DATA_W-1:0] data,
  output logic              single_error,
  output logic              double_error
);

  localparam int CHECK_W = $clog2(WORD_W);

  function automatic int data_position(int d);
    int rank;
    rank = 0;
    for (int p = 1; p < WORD_W; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (rank == DATA_W - 1 - d) return p;
        rank++;
      end
    end
    return 0;
  endfunction

  // Word bits whose code position has bit i set
  function automatic logic [WORD_W-1:0] syndrome_mask(int i);
    logic [WORD_W-1:0] mask;
    mask = '0;
    for (int p = 1; p < WORD_W; p++)
      mask[WORD_W - p] = ((p >> i) & 1) != 0;
    return mask;
  endfunction

  logic [CHECK_W-1:0] syndrome;
  logic               odd;
  logic               outside;

  for (genvar i = 0; i < CHECK_W; i++) begin : g_syndrome
    localparam logic [WORD_W-1:0] MASK = syndrome_mask(i);
    assign syndrome[i] = ^(word & MASK);
  end

  assign odd     = ^word;
  assign outside = {1'b0, syndrome} > (CHECK_W + 1)'(WORD_W - 1);

  // Odd parity with a zero syndrome is an error in the parity bit itself
  assign single_error = odd && !outside;
  assign double_error = (!odd && syndrome != '0) || (odd && outside);

  for (genvar d = 0; d < DATA_W; d++) begin : g_correct
    localparam int POSITION = data_position(d);
    assign data[d] = word[WORD_W - POSITION] ^ (odd && syndrome == CHECK_W'(POSITION));
  end

endmodule
