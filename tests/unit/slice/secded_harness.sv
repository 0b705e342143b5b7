// One code width: reference encoder, clean words, every single flip, sampled double flips
module secded_harness #(
  parameter int DATA_W = 57,
  parameter int WORD_W = 64,
  parameter int WORDS  = 200,
  parameter int PAIRS  = 64
) (
  output int  checks,
  output int  errors,
  output logic done
);

  localparam int CHECK_W = $clog2(WORD_W);

  logic [DATA_W-1:0] data;
  logic [WORD_W-1:0] encoded;
  logic [WORD_W-1:0] stored;
  logic [DATA_W-1:0] decoded;
  logic              single_error;
  logic              double_error;

  qpc_secded_enc #(.DATA_W(DATA_W), .WORD_W(WORD_W)) u_enc (.data(data), .word(encoded));
  qpc_secded_dec #(.DATA_W(DATA_W), .WORD_W(WORD_W)) u_dec (
    .word(stored), .data(decoded), .single_error(single_error), .double_error(double_error));

  // Reference: walk the positions from 1 (word MSB) up, hand out data from its
  // MSB, and take the check bits as the XOR of the positions of the data ones.
  function automatic logic [WORD_W-1:0] reference(logic [DATA_W-1:0] value);
    logic [WORD_W-1:0]  word;
    logic [CHECK_W-1:0] sum;
    int next;
    word = '0;
    sum  = '0;
    next = DATA_W - 1;
    for (int p = 1; p < WORD_W; p++) begin
      if ((p & (p - 1)) == 0) continue;
      word[WORD_W - p] = value[next];
      if (value[next]) sum ^= CHECK_W'(p);
      next--;
    end
    for (int i = 0; i < CHECK_W; i++) word[WORD_W - (1 << i)] = sum[i];
    word[0] = ^word[WORD_W-1:1];
    return word;
  endfunction

  task automatic expect_decode(string what, logic [DATA_W-1:0] want, logic want_single, logic want_double);
    #1;
    checks++;
    if (want_double) begin
      if (!double_error || single_error) begin
        errors++;
        $error("%0d/%0d %s: word %h single %b double %b, want double", DATA_W, WORD_W, what, stored,
               single_error, double_error);
      end
    end else if (decoded !== want || single_error !== want_single || double_error !== 1'b0) begin
      errors++;
      $error("%0d/%0d %s: word %h gave %h single %b double %b, want %h single %b", DATA_W, WORD_W, what,
             stored, decoded, single_error, double_error, want, want_single);
    end
  endtask

  task automatic check_word(logic [DATA_W-1:0] value);
    logic [WORD_W-1:0] good;
    int a, b;
    data = value;
    #1;
    good = reference(value);
    checks++;
    if (encoded !== good) begin
      errors++;
      $error("%0d/%0d encode %h: got %h, want %h", DATA_W, WORD_W, value, encoded, good);
    end

    stored = good;
    expect_decode("clean", value, 1'b0, 1'b0);

    for (int bit_index = 0; bit_index < WORD_W; bit_index++) begin
      stored = good ^ (WORD_W'(1) << bit_index);
      expect_decode($sformatf("flip %0d", bit_index), value, 1'b1, 1'b0);
    end

    for (int n = 0; n < PAIRS; n++) begin
      a = $urandom_range(WORD_W - 1);
      b = $urandom_range(WORD_W - 2);
      if (b >= a) b++;
      stored = good ^ (WORD_W'(1) << a) ^ (WORD_W'(1) << b);
      expect_decode($sformatf("flip %0d and %0d", a, b), value, 1'b0, 1'b1);
    end
  endtask

  initial begin
    logic [DATA_W-1:0] value;
    checks = 0;
    errors = 0;
    done   = 1'b0;
    data   = '0;
    stored = '0;

    // corner words
    check_word('0);
    check_word('1);
    for (int d = 0; d < DATA_W; d++) check_word(DATA_W'(1) << d);

    repeat (WORDS) begin
      for (int k = 0; k < DATA_W; k += 32) value[k +: 32] = $urandom;
      check_word(value);
    end

    // every pair of flips on one random word
    for (int k = 0; k < DATA_W; k += 32) value[k +: 32] = $urandom;
    data = value;
    #1;
    for (int a = 0; a < WORD_W; a++)
      for (int b = a + 1; b < WORD_W; b++) begin
        stored = encoded ^ (WORD_W'(1) << a) ^ (WORD_W'(1) << b);
        expect_decode("pair", value, 1'b0, 1'b1);
      end

    done = 1'b1;
  end

endmodule
