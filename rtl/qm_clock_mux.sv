module qm_clock_mux (
  input  logic ring_clk,
  input  logic clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is held by case analysis in both modes and never switches under a running clock
  assign clk_out = scan_mode ? clk : ring_clk;

endmodule
