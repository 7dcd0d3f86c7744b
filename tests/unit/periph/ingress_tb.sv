`timescale 1ns/1ps
module ingress_tb;

  localparam int FLOWS = 768;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic init_done = 1'b0;
  logic traffic_enable = 1'b0;
  logic ing_desc_valid = 1'b0;
  logic ing_desc_ready;
  logic [23:0] ing_desc_data = '0;
  logic ing_free_valid;
  logic ing_free_ready = 1'b0;
  logic [11:0] ing_free_ptr;
  logic enq_valid;
  logic enq_ready = 1'b0;
  logic [10:0] enq_flow;
  logic [11:0] enq_cell;
  logic enq_last;
  logic free_valid = 1'b0;
  logic free_ready;
  logic [11:0] free_ptr = '0;
  logic drop_valid;
  logic drop_ready = 1'b0;
  logic [11:0] drop_ptr;
  logic desc_drop_pulse;

  always #0.588 clk = ~clk;

  qm_ingress #(.FLOWS(FLOWS)) u_dut (.*);

  int failures = 0;
  int seed;
  int send_pct = 0;
  int enq_pct = 0;
  int drop_pct = 0;
  int take_pct = 0;
  int supply_pct = 0;

  task automatic fail(input string text);
    $display("%t: %s", $realtime, text);
    failures++;
  endtask

  // ready is a register, so it follows the enables one cycle later
  logic open_before = 1'b0;

  always @(posedge clk) begin
    open_before <= init_done && traffic_enable;
  end

  // descriptors: legal ones must reach enqueue in order, illegal ones the drop port
  logic [23:0] sent_legal [$];
  logic [11:0] sent_illegal [$];
  int          enqueued = 0;
  int          dropped = 0;
  int          drop_pulses = 0;
  logic [11:0] supplied [$];
  int          taken = 0;
  int          next_pointer = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (ing_desc_valid && ing_desc_ready) begin
        if (!open_before) fail("descriptor accepted while the port is closed");
        if (int'(ing_desc_data[23:13]) < FLOWS) sent_legal.push_back(ing_desc_data);
        else sent_illegal.push_back(ing_desc_data[12:1]);
      end
      if (enq_valid && enq_ready) begin
        logic [23:0] expected;
        expected = sent_legal.pop_front();
        if ({enq_flow, enq_cell, enq_last} !== expected) fail($sformatf("enqueued %h, expected %h", {enq_flow, enq_cell, enq_last}, expected));
        enqueued++;
      end
      if (drop_valid && drop_ready) begin
        logic [11:0] expected;
        expected = sent_illegal.pop_front();
        if (drop_ptr !== expected) fail($sformatf("dropped pointer %h, expected %h", drop_ptr, expected));
        dropped++;
      end
      if (desc_drop_pulse) drop_pulses++;
      if (free_valid && free_ready) supplied.push_back(free_ptr);
      if (ing_free_valid && ing_free_ready) begin
        logic [11:0] expected;
        expected = supplied.pop_front();
        if (ing_free_ptr !== expected) fail($sformatf("free pointer %h, expected %h", ing_free_ptr, expected));
        taken++;
      end
      if (!(init_done && traffic_enable) && $past(!(init_done && traffic_enable))) begin
        if (ing_desc_ready || ing_free_valid) fail("port open while closed");
      end
    end
  end

  // a held free pointer stays put until it is taken
  always @(posedge clk) begin
    if (!rst && $past(ing_free_valid && !ing_free_ready) && ing_free_valid && ing_free_ptr !== $past(ing_free_ptr)) begin
      fail("free pointer changed start_count it was taken");
    end
  end

  // drivers: the descriptor source holds valid and data until ready
  always @(posedge clk) begin
    if (rst) begin
      ing_desc_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (!ing_desc_valid || ing_desc_ready) begin
        ing_desc_valid <= ($urandom_range(0, 99) < send_pct);
        ing_desc_data <= {11'($urandom_range(0, FLOWS + 60)), 12'($urandom), 1'($urandom)};
      end
      if (!free_valid || free_ready) begin
        free_valid <= ($urandom_range(0, 99) < supply_pct);
        free_ptr <= 12'(next_pointer);
        if (free_valid && free_ready) next_pointer <= next_pointer + 1;
      end
    end
  end

  always @(negedge clk) begin
    enq_ready <= ($urandom_range(0, 99) < enq_pct);
    drop_ready <= ($urandom_range(0, 99) < drop_pct);
    ing_free_ready <= ($urandom_range(0, 99) < take_pct);
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    run(5);
    @(negedge clk);
    rst = 1'b0;

    // closed during init and until traffic is enabled
    send_pct = 100;
    supply_pct = 100;
    take_pct = 100;
    enq_pct = 100;
    drop_pct = 100;
    run(50);
    init_done = 1'b1;
    run(50);
    if (enqueued != 0 || taken != 0) fail("transfers start_count traffic_enable");

    // random traffic
    traffic_enable = 1'b1;
    for (int round = 0; round < 40; round++) begin
      send_pct = $urandom_range(0, 100);
      enq_pct = $urandom_range(0, 100);
      drop_pct = $urandom_range(0, 100);
      take_pct = $urandom_range(0, 100);
      supply_pct = $urandom_range(0, 100);
      if (round == 20) begin
        traffic_enable = 1'b0;
        run(30);
        traffic_enable = 1'b1;
      end
      run(300);
    end

    // full rate: a descriptor offered every cycle, taken whenever it can
    send_pct = 100;
    enq_pct = 100;
    drop_pct = 100;
    begin
      int start_count;
      start_count = enqueued + dropped;
      run(1000);
      $display("full rate: %0d descriptors in 1000 cycles", enqueued + dropped - start_count);
      if (enqueued + dropped - start_count < 600) fail("ingress below the slot rate");
    end

    // drain, then a reset in mid-traffic
    send_pct = 0;
    run(50);
    if (sent_legal.size() != 0 || sent_illegal.size() != 0) fail("descriptors left behind");
    if (drop_pulses != dropped) fail("drop pulses differ from drops");
    send_pct = 100;
    run(37);
    rst = 1'b1;
    init_done = 1'b0;
    traffic_enable = 1'b0;
    run(3);
    @(negedge clk);
    sent_legal.delete();
    sent_illegal.delete();
    supplied.delete();
    rst = 1'b0;
    run(20);
    init_done = 1'b1;
    traffic_enable = 1'b1;
    run(2);
    if (!ing_desc_ready) fail("descriptor port not open in the second cycle after enable");
    run(500);

    $display("seed %0d: %0d enqueued, %0d dropped, %0d free pointers passed, %0d failures", seed, enqueued, dropped, taken, failures);
    if (failures != 0 || dropped == 0 || enqueued < 1000) begin
      $display("INGRESS FAIL");
      $fatal(1);
    end
    $display("INGRESS PASS");
    $finish;
  end

endmodule
