`timescale 1ns/1ps
module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  int   edge_count = 0;
  int   failures = 0;

  qm_reset_sync u_dut (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // number of rising edges from the change of rst_n until rst follows
  task automatic measure(input logic level, input real offset, output int edges);
    int start;
    @(posedge clk);
    #(offset);
    rst_n = level;
    start = edge_count;
    #0.1;
    if (rst !== level) begin
      edges = -1;
      $display("rst followed rst_n %s without a clock edge", level ? "release" : "assertion");
      return;
    end
    while (rst === level) begin
      @(posedge clk);
      #0.1;
    end
    edges = edge_count - start;
  endtask

  initial begin
    int assert_edges;
    int release_edges;
    int pulse_edges;
    repeat (4) @(posedge clk);
    if (rst !== 1'b1) begin
      $display("reset not asserted at power-up");
      failures++;
    end

    for (int k = 0; k < 4; k++) begin
      real offset;
      offset = 1.0 + 2.5 * k;
      measure(1'b1, offset, release_edges);
      repeat (3) @(posedge clk);
      measure(1'b0, offset, assert_edges);
      $display("rst_n change %.1f ns after an edge: release after edge %0d, assertion after edge %0d",
               offset, release_edges, assert_edges);
      if (release_edges != 4 || assert_edges != 2) begin
        failures++;
      end
      repeat (5) @(posedge clk);
    end

    // a pulse shorter than a clock period still gives a full reset
    measure(1'b1, 1.0, release_edges);
    repeat (3) @(posedge clk);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    #3;
    rst_n = 1'b1;
    pulse_edges = 0;
    while (rst !== 1'b1 && pulse_edges < 10) begin
      @(posedge clk);
      #0.1;
      pulse_edges++;
    end
    $display("3 ns rst_n pulse: rst asserted after edge %0d", pulse_edges);
    if (pulse_edges != 2) failures++;
    pulse_edges = 0;
    while (rst === 1'b1 && pulse_edges < 10) begin
      @(posedge clk);
      #0.1;
      pulse_edges++;
    end
    $display("3 ns rst_n pulse: rst released %0d edges later", pulse_edges);
    if (pulse_edges < 1) failures++;

    if (failures != 0) begin
      $display("RESET SYNC FAIL");
      $fatal(1);
    end
    $display("RESET SYNC PASS");
    $finish;
  end

endmodule
