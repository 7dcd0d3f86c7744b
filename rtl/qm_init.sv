module qm_init (
  input  logic        clk,
  input  logic        rst,
  input  logic        fill_done,
  output logic        init_active,
  output logic [10:0] init_index,
  output logic        init_done
);

  logic table_done;

  // one word of every store per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_index <= '0;
      table_done <= 1'b0;
    end else if (init_active) begin
      init_index <= init_index + 11'd1;
      if (init_index == 11'd2047) begin
        init_active <= 1'b0;
        table_done <= 1'b1;
      end
    end
  end

  // then the free-pointer cache fill
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else if (table_done && fill_done) begin
      init_done <= 1'b1;
    end
  end

endmodule
