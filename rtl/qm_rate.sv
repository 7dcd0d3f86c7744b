module qm_rate (
  input  logic        clk,
  input  logic [10:0] weight,
  input  logic [11:0] membership,
  output logic [4:0]  slot,
  output logic [11:0] increment,
  output logic [11:0] decrement
);

  // weight times membership, both at least one, in two halves
  logic [10:0] weight_used;
  logic [11:0] members_used;
  logic [16:0] part_low;
  logic [16:0] part_high;
  logic [22:0] product;

  assign weight_used = (weight == '0) ? 11'd1 : weight;
  assign members_used = (membership == '0) ? 12'd1 : membership;

  always_ff @(posedge clk) begin
    part_low <= 17'(weight_used * members_used[5:0]);
    part_high <= 17'(weight_used * members_used[11:6]);
  end

  always_ff @(posedge clk) begin
    product <= {6'd0, part_low} + {part_high, 6'd0};
  end

  // round up to a power of two
  logic [22:0] below;
  logic [4:0]  power_next;
  logic [4:0]  power;
  logic [4:0]  exponent;
  logic [22:0] product_held;

  assign below = product - 23'd1;

  always_comb begin
    power_next = '0;
    for (int i = 0; i < 23; i++) begin
      if (below[i]) begin
        power_next = 5'(i + 1);
      end
    end
  end

  // Seven mantissa bits are kept, so the binary product scaled by the
  // exponent is at most 64 and the increment never overflows.
  always_ff @(posedge clk) begin
    power <= power_next;
    exponent <= (power_next > 5'd6) ? (power_next - 5'd6) : 5'd0;
    product_held <= product;
  end

  logic [22:0] mantissa_wide;
  logic [6:0]  inc_mantissa;
  logic [6:0]  binary_mantissa;

  assign mantissa_wide = product_held >> exponent;
  assign inc_mantissa = mantissa_wide[6:0];
  assign binary_mantissa = 7'd1 << (power - exponent);

  always_ff @(posedge clk) begin
    slot <= 5'd31 - power;
    increment <= {exponent, inc_mantissa};
    decrement <= {exponent, binary_mantissa - inc_mantissa};
  end

endmodule
