`timescale 1ns/1ps
module free_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic phase_b;
  logic init_active;
  logic [10:0] init_index;
  logic init_done;
  logic fill_done;
  logic traffic_enable = 1'b0;
  logic free_valid;
  logic free_ready = 1'b0;
  logic [11:0] free_ptr;
  logic drop_valid = 1'b0;
  logic drop_ready;
  logic [11:0] drop_ptr = '0;
  logic ret_valid = 1'b0;
  logic ret_ready;
  logic [11:0] ret_ptr = '0;
  logic fl_req_valid;
  logic fl_req_write;
  logic [11:0] fl_req_ptr;
  logic [11:0] fl_req_next;
  logic fl_req_ready;
  logic fl_rsp_valid = 1'b0;
  logic [11:0] fl_rsp_next = '0;
  logic fl_rsp_double = 1'b0;
  logic ecc_single_pulse;
  logic lost_pointer_pulse;
  logic inject_armed = 1'b0;
  logic [3:0] inject_macro = 4'd13;
  logic [63:0] inject_mask = '0;
  logic inject_used;

  always #0.588 clk = ~clk;

  always_ff @(posedge clk) begin
    if (rst) phase_b <= 1'b0;
    else phase_b <= ~phase_b;
  end

  qm_init u_init (
    .clk         (clk),
    .rst         (rst),
    .fill_done   (fill_done),
    .init_active (init_active),
    .init_index  (init_index),
    .init_done   (init_done)
  );

  qm_free u_dut (
    .clk                (clk),
    .rst                (rst),
    .phase_b            (phase_b),
    .init_active        (init_active),
    .init_done          (init_done),
    .traffic_enable     (traffic_enable),
    .fill_done          (fill_done),
    .free_valid         (free_valid),
    .free_ready         (free_ready),
    .free_ptr           (free_ptr),
    .drop_valid         (drop_valid),
    .drop_ready         (drop_ready),
    .drop_ptr           (drop_ptr),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_ptr            (ret_ptr),
    .fl_req_valid       (fl_req_valid),
    .fl_req_write       (fl_req_write),
    .fl_req_ptr         (fl_req_ptr),
    .fl_req_next        (fl_req_next),
    .fl_req_ready       (fl_req_ready),
    .fl_rsp_valid       (fl_rsp_valid),
    .fl_rsp_next        (fl_rsp_next),
    .fl_rsp_double      (fl_rsp_double),
    .ecc_single_pulse   (ecc_single_pulse),
    .lost_pointer_pulse (lost_pointer_pulse),
    .inject_armed       (inject_armed),
    .inject_macro       (inject_macro),
    .inject_mask        (inject_mask),
    .inject_used        (inject_used)
  );

  int failures = 0;
  int seed;
  int link_busy_pct = 30;

  task automatic fail(input string text);
    $display("%t: %s", $realtime, text);
    failures++;
  endtask

  // stand-in link store: init chain, grant when the bank is idle, link two cycles after the grant
  logic [11:0] link [4096];
  logic        busy_bank [2];
  logic        read_stage [1];
  logic [11:0] read_ptr_stage [1];
  bit          corrupt_next_read = 0;

  always @(negedge clk) begin
    busy_bank[0] = ($urandom_range(0, 99) < link_busy_pct);
    busy_bank[1] = ($urandom_range(0, 99) < link_busy_pct);
  end

  // the core leaves the link-write cycle of a dropped descriptor idle
  assign fl_req_ready = fl_req_valid & ~init_active & (~busy_bank[fl_req_ptr[0]] | u_dut.drop_due);

  always @(posedge clk) begin
    if (init_active) begin
      link[{init_index, 1'b0}] <= {init_index, 1'b1};
      link[{init_index, 1'b1}] <= 12'({init_index, 1'b1} + 12'd1);
    end else if (fl_req_ready && fl_req_write) begin
      link[fl_req_ptr] <= fl_req_next;
    end
    read_stage[0] <= fl_req_ready & ~fl_req_write & ~rst;
    read_ptr_stage[0] <= fl_req_ptr;
    fl_rsp_valid <= read_stage[0] & ~rst;
    fl_rsp_next <= link[read_ptr_stage[0]];
    fl_rsp_double <= 1'b0;
    if (read_stage[0] && corrupt_next_read) begin
      fl_rsp_double <= 1'b1;
      fl_rsp_next <= 12'hBAD;
      corrupt_next_read = 0;
    end
  end

  // shadow of the cache order
  int cache_shadow [$];
  int expect_read = -1;

  always @(posedge clk) begin
    if (rst) begin
      cache_shadow.delete();
      expect_read = -1;
    end else begin
      if (expect_read >= 0 && u_dut.read_data[11:0] != 12'(expect_read) && !u_dut.read_double) begin
        fail($sformatf("cache read %0d, expected %0d", u_dut.read_data[11:0], expect_read));
      end
      expect_read = -1;
      if (cache_shadow.size() != u_dut.cache_count) fail("cache count differs from the shadow");
      if (u_dut.read_grant) expect_read = cache_shadow.pop_front();
      if (u_dut.write_grant) cache_shadow.push_back(u_dut.write_ptr);
    end
  end

  // pointer ownership: every pointer is in the block or held here, never both
  bit   held [4096];
  int   held_list [$];
  int   handed = 0;
  int   returned = 0;
  int   lost = 0;
  int   singles = 0;
  int   pop_pct = 0;
  int   return_pct = 0;
  int   drop_pct = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (free_valid && free_ready) begin
        if (held[free_ptr]) fail($sformatf("pointer %0d handed out twice", free_ptr));
        held[free_ptr] = 1;
        held_list.push_back(free_ptr);
        handed++;
      end
      if (ret_valid && ret_ready) returned++;
      if (drop_valid && drop_ready) returned++;
      if (lost_pointer_pulse) lost++;
      if (ecc_single_pulse) singles++;
      if (fl_req_ready && fl_req_write && held[fl_req_next]) fail($sformatf("held pointer %0d spilled", fl_req_next));
      if (drop_valid && drop_ready && !phase_b) fail("drop taken outside phase B");
    end
  end

  function automatic int take_held();
    int index;
    int pointer;
    index = $urandom_range(0, held_list.size() - 1);
    pointer = held_list[index];
    held_list.delete(index);
    held[pointer] = 0;
    return pointer;
  endfunction

  // pops change on the falling edge, returns and drops after each transfer
  always @(negedge clk) begin
    free_ready <= !rst && ($urandom_range(0, 99) < pop_pct);
  end

  always @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      if (!ret_valid || ret_ready) begin
        ret_valid <= 1'b0;
        if (held_list.size() != 0 && $urandom_range(0, 99) < return_pct) begin
          ret_valid <= 1'b1;
          ret_ptr <= 12'(take_held());
        end
      end
      if (!drop_valid || drop_ready) begin
        drop_valid <= 1'b0;
        if (held_list.size() != 0 && $urandom_range(0, 99) < drop_pct) begin
          drop_valid <= 1'b1;
          drop_ptr <= 12'(take_held());
        end
      end
    end
  end

  // ready and valid of the return port
  always @(posedge clk) begin
    if (!rst && !(init_done && traffic_enable) && ret_ready) fail("ret_ready high while the port is closed");
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start(input int reset_cycles);
    pop_pct = 0;
    return_pct = 0;
    drop_pct = 0;
    traffic_enable = 1'b0;
    rst = 1'b1;
    settle(reset_cycles);
    @(negedge clk);
    rst = 1'b0;
    held_list.delete();
    foreach (held[i]) held[i] = 0;
    handed = 0;
    returned = 0;
    lost = 0;
    begin
      int waited;
      waited = 0;
      while (!init_done && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      $display("init and cache fill: %0d cycles after reset release", waited);
      if (!init_done) fail("init_done never rose");
    end
    traffic_enable = 1'b1;
  endtask

  // take every pointer out of the block and compare with the full set
  task automatic drain_and_count(input int expect_missing);
    int idle;
    return_pct = 100;
    pop_pct = 0;
    drop_pct = 0;
    while (held_list.size() != 0 || ret_valid || drop_valid) @(posedge clk);
    settle(50);
    return_pct = 0;
    pop_pct = 100;
    idle = 0;
    while (idle < 400) begin
      @(posedge clk);
      idle = (free_valid) ? 0 : idle + 1;
    end
    if (held_list.size() != 4096 - expect_missing) begin
      $display("lost %0d, cache %0d, holds %0d, list %0d, returns %0d, refill pending %0d", lost,
               u_dut.cache_count, u_dut.hold_count, u_dut.list_length, u_dut.ret_count, u_dut.refill_pending);
      fail($sformatf("%0d pointers came out of the block, expected %0d", held_list.size(), 4096 - expect_missing));
    end
  endtask

  initial begin
    int window_start;
    int window_handed;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("busy=%d", link_busy_pct)) link_busy_pct = 30;
    void'($urandom(seed));
    settle(2);
    start(5);

    // pop-only: the cache empties and refill chases the free list
    pop_pct = 100;
    settle(200);
    window_start = handed;
    settle(2000);
    window_handed = handed - window_start;
    $display("pop-only with %0d%% of link phases busy: %0d pointers in 2000 cycles", link_busy_pct, window_handed);
    // one chase step takes two cycles plus the wait for an idle link phase
    begin
      real busy;
      real expected;
      busy = real'(link_busy_pct) / 100.0;
      expected = 2000.0 / (2.0 + busy / (1.0 - busy));
      if (real'(window_handed) < 0.9 * expected) fail($sformatf("refill too slow, expected about %.0f", expected));
    end

    // return-heavy: above the spill level returns go to the free list
    pop_pct = 0;
    return_pct = 90;
    settle(3000);
    $display("after returns: cache %0d, free list %0d", u_dut.cache_count, u_dut.list_length);
    if (u_dut.cache_count < 48) fail("cache did not fill up to the spill level");
    if (u_dut.cache_count > 50) fail("returns above the spill level stayed in the cache");
    if (u_dut.list_length < 4000) fail("returns above the spill level did not reach the free list");

    // mixed traffic with drops
    for (int round = 0; round < 20; round++) begin
      pop_pct = $urandom_range(0, 100);
      return_pct = $urandom_range(0, 100);
      drop_pct = $urandom_range(0, 10);
      link_busy_pct = $urandom_range(0, 80);
      settle(500);
    end
    link_busy_pct = 30;
    drain_and_count(0);
    $display("conservation after mixed traffic: %0d pointers handed out, %0d returned", handed, returned);

    // double error in a cache word: that pointer is dropped and counted
    start(5);
    pop_pct = 100;
    settle(3000);
    pop_pct = 0;
    @(negedge clk);
    inject_mask = 64'h0000_0000_0000_0011;
    inject_armed = 1'b1;
    return_pct = 50;
    @(posedge clk);
    while (!inject_used) @(posedge clk);
    @(negedge clk);
    inject_armed = 1'b0;
    settle(200);
    drain_and_count(1);
    if (lost != 1) fail($sformatf("%0d lost pointers counted after one double error", lost));

    // single error in a cache word: corrected and counted
    start(5);
    pop_pct = 100;
    settle(3000);
    pop_pct = 0;
    singles = 0;
    @(negedge clk);
    inject_mask = 64'h0000_0000_0000_0004;
    inject_armed = 1'b1;
    return_pct = 50;
    @(posedge clk);
    while (!inject_used) @(posedge clk);
    @(negedge clk);
    inject_armed = 1'b0;
    drain_and_count(0);
    if (singles != 1) fail($sformatf("%0d single errors counted", singles));

    // double error in a free-list link: nothing is handed out twice
    start(5);
    pop_pct = 100;
    settle(100);
    corrupt_next_read = 1;
    settle(3000);
    if (lost == 0) fail("double error in a link not counted");
    $display("after a double error in a free-list link: %0d pointers handed out, list length %0d", handed, u_dut.list_length);

    // core reset in mid-traffic, then a pop in the first cycle the port is open
    pop_pct = 60;
    return_pct = 60;
    settle(777);
    start(3);
    pop_pct = 100;
    settle(1);
    if (handed != 0 || !free_valid) begin
      settle(2);
      if (handed == 0) fail("no pointer in the first cycles after init");
    end
    settle(1000);
    drain_and_count(0);

    $display("seed %0d: %0d failures", seed, failures);
    if (failures != 0) begin
      $display("FREE FAIL");
      $fatal(1);
    end
    $display("FREE PASS");
    $finish;
  end

  initial begin
    #(300us);
    $display("FREE FAIL: watchdog");
    $fatal(1);
  end

endmodule
