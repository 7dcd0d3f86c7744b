`timescale 1ns / 1ps

module qm_tb;

  import qm_model_pkg::*;

  localparam int FLOWS = 1024;
  localparam real RING_PERIOD_NS = 5.0;

  // rules of the interface
  localparam int CLOSE_EDGE = 3;
  localparam int RUN_EDGE = 5;
  localparam int CREDIT_EDGE = 4;
  localparam int DEPTH_SETTLE = 16;
  localparam int CREDIT_LATENCY_LIMIT = 12;
  localparam int COMMAND_EDGE_PARITY = 1;
  localparam int RING_TIMEOUT = 64;
  localparam int WATCHDOG_CYCLES = 400000;

  // pointer owners
  localparam int AT_BLOCK = 0;
  localparam int AT_INGRESS = 1;
  localparam int QUEUED = 2;
  localparam int AT_READER = 3;
  localparam int LOST = 4;

  // generator modes
  localparam int GEN_OFF = 0;
  localparam int GEN_BURSTS = 1;
  localparam int GEN_BACKLOG = 2;
  localparam int GEN_SINGLE = 3;
  localparam int GEN_TURNS = 4;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_ECC_SINGLE = 16'h0003;
  localparam logic [15:0] REG_ECC_DOUBLE = 16'h0004;
  localparam logic [15:0] REG_LOST_POINTER = 16'h0005;
  localparam logic [15:0] REG_ECC_FAIL = 16'h0006;
  localparam logic [15:0] REG_ECC_INJECT = 16'h0007;
  localparam logic [15:0] REG_DESC_DROP = 16'h0008;
  localparam logic [15:0] REG_CREDIT = 16'h0010;
  localparam logic [15:0] REG_FLOW_WHEEL = 16'h1000;
  localparam logic [15:0] REG_WHEEL_CONFIG = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h514D0001;

  // ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ing_desc_valid = 1'b0;
  logic ing_desc_ready;
  logic [23:0] ing_desc_data = '0;
  logic ing_free_valid;
  logic ing_free_ready = 1'b0;
  logic [11:0] ing_free_ptr;
  logic egr_cmd_valid;
  logic [35:0] egr_cmd_data;
  logic [7:0] egr_credit = '0;
  logic ret_valid = 1'b0;
  logic ret_ready;
  logic [11:0] ret_ptr = '0;
  logic ring_in_valid = 1'b0;
  logic [55:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [55:0] ring_out_data;
  logic [5:0] ring_node_id = 6'd9;
  logic [1023:0] pt_in_data = '0;
  logic [63:0] pt_in_side = '0;
  logic [1023:0] pt_out_data;
  logic [63:0] pt_out_side;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  qm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ing_desc_valid(ing_desc_valid),
    .ing_desc_ready(ing_desc_ready),
    .ing_desc_data(ing_desc_data),
    .ing_free_valid(ing_free_valid),
    .ing_free_ready(ing_free_ready),
    .ing_free_ptr(ing_free_ptr),
    .egr_cmd_valid(egr_cmd_valid),
    .egr_cmd_data(egr_cmd_data),
    .egr_credit(egr_credit),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_ptr(ret_ptr),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .pt_in_data(pt_in_data),
    .pt_in_side(pt_in_side),
    .pt_out_data(pt_out_data),
    .pt_out_side(pt_out_side),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;

  qm_model model;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk stops in test mode, where the node takes clk
  bit ring_clock_run = 1'b1;

  initial begin
    #(RING_PERIOD_NS * 0.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ring_clock_run ? ~ring_clk : 1'b0;
  end

  logic ring_master_clk;
  assign ring_master_clk = scan_mode ? clk : ring_clk;

  // failure and watchdog
  longint unsigned cycle = 0;
  int failures = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, text, cycle, $time);
    failures++;
    $finish;
  endtask

  // a missed rate or a wrong register value fails the run at its end, so the checks after it still run
  string misses[$];
  bit write_echo_missed = 1'b0;

  task automatic miss(input string text);
    $display("check failed: %s (cycle %0d)", text, cycle);
    misses.push_back(text);
  endtask

  // time and number of the last clk edge, to place an event against a ring request
  realtime clk_edge_time = 0.0;
  longint unsigned clk_edge_count = 0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    clk_edge_count = cycle;
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // edges since each reset pin moved
  int core_release_edges = 0;
  int core_assert_edges = 0;
  bit core_in_reset = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edges <= 0;
      core_assert_edges <= core_assert_edges + 1;
    end else begin
      core_release_edges <= core_release_edges + 1;
      core_assert_edges <= 0;
    end
  end

  // ports that must stay closed
  bit ports_closed_expected = 1'b1;
  bit enable_requested = 1'b0;
  longint unsigned enable_sent_cycle = 0;
  longint unsigned first_open_cycle = 0;

  always @(posedge clk) begin
    if ((!rst_n && core_assert_edges >= CLOSE_EDGE) || (rst_n && ports_closed_expected && !enable_requested)) begin
      if (ing_desc_ready === 1'b1)
        fail("ing_desc_ready high while the core is closed");
      if (ing_free_valid === 1'b1)
        fail("ing_free_valid high while the core is closed");
      if (ret_ready === 1'b1)
        fail("ret_ready high while the core is closed");
      if (egr_cmd_valid === 1'b1)
        fail("egr_cmd_valid high while the core is closed");
    end
  end

  // pointer ownership
  int pointer_owner[POINTERS];
  int lost_expected = 0;
  int dropped_flow = -1;
  bit injected = 1'b0;

  // ingress
  int ingress_pool[$];
  int ingress_pool_limit = 16;
  int free_ready_percent = 100;
  int desc_flow[$];
  bit desc_last[$];
  int desc_pending[];
  int desc_cell_now = 0;
  int desc_flow_now = 0;
  longint unsigned enqueues = 0;
  longint unsigned drops_expected = 0;
  longint unsigned drop_accept_cycle = 0;
  // acceptances and commands of one flow
  int probe_flow = -1;
  longint unsigned probe_accept = 0;
  longint unsigned probe_command = 0;
  int probe_depth = -1;
  bit flow_used[];
  longint unsigned pointers_taken = 0;
  longint unsigned last_ready_low = 0;
  longint unsigned first_desc_cycle = 0;

  // egress and reader
  int depth[PORTS];
  longint credits_given[PORTS];
  longint commands[PORTS];
  int credit_backlog[PORTS];
  bit credit_hold[PORTS];
  int credit_return_delay = 0;
  longint unsigned credit_due[PORTS][$];
  bit advertise_pending = 1'b0;
  int advertise_edge = CREDIT_EDGE;
  bit overflow_expected = 1'b0;
  int return_delay_min = 0;
  int return_delay_max = 4;
  int return_ptr_queue[$];
  // returns the reader may still make, or -1 for no limit
  int return_budget = -1;
  longint unsigned return_due[$];
  longint unsigned dequeues = 0;
  longint unsigned last_command_cycle = 0;
  longint unsigned port_commands[PORTS];
  int latency_max = 0;
  bit latency_probe = 1'b0;
  int latency_port = 0;
  longint unsigned latency_start = 0;
  int latency_seen = -1;

  // per-flow wheels the port check accepts
  int allowed_wheels[][$];

  // the first cells of one flow, queued before its wheel's port change was answered, may leave on the former port
  int former_port_flow = -1;
  int former_port = -1;
  int former_port_cells = 0;

  // error commands
  bit error_allowed = 1'b0;
  int error_port = -1;
  int error_wheel = -1;
  int error_flow = -1;
  int error_commands = 0;
  bit failed_wheel[WHEELS];

  // scheduling comparison
  bit lockstep = 1'b0;
  int actual_served[WHEELS];
  int model_served[WHEELS];
  int rr_flows[WHEELS][$];
  int rr_members[WHEELS];
  int rr_skip[WHEELS];

  // generator
  int gen_mode = GEN_OFF;
  int gen_flows[$];
  int gen_target = 8;
  int gen_refill_percent = 100;
  int gen_drop_percent = 0;
  int gen_burst_flow = 0;
  int gen_burst_left = 0;
  int gen_index = 0;

  // lookups

  function automatic int flow_macro(int f);
    int fold;
    fold = (f & 7) ^ ((f >> 3) & 7) ^ ((f >> 6) & 3);
    return ((f >> 8) + fold) % (FLOWS / 256);
  endfunction

  function automatic int burst_length();
    if ($urandom_range(7, 0) != 0)
      return $urandom_range(5, 1);
    return $urandom_range(16, 6);
  endfunction

  function automatic int wheel_of_cell(int f, int p);
    for (int i = 0; i < allowed_wheels[f].size(); i++)
      if (model.port[allowed_wheels[f][i]] == p)
        return allowed_wheels[f][i];
    return -1;
  endfunction

  // flows on the wheel by the model, lowest number first
  function automatic void flows_of_wheel(input int wheel, output int flows[$]);
    flows.delete();
    for (int f = 0; f < FLOWS; f++)
      if (model.flow_wheel[f] == wheel)
        flows.push_back(f);
  endfunction

  function automatic int pointers_at_block();
    int count;
    count = 0;
    for (int i = 0; i < POINTERS; i++)
      if (pointer_owner[i] == AT_BLOCK)
        count++;
    return count;
  endfunction

  function automatic int backlog_total();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++)
      total += model.backlog(f);
    return total;
  endfunction

  // neighbours in reset with the core
  task automatic reset_neighbours();
    ingress_pool.delete();
    desc_flow.delete();
    desc_last.delete();
    for (int f = 0; f < FLOWS; f++) begin
      desc_pending[f] = 0;
      flow_used[f] = 1'b0;
    end
    return_ptr_queue.delete();
    return_due.delete();
    for (int p = 0; p < PORTS; p++) begin
      credits_given[p] = 0;
      commands[p] = 0;
      credit_backlog[p] = 0;
      credit_due[p].delete();
    end
    for (int i = 0; i < POINTERS; i++)
      pointer_owner[i] = AT_BLOCK;
    for (int w = 0; w < WHEELS; w++)
      failed_wheel[w] = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      allowed_wheels[f].delete();
      allowed_wheels[f].push_back(f % WHEELS);
    end
    lost_expected = 0;
    dropped_flow = -1;
    injected = 1'b0;
    drops_expected = 0;
    overflow_expected = 1'b0;
    error_allowed = 1'b0;
    gen_mode = GEN_OFF;
    gen_burst_left = 0;
    model.reset();
  endtask

  // acceptance cycles of dropped descriptors, while a phase records them
  bit drop_count_probe = 1'b0;
  longint unsigned drop_accepts[$];

  // ingress side: free pointers and descriptors
  always @(posedge clk) begin
    if (!rst_n) begin
      ing_free_ready <= 1'b0;
      ing_desc_valid <= 1'b0;
    end else begin
      if (ing_desc_ready !== 1'b1)
        last_ready_low = cycle;

      // free pointer taken
      if (ing_free_valid === 1'b1 && ing_free_ready) begin
        if (pointer_owner[ing_free_ptr] != AT_BLOCK)
          fail($sformatf("pointer %0d handed out while owner is %0d", ing_free_ptr, pointer_owner[ing_free_ptr]));
        pointer_owner[ing_free_ptr] = AT_INGRESS;
        ingress_pool.push_back(ing_free_ptr);
        pointers_taken++;
        if (first_open_cycle == 0)
          first_open_cycle = cycle;
      end
      ing_free_ready <= (ingress_pool.size() < ingress_pool_limit) && ($urandom_range(99, 0) < free_ready_percent);

      // descriptor taken
      if (ing_desc_valid && ing_desc_ready === 1'b1) begin
        if (first_desc_cycle == 0)
          first_desc_cycle = cycle;
        if (desc_flow_now >= FLOWS) begin
          pointer_owner[desc_cell_now] = AT_BLOCK;
          drops_expected++;
          drop_accept_cycle = cycle;
          if (drop_count_probe)
            drop_accepts.push_back(cycle);
        end else if (desc_flow_now == dropped_flow) begin
          // the flow's word has a double error, so the descriptor and its cell are dropped
          pointer_owner[desc_cell_now] = LOST;
          desc_pending[desc_flow_now]--;
          dropped_flow = -1;
        end else begin
          pointer_owner[desc_cell_now] = QUEUED;
          desc_pending[desc_flow_now]--;
          flow_used[desc_flow_now] = 1'b1;
          model.enqueue(desc_flow_now, desc_cell_now, ing_desc_data[0], cycle);
          enqueues++;
          if (desc_flow_now == probe_flow)
            probe_accept = cycle;
        end
        ing_desc_valid <= 1'b0;
      end

      // next descriptor
      if (!(ing_desc_valid && ing_desc_ready !== 1'b1) && desc_flow.size() != 0 && ingress_pool.size() != 0) begin
        desc_flow_now = desc_flow.pop_front();
        desc_cell_now = ingress_pool.pop_front();
        ing_desc_data <= {desc_flow_now[10:0], desc_cell_now[11:0], desc_last.pop_front()};
        ing_desc_valid <= 1'b1;
      end
    end
  end

  // generator
  always @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 2 && desc_flow.size() < 6; n++) begin
        case (gen_mode)
          GEN_BURSTS: begin
            if (gen_drop_percent != 0 && $urandom_range(99, 0) < gen_drop_percent) begin
              desc_flow.push_back(FLOWS + $urandom_range(2047 - FLOWS, 0));
              desc_last.push_back(1'b1);
            end else begin
              if (gen_burst_left == 0) begin
                gen_burst_flow = gen_flows[$urandom_range(gen_flows.size() - 1, 0)];
                gen_burst_left = burst_length();
              end
              gen_burst_left--;
              desc_flow.push_back(gen_burst_flow);
              desc_last.push_back(gen_burst_left == 0);
              desc_pending[gen_burst_flow]++;
            end
          end
          GEN_TURNS: begin
            desc_flow.push_back(gen_flows[gen_index]);
            desc_last.push_back($urandom_range(3, 0) == 0);
            desc_pending[gen_flows[gen_index]]++;
            gen_index = (gen_index + 1) % gen_flows.size();
          end
          GEN_BACKLOG, GEN_SINGLE: begin
            for (int k = 0; k < gen_flows.size(); k++) begin
              int f;
              int limit;
              gen_index = (gen_index + 1) % gen_flows.size();
              f = gen_flows[gen_index];
              limit = (gen_mode == GEN_SINGLE) ? 1 : gen_target;
              if (model.backlog(f) + desc_pending[f] < limit && $urandom_range(99, 0) < gen_refill_percent) begin
                desc_flow.push_back(f);
                desc_last.push_back((gen_mode == GEN_SINGLE) ? 1'b1 : ($urandom_range(3, 0) == 0));
                desc_pending[f]++;
                break;
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

  // egress: commands and credits
  always @(posedge clk) begin
    logic [2:0] port;
    logic [10:0] flow;
    logic [11:0] pointer;
    logic last;
    logic error;
    logic [7:0] reported_depth;
    int expected_cell;
    bit expected_last;
    int depth_low;
    int depth_high;
    int wheel;
    int model_wheel;
    int model_flow;
    logic [7:0] pulses;

    if (!rst_n) begin
      egr_credit <= '0;
    end else begin
      if (egr_cmd_valid === 1'b1) begin
        {port, flow, pointer, last, error, reported_depth} = egr_cmd_data;
        dequeues++;

        // The first cycle after the release is phase A and a selection in phase B leaves as a
        // command eight cycles later, so commands keep one parity of edges since the release.
        if (core_release_edges % 2 != COMMAND_EDGE_PARITY)
          fail($sformatf("command on port %0d at edge %0d after the core reset's release, outside phase B",
                         port, core_release_edges + 1));

        last_command_cycle = cycle;
        port_commands[port]++;
        commands[port]++;
        if (commands[port] > credits_given[port])
          fail($sformatf("command on port %0d without a credit (%0d commands, %0d credits)", port, commands[port], credits_given[port]));
        if (latency_probe && port == latency_port && latency_seen < 0)
          latency_seen = int'(cycle - latency_start);
        if (flow >= FLOWS)
          fail($sformatf("command for flow %0d beyond FLOWS", flow));

        if (error) begin
          // the port is what keeps a corrupted ring from another port's egress
          if (!error_allowed)
            fail($sformatf("command with the error bit: port %0d flow %0d cell %0d", port, flow, pointer));
          if (port != error_port)
            fail($sformatf("error command on port %0d, expected port %0d", port, error_port));
          wheel = error_wheel;
          if (error_commands == 0 && flow != error_flow)
            miss($sformatf("error command port %0d flow %0d, expected flow %0d", port, flow, error_flow));
          error_commands++;
          failed_wheel[wheel] = 1'b1;
        end else begin
          wheel = wheel_of_cell(flow, port);
          if (flow == former_port_flow && former_port_cells > 0) begin
            if (wheel < 0 && port == former_port)
              wheel = allowed_wheels[flow][0];
            former_port_cells--;
          end
          if (wheel < 0)
            fail($sformatf("command for flow %0d on port %0d, which none of its wheels uses", flow, port));
          if (failed_wheel[wheel])
            fail($sformatf("command for flow %0d of wheel %0d after the wheel failed", flow, wheel));
          if (!model.dequeue(flow, expected_cell, expected_last, depth_low, depth_high, cycle,
                             DEPTH_SETTLE + 1, last_ready_low))
            fail($sformatf("command for flow %0d, which holds no cell (cell %0d)", flow, pointer));
          if (pointer != expected_cell || last != expected_last)
            fail($sformatf("flow %0d served cell %0d last %0d, expected cell %0d last %0d", flow, pointer, last, expected_cell, expected_last));
          if (reported_depth < depth_low || reported_depth > depth_high)
            fail($sformatf("flow %0d cell %0d depth %0d, expected %0d to %0d", flow, pointer, reported_depth, depth_low, depth_high));
          if (flow == probe_flow && probe_command == 0) begin
            probe_command = cycle;
            probe_depth = reported_depth;
          end
          if (pointer_owner[pointer] != QUEUED)
            fail($sformatf("command names pointer %0d, owned by %0d", pointer, pointer_owner[pointer]));
          pointer_owner[pointer] = AT_READER;
          return_ptr_queue.push_back(pointer);
          return_due.push_back(cycle + $urandom_range(return_delay_max, return_delay_min));
          // served by a newer wheel, so the older ones are done with
          while (allowed_wheels[flow].size() > 1 && allowed_wheels[flow][0] != wheel)
            void'(allowed_wheels[flow].pop_front());
        end

        // schedule comparison
        if (lockstep) begin
          actual_served[wheel]++;
          if (model.decide(port, model_wheel, model_flow))
            model_served[model_wheel]++;
          if (rr_members[wheel] > 0) begin
            if (rr_skip[wheel] > 0)
              rr_skip[wheel]--;
            else begin
              rr_flows[wheel].push_back(flow);
              if (rr_flows[wheel].size() > rr_members[wheel])
                void'(rr_flows[wheel].pop_front());
              for (int i = 0; i + 1 < rr_flows[wheel].size(); i++)
                if (rr_flows[wheel][i] == flow)
                  fail($sformatf("wheel %0d served flow %0d twice within %0d services", wheel, flow, rr_members[wheel]));
            end
          end
        end
        credit_due[port].push_back(cycle + credit_return_delay);
      end

      // credit pulses: advertisement, then returns
      pulses = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (!credit_hold[p])
          while (credit_due[p].size() != 0 && credit_due[p][0] <= cycle) begin
            void'(credit_due[p].pop_front());
            credit_backlog[p]++;
          end
        if (credit_backlog[p] > 0 && core_release_edges >= advertise_edge - 2) begin
          pulses[p] = 1'b1;
          credit_backlog[p]--;
          if (credits_given[p] - commands[p] >= 255)
            overflow_expected = 1'b1;
          else
            credits_given[p]++;
          if (latency_probe && p == latency_port && latency_seen < 0 && latency_start == 0)
            latency_start = cycle + 2;
        end
      end
      egr_credit <= pulses;
    end
  end

  // buffer reader
  always @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      if (ret_valid && ret_ready === 1'b1) begin
        pointer_owner[ret_ptr] = AT_BLOCK;
        ret_valid <= 1'b0;
      end
      if (!(ret_valid && ret_ready !== 1'b1) && return_ptr_queue.size() != 0 && return_due[0] <= cycle
          && return_budget != 0) begin
        if (return_budget > 0)
          return_budget--;
        void'(return_due.pop_front());
        ret_ptr <= return_ptr_queue.pop_front();
        ret_valid <= 1'b1;
      end
    end
  end

  // pass-through
  logic [1023:0] pass_data[2];
  logic [63:0] pass_side[2];
  logic [1023:0] pass_expected;
  int pass_beats = 0;
  bit pass_known = 1'b0;

  always @(posedge clk) begin
    logic [1023:0] data;
    logic [63:0] side;

    // the beat sampled two edges ago is on the output now
    if (pass_beats >= 2) begin
      if (pass_side[1][0] === 1'b1) begin
        pass_expected = pass_data[1];
        pass_known = 1'b1;
      end
      if (pt_out_side !== pass_side[1])
        fail($sformatf("pass-through sideband %h, expected %h", pt_out_side, pass_side[1]));
      if (pass_known && pt_out_data !== pass_expected)
        fail("pass-through data differs from the last valid beat");
    end
    pass_side[1] = pass_side[0];
    pass_data[1] = pass_data[0];
    pass_side[0] = pt_in_side;
    pass_data[0] = pt_in_data;
    pass_beats++;

    data = {pt_in_data[991:0], pt_in_data[1023:992]} ^ {992'd0, $urandom()};
    side = {$urandom(), $urandom()};
    side[0] = ($urandom_range(3, 0) != 0);
    pt_in_data <= data;
    pt_in_side <= side;
  end

  // register ring master
  logic [55:0] ring_tx[$];
  logic [55:0] forward_expected[$];
  longint unsigned forward_cycle[$];
  longint unsigned ring_cycle = 0;
  int forward_latency = -1;
  longint unsigned ring_forwarded = 0;
  logic [15:0] response_address[$];
  logic [1:0] response_op[$];
  logic [31:0] response_data[$];
  longint unsigned response_core_cycle[$];
  int ring_foreign_percent = 0;
  int ring_release_edges = 0;
  int ring_assert_edges = 0;
  // the node's output is unknown until its first reset has acted
  bit ring_drop_window = 1'b1;
  longint unsigned request_core_cycle = 0;
  longint unsigned request_ring_cycle = 0;

  always @(posedge ring_master_clk) begin
    logic [55:0] frame;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_release_edges <= 0;
      ring_assert_edges <= ring_assert_edges + 1;
    end else begin
      ring_release_edges <= ring_release_edges + 1;
      ring_assert_edges <= 0;
    end

    // frames leaving the node
    if (ring_out_valid === 1'b1) begin
      frame = ring_out_data;
      if (frame[55] && frame[53:48] == ring_node_id) begin
        response_address.push_back(frame[47:32]);
        response_op.push_back(frame[55:54]);
        response_data.push_back(frame[31:0]);
        response_core_cycle.push_back(cycle);
      end else if (!ring_drop_window) begin
        if (forward_expected.size() == 0)
          fail($sformatf("ring frame %h out of the node, none expected", frame));
        else if (frame !== forward_expected[0])
          fail($sformatf("ring frame %h forwarded, expected %h", frame, forward_expected[0]));
        else begin
          ring_forwarded++;
          if (forward_latency < 0)
            forward_latency = int'(ring_cycle - forward_cycle[0]);
          else if (ring_cycle - forward_cycle[0] != forward_latency)
            fail($sformatf("ring frame forwarded after %0d cycles, earlier %0d", ring_cycle - forward_cycle[0], forward_latency));
          void'(forward_expected.pop_front());
          void'(forward_cycle.pop_front());
        end
      end
    end
    if (!ring_drop_window && forward_cycle.size() != 0 && ring_cycle > forward_cycle[0] + 3)
      fail("ring frame for another node not forwarded");

    // frames entering the node
    if (ring_rst_n && ring_release_edges >= RUN_EDGE - 2 && ring_tx.size() != 0) begin
      frame = ring_tx.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= frame;
      if (frame[55] || frame[53:48] != ring_node_id) begin
        forward_expected.push_back(frame);
        forward_cycle.push_back(ring_cycle + 1);
      end else begin
        request_core_cycle = cycle;
        request_ring_cycle = ring_cycle + 1;
      end
    end else if (ring_foreign_percent != 0 && $urandom_range(99, 0) < ring_foreign_percent) begin
      frame = {$urandom(), $urandom()};
      if (frame[53:48] == ring_node_id)
        frame[53:48] = ring_node_id + 6'd1;
      ring_in_valid <= 1'b1;
      ring_in_data <= frame;
      forward_expected.push_back(frame);
      forward_cycle.push_back(ring_cycle + 1);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {$urandom(), $urandom()};
    end
  end

  task automatic ring_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    ring_tx.push_back({1'b0, write, ring_node_id, address, data});
  endtask

  // waits for the response to an address; returns 0 on a time-out
  task automatic ring_wait(input logic [15:0] address, output logic [1:0] op, output logic [31:0] data,
                           output bit answered);
    answered = 1'b0;
    for (int n = 0; n < RING_TIMEOUT + 8 && !answered; n++) begin
      @(posedge ring_master_clk);
      foreach (response_address[i])
        if (!answered && response_address[i] == address) begin
          op = response_op[i];
          data = response_data[i];
          response_address.delete(i);
          response_op.delete(i);
          response_data.delete(i);
          response_core_cycle.delete(i);
          answered = 1'b1;
        end
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [1:0] op, output logic [31:0] rdata);
    bit answered;
    ring_request(write, address, wdata);
    ring_wait(address, op, rdata, answered);
    if (!answered)
      fail($sformatf("no ring response for address %h", address));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] op;
    ring_access(1'b0, address, 32'd0, op, data);
    if (op != 2'b10)
      fail($sformatf("read of %h answered op %b data %0d", address, op, data));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] op;
    logic [31:0] rdata;
    ring_access(1'b1, address, data, op, rdata);
    if (op != 2'b10)
      fail($sformatf("write of %h to %h answered op %b data %0d", data, address, op, rdata));
    if (rdata != data && !write_echo_missed) begin
      miss($sformatf("write of %h to %h answered with data %h (first of its kind)", data, address, rdata));
      write_echo_missed = 1'b1;
    end
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (value & mask))
      miss($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [31:0] code, input string what);
    logic [1:0] op;
    logic [31:0] data;
    ring_access(write, address, wdata, op, data);
    if (op != 2'b11 || data != code)
      miss($sformatf("%s: answered op %b data %0d, expected error %0d", what, op, data, code));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // resets

  task automatic core_reset_pulse(input int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_neighbours();
    ports_closed_expected = 1'b1;
    enable_requested = 1'b0;
    first_open_cycle = 0;
    first_desc_cycle = 0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  // a request queued here enters in the first running cycle after the release
  task automatic ring_reset_pulse(input int low_cycles, input bit first_request, input logic [15:0] first_address);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1'b0;
    ring_drop_window = 1'b1;
    ring_tx.delete();

    // the node runs normally up to edge 2 of the assertion, so frames seen up to edge 3 stand
    repeat (CLOSE_EDGE + 1) @(posedge ring_clk);
    forward_expected.delete();
    forward_cycle.delete();
    response_address.delete();
    response_op.delete();
    response_data.delete();
    response_core_cycle.delete();
    if (first_request)
      ring_request(1'b0, first_address, 32'd0);
    repeat (low_cycles - CLOSE_EDGE - 1) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.3);
    ring_rst_n = 1'b1;
    repeat (RUN_EDGE - 1) @(posedge ring_clk);
    forward_expected.delete();
    forward_cycle.delete();
    ring_drop_window = 1'b0;
  endtask

  // In test mode the node runs from clk, so the ring reset is held for exactly low_cycles clk cycles.
  task automatic ring_reset_on_clk(input int low_cycles, input bit first_request, input logic [15:0] first_address);
    @(posedge clk);
    #(period_ns * 0.3);
    ring_rst_n = 1'b0;
    ring_drop_window = 1'b1;
    ring_tx.delete();
    repeat (low_cycles) @(posedge clk);
    forward_expected.delete();
    forward_cycle.delete();
    response_address.delete();
    response_op.delete();
    response_data.delete();
    response_core_cycle.delete();
    if (first_request)
      ring_request(1'b0, first_address, 32'd0);
    #(period_ns * 0.3);
    ring_rst_n = 1'b1;
    repeat (RUN_EDGE - 1) @(posedge clk);
    forward_expected.delete();
    forward_cycle.delete();
    ring_drop_window = 1'b0;
  endtask

  // The ring reset is held over the change of the node's clock, so that the mux's glitch only
  // reaches registers in reset. Test mode keeps scan_en low, because the shift enable opens every
  // clock gate and turns the flops of a stitched netlist into chains.
  task automatic switch_ring_clock(input bit test_mode);
    real node_period;
    node_period = scan_mode ? period_ns : RING_PERIOD_NS;
    @(posedge ring_master_clk);
    #(node_period * 0.4);
    ring_rst_n = 1'b0;
    ring_drop_window = 1'b1;
    ring_tx.delete();
    repeat (CLOSE_EDGE + 2) @(posedge ring_master_clk);
    @(negedge clk);
    scan_mode = test_mode;
    ring_clock_run = !test_mode;
    repeat (6) @(posedge clk);
    repeat (4) @(posedge ring_master_clk);
    forward_expected.delete();
    forward_cycle.delete();
    response_address.delete();
    response_op.delete();
    response_data.delete();
    response_core_cycle.delete();
    node_period = test_mode ? period_ns : RING_PERIOD_NS;
    #(node_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (RUN_EDGE - 1) @(posedge ring_master_clk);
    forward_expected.delete();
    forward_cycle.delete();
    ring_drop_window = 1'b0;
  endtask

  // polls STATUS until init is done; every answer before must be error 2
  task automatic wait_init();
    logic [1:0] op;
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      ring_access(1'b0, REG_STATUS, 32'd0, op, data);
      polls++;
      if (op == 2'b10 && data[0])
        break;
      if (op == 2'b11 && data != 32'd2)
        fail($sformatf("request during init answered with error %0d", data));
      if (op == 2'b10 && !data[0])
        fail("STATUS answered OK before init_done");
      if (polls > 200)
        fail("init never completed");
    end
  endtask

  task automatic advertise(input int port, input int count);
    credit_backlog[port] += count;
  endtask

  task automatic boot(input bit ring_too, input int advertise_at);
    reset_neighbours();
    for (int p = 0; p < PORTS; p++)
      if (depth[p] == 0)
        depth[p] = 32;
    ring_too |= !ring_rst_n;
    fork
      core_reset_pulse(6);
      if (ring_too)
        ring_reset_pulse(5, 1'b0, 16'd0);
    join
    advertise_edge = advertise_at;
    for (int p = 0; p < PORTS; p++)
      advertise(p, depth[p]);
    wait_init();
    expect_reg(REG_ID, 32'hffffffff, ID_VALUE, "ID after init");
    expect_reg(REG_CONTROL, 32'hffffffff, 32'd0, "CONTROL after init");
    expect_reg(REG_STATUS, 32'h1f, 32'h03, "STATUS after init");
  endtask

  task automatic enable_traffic();
    enable_requested = 1'b1;
    enable_sent_cycle = cycle;
    write_reg(REG_CONTROL, 32'd1);
    ports_closed_expected = 1'b0;
  endtask

  task automatic set_weight(input int wheel, input int weight);
    write_reg(REG_WHEEL_CONFIG + wheel, {13'd0, model.port[wheel][2:0], 5'd0, weight[10:0]});
    model.set_weight(wheel, weight);
  endtask

  task automatic set_port(input int wheel, input int port);
    write_reg(REG_WHEEL_CONFIG + wheel, {13'd0, port[2:0], 5'd0, model.weight[wheel][10:0]});
    model.set_port(wheel, port);
  endtask

  // a linked flow must refuse the write and an unlinked one must take it; an emptied flow
  // whose lazy leave may still be due can do either
  task automatic write_flow_wheel(input int flow, input int wheel, output bit taken);
    logic [1:0] op;
    logic [31:0] data;
    longint unsigned settled;
    bit refusal_due;
    bit taking_due;
    settled = (cycle > DEPTH_SETTLE) ? cycle - DEPTH_SETTLE : 0;
    taking_due = !model.flow_linked(flow) && desc_pending[flow] == 0;
    ring_access(1'b1, REG_FLOW_WHEEL + flow, wheel, op, data);

    // a cell queued before the request and still queued at the answer kept the flow linked
    refusal_due = model.holds_cell_from(flow, settled);
    taking_due &= !model.flow_linked(flow);
    taken = (op == 2'b10);
    if (!taken && (op != 2'b11 || data != 32'd4))
      miss($sformatf("FLOW_WHEEL write of flow %0d answered op %b data %0d", flow, op, data));
    else if (taken && refusal_due)
      miss($sformatf("FLOW_WHEEL write of linked flow %0d (%0d cells queued) taken", flow, model.backlog(flow)));
    else if (!taken && taking_due)
      miss($sformatf("FLOW_WHEEL write of unlinked flow %0d refused with error %0d", flow, data));
    if (!taken)
      return;

    // every cell from now on belongs to the new wheel
    model.set_flow_wheel(flow, wheel);
    allowed_wheels[flow] = '{wheel};
  endtask

  task automatic set_flow_wheel(input int flow, input int wheel);
    bit taken;
    write_flow_wheel(flow, wheel, taken);
  endtask

  // waits until every queued cell has left and come back
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    gen_mode = GEN_OFF;
    while (desc_flow.size() != 0 || ing_desc_valid || backlog_total() != 0 || return_ptr_queue.size() != 0 || ret_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int f = 0; f < FLOWS; f++)
          if (model.backlog(f) != 0 && !failed_wheel[allowed_wheels[f][0]]) begin
            diagnose(allowed_wheels[f][0]);
            fail($sformatf("flow %0d still holds %0d cells after %0d cycles (wheel %0d, port %0d)", f, model.backlog(f),
                           limit, allowed_wheels[f][0], model.port[allowed_wheels[f][0]]));
          end
        if (backlog_total() == 0 || error_allowed)
          break;
      end
    end
    wait_cycles(40);
  endtask

  // credits held by the block must make up the advertised depth
  task automatic check_credits(input string what);
    logic [31:0] data;
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      read_reg(REG_CREDIT + p, data);
      if (data[7:0] != credits_given[p] - commands[p])
        fail($sformatf("%s: CREDIT[%0d] reads %0d, expected %0d", what, p, data[7:0], credits_given[p] - commands[p]));
      if (credit_backlog[p] == 0 && credit_due[p].size() == 0 && credits_given[p] - commands[p] != depth[p] && !overflow_expected)
        fail($sformatf("%s: port %0d holds %0d credits, advertised %0d", what, p, credits_given[p] - commands[p], depth[p]));
    end
  endtask

  // every pointer not lost must come out of the free-pointer port exactly once
  task automatic sweep_pointers();
    int expected;
    int quiet;
    longint unsigned taken_before;
    // give the ingress pool back through dropped descriptors
    ingress_pool_limit = 0;
    while (ingress_pool.size() != 0 || ing_desc_valid) begin
      if (desc_flow.size() < 4 && ingress_pool.size() > desc_flow.size()) begin
        desc_flow.push_back(FLOWS + $urandom_range(2047 - FLOWS, 0));
        desc_last.push_back(1'b1);
      end
      @(posedge clk);
    end
    wait_cycles(20);
    expected = pointers_at_block() - lost_expected;
    taken_before = pointers_taken;
    ingress_pool_limit = POINTERS + 1;
    free_ready_percent = 100;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      quiet = (ing_free_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (pointers_taken - taken_before != expected)
      fail($sformatf("%0d pointers came out of the free list, expected %0d", pointers_taken - taken_before, expected));
    $display("pointer sweep: %0d pointers, %0d lost", expected, lost_expected);
  endtask

  task automatic final_checks(input bit sweep);
    logic [31:0] data;
    $display("cycle %0d: draining", cycle);
    drain(20000);
    $display("cycle %0d: credits", cycle);
    check_credits("end of run");
    read_reg(REG_DESC_DROP, data);
    if (sweep) begin
      $display("cycle %0d: pointer sweep", cycle);
      sweep_pointers();
    end
    expect_reg(REG_DESC_DROP, 32'hffffffff, drops_expected, "DESC_DROP_COUNT");
    read_reg(REG_STATUS, data);
    if (data[3] != overflow_expected)
      fail($sformatf("STATUS.credit_overflow %0d, expected %0d", data[3], overflow_expected));
    if (data[4] != (drops_expected != 0))
      fail("STATUS.descriptor_dropped does not match the drops");
    if (!error_allowed) begin
      if (data[2])
        fail("STATUS.ecc_double_seen set without an injection");
      expect_reg(REG_ECC_DOUBLE, 32'hffffffff, 32'd0, "ECC_DOUBLE_COUNT");
    end
    if (!injected)
      expect_reg(REG_ECC_SINGLE, 32'hffffffff, 32'd0, "ECC_SINGLE_COUNT without an injection");
  endtask

  // share comparison over a window of one port
  task automatic start_window();
    for (int w = 0; w < WHEELS; w++) begin
      actual_served[w] = 0;
      model_served[w] = 0;
    end
  endtask

  // the model is left out where wheels outside the window join and leave, because it cannot place their joins
  task automatic compare_shares(input string what, input int wheels[$], input int expected_share[$],
                                input bit against_model = 1'b1);
    int total;
    int share_total;
    int expected;
    int tolerance;
    total = 0;
    share_total = 0;
    foreach (wheels[i]) begin
      total += actual_served[wheels[i]];
      share_total += expected_share[i];
    end
    if (total < 50)
      fail($sformatf("%s: only %0d services in the window", what, total));
    foreach (wheels[i]) begin
      expected = (total * expected_share[i] + share_total / 2) / share_total;
      tolerance = 3 + total / 40;
      $display("%s: wheel %0d served %0d, model %0d, share %0d", what, wheels[i], actual_served[wheels[i]],
               model_served[wheels[i]], expected);
      if (actual_served[wheels[i]] > expected + tolerance || actual_served[wheels[i]] + tolerance < expected)
        fail($sformatf("%s: wheel %0d served %0d of %0d, expected %0d", what, wheels[i], actual_served[wheels[i]], total, expected));
      if (against_model && (actual_served[wheels[i]] > model_served[wheels[i]] + tolerance
                            || actual_served[wheels[i]] + tolerance < model_served[wheels[i]]))
        fail($sformatf("%s: wheel %0d served %0d, model %0d", what, wheels[i], actual_served[wheels[i]], model_served[wheels[i]]));
    end
  endtask

  task automatic ring_order(input int wheel, input int members);
    rr_flows[wheel].delete();
    rr_members[wheel] = members;
    rr_skip[wheel] = 2 * members + 4;
  endtask

  // rate over a window of cycles
  task automatic measure(input int window, output int enqueue_rate, output int dequeue_rate);
    longint unsigned enqueue_start;
    longint unsigned dequeue_start;
    enqueue_start = enqueues;
    dequeue_start = dequeues;
    wait_cycles(window);
    enqueue_rate = int'((enqueues - enqueue_start) * 1000 / window);
    dequeue_rate = int'((dequeues - dequeue_start) * 1000 / window);
  endtask

  `include "qm_tb_tests.svh"

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new(FLOWS);
    desc_pending = new[FLOWS];
    flow_used = new[FLOWS];
    allowed_wheels = new[FLOWS];
    for (int p = 0; p < PORTS; p++) begin
      depth[p] = 0;
      port_commands[p] = 0;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "single_port": test_single_port();
      "shares": test_shares();
      "single_cell": begin
        test_single_cell();
        test_enqueue_rate();
      end
      "one_macro": test_one_macro();
      "enqueue_rate": test_enqueue_rate();
      "wheel_join": begin
        test_wheel_join();
        test_orphan_ring();
      end
      "free_list": test_free_list();
      "credits": test_credits();
      "ring": test_ring();
      "ecc": test_ecc();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "orphan_ring": test_orphan_ring();
      default: fail("unknown test");
    endcase
    $display("FIGURE cycles %0d", cycle);
    foreach (misses[i])
      $display("BENCH FAIL %s: %s", test_name, misses[i]);
    if (failures == 0 && misses.size() == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
