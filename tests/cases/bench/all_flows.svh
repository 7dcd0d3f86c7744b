  // cycles in the window in which the flow-state write-back buffer holds enqueues and visits back
  bit window_open = 1'b0;
  int buffer_full_cycles = 0;
  int visits = 0;
  int passes = 0;

  always @(posedge clk)
    if (window_open) begin
      if (dut.fs_room !== 1'b1)
        buffer_full_cycles++;
      if (dut.u_dequeue.dm_valid === 1'b1)
        visits++;
      if (dut.u_dequeue.dm_valid === 1'b1 && dut.u_dequeue.dm_served !== 1'b1)
        passes++;
    end

  // rates in tenths per 1,000 cycles
  task automatic measure_fine(input int window, output int enqueue_rate, output int dequeue_rate);
    longint unsigned enqueue_start;
    longint unsigned dequeue_start;
    enqueue_start = enqueues;
    dequeue_start = dequeues;
    buffer_full_cycles = 0;
    visits = 0;
    passes = 0;
    window_open = 1'b1;
    wait_cycles(window);
    window_open = 1'b0;
    enqueue_rate = int'((enqueues - enqueue_start) * 10000 / window);
    dequeue_rate = int'((dequeues - dequeue_start) * 10000 / window);
  endtask

  // single-cell flows drawn uniformly over every flow, then a deep backlog on 128 flows
  task automatic test_all_flows();
    int flows[$];
    int enqueue_rate;
    int dequeue_rate;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 32;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    return_delay_max = 0;
    credit_return_delay = 0;

    // one descriptor offered every cycle, each to a flow that holds no cell
    fork
      forever begin
        @(posedge clk);
        for (int n = 0; n < 2 && desc_flow.size() < 6; n++) begin
          int f;
          do
            f = $urandom_range(FLOWS - 1, 0);
          while (model.backlog(f) + desc_pending[f] != 0);
          desc_flow.push_back(f);
          desc_last.push_back(1'b1);
          desc_pending[f]++;
        end
      end
    join_none
    wait_cycles(2000);
    measure_fine(8000, enqueue_rate, dequeue_rate);
    disable fork;
    $display("FIGURE all_flows_single_enqueue_per_kcycle %0d.%0d", enqueue_rate / 10, enqueue_rate % 10);
    $display("FIGURE all_flows_single_dequeue_per_kcycle %0d.%0d", dequeue_rate / 10, dequeue_rate % 10);
    $display("FIGURE all_flows_single_buffer_full_cycles %0d", buffer_full_cycles);
    $display("FIGURE all_flows_single_slots_without_visit %0d", 4000 - visits);
    $display("FIGURE all_flows_single_passes %0d", passes);
    wait_empty_queue(4000);

    for (int n = 0; n < 128; n++)
      flows.push_back($urandom_range(FLOWS - 1, 0));
    flows = flows.unique();
    gen_flows = flows;
    gen_target = 16;
    gen_mode = GEN_BACKLOG;
    wait_cycles(2000);
    measure_fine(8000, enqueue_rate, dequeue_rate);
    gen_mode = GEN_OFF;
    $display("FIGURE backlog_flows %0d", flows.size());
    $display("FIGURE backlog_enqueue_per_kcycle %0d.%0d", enqueue_rate / 10, enqueue_rate % 10);
    $display("FIGURE backlog_dequeue_per_kcycle %0d.%0d", dequeue_rate / 10, dequeue_rate % 10);
    $display("FIGURE backlog_buffer_full_cycles %0d", buffer_full_cycles);
    $display("FIGURE backlog_slots_without_visit %0d", 4000 - visits);
    $display("FIGURE backlog_passes %0d", passes);
    final_checks(1'b0);
  endtask
