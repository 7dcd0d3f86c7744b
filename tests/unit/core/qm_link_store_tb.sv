`timescale 1ps/1ps

module qm_link_store_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        init_active = 1'b0;
  logic [10:0] init_index = '0;
  logic        rd_valid = 1'b0;
  logic [11:0] rd_ptr = '0;
  logic [11:0] rd_next;
  logic        rd_last;
  logic [10:0] rd_owner;
  logic        rd_double;
  logic        wr_valid = 1'b0;
  logic [11:0] wr_ptr = '0;
  logic [11:0] wr_next = '0;
  logic        wr_last = 1'b0;
  logic [10:0] wr_owner = '0;
  logic        fl_req_valid = 1'b0;
  logic        fl_req_write = 1'b0;
  logic [11:0] fl_req_ptr = '0;
  logic [11:0] fl_req_next = '0;
  logic        fl_req_ready;
  logic        fl_rsp_valid;
  logic [11:0] fl_rsp_next;
  logic        fl_rsp_double;
  logic        ecc_single_pulse;
  logic        inject_armed = 1'b0;
  logic [3:0]  inject_macro = '0;
  logic [63:0] inject_mask = '0;
  logic        inject_used;
  int          errors = 0;

  always #500 clk = ~clk;

  qm_link_store dut (.*);

  task automatic free_read(input int unsigned ptr, output int unsigned next);
    fl_req_valid = 1'b1;
    fl_req_write = 1'b0;
    fl_req_ptr = 12'(ptr);
    while (!fl_req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    fl_req_valid = 1'b0;
    // the answer comes two cycles after the grant
    do begin
      @(negedge clk);
    end while (!fl_rsp_valid);
    next = fl_rsp_next;
    if (fl_rsp_double) begin
      $display("ERROR: double error on free-list read of %0d", ptr);
      errors++;
    end
  endtask

  initial begin
    int unsigned next;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // init writes link(p) = p + 1 through both banks
    init_active = 1'b1;
    for (int i = 0; i < 2048; i++) begin
      init_index = 11'(i);
      @(negedge clk);
    end
    init_active = 1'b0;
    @(negedge clk);
    for (int k = 0; k < 40; k++) begin
      int unsigned ptr;
      ptr = (k < 4) ? k : $urandom_range(4094);
      free_read(ptr, next);
      if (next != ptr + 1) begin
        $display("ERROR: free list link of %0d is %0d", ptr, next);
        errors++;
      end
    end

    // an enqueue link write, read back by a dequeue read in the next cycle
    wr_valid = 1'b1;
    wr_ptr = 12'd100;
    wr_next = 12'd777;
    wr_last = 1'b1;
    wr_owner = 11'd42;
    @(negedge clk);
    wr_valid = 1'b0;
    rd_valid = 1'b1;
    rd_ptr = 12'd100;
    // the free list is refused the bank the core uses in this cycle
    fl_req_valid = 1'b1;
    fl_req_ptr = 12'd200;
    #1;
    if (fl_req_ready) begin
      $display("ERROR: free-list access granted on the bank of a core read");
      errors++;
    end
    @(negedge clk);
    fl_req_valid = 1'b0;
    rd_valid = 1'b0;
    if (rd_next != 12'd777 || !rd_last || rd_owner != 11'd42 || rd_double) begin
      $display("ERROR: link read gives %0d %0d %0d %0d", rd_next, rd_last, rd_owner, rd_double);
      errors++;
    end

    // a double error injected into a free-list write is reported on its read
    inject_armed = 1'b1;
    inject_macro = 4'd9;
    inject_mask = 64'h3;
    fl_req_valid = 1'b1;
    fl_req_write = 1'b1;
    fl_req_ptr = 12'd301;
    fl_req_next = 12'd55;
    while (!fl_req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    inject_armed = 1'b0;
    fl_req_valid = 1'b0;
    fl_req_valid = 1'b1;
    fl_req_write = 1'b0;
    while (!fl_req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    fl_req_valid = 1'b0;
    while (!fl_rsp_valid) begin
      @(negedge clk);
    end
    if (!fl_rsp_double) begin
      $display("ERROR: injected double error not reported");
      errors++;
    end

    $display("link store errors %0d", errors);
    if (errors == 0) begin
      $display("LINK PASS");
    end else begin
      $fatal(1, "LINK FAIL");
    end
    $finish;
  end

endmodule
