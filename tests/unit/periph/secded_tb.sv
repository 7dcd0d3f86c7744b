module secded_check #(
  parameter int DATA_WIDTH = 57,
  parameter int WORDS = 64,
  parameter int DOUBLES = 2000
) (
  output int errors
);

  localparam int CHECK_WIDTH = (DATA_WIDTH <= 26) ? 6 : 7;
  localparam int CODE_WIDTH = DATA_WIDTH + CHECK_WIDTH;

  logic [DATA_WIDTH-1:0]  data;
  logic [CHECK_WIDTH-1:0] check;
  logic [CODE_WIDTH-1:0]  flip;
  logic [DATA_WIDTH-1:0]  corrected;
  logic                   single_error;
  logic                   double_error;

  qm_secded_enc #(.DATA_WIDTH(DATA_WIDTH)) u_encode (
    .data  (data),
    .check (check)
  );

  qm_secded_dec #(.DATA_WIDTH(DATA_WIDTH)) u_decode (
    .data         (data ^ flip[DATA_WIDTH-1:0]),
    .check        (check ^ flip[CODE_WIDTH-1:DATA_WIDTH]),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  function automatic logic [DATA_WIDTH-1:0] random_word(input int index);
    logic [DATA_WIDTH-1:0] word;
    for (int i = 0; i < DATA_WIDTH; i += 32) begin
      word = (word << 32) | DATA_WIDTH'($urandom);
    end
    if (index == 0) word = '0;
    if (index == 1) word = '1;
    return word;
  endfunction

  initial begin
    int singles;
    int doubles;
    errors = 0;
    singles = 0;
    doubles = 0;
    flip = '0;
    for (int w = 0; w < WORDS; w++) begin
      data = random_word(w);
      flip = '0;
      #1;
      if (single_error || double_error || corrected !== data) begin
        $display("width %0d: clean word %h flagged", DATA_WIDTH, data);
        errors++;
      end

      // every single flip, data and check bits
      for (int b = 0; b < CODE_WIDTH; b++) begin
        flip = '0;
        flip[b] = 1'b1;
        #1;
        singles++;
        if (!single_error || double_error || corrected !== data) begin
          $display("width %0d: single flip of bit %0d in %h: single %b double %b corrected %h",
                   DATA_WIDTH, b, data, single_error, double_error, corrected);
          errors++;
        end
      end
    end

    // sampled double flips
    for (int n = 0; n < DOUBLES; n++) begin
      int a;
      int b;
      data = random_word(n + 2);
      a = $urandom_range(CODE_WIDTH - 1);
      b = $urandom_range(CODE_WIDTH - 2);
      if (b >= a) b++;
      flip = '0;
      flip[a] = 1'b1;
      flip[b] = 1'b1;
      #1;
      doubles++;
      if (single_error || !double_error) begin
        $display("width %0d: double flip of bits %0d and %0d not flagged", DATA_WIDTH, a, b);
        errors++;
      end
    end
    $display("width %0d: %0d single and %0d double flips, %0d errors", DATA_WIDTH, singles, doubles, errors);
  end

endmodule

module secded_tb;

  int errors [4];

  secded_check #(.DATA_WIDTH(57)) u_57 (.errors(errors[0]));
  secded_check #(.DATA_WIDTH(32)) u_32 (.errors(errors[1]));
  secded_check #(.DATA_WIDTH(26)) u_26 (.errors(errors[2]));
  secded_check #(.DATA_WIDTH(22)) u_22 (.errors(errors[3]));

  initial begin
    #1000000;
    if (errors[0] + errors[1] + errors[2] + errors[3] != 0) begin
      $display("SECDED FAIL");
      $fatal(1);
    end
    $display("SECDED PASS");
    $finish;
  end

endmodule
