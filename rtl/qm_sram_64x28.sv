module qm_sram_64x28 #(
  parameter int MACRO_ID = 0
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic inject_armed,
  input  logic [3:0] inject_macro,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] inject_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic inject_used
);

  logic [27:0] write_word;

  // error injection on the first write while armed
  assign inject_used = ce & we & inject_armed & (inject_macro == 4'(MACRO_ID));
  assign write_word = inject_used ? (wdata ^ inject_mask[27:0]) : wdata;

  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (write_word),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
