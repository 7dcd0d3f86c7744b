`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 5.0;
  localparam logic [5:0] NODE = 6'd9;
  localparam int SETTLE_EDGES = 6;
  localparam int RING_TIMEOUT = 200;
  localparam int TRAFFIC_PORT = 5;
  localparam int TRAFFIC_FLOW = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic          ing_desc_valid = 1'b0;
  logic [23:0]   ing_desc_data = '0;
  logic          ing_free_ready = 1'b0;
  logic [7:0]    egr_credit = '0;
  logic          ret_valid = 1'b0;
  logic [11:0]   ret_ptr = '0;
  logic          ring_in_valid = 1'b0;
  logic [55:0]   ring_in_data = '0;
  logic [1023:0] pt_in_data = '0;
  logic [63:0]   pt_in_side = '0;

  wire           ing_desc_ready;
  wire           ing_free_valid;
  wire  [11:0]   ing_free_ptr;
  wire           egr_cmd_valid;
  wire  [35:0]   egr_cmd_data;
  wire           ret_ready;
  wire           ring_out_valid;
  wire  [55:0]   ring_out_data;
  wire  [1023:0] pt_out_data;
  wire  [63:0]   pt_out_side;
  wire  [15:0]   scan_out;

  qm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ing_desc_valid (ing_desc_valid),
    .ing_desc_ready (ing_desc_ready),
    .ing_desc_data  (ing_desc_data),
    .ing_free_valid (ing_free_valid),
    .ing_free_ready (ing_free_ready),
    .ing_free_ptr   (ing_free_ptr),
    .egr_cmd_valid  (egr_cmd_valid),
    .egr_cmd_data   (egr_cmd_data),
    .egr_credit     (egr_credit),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_ptr        (ret_ptr),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .pt_in_data     (pt_in_data),
    .pt_in_side     (pt_in_side),
    .pt_out_data    (pt_out_data),
    .pt_out_side    (pt_out_side),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // unknown samples by output, once the reset of its domain has been asserted
  string phase = "power-up";
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit pass_armed = 1'b0;
  int unknown [string];
  string first_unknown [string];
  int commands = 0;
  int pointers_taken = 0;
  int responses = 0;
  int pass_words = 0;
  string data_outputs[] = '{"ing_free_ptr", "egr_cmd_data", "ring_out_data", "pt_out_data"};

  function automatic void note(input string name, input logic known);
    if (!unknown.exists(name))
      unknown[name] = 0;
    if (!known) begin
      if (unknown[name] == 0)
        first_unknown[name] = $sformatf("%s at %0.3f ns", phase, $realtime);
      unknown[name]++;
    end
  endfunction

  // The outputs are registers, so they are stable at the falling edge.
  always @(negedge clk) begin
    if (core_armed) begin
      note("ing_desc_ready", !$isunknown(ing_desc_ready));
      note("ing_free_valid", !$isunknown(ing_free_valid));
      note("egr_cmd_valid", !$isunknown(egr_cmd_valid));
      note("ret_ready", !$isunknown(ret_ready));
      if (ing_free_valid === 1'b1)
        note("ing_free_ptr", !$isunknown(ing_free_ptr));
      if (egr_cmd_valid === 1'b1) begin
        note("egr_cmd_data", !$isunknown(egr_cmd_data));
        commands++;
      end
    end
    if (pass_armed) begin
      note("pt_out_side[0]", !$isunknown(pt_out_side[0]));
      if (pt_out_side[0] === 1'b1) begin
        note("pt_out_data", !$isunknown({pt_out_data, pt_out_side}));
        pass_words++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      note("ring_out_valid", !$isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1)
        note("ring_out_data", !$isunknown(ring_out_data));
    end
  end

  // A sequence that cannot go on ends the run as a failure, after the outputs seen so far.
  task automatic finish(input string stop);
    int failures = 0;
    foreach (unknown[name]) begin
      if (unknown[name] == 0) begin
        $display("x check: %s known at every sample", name);
      end else begin
        $display("x check: %s unknown at %0d samples, first %s", name, unknown[name], first_unknown[name]);
        failures++;
      end
    end
    $display("x check: %0d pointers taken, %0d commands, %0d ring responses, %0d pass-through words", pointers_taken,
             commands, responses, pass_words);
    foreach (data_outputs[i])
      if (!unknown.exists(data_outputs[i]))
        $display("x check: %s never seen with its valid high", data_outputs[i]);
    if (stop != "")
      $error("x check: %s", stop);
    else if (failures != 0)
      $error("x check: %0d outputs unknown after reset", failures);
    else
      $display("x check: PASS");
    $finish;
  endtask

  // resets, each alone, with both clocks running

  task automatic core_reset(input int low_cycles);
    phase = "core reset";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (SETTLE_EDGES) @(negedge clk);
    core_armed = 1'b1;
    repeat (low_cycles - SETTLE_EDGES) @(negedge clk);
    rst_n = 1'b1;
    phase = "after core reset";
  endtask

  task automatic ring_reset(input int low_cycles);
    phase = "ring reset";
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (SETTLE_EDGES) @(negedge ring_clk);
    ring_armed = 1'b1;
    repeat (low_cycles - SETTLE_EDGES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    phase = "after ring reset";
  endtask

  // register ring access

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] op, output logic [31:0] rdata);
    bit answered = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, NODE, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int n = 0; n < RING_TIMEOUT && !answered; n++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[55] === 1'b1 && ring_out_data[53:48] === NODE
          && ring_out_data[47:32] === address) begin
        op = ring_out_data[55:54];
        rdata = ring_out_data[31:0];
        answered = 1'b1;
        responses++;
      end
    end
    if (!answered)
      finish($sformatf("no ring response to the %s of %h in %0d ring cycles (%s)", write ? "write" : "read", address,
                       RING_TIMEOUT, phase));
  endtask

  task automatic wait_init();
    logic [1:0] op;
    logic [31:0] data;
    for (int polls = 0; polls < 400; polls++) begin
      ring_access(1'b0, 16'h0002, 32'd0, op, data);
      if (op === 2'b10 && data[0] === 1'b1)
        return;
    end
    finish($sformatf("init_done never read back (%s)", phase));
  endtask

  // A few pointers, descriptors and credits, so that every valid rises with data behind it.
  task automatic traffic(input int cells);
    logic [1:0] op;
    logic [31:0] data;
    logic [11:0] pointers[$];
    ring_access(1'b1, 16'h0001, 32'd1, op, data);
    ing_free_ready = 1'b1;
    for (int n = 0; n < 200 && pointers.size() < cells; n++) begin
      @(negedge clk);
      if (ing_free_valid === 1'b1 && !$isunknown(ing_free_ptr)) begin
        pointers.push_back(ing_free_ptr);
        pointers_taken++;
      end
    end
    ing_free_ready = 1'b0;

    // a transfer takes place at the rising edge after a falling edge that sees valid and ready
    foreach (pointers[i]) begin
      ing_desc_valid = 1'b1;
      ing_desc_data = {11'(TRAFFIC_FLOW), pointers[i], 1'b1};
      while (ing_desc_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
    end
    ing_desc_valid = 1'b0;
    repeat (cells) begin
      egr_credit[TRAFFIC_PORT] = 1'b1;
      @(negedge clk);
      egr_credit[TRAFFIC_PORT] = 1'b0;
      repeat (3) @(negedge clk);
    end
    repeat (100) @(negedge clk);
  endtask

  // the pass-through loads its sideband every cycle and its data while bit 0 of the sideband is high
  initial begin
    repeat (4) @(negedge clk);
    forever begin
      @(negedge clk);
      pt_in_side = {$urandom(), $urandom()};
      pt_in_data = {32{$urandom()}};
    end
  end

  initial begin
    repeat (8) @(negedge clk);
    pass_armed = 1'b1;
  end

  initial begin
    logic [1:0] op;
    logic [31:0] data;

    // from power-up, the ring node first, then the core
    repeat (20) @(negedge clk);
    ring_reset(8);
    repeat (20) @(negedge ring_clk);
    core_reset(12);
    wait_init();
    traffic(4);

    // each reset alone again, with the lists that the traffic left
    core_reset(12);
    wait_init();
    traffic(4);
    ring_reset(8);
    repeat (20) @(negedge ring_clk);
    ring_access(1'b0, 16'h0000, 32'd0, op, data);
    repeat (50) @(negedge clk);

    finish("");
  end

endmodule
