// SEC-DED encoder: Hamming code numbered from the word's MSB plus overall parity in bit 0
module qpc_secded_enc #(
  parameter int DATA_W = 57,
  parameter int WORD_W = 64
) (
  input  logic [DATA_W-1:0] data,
  output logic [WORD_W-1:0] word
);

  localparam int CHECK_W = $clog2(WORD_W);

  // Code position of data bit d. Data fill the non-power-of-two positions
  // from the data MSB down, so bit DATA_W-1 sits at position 3.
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

  function automatic logic [DATA_W-1:0] check_mask(int i);
    logic [DATA_W-1:0] mask;
    mask = '0;
    for (int d = 0; d < DATA_W; d++)
      mask[d] = ((data_position(d) >> i) & 1) != 0;
    return mask;
  endfunction

  logic [CHECK_W-1:0] check;

  for (genvar d = 0; d < DATA_W; d++) begin : g_data
    assign word[WORD_W - data_position(d)] = data[d];
  end

  for (genvar i = 0; i < CHECK_W; i++) begin : g_check
    localparam logic [DATA_W-1:0] MASK = check_mask(i);
    assign check[i] = ^(data & MASK);
    assign word[WORD_W - (1 << i)] = check[i];
  end

  assign word[0] = ^{data, check};

endmodule
