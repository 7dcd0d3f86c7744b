`timescale 1ps/1ps

module qm_smoke_tb;

  localparam int FLOWS = 1024;
  localparam int NODE = 5;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          ing_desc_valid = 1'b0;
  logic          ing_desc_ready;
  logic [23:0]   ing_desc_data = '0;
  logic          ing_free_valid;
  logic          ing_free_ready = 1'b0;
  logic [11:0]   ing_free_ptr;
  logic          egr_cmd_valid;
  logic [35:0]   egr_cmd_data;
  logic [7:0]    egr_credit = '0;
  logic          ret_valid = 1'b0;
  logic          ret_ready;
  logic [11:0]   ret_ptr = '0;
  logic          ring_in_valid = 1'b0;
  logic [55:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [55:0]   ring_out_data;
  logic [1023:0] pt_out_data;
  logic [63:0]   pt_out_side;
  logic [15:0]   scan_out;

  always #588 clk = ~clk;
  always #2500 ring_clk = ~ring_clk;

  qm_top #(
    .FLOWS (FLOWS)
  ) dut (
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
    .ring_node_id   (6'(NODE)),
    .pt_in_data     ('0),
    .pt_in_side     ('0),
    .pt_out_data    (pt_out_data),
    .pt_out_side    (pt_out_side),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0)
  );

  // ring access: one request, wait for the answer
  logic [55:0] ring_answer;

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {write ? 2'b01 : 2'b00, 6'(NODE), addr, data};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    for (int i = 0; i < 200; i++) begin
      @(posedge ring_clk);
      if (ring_out_valid && ring_out_data[55] && (ring_out_data[47:32] == addr)) begin
        ring_answer = ring_out_data;
        return;
      end
    end
    $display("ERROR: no ring answer for address %h", addr);
  endtask

  // free pointers taken from the block
  int unsigned pointers [$];

  always @(posedge clk) begin
    if (ing_free_valid && ing_free_ready) begin
      pointers.push_back(32'(ing_free_ptr));
    end
  end

  // scoreboard per flow
  int unsigned expected [FLOWS][$];
  int unsigned returns [$];
  int          commands = 0;
  int          errors = 0;
  int          sent = 0;

  always @(posedge clk) begin
    if (egr_cmd_valid) begin
      int unsigned flow;
      int unsigned cell_ptr;
      flow = egr_cmd_data[32:22];
      cell_ptr = egr_cmd_data[21:10];
      commands++;
      if (egr_cmd_data[8]) begin
        $display("ERROR: error bit in command for flow %0d", flow);
        errors++;
      end else if (expected[flow].size() == 0) begin
        $display("ERROR: unexpected command flow %0d cell_ptr %0d", flow, cell_ptr);
        errors++;
      end else if (expected[flow][0] != cell_ptr) begin
        $display("ERROR: flow %0d: cell_ptr %0d, expected %0d", flow, cell_ptr, expected[flow][0]);
        errors++;
        void'(expected[flow].pop_front());
      end else begin
        void'(expected[flow].pop_front());
        if (32'(egr_cmd_data[7:0]) > ((expected[flow].size() > 255) ? 255 : expected[flow].size())) begin
          $display("ERROR: flow %0d: depth %0d, expected %0d", flow, egr_cmd_data[7:0], expected[flow].size());
          errors++;
        end
      end
      if (egr_cmd_data[35:33] != 3'(flow)) begin
        $display("ERROR: flow %0d went to port %0d", flow, egr_cmd_data[35:33]);
        errors++;
      end
      returns.push_back(cell_ptr);
    end
  end

  // return each commanded cell_ptr and one credit for its port
  always @(posedge clk) begin
    egr_credit <= '0;
    if (egr_cmd_valid) begin
      egr_credit[egr_cmd_data[35:33]] <= 1'b1;
    end
    if (ret_valid && ret_ready) begin
      ret_valid <= 1'b0;
    end
    if ((!ret_valid || ret_ready) && returns.size() > 0) begin
      ret_valid <= 1'b1;
      ret_ptr <= 12'(returns.pop_front());
    end
  end

  task automatic enqueue(input int unsigned flow, input logic last);
    int unsigned cell_ptr;
    while (pointers.size() == 0) begin
      @(posedge clk);
    end
    cell_ptr = pointers.pop_front();
    ing_desc_valid <= 1'b1;
    ing_desc_data <= {11'(flow), 12'(cell_ptr), last};
    @(posedge clk);
    while (!ing_desc_ready) begin
      @(posedge clk);
    end
    ing_desc_valid <= 1'b0;
    expected[flow].push_back(cell_ptr);
    sent++;
  endtask

  int unsigned flows [8] = '{3, 11, 19, 20, 129, 130, 200, 1023};
  int          cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    int unsigned burst;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;

    // four credits per port, counted from the first edges after reset
    repeat (6) @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      egr_credit <= 8'hff;
      @(posedge clk);
      egr_credit <= 8'h00;
      @(posedge clk);
    end

    wait (dut.init_done);
    $display("init done at cycle %0d", cycle);
    ring_access(1'b1, 16'h0001, 32'd1);
    $display("control write answer %h", ring_answer);
    ring_access(1'b0, 16'h0000, 32'd0);
    $display("id read answer %h", ring_answer);
    ing_free_ready <= 1'b1;

    // bursts on a few flows, several flows per wheel and port
    for (int round = 0; round < 6; round++) begin
      for (int f = 0; f < 8; f++) begin
        burst = 1 + ((round * 3 + f) % 4);
        for (int c = 0; c < burst; c++) begin
          enqueue(flows[f], c == burst - 1);
        end
      end
    end

    // single cells on flows of one wheel
    for (int f = 0; f < 4; f++) begin
      enqueue(5 + 256 * f, 1'b1);
    end

    fork
      begin
        while (commands < sent) begin
          @(posedge clk);
        end
      end
      begin
        repeat (20000) @(posedge clk);
      end
    join_any
    repeat (20) @(posedge clk);

    for (int f = 0; f < FLOWS; f++) begin
      if (expected[f].size() != 0) begin
        int unsigned w;
        w = f % 256;
        $display("ERROR: flow %0d still holds %0d cells", f, expected[f].size());
        $display("DEBUG flow %0d backlogged %0d linked %0d | wheel %0d members %0d listed %0d ring_empty %0d restart %0d pend %0d/%0d failed %0d reslot %0d slot %0d",
          f, dut.u_serve.backlogged[f], dut.u_serve.linked[f], w, dut.u_serve.membership[w], dut.u_serve.listed[w],
          dut.u_serve.ring_empty[w], dut.u_serve.restart[w], dut.u_serve.pend_flow_valid[w], dut.u_serve.pend_flow[w],
          dut.u_serve.failed[w], dut.u_serve.reslot[w], dut.u_serve.wheel_slot[w]);
        errors++;
      end
    end
    $display("sent %0d commands %0d errors %0d at cycle %0d", sent, commands, errors, cycle);
    if (errors == 0 && commands == sent) begin
      $display("SMOKE PASS");
    end else begin
      $fatal(1, "SMOKE FAIL");
    end
    $finish;
  end

endmodule
