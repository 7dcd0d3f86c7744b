`timescale 1ps/1ps

module qm_rate_tb;

  logic        clk = 1'b0;
  logic [10:0] weight = '0;
  logic [11:0] membership = '0;
  logic [4:0]  slot;
  logic [11:0] increment;
  logic [11:0] decrement;
  int          errors = 0;
  int          checked = 0;

  always #500 clk = ~clk;

  qm_rate dut (
    .clk        (clk),
    .weight     (weight),
    .membership (membership),
    .slot       (slot),
    .increment  (increment),
    .decrement  (decrement)
  );

  // reference: round weight x membership up to a power of two
  function automatic void expect_rate(input int unsigned w, input int unsigned m,
                                      output int unsigned s, output int unsigned inc, output int unsigned dec);
    longint unsigned product;
    int unsigned power;
    int unsigned exponent;
    product = longint'((w == 0) ? 1 : w) * longint'((m == 0) ? 1 : m);
    power = 0;
    while ((64'd1 << power) < product) begin
      power++;
    end
    exponent = (power > 6) ? power - 6 : 0;
    s = 31 - power;
    inc = (exponent << 7) | 32'(product >> exponent);
    dec = (exponent << 7) | ((1 << (power - exponent)) - 32'(product >> exponent));
  endfunction

  int unsigned pipe_w [4];
  int unsigned pipe_m [4];

  initial begin
    int unsigned s;
    int unsigned inc;
    int unsigned dec;
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk);
      if (i >= 4) begin
        expect_rate(pipe_w[3], pipe_m[3], s, inc, dec);
        // +break_reference shows that the comparison can fail
        if ($test$plusargs("break_reference") && i == 100) begin
          s = s + 1;
        end
        if (slot != 5'(s) || increment != 12'(inc) || decrement != 12'(dec)) begin
          $display("ERROR: weight %0d members %0d: slot %0d inc %h dec %h, expected %0d %h %h",
                   pipe_w[3], pipe_m[3], slot, increment, decrement, s, inc, dec);
          errors++;
        end
        checked++;
      end
      for (int k = 3; k > 0; k--) begin
        pipe_w[k] = pipe_w[k-1];
        pipe_m[k] = pipe_m[k-1];
      end
      if (i < 64) begin
        pipe_w[0] = i;
        pipe_m[0] = 1 + i % 3;
      end else begin
        pipe_w[0] = $urandom_range(2047);
        pipe_m[0] = $urandom_range(4095);
      end
      weight = 11'(pipe_w[0]);
      membership = 12'(pipe_m[0]);
    end
    $display("rate checked %0d errors %0d", checked, errors);
    if (errors == 0) begin
      $display("RATE PASS");
    end else begin
      $fatal(1, "RATE FAIL");
    end
    $finish;
  end

endmodule
