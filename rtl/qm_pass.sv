module qm_pass (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [1023:0] pt_in_data,
  input  logic [63:0]   pt_in_side,
  output logic [1023:0] pt_out_data,
  output logic [63:0]   pt_out_side
);

  localparam int GROUPS = 16;

  logic [63:0]       first_side;
  logic [GROUPS-1:0] first_clk;
  logic [GROUPS-1:0] second_clk;

  // sideband loads every cycle
  always_ff @(posedge clk) begin
    first_side <= pt_in_side;
    pt_out_side <= first_side;
  end

  // data gated by the valid bit of its stage, 64 bits a gate
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    qm_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (pt_in_side[0]),
      .test_enable (scan_en),
      .gated_clk   (first_clk[g])
    );

    qm_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (first_side[0]),
      .test_enable (scan_en),
      .gated_clk   (second_clk[g])
    );

    logic [63:0] first_word;
    logic [63:0] second_word;

    always_ff @(posedge first_clk[g]) begin
      first_word <= pt_in_data[g*64 +: 64];
    end

    always_ff @(posedge second_clk[g]) begin
      second_word <= first_word;
    end

    assign pt_out_data[g*64 +: 64] = second_word;
  end

endmodule
