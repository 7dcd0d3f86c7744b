module qm_clock_mux (
  input  logic ring_clk,
  input  logic clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic ring_select;

  // kit cells, so that synthesis cannot fold the select into a form in which
  // case analysis on scan_mode leaves both clocks on the output
  INVx2_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (ring_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (scan_mode),
    .B1 (ring_clk),
    .B2 (ring_select),
    .Y  (clk_out)
  );

endmodule
