// SEC-DED codec bench for the tag (57/64) and context (120/128) words
module tb_secded;

  int   checks [2];
  int   errors [2];
  logic done   [2];

  secded_harness #(.DATA_W(57),  .WORD_W(64))  u_tag (.checks(checks[0]), .errors(errors[0]), .done(done[0]));
  secded_harness #(.DATA_W(120), .WORD_W(128)) u_ctx (.checks(checks[1]), .errors(errors[1]), .done(done[1]));

  // placement by hand: data MSB at position 3, data LSB at position 63
  logic [56:0]  tag_data;
  logic [63:0]  tag_word;
  qpc_secded_enc #(.DATA_W(57), .WORD_W(64)) u_fixed (.data(tag_data), .word(tag_word));

  int fixed_errors = 0;

  initial begin
    tag_data = 57'h1 << 56;
    #1;
    if (tag_word !== 64'hE000_0000_0000_0001) begin
      fixed_errors++;
      $error("data MSB encodes to %h", tag_word);
    end
    tag_data = 57'h1;
    #1;
    if (tag_word !== 64'hD101_0001_0000_0003) begin
      fixed_errors++;
      $error("data LSB encodes to %h", tag_word);
    end

    wait (done[0] && done[1]);
    if (errors[0] + errors[1] + fixed_errors != 0)
      $fatal(1, "FAIL tb_secded: %0d of %0d checks failed", errors[0] + errors[1] + fixed_errors,
             checks[0] + checks[1] + 2);
    if (checks[0] < 10000 || checks[1] < 10000)
      $fatal(1, "FAIL tb_secded: only %0d and %0d checks ran", checks[0], checks[1]);
    $display("PASS tb_secded: %0d checks", checks[0] + checks[1] + 2);
    $finish;
  end

endmodule
