`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire          ing_desc_ready;
  wire          ing_free_valid;
  wire  [11:0]  ing_free_ptr;
  wire          egr_cmd_valid;
  wire  [35:0]  egr_cmd_data;
  wire          ret_ready;
  wire          ring_out_valid;
  wire  [55:0]  ring_out_data;
  wire  [1023:0] pt_out_data;
  wire  [63:0]  pt_out_side;

  qm_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ing_desc_valid (1'b0),
    .ing_desc_ready (ing_desc_ready),
    .ing_desc_data  (24'd0),
    .ing_free_valid (ing_free_valid),
    .ing_free_ready (1'b0),
    .ing_free_ptr   (ing_free_ptr),
    .egr_cmd_valid  (egr_cmd_valid),
    .egr_cmd_data   (egr_cmd_data),
    .egr_credit     (8'd0),
    .ret_valid      (1'b0),
    .ret_ready      (ret_ready),
    .ret_ptr        (12'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (56'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (6'd1),
    .pt_in_data     (1024'd0),
    .pt_in_side     (64'd0),
    .pt_out_data    (pt_out_data),
    .pt_out_side    (pt_out_side),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .scan_mode      (1'b1)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // ring_clk runs at an unrelated rate, so ring node flops left on it garble their chains
  always #17.3 ring_clk = ~ring_clk;

  // 0011 0101 twice, a walking one and a walking zero placed by the chain number, then the chain number
  function automatic logic pattern_bit(input int chain, input int index);
    logic [15:0] head = 16'b0011_0101_0011_0101;
    logic [3:0] number = chain[3:0];
    logic [15:0] tail = {number, ~number, number, ~number};
    if (index < 16)
      return head[15 - index];
    if (index < 32)
      return (index - 16) == chain % 16;
    if (index < 48)
      return (index - 32) != 15 - chain % 16;
    return tail[15 - (index - 48)];
  endfunction

  int longest = 0;
  int errors [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];
  int failed_chains = 0;

  initial begin
    foreach (CHAIN_LENGTH[k]) begin
      errors[k] = 0;
      first_error[k] = -1;
      if (CHAIN_LENGTH[k] > longest)
        longest = CHAIN_LENGTH[k];
    end

    // Scan_out is sampled on the falling edge, just before scan_in takes its next bit. The bit driven at fall n
    // has passed the chain's flops after its length in rising edges.
    for (int fall = 0; fall < longest + PATTERN; fall++) begin
      @(negedge clk);
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        automatic int index = fall - CHAIN_LENGTH[k];
        if (index >= 0 && index < PATTERN) begin
          if (scan_out[k] !== (pattern_bit(k, index) ^ CHAIN_INVERT[k])) begin
            if (errors[k] == 0)
              first_error[k] = index;
            errors[k]++;
          end
        end
        scan_in[k] = fall < PATTERN ? pattern_bit(k, fall) : 1'b0;
      end
    end

    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (errors[k] == 0) begin
        $display("chain %2d: %4d flops, %0d bits out as shifted in: pass", k, CHAIN_LENGTH[k], PATTERN);
      end else begin
        $display("chain %2d: %4d flops, %0d of %0d bits wrong, first at bit %0d: FAIL", k, CHAIN_LENGTH[k], errors[k],
                 PATTERN, first_error[k]);
        failed_chains++;
      end
    end
    if (failed_chains != 0)
      $error("scan shift: %0d of %0d chains fail", failed_chains, CHAIN_COUNT);
    else
      $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAIN_COUNT, longest + PATTERN);
    $finish;
  end

endmodule
