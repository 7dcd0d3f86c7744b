`timescale 1ns/1ps
module ring_tb;

  localparam logic [5:0] NODE = 6'd9;
  localparam real RING_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // design under test
  logic        node_clk;
  logic        rst;
  logic        ring_rst;
  logic        ring_rst_core;
  logic        ring_in_valid;
  logic [55:0] ring_in_data;
  logic        ring_out_valid;
  logic [55:0] ring_out_data;
  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic        csr_error;
  logic [31:0] csr_rdata;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [15:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_rsp_valid = 1'b0;
  logic        cfg_rsp_error = 1'b0;
  logic [31:0] cfg_rsp_data = '0;
  logic        traffic_enable;
  logic [7:0][7:0] credit_count;
  logic        inject_armed;
  logic [3:0]  inject_macro;
  logic [63:0] inject_mask;
  logic        init_active;
  logic [10:0] init_index;
  logic        init_done;
  logic        fill_done;
  logic        ecc_single_pulse = 1'b0;
  logic        ecc_double_pulse = 1'b0;
  logic [10:0] ecc_double_flow = '0;
  logic [7:0]  ecc_double_wheel = '0;
  logic [3:0]  ecc_double_macro = '0;
  logic        lost_pointer_pulse = 1'b0;
  logic        desc_drop_pulse = 1'b0;
  logic        credit_overflow_pulse = 1'b0;
  logic        inject_used = 1'b0;

  qm_clock_mux u_mux (
    .ring_clk  (ring_clk),
    .clk       (clk),
    .scan_mode (1'b0),
    .clk_out   (node_clk)
  );

  qm_reset_sync u_ring_reset (
    .clk   (node_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  qm_reset_sync u_ring_reset_core (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_core)
  );

  qm_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  qm_ring_node u_node (
    .clk            (node_clk),
    .rst            (ring_rst),
    .ring_node_id   (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_error      (csr_error),
    .csr_rdata      (csr_rdata)
  );

  qm_init u_init (
    .clk         (clk),
    .rst         (rst),
    .fill_done   (fill_done),
    .init_active (init_active),
    .init_index  (init_index),
    .init_done   (init_done)
  );

  qm_csr #(.FLOWS(1024)) u_csr (
    .clk                   (clk),
    .rst                   (rst),
    .ring_rst              (ring_rst_core),
    .init_done             (init_done),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_error             (csr_error),
    .csr_rdata             (csr_rdata),
    .cfg_req_valid         (cfg_req_valid),
    .cfg_req_write         (cfg_req_write),
    .cfg_req_addr          (cfg_req_addr),
    .cfg_req_wdata         (cfg_req_wdata),
    .cfg_rsp_valid         (cfg_rsp_valid),
    .cfg_rsp_error         (cfg_rsp_error),
    .cfg_rsp_data          (cfg_rsp_data),
    .traffic_enable        (traffic_enable),
    .credit_count          (credit_count),
    .ecc_single_pulse      (ecc_single_pulse),
    .ecc_double_pulse      (ecc_double_pulse),
    .ecc_double_flow       (ecc_double_flow),
    .ecc_double_wheel      (ecc_double_wheel),
    .ecc_double_macro      (ecc_double_macro),
    .lost_pointer_pulse    (lost_pointer_pulse),
    .desc_drop_pulse       (desc_drop_pulse),
    .credit_overflow_pulse (credit_overflow_pulse),
    .inject_armed          (inject_armed),
    .inject_macro          (inject_macro),
    .inject_mask           (inject_mask),
    .inject_used           (inject_used)
  );

  for (genvar p = 0; p < 8; p++) begin : g_credit
    assign credit_count[p] = 8'(8'h30 + p);
  end

  // stand-in cache fill, a few cycles after the table init
  int fill_wait;
  always @(posedge clk) begin
    if (rst || init_active) fill_wait <= 0;
    else if (fill_wait < 20) fill_wait <= fill_wait + 1;
  end
  assign fill_done = (fill_wait >= 20);

  // clocks with a random phase between them
  int   seed;
  real  ring_offset;
  real  core_period;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_period=%f", core_period)) core_period = 1.176;
    void'($urandom(seed));
    ring_offset = real'($urandom_range(0, 4999)) / 1000.0;
    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #(ring_offset);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  int failures = 0;

  task automatic fail(input string text);
    $display("%t: %s", $realtime, text);
    failures++;
  endtask

  // stand-in for the core's table port
  logic [31:0] table_word [logic [15:0]];
  int          cfg_delay = -1;
  bit          cfg_busy = 0;

  always @(posedge clk) begin
    cfg_rsp_valid <= 1'b0;
    if (rst) begin
      cfg_busy <= 0;
    end else if (cfg_req_valid && !cfg_busy && !cfg_rsp_valid) begin
      cfg_busy <= 1;
      cfg_delay <= (cfg_delay < 0) ? int'($urandom_range(1, 8)) : cfg_delay;
    end else if (cfg_busy) begin
      if (cfg_delay > 0) begin
        cfg_delay <= cfg_delay - 1;
      end else begin
        cfg_busy <= 0;
        cfg_delay <= -1;
        cfg_rsp_valid <= 1'b1;
        if (cfg_req_write && cfg_req_wdata[30]) begin
          cfg_rsp_error <= 1'b1;
          cfg_rsp_data <= 32'd4;
        end else if (cfg_req_write) begin
          table_word[cfg_req_addr] = cfg_req_wdata;
          cfg_rsp_error <= 1'b0;
          cfg_rsp_data <= 32'd0;
        end else begin
          cfg_rsp_error <= 1'b0;
          cfg_rsp_data <= table_word.exists(cfg_req_addr) ? table_word[cfg_req_addr] : 32'hDEAD0000 | 32'(cfg_req_addr);
        end
      end
    end
  end

  // ring host: requests to this node, other traffic, monitor
  typedef struct {
    logic [55:0] frame;
    int          cycle;
  } slot_t;

  logic [55:0] send_queue [$];
  slot_t       forward_queue [$];
  slot_t       response_queue [$];
  int          ring_cycle = 0;
  bit          traffic_on = 0;
  int          forwarded = 0;
  int          sent_cycle = 0;
  bit          send_now = 0;
  int          latency_min = 1000;
  int          latency_max = 0;

  function automatic logic [55:0] frame(input logic [1:0] op, input logic [5:0] node,
                                        input logic [15:0] addr, input logic [31:0] data);
    return {op, node, addr, data};
  endfunction

  int release_cycle = 0;
  int first_sent_cycle = -1;
  logic ring_rst_seen = 1'b0;

  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_seen === 1'b1 && ring_rst === 1'b0) release_cycle = ring_cycle;
    ring_rst_seen <= ring_rst;

    // monitor
    if (ring_out_valid === 1'b1) begin
      if (ring_out_data[55] && ring_out_data[53:48] == NODE) begin
        response_queue.push_back('{ring_out_data, ring_cycle});
      end else if (forward_queue.size() == 0) begin
        fail($sformatf("unexpected frame %h", ring_out_data));
      end else begin
        slot_t expected;
        expected = forward_queue.pop_front();
        if (expected.frame !== ring_out_data) begin
          fail($sformatf("forwarded %h, expected %h", ring_out_data, expected.frame));
        end else if (ring_cycle - expected.cycle != 2) begin
          fail($sformatf("forwarded after %0d ring cycles", ring_cycle - expected.cycle));
        end else begin
          forwarded++;
        end
      end
    end else if (ring_out_valid !== 1'b0 && ring_rst === 1'b0) begin
      fail("ring_out_valid unknown");
    end

    // driver
    ring_in_valid <= 1'b0;
    ring_in_data <= {$urandom, $urandom};
    if (ring_rst === 1'b1) begin
      ring_in_valid <= 1'b0;
    end else if (send_queue.size() != 0 && (send_now || $urandom_range(0, 9) < 7)) begin
      if (send_now) first_sent_cycle = ring_cycle;
      send_now = 0;
      ring_in_valid <= 1'b1;
      ring_in_data <= send_queue.pop_front();
      sent_cycle = ring_cycle;
    end else if (traffic_on && $urandom_range(0, 9) < 4) begin
      logic [55:0] other;
      other = {$urandom, $urandom};
      if (other[53:48] == NODE) begin
        other[53:48] = NODE + 6'd1;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= other;
      forward_queue.push_back('{other, ring_cycle});
    end
  end

  // protocol checks on the crossing
  always @(posedge csr_req) begin
    if (csr_ack !== 1'b0) fail("request raised while the acknowledge is high");
  end

  logic [48:0] held_request;
  logic [32:0] held_response;

  always @(posedge node_clk) begin
    if (csr_req && held_request !== {csr_write, csr_addr, csr_wdata}) begin
      if ($past(csr_req)) fail("request data changed while the request is high");
    end
    held_request <= {csr_write, csr_addr, csr_wdata};
  end

  always @(posedge clk) begin
    if (csr_ack && $past(csr_ack) && held_response !== {csr_error, csr_rdata}) begin
      fail("response data changed while the acknowledge is high");
    end
    held_response <= {csr_error, csr_rdata};
  end

  // one access, waiting for its response
  task automatic wait_response(input logic write, input logic [15:0] addr,
                               output logic [1:0] op, output logic [31:0] data);
    int waited;
    waited = 0;
    while (response_queue.size() == 0 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (response_queue.size() == 0) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", addr));
      op = 2'b00;
      data = '0;
      return;
    end
    begin
      slot_t response;
      response = response_queue.pop_front();
      op = response.frame[55:54];
      data = response.frame[31:0];
      if (response.frame[47:32] !== addr) fail($sformatf("response address %h for %h", response.frame[47:32], addr));
      if (op == 2'b10 && addr < 16'h1000) begin
        latency_min = (response.cycle - sent_cycle < latency_min) ? response.cycle - sent_cycle : latency_min;
        latency_max = (response.cycle - sent_cycle > latency_max) ? response.cycle - sent_cycle : latency_max;
      end
    end
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [1:0] op, output logic [31:0] data);
    send_queue.push_back(frame({1'b0, write}, NODE, addr, wdata));
    wait_response(write, addr, op, data);
  endtask

  task automatic expect_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                               input logic [1:0] expect_op, input logic [31:0] expect_data, input string what);
    logic [1:0]  op;
    logic [31:0] data;
    access(write, addr, wdata, op, data);
    if (op !== expect_op || data !== expect_data) begin
      fail($sformatf("%s: op %b data %h, expected op %b data %h", what, op, data, expect_op, expect_data));
    end
  endtask

  task automatic wait_init();
    logic [1:0]  op;
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      access(1'b0, 16'h0002, 32'd0, op, data);
      tries++;
      if (op == 2'b11 && data !== 32'd2) fail($sformatf("error %0d during init", data));
    end while (op != 2'b10 && tries < 4000);
    if (op != 2'b10) fail("init never ended");
  endtask

  task automatic core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // The first access is queued during the reset and leaves on ring_in in
  // the first ring cycle after the node's reset ends.
  task automatic ring_reset(input real low_ns);
    traffic_on = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    // the shortest ring reset the specification allows is four clk cycles
    #((low_ns > 4.0 * core_period) ? low_ns : 4.0 * core_period + 0.1);
    ring_rst_n = 1'b1;
    while (ring_rst !== 1'b1) @(negedge ring_clk);
    send_queue.delete();
    response_queue.delete();
    forward_queue.delete();
    send_queue.push_back(frame(2'b00, NODE, 16'h0000, 32'd0));
    send_now = 1;
    while (ring_rst !== 1'b0) @(negedge ring_clk);
    traffic_on = 1;
  endtask

  // the access queued by ring_reset
  task automatic expect_first_access(input string what);
    logic [1:0]  op;
    logic [31:0] data;
    wait_response(1'b0, 16'h0000, op, data);
    if (first_sent_cycle != release_cycle) fail($sformatf("%s left %0d ring cycles after the reset", what, first_sent_cycle - release_cycle));
    if (op !== 2'b10 || data !== 32'h514D0001) fail($sformatf("%s: op %b data %h", what, op, data));
  endtask

  localparam logic [1:0] OK = 2'b10;
  localparam logic [1:0] ERROR = 2'b11;

  initial begin
    logic [1:0]  op;
    logic [31:0] data;
    int          ack_cases;

    $timeformat(-9, 1, " ns", 12);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #(20);
    ring_rst_n = 1'b1;
    #(7.3);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    traffic_on = 1;

    // requests during init are refused
    expect_access(1'b0, 16'h0000, 32'd0, ERROR, 32'd2, "read during init");
    wait_init();

    // register block
    expect_access(1'b0, 16'h0000, 32'd0, OK, 32'h514D0001, "ID");
    expect_access(1'b0, 16'h0002, 32'd0, OK, 32'h3, "STATUS after reset");
    expect_access(1'b1, 16'h0002, 32'h2, OK, 32'h2, "STATUS clear");
    expect_access(1'b0, 16'h0002, 32'd0, OK, 32'h1, "STATUS after clear");
    expect_access(1'b0, 16'h0001, 32'd0, OK, 32'd0, "CONTROL after reset");
    expect_access(1'b1, 16'h0001, 32'd1, OK, 32'd1, "CONTROL write");
    expect_access(1'b0, 16'h0001, 32'd0, OK, 32'd1, "CONTROL read");
    if (traffic_enable !== 1'b1) fail("traffic_enable not set");
    expect_access(1'b0, 16'h0013, 32'd0, OK, 32'h33, "CREDIT[3]");
    expect_access(1'b0, 16'h0009, 32'd0, ERROR, 32'd3, "unmapped");
    expect_access(1'b0, 16'h1400, 32'd0, ERROR, 32'd3, "flow beyond FLOWS");
    expect_access(1'b1, 16'h1005, 32'h77, OK, 32'h77, "FLOW_WHEEL write");
    expect_access(1'b0, 16'h1005, 32'd0, OK, 32'h77, "FLOW_WHEEL read");
    expect_access(1'b1, 16'h2003, 32'h4000_0001, ERROR, 32'd4, "refused WHEEL_CONFIG write");
    expect_access(1'b1, 16'h0007, 32'h8000_0000 | (32'd1 << 16) | (32'd5 << 10) | (32'd3 << 4) | 32'd13, OK, 32'h8000_0000 | (32'd1 << 16) | (32'd5 << 10) | (32'd3 << 4) | 32'd13, "ECC_INJECT");
    if (inject_armed !== 1'b1 || inject_macro !== 4'd13 || inject_mask !== 64'h28) fail("injection pins");

    // event counters, sticky bits and the first double error
    @(negedge clk);
    inject_used = 1'b1;
    @(negedge clk);
    inject_used = 1'b0;
    if (inject_armed !== 1'b0) fail("ECC_INJECT[31] not cleared by inject_used");
    repeat (5) begin
      @(negedge clk);
      ecc_single_pulse = 1'b1;
      desc_drop_pulse = 1'b1;
      @(negedge clk);
      ecc_single_pulse = 1'b0;
      desc_drop_pulse = 1'b0;
    end
    @(negedge clk);
    ecc_double_pulse = 1'b1;
    lost_pointer_pulse = 1'b1;
    ecc_double_flow = 11'd517;
    ecc_double_wheel = 8'd77;
    ecc_double_macro = 4'd9;
    @(negedge clk);
    ecc_double_pulse = 1'b1;
    lost_pointer_pulse = 1'b0;
    ecc_double_flow = 11'd3;
    ecc_double_wheel = 8'd4;
    ecc_double_macro = 4'd5;
    credit_overflow_pulse = 1'b1;
    @(negedge clk);
    ecc_double_pulse = 1'b0;
    credit_overflow_pulse = 1'b0;
    expect_access(1'b0, 16'h0003, 32'd0, OK, 32'd5, "ECC_SINGLE_COUNT");
    expect_access(1'b0, 16'h0004, 32'd0, OK, 32'd3, "ECC_DOUBLE_COUNT");
    expect_access(1'b0, 16'h0005, 32'd0, OK, 32'd1, "LOST_POINTER_COUNT");
    expect_access(1'b0, 16'h0008, 32'd0, OK, 32'd5, "DESC_DROP_COUNT");
    expect_access(1'b0, 16'h0006, 32'd0, OK, {1'b1, 8'd0, 4'd9, 8'd77, 11'd517}, "ECC_FAIL_INFO");
    expect_access(1'b0, 16'h0002, 32'd0, OK, 32'h1D, "STATUS with every sticky bit");
    expect_access(1'b1, 16'h0002, 32'h14, OK, 32'h14, "STATUS partial clear");
    expect_access(1'b0, 16'h0002, 32'd0, OK, 32'h09, "STATUS after partial clear");
    expect_access(1'b1, 16'h0003, 32'd0, OK, 32'd0, "ECC_SINGLE_COUNT clear");
    expect_access(1'b0, 16'h0003, 32'd0, OK, 32'd0, "ECC_SINGLE_COUNT after clear");
    expect_access(1'b1, 16'h0006, 32'd0, OK, 32'd0, "ECC_FAIL_INFO write ignored");
    expect_access(1'b0, 16'h0006, 32'd0, OK, {1'b1, 8'd0, 4'd9, 8'd77, 11'd517}, "ECC_FAIL_INFO kept");
    @(negedge clk);
    ecc_single_pulse = 1'b1;
    repeat (65540) @(negedge clk);
    ecc_single_pulse = 1'b0;
    expect_access(1'b0, 16'h0003, 32'd0, OK, 32'h0000FFFF, "ECC_SINGLE_COUNT saturates");

    // a second request while one is in progress is refused as busy
    cfg_delay = 40;
    send_queue.push_back(frame(2'b00, NODE, 16'h1010, 32'd0));
    send_queue.push_back(frame(2'b00, NODE, 16'h0000, 32'd0));
    for (int waited = 0; waited < 400 && response_queue.size() < 2; waited++) @(negedge ring_clk);
    repeat (10) @(negedge ring_clk);
    if (response_queue.size() != 2) begin
      fail($sformatf("%0d responses to two requests", response_queue.size()));
    end else begin
      slot_t first;
      slot_t second;
      first = response_queue.pop_front();
      second = response_queue.pop_front();
      if (first.frame[55:54] !== ERROR || first.frame[31:0] !== 32'd1 || first.frame[47:32] !== 16'h0000) fail("busy response");
      if (second.frame[55:54] !== OK || second.frame[47:32] !== 16'h1010) fail("response after busy");
    end
    response_queue.delete();

    // bursts: each request is answered or refused as busy, none is lost
    for (int n = 0; n < 40; n++) begin
      int answered;
      int refused;
      answered = 0;
      refused = 0;
      for (int i = 0; i < 4; i++) send_queue.push_back(frame(2'b00, NODE, 16'h0000, 32'd0));
      repeat (80) @(negedge ring_clk);
      while (response_queue.size() != 0) begin
        slot_t response;
        response = response_queue.pop_front();
        if (response.frame[55:54] == OK && response.frame[31:0] == 32'h514D0001) answered++;
        else if (response.frame[55:54] == ERROR && response.frame[31:0] == 32'd1) refused++;
        else fail($sformatf("burst response %h", response.frame));
      end
      if (answered + refused != 4 || answered == 0) fail($sformatf("burst: %0d answered, %0d refused", answered, refused));
    end

    // core reset at each of the 16 core cycles after the acknowledge rises
    for (int k = 0; k < 16; k++) begin
      fork
        begin
          access(1'b0, 16'h0000, 32'd0, op, data);
        end
        begin
          @(posedge csr_ack);
          repeat (k) @(posedge clk);
          #(0.2);
          core_reset(real'($urandom_range(1, 30)));
        end
      join
      if (op !== OK || data !== 32'h514D0001) begin
        fail($sformatf("core reset %0d cycles after the acknowledge: op %b data %h", k, op, data));
      end
      expect_access(1'b0, 16'h0001, 32'd0, ERROR, 32'd2, "first access after core reset");
      wait_init();
      expect_access(1'b0, 16'h0002, 32'd0, OK, 32'h3, "STATUS after core reset");
      expect_access(1'b0, 16'h0001, 32'd0, OK, 32'd0, "CONTROL cleared by core reset");
      ack_cases++;
    end

    // core reset while the table access waits for the core
    cfg_delay = 60;
    fork
      access(1'b0, 16'h1020, 32'd0, op, data);
      begin
        @(posedge cfg_req_valid);
        repeat (10) @(posedge clk);
        core_reset(15.0);
      end
    join
    if (op !== ERROR || data !== 32'd2) fail($sformatf("table access cut by core reset: op %b data %h", op, data));
    wait_init();

    // core reset at random points of an access
    for (int n = 0; n < 12; n++) begin
      int delay;
      delay = $urandom_range(0, 120);
      fork
        access(n[0], 16'h0001, 32'd1, op, data);
        begin
          #(real'(delay));
          core_reset(real'($urandom_range(1, 30)));
        end
      join
      if (!((op == OK && data == (n[0] ? 32'd1 : 32'd0)) || (op == ERROR && data == 32'd2))) begin
        fail($sformatf("core reset %0d ns into an access: op %b data %h", delay, op, data));
      end
      wait_init();
    end

    // ring reset in mid-access, then an access right after
    for (int n = 0; n < 12; n++) begin
      int delay;
      delay = $urandom_range(0, 150);
      send_queue.push_back(frame(2'b01, NODE, 16'h0001, 32'd1));
      #(real'(delay));
      ring_reset(real'($urandom_range(1, 40)));
      expect_first_access("access in the first cycle after ring reset");
      expect_access(1'b0, 16'h0013, 32'd0, OK, 32'h33, "second access after ring reset");
    end

    // both resets at once
    fork
      core_reset(25.0);
      ring_reset(25.0);
    join
    begin
      logic [1:0]  op_first;
      logic [31:0] data_first;
      wait_response(1'b0, 16'h0000, op_first, data_first);
      if (op_first !== ERROR || data_first !== 32'd2) fail("access after both resets not refused during init");
    end
    wait_init();
    expect_access(1'b0, 16'h0000, 32'd0, OK, 32'h514D0001, "access after both resets");

    repeat (20) @(negedge ring_clk);
    $display("register access from ring_in to ring_out: %0d to %0d ring cycles", latency_min, latency_max);
    $display("seed %0d, core period %.3f ns, ring phase %.3f ns: %0d forwarded frames checked, %0d reset-after-acknowledge cases, %0d failures",
             seed, core_period, ring_offset, forwarded, ack_cases, failures);
    if (failures != 0 || forwarded < 100) begin
      $display("RING FAIL");
      $fatal(1);
    end
    $display("RING PASS");
    $finish;
  end

  initial begin
    #(20ms);
    $display("RING FAIL: watchdog");
    $fatal(1);
  end

endmodule
