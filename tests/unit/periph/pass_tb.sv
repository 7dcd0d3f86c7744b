`timescale 1ns/1ps
module pass_tb;

  logic          clk = 1'b0;
  logic          scan_en = 1'b0;
  logic [1023:0] pt_in_data;
  logic [63:0]   pt_in_side;
  logic [1023:0] pt_out_data;
  logic [63:0]   pt_out_side;
  int            failures = 0;

  qm_pass u_dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side)
  );

  always #5 clk = ~clk;

  logic [1023:0] model_first_data;
  logic [63:0]   model_first_side;
  logic [1023:0] model_out_data;
  logic [63:0]   model_out_side;
  logic [1023:0] previous_data [2];

  function automatic logic [1023:0] random_data();
    logic [1023:0] word;
    for (int i = 0; i < 32; i++) word[i*32 +: 32] = $urandom;
    return word;
  endfunction

  // reference model of the two stages, sampled on the same edge
  always @(posedge clk) begin
    model_first_side <= pt_in_side;
    model_out_side <= model_first_side;
    if (pt_in_side[0] || scan_en) model_first_data <= pt_in_data;
    if (model_first_side[0] || scan_en) model_out_data <= model_first_data;
    previous_data[0] <= pt_in_data;
    previous_data[1] <= previous_data[0];
  end

  initial begin
    int checked;
    int gated;
    int straight;
    checked = 0;
    gated = 0;
    straight = 0;
    pt_in_data = '0;
    pt_in_side = '0;
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge clk);
      if (cycle >= 3) begin
        if (pt_out_side !== model_out_side || pt_out_data !== model_out_data) begin
          $display("cycle %0d: output differs from the model", cycle);
          failures++;
        end
        if (model_out_side[0] && !scan_en) begin
          straight++;
          if (pt_out_data !== previous_data[1]) begin
            $display("cycle %0d: valid word is not the one sent two cycles before", cycle);
            failures++;
          end
        end
        if (!model_out_side[0] && pt_out_data !== previous_data[1]) gated++;
        checked++;
      end
      pt_in_data = random_data();
      pt_in_side = {$urandom, $urandom};
      if (cycle < 100) pt_in_side[0] = 1'b1;
      if (cycle >= 200 && cycle < 400) pt_in_side[0] = (cycle % 7 == 0);
      scan_en = (cycle >= 400) && ((cycle / 10) % 2 == 0);
    end
    $display("%0d cycles checked against the model, %0d valid words at two cycles of latency, %0d held by the gates",
             checked, straight, gated);
    if (failures != 0 || straight < 100 || gated < 100) begin
      $display("PASS-THROUGH FAIL");
      $fatal(1);
    end
    $display("PASS-THROUGH PASS");
    $finish;
  end

endmodule
