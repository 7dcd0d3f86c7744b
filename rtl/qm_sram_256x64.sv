module qm_sram_256x64 #(
  parameter int MACRO_ID = 0
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic inject_armed,
  input  logic [3:0] inject_macro,
  input  logic [63:0] inject_mask,
  output logic inject_used
);

  logic [63:0] write_word;

  // error injection on the first write while armed
  assign inject_used = ce & we & inject_armed & (inject_macro == 4'(MACRO_ID));
  assign write_word = inject_used ? (wdata ^ inject_mask[63:0]) : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (write_word),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
