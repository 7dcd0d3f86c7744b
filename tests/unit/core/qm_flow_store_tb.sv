`timescale 1ps/1ps

module qm_flow_store_tb;

  localparam int FLOWS = 1024;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        init_active = 1'b0;
  logic [10:0] init_index = '0;
  logic        room;
  logic        dq_rd_valid = 1'b0;
  logic [10:0] dq_rd_flow = '0;
  logic        eq_rd_valid = 1'b0;
  logic [10:0] eq_rd_flow = '0;
  logic [56:0] rd_data;
  logic        rd_double;
  logic [3:0]  rd_macro;
  logic        lv_valid = 1'b0;
  logic [10:0] lv_flow = '0;
  logic        lv_grant;
  logic [56:0] lv_data;
  logic        lv_double;
  logic [3:0]  lv_macro;
  logic [10:0] dq_ld_flow = '0;
  logic        dq_ld_hit;
  logic [56:0] dq_ld_data;
  logic [10:0] eq_ld_flow = '0;
  logic        eq_ld_hit;
  logic [56:0] eq_ld_data;
  logic        dq_wr_valid = 1'b0;
  logic [10:0] dq_wr_flow = '0;
  logic [56:0] dq_wr_data = '0;
  logic        eq_wr_valid = 1'b0;
  logic [10:0] eq_wr_flow = '0;
  logic [56:0] eq_wr_data = '0;
  logic        ecc_single_pulse;
  logic        inject_armed = 1'b0;
  logic [3:0]  inject_macro = '0;
  logic [63:0] inject_mask = '0;
  logic        inject_used;
  int          errors = 0;

  always #500 clk = ~clk;

  qm_flow_store #(
    .FLOWS (FLOWS)
  ) dut (.*);

  // one read: issue, then the decoded word in the next cycle
  task automatic read(input int unsigned flow, output logic [56:0] word);
    dq_rd_valid = 1'b1;
    dq_rd_flow = 11'(flow);
    @(negedge clk);
    dq_rd_valid = 1'b0;
    word = rd_data;
    if (rd_double) begin
      $display("ERROR: double error reading flow %0d", flow);
      errors++;
    end
  endtask

  task automatic write(input int unsigned flow, input logic [56:0] word);
    eq_wr_valid = 1'b1;
    eq_wr_flow = 11'(flow);
    eq_wr_data = word;
    @(negedge clk);
    eq_wr_valid = 1'b0;
  endtask

  // the k-th flow above 0 that the flow store keeps in macro 0 (four macros
  // at 1,024 flows): bits 10:8 plus the fold of bits 7:0, modulo 4
  function automatic logic [10:0] macro_zero_flow(input int k);
    int found;
    logic [2:0] fold;
    found = 0;
    for (int f = 1; f < FLOWS; f++) begin
      fold = 3'(f) ^ 3'(f >> 3) ^ {1'b0, 2'(f >> 6)};
      if (((4'(f >> 8) & 4'd7) + {1'b0, fold}) % 4 == 0) begin
        if (found == k) return 11'(f);
        found++;
      end
    end
    return '0;
  endfunction

  function automatic int unsigned occupancy();
    int unsigned n;
    n = 0;
    for (int e = 0; e < dut.DEPTH; e++) begin
      n += dut.entry_valid[e];
    end
    return n;
  endfunction

  initial begin
    logic [56:0] word;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    init_active = 1'b1;
    for (int i = 0; i < 2048; i++) begin
      init_index = 11'(i);
      @(negedge clk);
    end
    init_active = 1'b0;
    @(negedge clk);

    // after init a flow's word holds only its wheel, flow[7:0]
    for (int k = 0; k < 64; k++) begin
      int unsigned flow;
      flow = (k < 8) ? k * 129 : $urandom_range(FLOWS - 1);
      read(flow, word);
      if (word != {11'd0, 8'(flow), 38'd0}) begin
        $display("ERROR: flow %0d reads %h after init", flow, word);
        errors++;
      end
    end

    // a write is answered from the buffer, merged, and drained to its macro
    write(300, 57'h1234567);
    write(300, 57'h7654321);
    if (occupancy() != 1) begin
      $display("ERROR: two writes of one flow hold %0d entries", occupancy());
      errors++;
    end
    dq_ld_flow = 11'd300;
    #1;
    if (!dq_ld_hit || dq_ld_data != 57'h7654321) begin
      $display("ERROR: late lookup of flow 300 gives %0d %h", dq_ld_hit, dq_ld_data);
      errors++;
    end
    read(300, word);
    if (word != 57'h7654321) begin
      $display("ERROR: flow 300 reads %h from the buffer", word);
      errors++;
    end
    repeat (10) @(negedge clk);
    if (occupancy() != 0) begin
      $display("ERROR: %0d entries left after idle cycles", occupancy());
      errors++;
    end
    read(300, word);
    if (word != 57'h7654321) begin
      $display("ERROR: flow 300 reads %h from its macro", word);
      errors++;
    end

    // Flow 0 and the flows that macro_zero_flow lists share macro 0. With
    // that macro read every cycle, nothing drains, and admission stays open up to DEPTH - 7 entries
    // (17 of 24 at 1,024 flows) and closes at the next.
    for (int k = 0; k < 18; k++) begin
      dq_rd_valid = 1'b1;
      dq_rd_flow = 11'd0;
      eq_wr_valid = 1'b1;
      eq_wr_flow = macro_zero_flow(k);
      eq_wr_data = 57'(k + 1);
      @(negedge clk);
      #1;
      if (k == 16 && (!room || occupancy() != 17)) begin
        $display("ERROR: with 17 entries held room is %0d, occupancy %0d", room, occupancy());
        errors++;
      end
    end
    eq_wr_valid = 1'b0;
    #1;
    if (room || occupancy() != 18) begin
      $display("ERROR: with 18 entries held room is %0d, occupancy %0d", room, occupancy());
      errors++;
    end
    dq_rd_valid = 1'b0;
    repeat (22) @(negedge clk);
    if (!room || occupancy() != 0) begin
      $display("ERROR: after the macro is free room is %0d, occupancy %0d", room, occupancy());
      errors++;
    end
    for (int k = 0; k < 18; k++) begin
      read(macro_zero_flow(k), word);
      if (word != 57'(k + 1)) begin
        $display("ERROR: flow %0d reads %h after drain", macro_zero_flow(k), word);
        errors++;
      end
    end

    // a leave read of the flow the primary read fetches takes its data
    dq_rd_valid = 1'b1;
    dq_rd_flow = macro_zero_flow(2);
    lv_valid = 1'b1;
    lv_flow = macro_zero_flow(2);
    #1;
    if (!lv_grant) begin
      $display("ERROR: leave read of the flow being read not granted");
      errors++;
    end
    @(negedge clk);
    dq_rd_valid = 1'b0;
    lv_valid = 1'b0;
    if (lv_data != 57'd3) begin
      $display("ERROR: leave read gives %h", lv_data);
      errors++;
    end

    $display("flow store errors %0d", errors);
    if (errors == 0) begin
      $display("FLOWSTORE PASS");
    end else begin
      $fatal(1, "FLOWSTORE FAIL");
    end
    $finish;
  end

endmodule
