  // register state of a wheel and its port, printed before a failure
  task automatic diagnose(input int wheel);
    logic [31:0] data;
    logic [31:0] credit;
    read_reg(REG_WHEEL_CONFIG + wheel, data);
    read_reg(REG_CREDIT + model.port[wheel], credit);
    $display("wheel %0d: WHEEL_CONFIG %h, CREDIT[%0d] %0d, bench credits %0d given %0d commands",
             wheel, data, model.port[wheel], credit, credits_given[model.port[wheel]], commands[model.port[wheel]]);
  endtask

  // fills flows to the generator's target with the credits held, because the ingress can only
  // keep up with the dequeues and never gets ahead of them
  task automatic prefill(input int flows[$]);
    bit short;
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b1;
    gen_flows = flows;
    gen_mode = GEN_BACKLOG;
    for (int n = 0; n < 4000; n++) begin
      short = 1'b0;
      foreach (flows[i])
        if (model.backlog(flows[i]) < gen_target)
          short = 1'b1;
      if (!short)
        break;
      @(posedge clk);
    end
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b0;
  endtask

  // workload: all ports, all flows, bursts, credits back at once
  task automatic test_workload();
    int weights[$] = '{2, 3, 4, 5, 7, 8, 12, 16, 33, 100};
    int enqueue_rate;
    int dequeue_rate;
    for (int p = 0; p < PORTS; p++)
      depth[p] = $urandom_range(64, 24);
    boot(1'b1, CREDIT_EDGE + $urandom_range(20, 0));
    for (int n = 0; n < 48; n++)
      set_weight($urandom_range(WHEELS - 1, 0), weights[$urandom_range(weights.size() - 1, 0)]);
    enable_traffic();
    ring_foreign_percent = 10;
    for (int f = 0; f < FLOWS; f++)
      gen_flows.push_back(f);
    return_delay_max = 6;
    gen_mode = GEN_BURSTS;
    wait_cycles(4000);
    measure(8000, enqueue_rate, dequeue_rate);
    $display("window: 8000 cycles after 4000 of warm-up, %0d cells queued at its end", backlog_total());
    $display("FIGURE enqueue_per_kcycle %0d", enqueue_rate);
    $display("FIGURE dequeue_per_kcycle %0d", dequeue_rate);
    for (int p = 0; p < PORTS; p++)
      if (port_commands[p] == 0)
        fail($sformatf("port %0d never served", p));
    final_checks(1'b1);
  endtask

  // one port at the full slice rate, 3:1 between a weight-3 and a weight-1 wheel, one flow back to back, eight rate slots
  task automatic test_single_port();
    int port;
    int heavy;
    int light;
    int enqueue_rate;
    int dequeue_rate;
    int wheels[$];
    int shares[$];
    int flows[$];
    int spread_window;
    int spread_floor;
    port = seed % PORTS;
    heavy = port;
    light = port + 8 * $urandom_range(31, 1);
    for (int p = 0; p < PORTS; p++)
      depth[p] = (p == port) ? 40 : 8;
    boot(1'b0, CREDIT_EDGE);
    set_weight(heavy, 3);
    enable_traffic();
    lockstep = 1'b1;
    gen_target = 32;
    prefill('{heavy, light});
    wait_cycles(500);
    start_window();
    measure(4000, enqueue_rate, dequeue_rate);
    $display("FIGURE single_port_dequeue_per_kcycle %0d", dequeue_rate);
    if (dequeue_rate < 490)
      miss($sformatf("one port reached %0d dequeues per 1,000 cycles", dequeue_rate));
    wheels = '{heavy, light};
    shares = '{3, 1};
    compare_shares("weight 3 against weight 1", wheels, shares);

    // the light flow drains and the heavy one is served back to back
    gen_mode = GEN_OFF;
    wait_empty('{heavy, light}, 2000, "two wheels");
    prefill('{heavy + 256 * $urandom_range(3, 0)});
    wait_cycles(200);
    start_window();
    measure(3000, enqueue_rate, dequeue_rate);
    $display("FIGURE back_to_back_dequeue_per_kcycle %0d", dequeue_rate);
    if (dequeue_rate < 490)
      miss($sformatf("one flow back to back reached %0d dequeues per 1,000 cycles", dequeue_rate));
    if (actual_served[light] != 0)
      fail("the drained wheel was served in the window");
    lockstep = 1'b0;

    // every other port alone, on two rate slots that its copies of closed entries hold
    for (int other = 0; other < PORTS; other++) begin
      if (other == port)
        continue;
      advertise(other, 32);
      depth[other] += 32;
      heavy = other;
      light = other + 8 * $urandom_range(31, 1);
      set_weight(heavy, 3);
      prefill('{heavy, light});
      wait_cycles(300);
      measure(2000, enqueue_rate, dequeue_rate);
      $display("port %0d alone, 3:1: %0d dequeues per 1,000 cycles", other, dequeue_rate);
      if (dequeue_rate < 490)
        miss($sformatf("port %0d alone reached %0d dequeues per 1,000 cycles", other, dequeue_rate));
      gen_mode = GEN_OFF;
      wait_empty('{heavy, light}, 2000, "two wheels of another port");
    end

    // The first port alone on eight rate slots, more than its copies of closed entries hold. The slots repeat
    // every 128 steps with 255 visits in 698 cycles, and the window holds nine repeats.
    drain(4000);
    spread_window = 9 * 698;
    spread_floor = 255 * 1000 / 698;
    spread_wheels(port, wheels, shares, flows);
    prefill(flows);
    lockstep = 1'b1;
    wait_cycles(1000);
    start_window();
    measure(spread_window, enqueue_rate, dequeue_rate);
    $display("FIGURE single_port_spread_per_kcycle %0d", dequeue_rate);
    if (dequeue_rate < spread_floor)
      miss($sformatf("port %0d alone on eight rate slots reached %0d dequeues per 1,000 cycles, below %0d",
                     port, dequeue_rate, spread_floor));
    compare_shares("eight rate slots", wheels, shares);
    lockstep = 1'b0;
    final_checks(1'b0);
  endtask

  // Eight wheels of a port whose products are 1, 2, 4 ... 128, some by weight and some by members. Exact powers of
  // two are never skipped, so every slot of a step makes a round and none is rotated.
  task automatic spread_wheels(input int port, output int wheels[$], output int shares[$], output int flows[$]);
    int weights[8] = '{1, 1, 4, 2, 16, 16, 64, 32};
    int members[8] = '{1, 2, 1, 4, 1, 2, 1, 4};
    int wheel;
    wheels.delete();
    shares.delete();
    flows.delete();
    for (int i = 0; i < 8; i++) begin
      wheel = port + 8 * (16 + i);
      set_weight(wheel, weights[i]);
      wheels.push_back(wheel);
      shares.push_back(weights[i] * members[i]);
      for (int k = 0; k < members[i]; k++)
        flows.push_back(wheel + 256 * k);
    end
  endtask

  // weighted shares with idle members and a weight change in traffic
  task automatic test_shares();
    int port;
    int other;
    int a;
    int b;
    int c;
    int d;
    int e;
    int wheels[$];
    int shares[$];
    int flows[$];
    // static, because Verilator gives a process forked with join_none its own copy of an automatic variable
    static bit joining;
    port = (seed + 3) % PORTS;
    other = port ^ 4;
    a = port;
    b = port + 8;
    c = port + 16;
    d = other;
    e = other + 8;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 32;
    boot(1'b0, CREDIT_EDGE + 3);
    set_weight(a, 2);
    set_weight(b, 2);
    set_weight(c, 5);
    set_weight(d, 7);
    enable_traffic();
    lockstep = 1'b1;
    gen_target = 16;

    // three of the four members of a are idle
    prefill('{a, b, d, e});
    wait_cycles(800);
    start_window();
    wait_cycles(3000);
    wheels = '{a, b};
    shares = '{1, 1};
    compare_shares("one of four members backlogged", wheels, shares);
    wheels = '{d, e};
    shares = '{7, 1};
    compare_shares("weight 7 against weight 1", wheels, shares);

    // every member of a backlogged
    prefill('{a, a + 256, a + 512, a + 768, b, c, c + 256, d, e});
    wait_cycles(1000);
    ring_order(a, 4);
    ring_order(c, 2);
    start_window();
    wait_cycles(4000);
    wheels = '{a, b, c};
    shares = '{8, 2, 10};
    compare_shares("four, one and two members", wheels, shares);

    // a weight written in traffic applies from the next visit
    set_weight(b, 10);
    wait_cycles(1000);
    start_window();
    wait_cycles(4000);
    shares = '{8, 10, 10};
    compare_shares("weight written in traffic", wheels, shares);
    rr_members[a] = 0;
    rr_members[c] = 0;
    gen_mode = GEN_OFF;
    wait_empty(gen_flows, 4000, "wheels of the earlier windows");

    // every port at once, with wheels of weights 1, 3 and 8 on three rate slots, and weight 0 acting as 1
    flows.delete();
    for (int p = 0; p < PORTS; p++) begin
      if (p % 2 == 0)
        set_weight(p + 8 * 24, 0);
      set_weight(p + 8 * 25, 3);
      set_weight(p + 8 * 26, 8);
      flows.push_back(p + 8 * 24);
      flows.push_back(p + 8 * 25);
      flows.push_back(p + 8 * 26);
    end
    prefill(flows);
    wait_cycles(800);
    start_window();
    wait_cycles(4000);
    shares = '{1, 3, 8};
    for (int p = 0; p < PORTS; p++) begin
      wheels = '{p + 8 * 24, p + 8 * 25, p + 8 * 26};
      compare_shares($sformatf("port %0d of eight", p), wheels, shares);
    end

    // weight 3 against weight 1 on every port, while a weight-8 wheel on the next faster slot
    // joins and leaves with one cell at a time, so its slot empties at many round ends
    gen_mode = GEN_OFF;
    wait_empty(flows, 4000, "wheels of the eight-port window");
    flows.delete();
    for (int p = 0; p < PORTS; p++) begin
      set_weight(p + 8 * 27, 8);
      set_weight(p + 8 * 28, 3);
      flows.push_back(p + 8 * 28);
      flows.push_back(p + 8 * 29);
    end
    prefill(flows);
    joining = 1'b1;
    fork
      while (joining) begin
        for (int p = 0; p < PORTS; p++)
          if (model.backlog(p + 8 * 27) == 0 && desc_pending[p + 8 * 27] == 0)
            send(p + 8 * 27, 1);
        @(posedge clk);
      end
    join_none
    wait_cycles(500);
    start_window();
    wait_cycles(4000);
    joining = 1'b0;
    shares = '{3, 1};
    for (int p = 0; p < PORTS; p++) begin
      wheels = '{p + 8 * 28, p + 8 * 29};
      $display("port %0d: single-cell wheel %0d served %0d", p, p + 8 * 27, actual_served[p + 8 * 27]);
      compare_shares($sformatf("port %0d beside a joining wheel", p), wheels, shares, 1'b0);
    end
    lockstep = 1'b0;

    // the last cell of each joining wheel must leave once the other wheels have drained
    gen_mode = GEN_OFF;
    wait_empty(flows, 4000, "weight 3 and weight 1 wheels after the joining window");
    flows.delete();
    for (int p = 0; p < PORTS; p++)
      flows.push_back(p + 8 * 27);
    wait_empty(flows, 4000, "last cells of the joining wheels");

    weight_in_drop_window(port);
    final_checks(1'b0);
  endtask

  // The weight is written at a swept delay after the first of two cells leaves, so that some writes land after the
  // second empties the flow and before the walk drops the wheel. The slow wheel's slot comes up once in 64 steps,
  // which leaves about 130 cycles between the two.
  task automatic weight_in_drop_window(input int port);
    int slow;
    int fast;
    int wheels[$];
    int shares[$];
    longint unsigned first_left;
    longint unsigned answered;
    bit before_emptying;
    bit after_next_round;
    // shared with the forked watcher
    static longint unsigned emptied;
    static bit watching;
    slow = port + 8 * 30;
    fast = port + 8 * 31;
    wheels = '{slow, fast};
    shares = '{64, 64};
    set_weight(fast, 64);
    lockstep = 1'b1;
    gen_flows = '{fast};
    gen_mode = GEN_BACKLOG;
    wait_cycles(200);

    for (int delay = 0; delay < 288; delay += 16) begin
      send(slow, 2);
      for (int n = 0; desc_pending[slow] != 0 || model.backlog(slow) > 1; n++) begin
        if (n > 1000)
          fail($sformatf("weight in the drop window: no cell of wheel %0d left within 1000 cycles", slow));
        @(posedge clk);
      end
      first_left = cycle;

      // emptying of the flow, seen from the commands
      emptied = 0;
      watching = 1'b1;
      fork
        while (watching) begin
          if (emptied == 0 && model.backlog(slow) == 0)
            emptied = cycle;
          @(posedge clk);
        end
      join_none

      wait_cycles(delay);
      set_weight(slow, 64);
      answered = cycle;
      send(slow, 1);
      for (int n = 0; desc_pending[slow] != 0; n++) begin
        if (n > 100)
          fail($sformatf("weight in the drop window: refill of wheel %0d not taken within 100 cycles", slow));
        @(posedge clk);
      end
      watching = 1'b0;
      if (emptied == 0) begin
        before_emptying = 1'b1;
        $display("weight in the drop window, delay %0d: answered at +%0d, flow not emptied before", delay,
                 answered - first_left);
      end else begin
        if (answered - emptied > emptied - first_left + 32)
          after_next_round = 1'b1;
        $display("weight in the drop window, delay %0d: emptied at +%0d, answered at +%0d", delay,
                 emptied - first_left, answered - first_left);
      end

      // both backlogged at the new weight
      gen_flows = '{fast, slow};
      wait_cycles(400);
      start_window();
      wait_cycles(400);
      compare_shares($sformatf("weight written %0d cycles after the first of two cells", delay), wheels, shares);

      // back to weight 1 once the wheel has dropped out
      gen_flows = '{fast};
      wait_empty('{slow}, 2000, "wheel of the weight written in the drop window");
      wait_cycles(100);
      set_weight(slow, 1);
      wait_cycles(50);
    end
    lockstep = 1'b0;
    gen_mode = GEN_OFF;
    wait_empty('{fast}, 2000, "wheel beside the weight written in the drop window");

    // The drop comes about one slow round after the emptying, and a write lands up to about 32 cycles before its
    // answer, so the sweep must reach past both.
    if (!before_emptying || !after_next_round)
      fail($sformatf("weight in the drop window: writes do not span the drop (before the emptying %0d, after %0d)",
                     before_emptying, after_next_round));
  endtask

  // sends count cells on a flow through the generator queue
  task automatic send(input int flow, input int count);
    for (int n = 0; n < count; n++) begin
      desc_flow.push_back(flow);
      desc_last.push_back(n == count - 1);
      desc_pending[flow]++;
    end
  endtask

  task automatic wait_empty(input int flows[$], input int limit, input string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      foreach (flows[i])
        if (model.backlog(flows[i]) != 0 || desc_pending[flows[i]] != 0)
          busy = 1'b1;
      if (busy) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          foreach (flows[i])
            if (model.backlog(flows[i]) != 0)
              $display("%s: flow %0d holds %0d cells, wheel %0d port %0d, last command at cycle %0d", what, flows[i],
                       model.backlog(flows[i]), allowed_wheels[flows[i]][0], model.port[allowed_wheels[flows[i]][0]], last_command_cycle);
          diagnose(allowed_wheels[flows[0]][0]);
          fail($sformatf("%s: cells left after %0d cycles", what, limit));
        end
      end
    end while (busy);
  endtask

  // waits until every descriptor sent has been taken
  task automatic wait_empty_queue(input int limit);
    for (int n = 0; desc_flow.size() != 0 || ing_desc_valid; n++) begin
      if (n > limit)
        fail($sformatf("descriptors still waiting after %0d cycles", limit));
      @(posedge clk);
    end
  endtask

  // waits until a flow has had a command since the given count
  task automatic wait_served(input int flow, input int limit);
    int start;
    start = model.backlog(flow);
    for (int n = 0; n < limit && model.backlog(flow) >= start && start != 0; n++)
      @(posedge clk);
  endtask

  // single-cell flows joining and leaving one wheel, and the two review sequences
  task automatic test_single_cell();
    int port;
    int wheel;
    int flows[$];
    int enqueue_rate;
    int dequeue_rate;
    port = (seed + 5) % PORTS;
    wheel = port + 8 * $urandom_range(31, 0);
    for (int p = 0; p < PORTS; p++)
      depth[p] = $urandom_range(12, 2);
    boot(1'b0, CREDIT_EDGE + 1);

    // six flows on one wheel, two of them moved there
    flows = '{wheel, wheel + 256, wheel + 512, wheel + 768};
    for (int n = 0; n < 2; n++) begin
      int f;
      f = (wheel + 1 + n) % WHEELS + 256 * $urandom_range(3, 0);
      set_flow_wheel(f, wheel);
      flows.push_back(f);
    end
    enable_traffic();
    gen_flows = flows;
    gen_mode = GEN_SINGLE;
    for (int round = 0; round < 8; round++) begin
      gen_refill_percent = $urandom_range(100, 5);
      credit_return_delay = $urandom_range(6, 0);
      wait_cycles(500);
    end
    gen_mode = GEN_OFF;
    credit_return_delay = 0;
    wait_empty(flows, 3000, "six single-cell flows");

    // a refills after its last cell, before b is served
    for (int round = 0; round < 24; round++) begin
      int a;
      int b;
      a = flows[$urandom_range(1, 0)];
      b = flows[$urandom_range(3, 2)];
      send(a, 1);
      send(b, $urandom_range(2, 1));
      wait_served(a, 200);
      wait_cycles($urandom_range(10, 0));
      send(a, 1);
      wait_empty('{a, b}, 2000, "flow refilled after its leave");
      send(a, 1);
      wait_empty('{a, b}, 2000, "flow of a drained wheel refilled");
    end

    // s alone, f1 and f2 join, the visit to s splices them, then g joins
    for (int round = 0; round < 24; round++) begin
      int s;
      send(flows[0], $urandom_range(6, 2));
      wait_cycles($urandom_range(8, 0));
      send(flows[1], $urandom_range(2, 1));
      wait_cycles($urandom_range(3, 0));
      send(flows[2], $urandom_range(2, 1));
      wait_cycles($urandom_range(16, 0));
      send(flows[3], $urandom_range(2, 1));
      wait_empty(flows, 2000, "second splice");
    end

    // every flow holds one cell, over all ports
    flows.delete();
    for (int n = 0; n < 512; n++)
      flows.push_back(2 * n + (seed & 1));
    gen_flows = flows;
    gen_refill_percent = 100;
    for (int p = 0; p < PORTS; p++) begin
      credit_backlog[p] += 40 - depth[p];
      depth[p] = 40;
    end
    gen_mode = GEN_SINGLE;
    wait_cycles(1500);
    measure(3000, enqueue_rate, dequeue_rate);
    $display("FIGURE single_cell_enqueue_per_kcycle %0d", enqueue_rate);
    $display("FIGURE single_cell_dequeue_per_kcycle %0d", dequeue_rate);
    final_checks(1'b0);
  endtask

  // flows whose flow state shares one macro
  task automatic test_one_macro();
    int macro_index;
    int enqueue_rate;
    int dequeue_rate;
    macro_index = seed % (FLOWS / 256);
    for (int p = 0; p < PORTS; p++)
      depth[p] = 48;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();

    // flows numbered 8k and 8k + 4 spread over every macro
    for (int f = 0; f < FLOWS; f += 4)
      gen_flows.push_back(f);
    gen_mode = GEN_BURSTS;
    wait_cycles(3000);
    measure(4000, enqueue_rate, dequeue_rate);
    $display("FIGURE stride_flows_enqueue_per_kcycle %0d", enqueue_rate);
    $display("FIGURE stride_flows_dequeue_per_kcycle %0d", dequeue_rate);
    if (dequeue_rate < 490 || enqueue_rate < 490)
      miss($sformatf("flows 4k reached %0d enqueues and %0d dequeues per 1,000 cycles", enqueue_rate, dequeue_rate));

    // every flow in one macro
    gen_flows.delete();
    for (int f = 0; f < FLOWS; f++)
      if (flow_macro(f) == macro_index)
        gen_flows.push_back(f);
    wait_cycles(3000);
    measure(4000, enqueue_rate, dequeue_rate);
    $display("FIGURE one_macro_enqueue_per_kcycle %0d", enqueue_rate);
    $display("FIGURE one_macro_dequeue_per_kcycle %0d", dequeue_rate);
    if (dequeue_rate < 245 || enqueue_rate < 245)
      miss($sformatf("flows of one macro reached %0d enqueues and %0d dequeues per 1,000 cycles, the specification gives 250",
                     enqueue_rate, dequeue_rate));

    // One cell in every flow of the macro, so that nearly every read misses the write-back buffer and the macro has
    // no cycle to drain it. The buffer then fills past its admission level to its top entries.
    gen_mode = GEN_OFF;
    drain(20000);
    gen_refill_percent = 100;
    gen_mode = GEN_SINGLE;
    wait_cycles(1000);
    measure(3000, enqueue_rate, dequeue_rate);
    $display("FIGURE one_macro_single_enqueue_per_kcycle %0d", enqueue_rate);
    $display("FIGURE one_macro_single_dequeue_per_kcycle %0d", dequeue_rate);
    gen_mode = GEN_OFF;
    wait_empty(gen_flows, 3000, "one cell in every flow of one macro");

    // four flows of each macro in turn
    drain(20000);
    for (int memory = 0; memory < FLOWS / 256; memory++)
      flows_in_turns(memory);
    final_checks(1'b1);
  endtask

  // one flow of the macro on each of ports 0 to 3, enqueued in the order they are served
  task automatic flows_in_turns(input int memory);
    int wheel_flows[$];
    int flows[$];
    int enqueue_rate;
    int dequeue_rate;
    int row;
    logic [31:0] data;
    row = $urandom_range(31, 0);
    for (int p = 0; p < 4; p++) begin
      flows_of_wheel(p + 8 * row, wheel_flows);
      foreach (wheel_flows[i])
        if (flow_macro(wheel_flows[i]) == memory)
          flows.push_back(wheel_flows[i]);
    end
    gen_target = 12;
    prefill(flows);
    gen_flows = flows;
    gen_index = 0;
    gen_mode = GEN_TURNS;
    for (int turn = 0; turn < 4; turn++) begin
      wait_cycles(200);
      // a single flipped bit, so that a write that does meet it leaves the run going
      write_reg(REG_ECC_INJECT, {1'b1, 14'd0, 1'b0, 6'd0, 6'(turn), 4'(memory)});
      measure(600, enqueue_rate, dequeue_rate);
      read_reg(REG_ECC_INJECT, data);
      write_reg(REG_ECC_INJECT, 32'd0);
      $display("macro %0d, four flows in turns, offset %0d: %0d enqueues and %0d dequeues per 1,000 cycles, injection %0s",
               memory, turn, enqueue_rate, dequeue_rate, data[31] ? "armed" : "used");
      if (enqueue_rate < 490 || dequeue_rate < 490)
        miss($sformatf("four flows of macro %0d in turns reached %0d enqueues and %0d dequeues per 1,000 cycles (offset %0d)",
                       memory, enqueue_rate, dequeue_rate, turn));
      if (!data[31]) begin
        miss($sformatf("macro %0d took a write while each of its four flows was read every eight cycles (offset %0d)",
                       memory, turn));
        injected = 1'b1;
      end
      // dropping one descriptor moves the enqueues a slot against the dequeues, so the four turns take every offset
      gen_index = (gen_index + 1) % gen_flows.size();
    end
    gen_mode = GEN_OFF;
    wait_empty(flows, 2000, "four flows in turns");
  endtask

  // descriptors at the port while a window of the enqueue_rate run is open
  bit offer_window = 1'b0;
  longint unsigned offer_taken = 0;
  longint unsigned offer_missing = 0;
  longint unsigned offer_lost_slots = 0;
  longint unsigned offer_last_taken = 0;

  // A slot runs two cycles, so a descriptor taken more than two cycles after the one before marks a slot in which
  // the block refused it.
  always @(posedge clk)
    if (offer_window) begin
      if (ing_desc_valid !== 1'b1)
        offer_missing++;
      if (ing_desc_valid && ing_desc_ready === 1'b1) begin
        if (offer_taken != 0 && cycle - offer_last_taken > 2)
          offer_lost_slots += (cycle - offer_last_taken - 1) / 2;
        offer_taken++;
        offer_last_taken = cycle;
      end
    end

  // one single-cell descriptor a cycle, each for a flow drawn over all flows
  bit uniform_feed = 1'b0;

  always @(posedge clk)
    if (uniform_feed)
      for (int n = 0; n < 2 && desc_flow.size() < 6; n++) begin
        int f;
        f = $urandom_range(FLOWS - 1, 0);
        desc_flow.push_back(f);
        desc_last.push_back(1'b1);
        desc_pending[f]++;
      end

  // pointers of the other link bank, kept out of the ingress pool
  bit bank_filter = 1'b0;
  int bank_kept = 0;
  int bank_reserve[$];

  always @(negedge clk)
    if (bank_filter)
      for (int i = ingress_pool.size() - 1; i >= 0; i--)
        if ((ingress_pool[i] & 1) != bank_kept) begin
          bank_reserve.push_back(ingress_pool[i]);
          ingress_pool.delete(i);
        end

  // Every slot of the window must take the offered descriptor. The dequeues are printed only, since passes cost
  // dequeues in these loads.
  task automatic rate_window(input string load, input int window);
    longint unsigned dequeue_start;
    int enqueue_rate;
    int dequeue_rate;
    dequeue_start = dequeues;
    offer_taken = 0;
    offer_missing = 0;
    offer_lost_slots = 0;
    offer_window = 1'b1;
    wait_cycles(window);
    offer_window = 1'b0;
    enqueue_rate = int'(offer_taken * 10000 / window);
    dequeue_rate = int'((dequeues - dequeue_start) * 10000 / window);
    $display("FIGURE rate_%s_enqueue_per_kcycle %0d.%0d", load, enqueue_rate / 10, enqueue_rate % 10);
    $display("FIGURE rate_%s_dequeue_per_kcycle %0d.%0d", load, dequeue_rate / 10, dequeue_rate % 10);
    $display("FIGURE rate_%s_lost_slots %0d", load, offer_lost_slots);
    if (offer_missing != 0)
      fail($sformatf("%s: no descriptor offered in %0d cycles of the window", load, offer_missing));
    if (offer_taken != window / 2 || offer_lost_slots != 0)
      miss($sformatf("%s: %0d descriptors taken in %0d cycles, %0d slots refused", load, offer_taken, window,
                     offer_lost_slots));
  endtask

  // one descriptor offered every cycle: single cells over all flows, a backlog on 128 flows, and single cells whose
  // pointers are all in one link bank
  task automatic test_enqueue_rate();
    int flows[$];
    int waited;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 32;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    credit_return_delay = 0;
    return_delay_min = 2;
    return_delay_max = 30;
    ingress_pool_limit = 48;

    uniform_feed = 1'b1;
    wait_cycles(2000);
    rate_window("spread", 8000);
    uniform_feed = 1'b0;
    drain(20000);

    // 128 flows held at about 20 cells, each refilled below 40 so that a descriptor is always due
    for (int f = 0; f < FLOWS; f++)
      flows.push_back(f);
    flows.shuffle();
    flows = flows[0:127];
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b1;
    gen_flows = flows;
    gen_target = 20;
    gen_mode = GEN_BACKLOG;
    waited = 0;
    while (backlog_total() < 20 * flows.size()) begin
      wait_cycles(100);
      waited += 100;
      if (waited > 8000)
        fail($sformatf("backlog of %0d cells after %0d cycles of prefill", backlog_total(), waited));
    end
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b0;
    gen_target = 40;
    wait_cycles(2000);
    rate_window("backlog", 8000);
    $display("backlog: %0d cells on %0d flows at the end of the window", backlog_total(), flows.size());
    drain(20000);

    // the ingress takes every pointer and keeps those of one link bank for descriptors
    bank_kept = seed & 1;
    ingress_pool_limit = POINTERS + 1;
    waited = 0;
    while (pointers_at_block() != 0) begin
      wait_cycles(100);
      waited += 100;
      if (waited > 20000)
        fail($sformatf("%0d pointers still at the block after %0d cycles", pointers_at_block(), waited));
    end
    bank_filter = 1'b1;
    ingress_pool_limit = 48;
    uniform_feed = 1'b1;
    waited = 0;
    while (ingress_pool.size() > 48) begin
      wait_cycles(100);
      waited += 100;
      if (waited > 8000)
        fail($sformatf("ingress pool still holds %0d pointers after %0d cycles", ingress_pool.size(), waited));
    end
    wait_cycles(2000);
    rate_window("one_bank", 8000);
    uniform_feed = 1'b0;
    bank_filter = 1'b0;
    foreach (bank_reserve[i])
      ingress_pool.push_back(bank_reserve[i]);
    bank_reserve.delete();

    // the sweep gives the pool back by dropped descriptors, which need flow numbers from FLOWS up
    if (FLOWS < 2048) begin
      final_checks(1'b1);
    end else begin
      miss("pointer sweep not run: no flow number is left for a dropped descriptor at 2,048 flows");
      final_checks(1'b0);
    end
  endtask

  // ring edges of the port-change sweep stand this far after a clk edge, in ps
  int port_sweep_offset_ps = -1;

  // Drives a request at a ring edge of the sweep's phase whose clk edge count has the given parity, and returns the
  // count of the last clk edge at or before the ring edge that samples the request.
  task automatic request_at_phase(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                  input int parity, output longint sample_edge);
    localparam int LEAD = 4;
    realtime ring_edge;
    realtime since;
    int clk_edges;
    int offset_ps;
    bit found;

    found = 1'b0;
    for (int n = 0; n < 800 && !found; n++) begin
      @(negedge ring_master_clk);
      ring_edge = $realtime + RING_PERIOD_NS * (LEAD + 1.5);
      since = ring_edge - clk_edge_time;
      clk_edges = $rtoi(since / period_ns);
      offset_ps = $rtoi((since - clk_edges * period_ns) * 1000.0 + 0.5);
      if (int'((clk_edge_count + clk_edges) % 2) == parity) begin
        if (port_sweep_offset_ps < 0)
          port_sweep_offset_ps = offset_ps;
        found = (offset_ps == port_sweep_offset_ps);
      end
    end
    if (!found)
      fail($sformatf("port sweep: no ring edge %0d ps after a clk edge of parity %0d in 800 ring cycles",
                     port_sweep_offset_ps, parity));
    sample_edge = longint'(clk_edge_count) + clk_edges;
    fork
      begin
        repeat (LEAD) @(negedge ring_master_clk);
        ring_request(write, address, wdata);
      end
    join_none
  endtask

  // queues cells of a flow so that the first is accepted at the given clk edge
  task automatic place_cells(input int flow, input int count, input longint target);
    if (longint'(clk_edge_count) + 2 > target)
      fail($sformatf("cells of flow %0d for edge %0d cannot be placed at edge %0d", flow, target, clk_edge_count));
    while (longint'(clk_edge_count) + 2 < target)
      @(negedge clk);
    send(flow, count);
  endtask

  // edge at which the newest cell of a flow was accepted, once it has been
  task automatic accepted_edge(input int flow, output longint accepted);
    for (int n = 0; desc_pending[flow] != 0; n++) begin
      if (n > 100)
        fail($sformatf("cell of flow %0d not accepted within 100 cycles", flow));
      @(negedge clk);
    end
    accepted = longint'(model.cells[flow][model.cells[flow].size() - 1] >> 13);
  endtask

  // gives a held port some of the credits due back to it
  task automatic release_credits(input int port, input int count);
    for (int n = 0; n < count && credit_due[port].size() != 0; n++) begin
      void'(credit_due[port].pop_front());
      credit_backlog[port]++;
    end
    while (credit_backlog[port] != 0)
      @(posedge clk);
    wait_cycles(4);
  endtask

  // A port change of an idle wheel meets the first cell of one of its flows, with no credits on either port until
  // the answer. A write that is answered OK must take every cell accepted after the answer to the new port.
  task automatic port_change_beside_join(input int busy_port);
    localparam int DELAYS = 21;
    int ports[2];
    int helpers[2];
    int from;
    int to;
    int wheel;
    int flow;
    longint sample_edge;
    longint first_edge;
    logic [1:0] op;
    logic [31:0] data;
    bit answered;
    string outcome[2];

    ports = '{(busy_port + 3) % PORTS, (busy_port + 6) % PORTS};
    helpers = '{ports[0] + 8 * 31, ports[1] + 8 * 31};
    port_sweep_offset_ps = -1;
    for (int c = 0; c < 2; c++)
      starve_port(ports[c], helpers[c]);

    for (int c = 0; c < 2; c++) begin
      outcome[c] = "";
      from = ports[c];
      to = ports[1 - c];
      for (int d = 0; d < DELAYS; d++) begin
        wheel = from + 8 * d;
        flow = wheel + 256 * $urandom_range(3, 0);
        request_at_phase(1'b1, REG_WHEEL_CONFIG + wheel, {13'd0, to[2:0], 5'd0, 11'd1}, c, sample_edge);
        place_cells(flow, 8, sample_edge + d);
        accepted_edge(flow, first_edge);
        first_edge = longint'(model.cells[flow][0] >> 13);
        if (first_edge != sample_edge + d)
          fail($sformatf("port sweep: first cell of flow %0d accepted at edge %0d, placed for edge %0d", flow,
                         first_edge, sample_edge + d));
        ring_wait(REG_WHEEL_CONFIG + wheel, op, data, answered);
        if (!answered)
          fail($sformatf("port sweep: no answer to the port change of wheel %0d", wheel));
        if (op == 2'b10) begin
          $display("port change of wheel %0d from %0d to %0d answered OK, first cell of flow %0d at edge %0d of the write (parity %0d)",
                   wheel, from, to, flow, d, c);
          former_port_flow = flow;
          former_port = from;
          former_port_cells = model.backlog(flow);
          model.set_port(wheel, to);
          outcome[c] = {outcome[c], "A"};
        end else if (op == 2'b11 && data == 32'd4) begin
          outcome[c] = {outcome[c], "R"};
        end else begin
          fail($sformatf("port sweep: port change of wheel %0d answered op %b data %0d", wheel, op, data));
        end

        // eight more cells after the answer, then credits on both ports
        send(flow, 8);
        wait_empty_queue(200);
        release_credits(from, 16);
        release_credits(to, 16);
        wait_empty('{flow}, 2000, $sformatf("port change of wheel %0d beside the join of flow %0d", wheel, flow));
        former_port_flow = -1;
        for (int i = 0; i < 2; i++)
          starve_port(ports[i], helpers[i]);
      end
      $display("port change from %0d to %0d beside a first cell at edges 0 to %0d of the write (parity %0d, %0d ps): %s",
               from, to, DELAYS - 1, c, port_sweep_offset_ps, outcome[c]);
      if (outcome[c][0] != "R" || outcome[c][DELAYS - 1] != "A")
        fail($sformatf("port sweep: parity %0d does not span the join (%s)", c, outcome[c]));
    end
    for (int c = 0; c < 2; c++)
      credit_hold[ports[c]] = 1'b0;
  endtask

  // The only flow of a wheel gets two cells while the port holds two credits, so that two visits are in flight
  // when its count-only join lands. Its last cell must unlink it.
  task automatic last_cell_beside_second_visit(input int busy_port);
    localparam int GAPS = 41;
    int port;
    int wheel;
    int flow;
    longint first;
    longint first_edge;
    longint second_edge;
    logic [1:0] op;
    logic [31:0] data;

    port = (busy_port + 4) % PORTS;
    wheel = port + 8 * $urandom_range(30, 0);
    flow = wheel;
    starve_port(port, port + 8 * 31);
    for (int c = 0; c < 2; c++)
      for (int gap = 1; gap <= GAPS; gap++) begin
        release_credits(port, 2);
        first = longint'(clk_edge_count) + 4;
        if (int'(first % 2) != c)
          first++;
        place_cells(flow, 1, first);
        if (gap >= 2) begin
          accepted_edge(flow, first_edge);
          place_cells(flow, 1, first + gap);
        end else begin
          send(flow, 1);
        end
        accepted_edge(flow, second_edge);
        if (gap < 2)
          first_edge = longint'(model.cells[flow][0] >> 13);
        if (first_edge != first || second_edge != first + gap)
          fail($sformatf("last cell sweep: cells of flow %0d accepted at edges %0d and %0d, placed for %0d and %0d",
                         flow, first_edge, second_edge, first, first + gap));
        wait_empty('{flow}, 1000, "last cell beside a second visit");
        wait_cycles(40);
        ring_access(1'b1, REG_FLOW_WHEEL + flow, wheel, op, data);
        if (op != 2'b10)
          fail($sformatf("FLOW_WHEEL write of flow %0d answered op %b data %0d 40 cycles after its last cell left (cells at edges a and a + %0d, a of parity %0d)",
                         flow, op, data, gap, c));
        wait_cycles(20);
      end
    $display("last cell beside a second visit: flow %0d unlinked after cells at edges a and a + 1 to %0d, both parities",
             flow, GAPS);
    credit_hold[port] = 1'b0;
  endtask

  // wheel joins into a slot whose round is in flight
  task automatic test_wheel_join();
    int port;
    int lone;
    int joiner;
    int wheels[$];
    int shares[$];
    port = (seed + 1) % PORTS;
    lone = port + 8 * $urandom_range(31, 0);
    joiner = (lone + 8 * $urandom_range(30, 1)) % WHEELS;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 24;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();

    // the lone wheel is served back to back while the other joins
    gen_flows = '{lone};
    gen_target = 16;
    gen_mode = GEN_BACKLOG;
    wait_cycles(300);
    for (int round = 0; round < 30; round++) begin
      send(joiner + 256 * $urandom_range(3, 0), $urandom_range(4, 1));
      wait_cycles($urandom_range(60, 2));
    end
    wait_empty('{joiner, joiner + 256, joiner + 512, joiner + 768}, 3000, "joining wheel");

    // the lone wheel's only flow refills a few cycles after it empties
    gen_mode = GEN_OFF;
    wait_empty('{lone}, 2000, "lone wheel");
    gen_flows = '{joiner};
    gen_mode = GEN_BACKLOG;
    for (int round = 0; round < 40; round++) begin
      send(lone, 1);
      wait_served(lone, 400);
      wait_cycles(round % 14);
    end
    gen_mode = GEN_OFF;
    wait_empty('{lone, joiner}, 2000, "refilled lone wheel");

    // both backlogged: one visit each per round
    lockstep = 1'b1;
    prefill('{lone, joiner});
    wait_cycles(800);
    start_window();
    wait_cycles(3000);
    wheels = '{lone, joiner};
    shares = '{1, 1};
    compare_shares("joined wheel against lone wheel", wheels, shares);
    lockstep = 1'b0;
    gen_mode = GEN_OFF;
    wait_empty('{lone, joiner}, 2000, "both wheels backlogged");

    port_change_beside_join(port);
    last_cell_beside_second_visit(port);
    final_checks(1'b0);
  endtask

  // The ingress takes 120 pointers and keeps them, then sends 100 descriptors of flows beyond FLOWS back to back.
  // The block must take them at its descriptor rate, one every two cycles, whatever its cache holds.
  task automatic drop_stall();
    localparam int DROPS = 100;
    int waited;
    logic [31:0] count_before;
    logic [31:0] count_after;
    ingress_pool_limit = 120;
    waited = 0;
    while (ingress_pool.size() < 120 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (ingress_pool.size() < 120)
      fail($sformatf("drop stall: the ingress got %0d pointers of 120", ingress_pool.size()));
    free_ready_percent = 0;
    wait_cycles(200);

    read_reg(REG_DESC_DROP, count_before);
    drop_accepts.delete();
    drop_count_probe = 1'b1;
    for (int n = 0; n < DROPS; n++) begin
      desc_flow.push_back(FLOWS + $urandom_range(FLOWS - 1, 0));
      desc_last.push_back(1'b1);
    end
    waited = 0;
    while (drop_accepts.size() < DROPS && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (drop_accepts.size() < DROPS)
      fail($sformatf("drop stall: %0d of %0d dropped descriptors taken in %0d cycles, ing_desc_ready last low at cycle %0d",
                     drop_accepts.size(), DROPS, waited, last_ready_low));
    else if (drop_accepts[DROPS - 1] - drop_accepts[0] > 2 * (DROPS - 1))
      fail($sformatf("drop stall: %0d dropped descriptors taken in %0d cycles, more than two cycles each", DROPS,
                     drop_accepts[DROPS - 1] - drop_accepts[0] + 1));
    else
      $display("drop stall: %0d dropped descriptors taken in %0d cycles", DROPS,
               drop_accepts[DROPS - 1] - drop_accepts[0] + 1);
    wait_cycles(40);
    drop_count_probe = 1'b0;
    free_ready_percent = 100;
    read_reg(REG_DESC_DROP, count_after);
    if (count_after - count_before != DROPS)
      fail($sformatf("drop stall: DESC_DROP_COUNT rose by %0d for %0d drops", count_after - count_before, DROPS));
  endtask

  // Seven ports dequeue at the full rate from flows that the ingress keeps topped up, and pointers come back 2 to 24
  // cycles count_after their commands. The eighth port has no credit and one cell of a flow queued. A dropped descriptor
  // and right behind it a second cell of the flow are accepted, and a credit 13 to 15 edges later lets the first
  // cell's command out. That command comes 16 or more edges count_after the second cell and must count it.
  task automatic late_descriptor();
    localparam int TRIALS = 16;
    int port;
    int flow;
    int spare;
    int flows[$];
    longint unsigned accepted;
    int waited;
    drain(20000);
    port = $urandom_range(PORTS - 1, 0);
    flow = -1;
    spare = -1;
    for (int f = 0; f < FLOWS; f++)
      if (model.port[model.flow_wheel[f]] != port) begin
        if (f >= 64 && f < 96)
          flows.push_back(f + PORTS * $urandom_range(FLOWS / PORTS - 13, 0));
      end else if (flow < 0)
        flow = f + PORTS * $urandom_range(15, 0);
      else if (spare < 0 && f > flow)
        spare = f;
    flows = flows.unique();
    gen_flows = flows;
    gen_target = 8;
    return_delay_min = 2;
    return_delay_max = 24;
    gen_mode = GEN_BACKLOG;
    starve_port(port, spare);
    send(flow, 1);
    wait_cycles(100);

    probe_flow = flow;
    for (int trial = 0; trial < TRIALS; trial++) begin
      probe_accept = 0;
      probe_command = 0;
      desc_flow.push_back(FLOWS + $urandom_range(FLOWS - 1, 0));
      desc_last.push_back(1'b1);
      send(flow, 1);
      waited = 0;
      while (probe_accept == 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (probe_accept == 0)
        fail($sformatf("late descriptor: a cell of flow %0d not taken in 2000 cycles", flow));
      accepted = probe_accept;
      while (cycle < accepted + 13 + trial % 3)
        @(posedge clk);
      void'(credit_due[port].pop_front());
      advertise(port, 1);
      waited = 0;
      while (probe_command == 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (probe_command == 0)
        fail($sformatf("late descriptor: no command of flow %0d within 200 cycles of its credit", flow));
      else if (probe_command < accepted + DEPTH_SETTLE)
        fail($sformatf("late descriptor: command %0d edges after the second cell, too early to place",
                       probe_command - accepted));
      else if (probe_depth != 1)
        fail($sformatf("late descriptor: flow %0d cell behind a drop accepted at edge %0d, the command at edge %0d (+%0d) carries depth %0d, expected 1",
                       flow, accepted, probe_command, probe_command - accepted, probe_depth));
      else
        $display("late descriptor: command %0d edges after the cell behind the drop, depth %0d", probe_command - accepted,
                 probe_depth);
      wait_cycles(60);
    end
    probe_flow = -1;
    credit_hold[port] = 1'b0;
    gen_mode = GEN_OFF;
    return_delay_min = 0;
  endtask

  // free-list spill and refill, returns into a full cache, drops
  task automatic test_free_list();
    int held;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 32;
    boot(1'b0, CREDIT_EDGE + 2);
    enable_traffic();
    drop_stall();

    // the ingress takes every pointer
    ingress_pool_limit = POINTERS + 1;
    wait_cycles(9000);
    if (ingress_pool.size() != POINTERS)
      fail($sformatf("the ingress got %0d pointers of %0d", ingress_pool.size(), POINTERS));
    if (ing_free_valid === 1'b1)
      fail("free pointer offered with none left");

    // queue them all with the credits held, 300 of them on one flow so that its depth saturates
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b1;
    send($urandom_range(FLOWS - 1, 0), 300);
    for (int f = 0; f < FLOWS; f++)
      gen_flows.push_back(f);
    return_delay_max = 0;
    gen_mode = GEN_BURSTS;
    while (ingress_pool.size() > 0)
      @(posedge clk);
    gen_mode = GEN_OFF;
    desc_flow.delete();
    desc_last.delete();
    for (int f = 0; f < FLOWS; f++)
      desc_pending[f] = 0;
    wait_cycles(200);

    // returns flood the cache while the ingress takes nothing
    free_ready_percent = 0;
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b0;
    wait_cycles(12000);
    held = backlog_total();
    $display("cells still queued with the ingress stopped: %0d", held);

    // mixed traffic with drops and a slow ingress
    ingress_pool_limit = 16;
    gen_drop_percent = 10;
    gen_mode = GEN_BURSTS;
    for (int round = 0; round < 10; round++) begin
      free_ready_percent = $urandom_range(100, 10);
      return_delay_max = $urandom_range(40, 0);
      wait_cycles(500);
    end
    gen_drop_percent = 0;
    free_ready_percent = 100;
    late_descriptor();
    final_checks(1'b1);
  endtask

  // credit rules: pulses from the first counted edge, saturation, one credit, lost decisions
  task automatic test_credits();
    logic [31:0] data;
    int port;
    int spare;
    int flows[$];
    int count;
    port = (seed + 2) % PORTS;
    for (int p = 0; p < PORTS; p++)
      depth[p] = $urandom_range(40, 1);
    depth[port] = 16;
    spare = port ^ 7;
    depth[spare] = 255;
    boot(1'b0, CREDIT_EDGE);
    check_credits("after init");

    // one pulse beyond 255 saturates
    advertise(spare, 1);
    wait_cycles(10);
    expect_reg(REG_CREDIT + spare, 32'hff, 32'd255, "saturated credit");
    expect_reg(REG_STATUS, 32'h08, 32'h08, "credit_overflow after the extra pulse");
    write_reg(REG_STATUS, 32'h08);
    expect_reg(REG_STATUS, 32'h08, 32'h00, "credit_overflow after its clear");
    overflow_expected = 1'b0;
    enable_traffic();

    // latency from a pulse to a port waiting only for credit
    for (int n = 0; n < 4; n++)
      flows.push_back(port + 8 * $urandom_range(31, 0) + 256 * n);
    flows = flows.unique();
    gen_flows = flows;
    gen_target = 6;
    gen_mode = GEN_BACKLOG;
    credit_hold[port] = 1'b1;
    wait_cycles(300);
    for (int round = 0; round < 24; round++) begin
      longint unsigned commands_start;
      int pulses;
      while (last_command_cycle + 30 > cycle)
        @(posedge clk);
      pulses = (round % 3 == 0) ? $urandom_range(3, 2) : 1;
      commands_start = port_commands[port];
      latency_seen = -1;
      latency_start = 0;
      latency_port = port;
      latency_probe = 1'b1;
      for (int n = 0; n < pulses; n++)
        void'(credit_due[port].pop_front());
      advertise(port, pulses);
      wait_cycles(60);
      latency_probe = 1'b0;
      if (port_commands[port] - commands_start != pulses)
        fail($sformatf("%0d pulses gave %0d commands", pulses, port_commands[port] - commands_start));
      if (latency_seen < 0 || latency_seen > CREDIT_LATENCY_LIMIT)
        fail($sformatf("command %0d cycles after its credit, limit %0d", latency_seen, CREDIT_LATENCY_LIMIT));
      if (latency_seen > latency_max)
        latency_max = latency_seen;
    end
    $display("FIGURE credit_to_command_cycles %0d", latency_max);

    // one credit left at the full rate
    count = 0;
    while (credit_due[port].size() > 1) begin
      void'(credit_due[port].pop_back());
      count++;
    end
    credit_hold[port] = 1'b0;
    wait_cycles(2000);
    read_reg(REG_CREDIT + port, data);
    if (data[7:0] > 1)
      fail($sformatf("port with one credit in circulation holds %0d", data[7:0]));
    credit_hold[port] = 1'b1;
    wait_cycles(60);
    advertise(port, count);
    credit_hold[port] = 1'b0;
    gen_mode = GEN_OFF;
    wait_empty(flows, 3000, "one-credit port");

    // lost decisions must not leak credits
    flows.delete();
    for (int n = 0; n < 24; n++)
      flows.push_back(port + 8 * n);
    gen_flows = flows;
    gen_mode = GEN_SINGLE;
    for (int round = 0; round < 6; round++) begin
      gen_refill_percent = $urandom_range(60, 3);
      credit_return_delay = $urandom_range(3, 0);
      wait_cycles(600);
    end
    credit_return_delay = 0;
    final_checks(1'b0);
  endtask

  // ring edges of the clear sweep stand this far after a clk edge, in ps
  int sweep_offset_ps = -1;

  // One access driven at a ring edge of the sweep's phase, beside a dropped descriptor that the block accepts
  // delay edges after the first clk edge behind that ring edge. The phase of the two clocks recurs with either
  // slot phase in turn, and parity picks one.
  task automatic access_beside_drop(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                    input int parity, input int delay, output logic [31:0] rdata);
    localparam int LEAD = 4;
    realtime ring_edge;
    realtime since;
    int clk_edges;
    int offset_ps;
    longint accept_edge;
    logic [1:0] op;
    bit answered;
    bit found;

    found = 1'b0;
    for (int n = 0; n < 800 && !found; n++) begin
      @(negedge ring_master_clk);
      ring_edge = $realtime + RING_PERIOD_NS * (LEAD + 0.5);
      since = ring_edge - clk_edge_time;
      clk_edges = $rtoi(since / period_ns);
      offset_ps = $rtoi((since - clk_edges * period_ns) * 1000.0 + 0.5);
      if (int'((clk_edge_count + clk_edges) % 2) == parity) begin
        if (sweep_offset_ps < 0)
          sweep_offset_ps = offset_ps;
        found = (offset_ps == sweep_offset_ps);
      end
    end
    if (!found)
      fail($sformatf("clear sweep: no ring edge %0d ps after a clk edge of parity %0d in 800 ring cycles",
                     sweep_offset_ps, parity));

    accept_edge = longint'(clk_edge_count) + clk_edges + 1 + delay;
    if (accept_edge < longint'(clk_edge_count) + 2)
      fail($sformatf("clear sweep: a drop %0d edges from the request cannot be placed", delay));
    drop_accept_cycle = 0;
    fork
      begin
        repeat (LEAD) @(negedge ring_master_clk);
        ring_request(write, address, wdata);
      end
      begin
        // the ingress raises valid at the edge after this one, and the block takes the descriptor at the next
        while (longint'(clk_edge_count) + 2 < accept_edge)
          @(negedge clk);
        desc_flow.push_back(FLOWS + $urandom_range(2047 - FLOWS, 0));
        desc_last.push_back(1'b1);
      end
    join
    ring_wait(address, op, rdata, answered);
    if (!answered || op != 2'b10)
      fail($sformatf("clear sweep: access to %h answered %0d op %b data %h", address, answered, op, rdata));
    wait_cycles(40);
    if (drop_accept_cycle != accept_edge)
      fail($sformatf("clear sweep: drop accepted at edge %0d, placed for edge %0d", drop_accept_cycle, accept_edge));
  endtask

  task automatic drop_count_read(input int parity, input int delay, output bit seen);
    logic [31:0] earlier;
    logic [31:0] data;
    read_reg(REG_DESC_DROP, earlier);
    access_beside_drop(1'b0, REG_DESC_DROP, 32'd0, parity, delay, data);
    if (data != earlier && data != earlier + 1)
      fail($sformatf("clear sweep: DESC_DROP_COUNT read %0d beside one drop, %0d before", data, earlier));
    seen = (data == earlier + 1);
  endtask

  task automatic drop_status_read(input int parity, input int delay, output bit seen);
    logic [31:0] data;
    write_reg(REG_STATUS, 32'h10);
    read_reg(REG_STATUS, data);
    if (data[4])
      fail("clear sweep: STATUS.descriptor_dropped still set after its clear");
    access_beside_drop(1'b0, REG_STATUS, 32'd0, parity, delay, data);
    seen = data[4];
  endtask

  task automatic drop_count_write(input int parity, input int delay, output int after);
    logic [31:0] data;
    access_beside_drop(1'b1, REG_DESC_DROP, 32'd0, parity, delay, data);
    read_reg(REG_DESC_DROP, data);
    after = int'(data);
  endtask

  task automatic drop_status_write(input int parity, input int delay, output int after);
    logic [31:0] data;
    access_beside_drop(1'b1, REG_STATUS, 32'h10, parity, delay, data);
    read_reg(REG_STATUS, data);
    after = int'(data[4]);
  endtask

  task automatic judge_clear(input string name, input int parity, input int delay, input bit seen, input int after);
    if (after > 1)
      miss($sformatf("%s reads %0d after a write beside one drop (drop at edge %0d of the request, parity %0d)",
                     name, after, delay, parity));
    else if (!seen && after == 0)
      miss($sformatf("%s write cleared a drop in its own cycle, which a read in its place does not see (drop at edge %0d of the request, parity %0d)",
                     name, delay, parity));
    else if (seen && after == 1)
      miss($sformatf("%s write kept a drop that a read in its place sees (drop at edge %0d of the request, parity %0d)",
                     name, delay, parity));
  endtask

  // A read is made in the cycle in which a write would take effect, so it sees a drop exactly when the drop lands
  // before that cycle. The reads find the cycle for both slot phases, and a write beside each drop must keep every
  // drop that the read in its place misses and clear every one that it sees.
  task automatic check_clear_beside_event();
    localparam int WINDOW = 3;
    int low[2];
    int high[2];
    int middle;
    int delay;
    int after;
    bit seen;
    bit count_seen;
    bit status_seen[2][2 * WINDOW + 1];
    int status_steps;
    logic [31:0] data;

    ring_foreign_percent = 0;
    sweep_offset_ps = -1;
    read_reg(REG_DESC_DROP, data);
    if (data == 0) begin
      desc_flow.push_back(FLOWS);
      desc_last.push_back(1'b1);
      wait_cycles(60);
    end

    // the first drop that a read no longer sees
    for (int c = 0; c < 2; c++) begin
      low[c] = -12;
      high[c] = 36;
      drop_count_read(c, low[c], seen);
      if (!seen)
        fail($sformatf("clear sweep: a read misses a drop %0d edges ahead of its request", -low[c]));
      drop_count_read(c, high[c], seen);
      if (seen)
        fail($sformatf("clear sweep: a read sees a drop %0d edges behind its request", high[c]));
    end
    while (high[0] - low[0] > 1 || high[1] - low[1] > 1)
      for (int c = 0; c < 2; c++)
        if (high[c] - low[c] > 1) begin
          middle = (low[c] + high[c]) / 2;
          drop_count_read(c, middle, seen);
          if (seen)
            low[c] = middle;
          else
            high[c] = middle;
        end
    $display("clear sweep: ring edges %0d ps after a clk edge, a read misses drops from edge %0d (parity 0) and %0d (parity 1)",
             sweep_offset_ps, high[0], high[1]);

    for (int d = -WINDOW; d <= WINDOW; d++)
      for (int c = 0; c < 2; c++) begin
        delay = high[c] + d;
        drop_count_read(c, delay, count_seen);
        if (count_seen != (d < 0))
          fail($sformatf("clear sweep: a read beside a drop at edge %0d (parity %0d) saw it %0d, not as before",
                         delay, c, count_seen));
        drop_status_read(c, delay, status_seen[c][d + WINDOW]);
        drop_count_write(c, delay, after);
        judge_clear("DESC_DROP_COUNT", c, delay, count_seen, after);
        drop_status_write(c, delay, after);
        judge_clear("STATUS.descriptor_dropped", c, delay, status_seen[c][d + WINDOW], after);
      end

    // the bit's own step must lie inside the window, or its writes were not placed around their cycle
    for (int c = 0; c < 2; c++) begin
      status_steps = 0;
      for (int i = 0; i < 2 * WINDOW; i++)
        if (status_seen[c][i] != status_seen[c][i + 1])
          status_steps++;
      if (status_steps != 1 || !status_seen[c][0])
        fail($sformatf("clear sweep: reads of STATUS beside drops at edges %0d to %0d (parity %0d) do not step once",
                       high[c] - WINDOW, high[c] + WINDOW, c));
    end
    write_reg(REG_STATUS, 32'h10);
    write_reg(REG_DESC_DROP, 32'd0);
    ring_foreign_percent = 30;
  endtask

  // register access, refused writes and reconfiguration in traffic
  task automatic test_ring();
    logic [31:0] data;
    logic [1:0] op;
    bit answered;
    int wheel;
    int idle_wheel;
    int flow;
    int new_wheel;
    int port;
    int members;
    int partner;
    int filler;
    int candidate;
    int wheel_flows[$];
    int refused_flows[$];
    int rounds;
    int cells_allowed;
    bit taken;
    longint unsigned commands_before;
    longint unsigned forwarded_before;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 24;
    ring_node_id = 6'(seed * 7 + 3);
    boot(1'b1, CREDIT_EDGE + 5);
    ring_foreign_percent = 30;

    // register map
    expect_error(1'b0, 16'h0009, 32'd0, 32'd3, "unmapped 0x0009");
    expect_error(1'b0, 16'h0018, 32'd0, 32'd3, "unmapped 0x0018");
    expect_error(1'b1, 16'h0020, 32'd5, 32'd3, "unmapped write 0x0020");
    expect_error(1'b0, REG_FLOW_WHEEL + FLOWS, 32'd0, 32'd3, "FLOW_WHEEL beyond FLOWS");
    expect_error(1'b0, 16'h2100, 32'd0, 32'd3, "WHEEL_CONFIG beyond the wheels");
    expect_error(1'b0, 16'h3000, 32'd0, 32'd3, "unmapped 0x3000");
    write_reg(REG_ID, 32'h12345678);
    expect_reg(REG_ID, 32'hffffffff, ID_VALUE, "ID after a write");
    write_reg(REG_ECC_INJECT, 32'h0001_2345);
    expect_reg(REG_ECC_INJECT, 32'hffffffff, 32'h0001_2345, "ECC_INJECT read back");
    write_reg(REG_ECC_INJECT, 32'd0);
    for (int p = 0; p < PORTS; p++)
      expect_reg(REG_CREDIT + p, 32'hffffffff, depth[p], "CREDIT before traffic");
    for (int n = 0; n < 6; n++) begin
      wheel = $urandom_range(WHEELS - 1, 0);
      expect_reg(REG_WHEEL_CONFIG + wheel, 32'hffffffff, {13'd0, 3'(wheel), 16'd1}, "WHEEL_CONFIG default");
      flow = $urandom_range(FLOWS - 1, 0);
      expect_reg(REG_FLOW_WHEEL + flow, 32'hffffffff, flow % WHEELS, "FLOW_WHEEL default");
    end

    // a second request while one is in progress is busy
    ring_request(1'b0, REG_WHEEL_CONFIG + 17, 32'd0);
    ring_request(1'b0, REG_ID, 32'd0);
    ring_wait(REG_ID, op, data, answered);
    if (!answered || op != 2'b11 || data != 32'd1)
      fail($sformatf("request during another answered op %b data %0d", op, data));
    ring_wait(REG_WHEEL_CONFIG + 17, op, data, answered);
    if (!answered || op != 2'b10 || data != {13'd0, 3'd1, 16'd1})
      fail($sformatf("first of two requests answered op %b data %h", op, data));

    enable_traffic();
    for (int f = 0; f < FLOWS; f += 3)
      gen_flows.push_back(f);
    gen_mode = GEN_BURSTS;
    wait_cycles(1000);

    // flows outside the generator move to a wheel on another port in traffic
    for (int n = 0; n < 4; n++) begin
      flow = 3 * $urandom_range((FLOWS - 2) / 3, 0) + 1;
      wheel = model.flow_wheel[flow];
      port = model.port[wheel];
      new_wheel = (wheel + 1 + 8 * $urandom_range(30, 0)) % WHEELS;

      // more cells than the held port has credits keep the flow linked
      credit_hold[port] = 1'b1;
      send(flow, depth[port] + 4);
      while (desc_pending[flow] != 0)
        @(posedge clk);
      wait_cycles(DEPTH_SETTLE + 4);
      write_flow_wheel(flow, new_wheel, taken);
      if (model.backlog(flow) == 0)
        fail($sformatf("flow %0d drained while port %0d was held", flow, port));
      expect_reg(REG_FLOW_WHEEL + flow, 32'hff, wheel, "FLOW_WHEEL after a refused write");
      credit_hold[port] = 1'b0;
      wait_empty('{flow}, 4000, "flow kept on its wheel");

      // a drained flow leaves its ring only when the flow before it is served, so another flow
      // of the wheel is kept backlogged while the write is repeated. The flow may sit on a wheel
      // that an earlier pass moved it to, so every flow is searched.
      partner = -1;
      for (int k = 1; k < FLOWS && partner < 0; k++) begin
        candidate = (flow + k) % FLOWS;
        if (model.flow_wheel[candidate] == wheel && candidate % 3 != 0)
          partner = candidate;
      end
      if (partner < 0)
        fail($sformatf("no other flow on wheel %0d", wheel));
      taken = 1'b0;
      for (int attempt = 0; attempt < 20 && !taken; attempt++) begin
        send(partner, 2);
        write_flow_wheel(flow, new_wheel, taken);
        if (!taken)
          wait_cycles(100);
      end
      if (!taken)
        miss($sformatf("FLOW_WHEEL write of drained flow %0d refused 20 times with flow %0d of its wheel served", flow, partner));
      wait_empty('{partner}, 4000, "other flow of the wheel");
      expect_reg(REG_FLOW_WHEEL + flow, 32'hff, model.flow_wheel[flow], "FLOW_WHEEL after the move");
      send(flow, $urandom_range(6, 1));
      wait_empty('{flow}, 4000, "flow moved to another port");
      wait_cycles($urandom_range(200, 20));
    end

    // a flow that never held a cell takes the write at once
    do
      flow = 3 * $urandom_range((FLOWS - 3) / 3, 0) + 2;
    while (model.flow_linked(flow));
    new_wheel = (flow + 1 + 8 * $urandom_range(30, 0)) % WHEELS;
    write_flow_wheel(flow, new_wheel, taken);
    expect_reg(REG_FLOW_WHEEL + flow, 32'hff, model.flow_wheel[flow], "FLOW_WHEEL of an unused flow");
    send(flow, $urandom_range(6, 1));
    wait_empty('{flow}, 4000, "unused flow moved to another port");

    // move off a quiet wheel
    gen_mode = GEN_OFF;
    drain(20000);
    do begin
      wheel = $urandom_range(WHEELS - 1, 0);
      flows_of_wheel(wheel, wheel_flows);
    end while (wheel_flows.size() < 3);
    port = model.port[wheel];
    filler = -1;
    for (int k = 0; k < FLOWS && filler < 0; k++) begin
      candidate = (wheel + 8 + k) % FLOWS;
      if (model.flow_wheel[candidate] != wheel && model.port[model.flow_wheel[candidate]] == port)
        filler = candidate;
    end
    starve_port(port, filler);
    foreach (wheel_flows[i])
      send(wheel_flows[i], 3);
    wait_empty_queue(2000);
    credit_hold[port] = 1'b0;
    wait_empty(wheel_flows, 4000, "flows of the quiet wheel");
    wait_cycles(100);
    new_wheel = (wheel + 1 + 8 * $urandom_range(30, 0)) % WHEELS;
    refused_flows.delete();
    foreach (wheel_flows[i]) begin
      write_flow_wheel(wheel_flows[i], new_wheel, taken);
      if (!taken)
        refused_flows.push_back(wheel_flows[i]);
    end
    $display("quiet wheel %0d: %0d of %0d drained flows refused the move", wheel, refused_flows.size(), wheel_flows.size());

    // The visits in flight behind the last cell may take more empty flows out, so any number of the flows may stay
    // linked but one. A flow left linked alone is an empty ring of one, which must have been given up.
    if (refused_flows.size() == 1)
      miss($sformatf("drained flow %0d alone on quiet wheel %0d refused a FLOW_WHEEL write", refused_flows[0], wheel));
    foreach (refused_flows[i]) begin
      flow = refused_flows[i];
      cells_allowed = 1;
      for (int f = 0; f < FLOWS; f++)
        if (f != flow && flow_used[f] && model.flow_wheel[f] == wheel)
          cells_allowed++;
      rounds = 0;
      taken = 1'b0;
      while (!taken && rounds < cells_allowed) begin
        send(flow, 1);
        wait_empty('{flow}, 2000, "cell of a refused flow");
        wait_cycles(16);
        write_flow_wheel(flow, new_wheel, taken);
        rounds++;
      end
      if (!taken) begin
        miss($sformatf("FLOW_WHEEL write of drained flow %0d on quiet wheel %0d refused after %0d of its own cells",
                       flow, wheel, rounds));
        continue;
      end
      $display("quiet wheel %0d: flow %0d moved after %0d of its own cells (at most %0d)", wheel, flow, rounds,
               cells_allowed);
      expect_reg(REG_FLOW_WHEEL + flow, 32'hff, new_wheel, "FLOW_WHEEL after the move off a quiet wheel");
      send(flow, $urandom_range(6, 2));
      wait_empty('{flow}, 4000, "flow moved off a quiet wheel");
    end
    gen_mode = GEN_BURSTS;

    // weights in traffic
    for (int n = 0; n < 6; n++) begin
      wheel = $urandom_range(WHEELS - 1, 0);
      set_weight(wheel, $urandom_range(2047, 0));
      expect_reg(REG_WHEEL_CONFIG + wheel, 32'h0007_07ff, {13'd0, 3'(model.port[wheel]), 5'd0, 11'(model.weight[wheel])},
                 "weight read back");
    end

    // membership and a refused port write on a backlogged wheel
    port = $urandom_range(PORTS - 1, 0);
    wheel = port + 8 * $urandom_range(31, 0);
    gen_mode = GEN_OFF;
    drain(20000);
    credit_hold[port] = 1'b1;
    members = $urandom_range(4, 1);

    // the steps above move flows, so the members and the flow that uses up the port's credits come from the model
    flows_of_wheel(wheel, wheel_flows);
    if (members > wheel_flows.size())
      members = wheel_flows.size();
    filler = -1;
    for (int k = 0; k < FLOWS && filler < 0; k++) begin
      candidate = (wheel + 8 + k) % FLOWS;
      if (model.flow_wheel[candidate] != wheel && model.port[model.flow_wheel[candidate]] == port)
        filler = candidate;
    end
    for (int n = 0; n < depth[port]; n++)
      send(filler, 1);
    wait_cycles(400);
    for (int n = 0; n < members; n++)
      send(wheel_flows[n], 2);
    wait_cycles(200);
    expect_reg(REG_WHEEL_CONFIG + wheel, 32'hfff0_0000, members << 20, "membership of a waiting wheel");
    expect_error(1'b1, REG_WHEEL_CONFIG + wheel, {13'd0, 3'(port + 1), 16'd1}, 32'd4, "port write on a backlogged wheel");
    expect_reg(REG_WHEEL_CONFIG + wheel, 32'h0007_0000, port << 16, "port after a refused write");
    write_reg(REG_WHEEL_CONFIG + wheel, {13'd0, 3'(port), 5'd0, 11'd3});
    model.set_weight(wheel, 3);
    credit_hold[port] = 1'b0;
    drain(20000);

    // a port write on an idle wheel takes effect
    idle_wheel = (wheel + 1) % WHEELS;
    port = (model.port[idle_wheel] + 3) % PORTS;
    wait_cycles(100);
    set_port(idle_wheel, port);
    expect_reg(REG_WHEEL_CONFIG + idle_wheel, 32'hffff_ffff, {13'd0, 3'(port), 5'd0, 11'(model.weight[idle_wheel])},
               "WHEEL_CONFIG after a port write");
    flows_of_wheel(idle_wheel, wheel_flows);
    send(wheel_flows[0], 5);
    send(wheel_flows[$], 3);
    wait_empty('{wheel_flows[0], wheel_flows[$]}, 2000, "wheel moved to another port");

    // counters, sticky bits and credits in traffic
    gen_mode = GEN_BURSTS;
    gen_drop_percent = 5;
    wait_cycles(1500);
    gen_drop_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      read_reg(REG_CREDIT + p, data);
      if (data > depth[p])
        fail($sformatf("CREDIT[%0d] reads %0d above the depth %0d", p, data, depth[p]));
    end
    final_checks(1'b1);
    $display("ring frames for other nodes forwarded after %0d ring cycles", forward_latency);
    write_reg(REG_DESC_DROP, 32'd0);
    expect_reg(REG_DESC_DROP, 32'hffffffff, 32'd0, "DESC_DROP_COUNT after its clear");
    write_reg(REG_STATUS, 32'h10);
    expect_reg(REG_STATUS, 32'h1f, 32'h03, "STATUS after clearing descriptor_dropped");
    write_reg(REG_STATUS, 32'h02);
    expect_reg(REG_STATUS, 32'h1f, 32'h01, "STATUS after clearing core_reset_seen");

    // a clear and a drop in one core cycle
    check_clear_beside_event();
    write_reg(REG_CONTROL, 32'd0);
    expect_reg(REG_CONTROL, 32'hffffffff, 32'd0, "CONTROL after traffic off");
    ports_closed_expected = 1'b1;
    enable_requested = 1'b0;
    wait_cycles(40);
    enable_traffic();

    // traffic off with flows backlogged on every port, then the held credits returned
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b1;
    gen_flows.delete();
    for (int f = 0; f < FLOWS; f += 13)
      gen_flows.push_back(f);
    gen_target = 6;
    gen_mode = GEN_BACKLOG;
    wait_cycles(1500);
    write_reg(REG_CONTROL, 32'd0);
    // decisions made before the clear may still leave within nine cycles
    wait_cycles(10);
    ports_closed_expected = 1'b1;
    enable_requested = 1'b0;
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b0;
    wait_cycles(300);
    if (backlog_total() == 0)
      fail("no cell queued while traffic was off");
    check_credits("credits returned while traffic is off");
    commands_before = dequeues;
    enable_traffic();
    wait_cycles(300);
    if (dequeues == commands_before)
      fail("no command after traffic was enabled again");
    drain(20000);
    check_credits("after traffic off with a backlog");

    // test mode: the node runs from clk and ring_clk stops
    switch_ring_clock(1'b1);
    forwarded_before = ring_forwarded;
    ring_foreign_percent = 30;
    expect_reg(REG_ID, 32'hffffffff, ID_VALUE, "ID in test mode");
    expect_reg(REG_CONTROL, 32'hffffffff, 32'd1, "CONTROL in test mode");
    wait_cycles(200);
    ring_foreign_percent = 0;
    wait_cycles(10);
    if (ring_forwarded == forwarded_before)
      fail("no ring frame forwarded in test mode");
    $display("test mode: %0d ring frames forwarded on clk", ring_forwarded - forwarded_before);
    switch_ring_clock(1'b0);
    expect_reg(REG_ID, 32'hffffffff, ID_VALUE, "ID back in function mode");
  endtask

  // polls ECC_INJECT until the armed bit has cleared
  task automatic wait_injection(input string what);
    logic [31:0] data;
    for (int n = 0; n < 60; n++) begin
      read_reg(REG_ECC_INJECT, data);
      if (!data[31])
        return;
    end
    fail($sformatf("%s: injection never used", what));
  endtask

  task automatic inject(input int memory, input int bit_a, input int bit_b, input bit double_error);
    write_reg(REG_ECC_INJECT, {1'b1, 14'd0, double_error, 6'(bit_b), 6'(bit_a), 4'(memory)});
    injected = 1'b1;
  endtask

  // takes the credits of a port away by serving another flow of it
  task automatic starve_port(input int port, input int flow);
    credit_hold[port] = 1'b1;
    send(flow, credits_given[port] - commands[port]);
    wait_empty('{flow}, 2000, "starving a port");
    wait_cycles(100);
  endtask

  task automatic test_ecc();
    logic [31:0] data;
    int memories[$] = '{0, 1, 2, 3, 8, 9, 10, 11, 12, 13};
    int widths[$] = '{64, 64, 64, 64, 39, 39, 64, 32, 64, 28};
    int port;
    int wheel;
    int flow;
    int other;
    int macro_index;
    int first_cell;
    int leaver;
    int flows[$];
    int wheels[$];
    int shares[$];
    int stuck;
    int slot_list_tries;
    int returned[$];
    int spill_index;
    int expected_pointers;
    int quiet;
    longint unsigned taken_before;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 16;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    for (int f = 0; f < FLOWS; f++)
      gen_flows.push_back(f);
    gen_mode = GEN_BURSTS;

    // single errors are corrected wherever they land
    wait_cycles(1000);
    foreach (memories[i]) begin
      inject(memories[i], $urandom_range(widths[i] - 1, 0), 0, 1'b0);
      // the weights memory is written by register writes
      if (memories[i] == 11)
        set_weight($urandom_range(WHEELS - 1, 0), $urandom_range(9, 1));
      wait_injection($sformatf("single error in memory %0d", memories[i]));
      wait_cycles(100);
    end
    drain(20000);
    read_reg(REG_ECC_SINGLE, data);
    $display("corrected single errors: %0d", data);
    if (data == 0)
      fail("no single error counted after ten injections");
    expect_reg(REG_ECC_DOUBLE, 32'hffffffff, 32'd0, "ECC_DOUBLE_COUNT after single errors");
    expect_reg(REG_STATUS, 32'h04, 32'h00, "ecc_double_seen after single errors");
    write_reg(REG_ECC_SINGLE, 32'd0);
    expect_reg(REG_ECC_SINGLE, 32'hffffffff, 32'd0, "ECC_SINGLE_COUNT after its clear");

    // A double error in a free-pointer word loses that pointer only. The ingress takes 40 pointers, so the cache
    // falls below its refill level and writes a refilled pointer.
    error_allowed = 1'b1;
    inject(13, 3, 17, 1'b1);
    ingress_pool_limit = ingress_pool.size() + 40;
    wait_injection("double error in a free-pointer word");
    lost_expected = 1;
    sweep_pointers();
    expect_reg(REG_LOST_POINTER, 32'hffffffff, 32'd1, "LOST_POINTER_COUNT");
    expect_reg(REG_STATUS, 32'h04, 32'h04, "ecc_double_seen after a free-pointer error");
    expect_reg(REG_ECC_FAIL, 32'hffffffff, {1'b1, 8'd0, 4'd13, 19'd0}, "ECC_FAIL_INFO after a free-pointer error");
    expect_reg(REG_ECC_DOUBLE, 32'hffffffff, 32'd1, "ECC_DOUBLE_COUNT after a free-pointer error");

    // counters clear on a write, the first failure stays latched
    write_reg(REG_LOST_POINTER, 32'hffff_ffff);
    write_reg(REG_ECC_DOUBLE, 32'd7);
    expect_reg(REG_LOST_POINTER, 32'hffffffff, 32'd0, "LOST_POINTER_COUNT after its clear");
    expect_reg(REG_ECC_DOUBLE, 32'hffffffff, 32'd0, "ECC_DOUBLE_COUNT after its clear");
    expect_reg(REG_ECC_FAIL, 32'hffffffff, {1'b1, 8'd0, 4'd13, 19'd0}, "ECC_FAIL_INFO after the counters are cleared");
    write_reg(REG_STATUS, 32'h04);
    expect_reg(REG_STATUS, 32'h1f, {27'd0, drops_expected != 0, 4'h3}, "STATUS after clearing ecc_double_seen");
    ingress_pool_limit = 16;

    // ECC_FAIL_INFO keeps the first double error until a core reset
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    error_allowed = 1'b1;

    // a double error in a flow-state word takes its wheel out of service
    port = seed % PORTS;
    wheel = port + 8 * $urandom_range(31, 1);
    flow = wheel + 256 * $urandom_range(3, 0);
    other = (wheel + 8) % WHEELS;
    macro_index = flow_macro(flow);
    starve_port(port, other);
    inject(macro_index, 10, 50, 1'b1);
    send(flow, 1);
    wait_injection("double error in a flow-state word");
    error_port = port;
    error_wheel = wheel;
    // the failed word is the flow's own state, so the command cannot name the flow
    error_flow = 0;
    wait_cycles(200);
    credit_hold[port] = 1'b0;
    wait_cycles(300);
    if (error_commands == 0)
      fail("no command with the error bit after a flow-state double error");
    expect_reg(REG_ECC_FAIL, 32'h807f_ffff, {1'b1, 8'd0, 4'(macro_index), 8'(wheel), 11'(flow)}, "ECC_FAIL_INFO after a flow-state error");
    send(wheel + 256 * ((flow / 256 + 1) % 4), 3);
    send(other, 3);
    wait_empty('{other}, 2000, "other wheel of the port after the failure");
    wait_cycles(300);
    if (model.backlog(wheel + 256 * ((flow / 256 + 1) % 4)) != 3)
      fail("the failed wheel was served again");

    // recovery is a core reset
    gen_mode = GEN_OFF;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();

    // a double error in a link word
    error_commands = 0;
    error_allowed = 1'b1;
    error_port = port;
    error_wheel = wheel;
    error_flow = flow;
    starve_port(port, other);
    send(flow, 1);
    wait_cycles(100);
    first_cell = -1;
    for (int i = 0; i < model.cells[flow].size(); i++)
      first_cell = int'(model.cells[flow][i] & 64'hfff);
    if (first_cell < 0)
      fail("the flow holds no cell before the link injection");
    inject(8 + (first_cell & 1), 5, 30, 1'b1);
    send(flow, 1);
    wait_injection("double error in a link word");
    wait_cycles(100);
    credit_hold[port] = 1'b0;
    wait_cycles(300);
    if (error_commands == 0)
      fail("no command with the error bit after a link double error");
    read_reg(REG_ECC_FAIL, data);
    if (!data[31] || data[22:19] != 4'(8 + (first_cell & 1)) || data[18:11] != 8'(wheel))
      miss($sformatf("ECC_FAIL_INFO %h after a link error in memory %0d, wheel %0d", data, 8 + (first_cell & 1), wheel));

    // a double error in a wheel's status word takes the wheel out of service
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    error_commands = 0;
    error_allowed = 1'b1;
    wheel = port + 8 * $urandom_range(31, 1);
    flow = wheel + 256 * $urandom_range(3, 0);
    other = (wheel + 8) % WHEELS;
    starve_port(port, other);
    inject(10, 7, 41, 1'b1);
    send(flow, 4);
    wait_cycles(100);
    error_port = port;
    error_wheel = wheel;
    error_flow = 0;
    credit_hold[port] = 1'b0;
    wait_injection("double error in a wheel status word");
    wait_cycles(300);
    if (error_commands == 0)
      fail("no command with the error bit after a wheel status double error");
    expect_reg(REG_ECC_FAIL, 32'h807f_f800, {1'b1, 8'd0, 4'd10, 8'(wheel), 11'd0}, "ECC_FAIL_INFO after a wheel status error");
    expect_reg(REG_STATUS, 32'h04, 32'h04, "ecc_double_seen after a wheel status error");
    read_reg(REG_ECC_DOUBLE, data);
    if (data == 0)
      miss("ECC_DOUBLE_COUNT 0 after a wheel status error");
    send(wheel + 256 * ((flow / 256 + 1) % 4), 3);
    send(other, 3);
    wait_empty('{other}, 2000, "other wheel of the port after the status failure");
    wait_cycles(300);
    if (model.backlog(wheel + 256 * ((flow / 256 + 1) % 4)) != 3)
      fail("the wheel with the failed status word was served again");

    // a descriptor whose flow's word reads back with a double error is dropped with its cell
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    error_commands = 0;
    error_allowed = 1'b1;
    wheel = port + 8 * $urandom_range(31, 1);
    other = (wheel + 8) % WHEELS;
    flow = wheel + 256 * $urandom_range(3, 0);
    starve_port(port, other);
    inject(flow_macro(flow), 20, 44, 1'b1);
    send(flow, 1);
    wait_injection("double error in a flow-state word before an enqueue");
    wait_cycles(60);
    dropped_flow = flow;
    send(flow, 1);
    while (desc_pending[flow] != 0)
      @(posedge clk);
    wait_cycles(40);
    if (dropped_flow >= 0)
      fail("the descriptor to drop was not taken");
    expect_reg(REG_ECC_FAIL, 32'h8078_07ff, {1'b1, 8'd0, 4'(flow_macro(flow)), 8'd0, 11'(flow)},
               "ECC_FAIL_INFO after an enqueue read with a double error");
    error_port = port;
    error_wheel = wheel;
    error_flow = 0;
    credit_hold[port] = 1'b0;
    wait_cycles(300);
    if (error_commands == 0)
      fail("no command with the error bit for a flow whose word has a double error");

    // a double error in the word of an emptied flow, found by the leave read at its predecessor's service
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    error_commands = 0;
    error_allowed = 1'b1;
    wheel = port + 8 * $urandom_range(31, 1);
    other = (wheel + 8) % WHEELS;
    flow = wheel + 256 * $urandom_range(3, 0);
    leaver = wheel + 256 * ((flow / 256 + $urandom_range(3, 1)) % 4);
    while (flow_macro(leaver) == flow_macro(flow) || flow_macro(leaver) == flow_macro(other))
      leaver = wheel + 256 * ((leaver / 256 + 1) % 4);
    starve_port(port, other);
    send(leaver, 1);
    wait_cycles(30);
    send(flow, 3);
    wait_cycles(60);
    inject(flow_macro(leaver), 12, 33, 1'b1);
    error_port = port;
    error_wheel = wheel;
    error_flow = flow;

    // single credits until the leaver has been served, so its word is written back before the leave read
    for (int n = 0; n < 2 && model.backlog(leaver) != 0; n++) begin
      void'(credit_due[port].pop_front());
      advertise(port, 1);
      wait_cycles(60);
    end
    if (model.backlog(leaver) != 0)
      fail("the flow with the failed word was not served by two credits");
    wait_injection("double error in an emptied flow's word");
    wait_cycles(100);
    credit_hold[port] = 1'b0;
    wait_cycles(300);
    if (error_commands == 0)
      fail("no command with the error bit after a double error in a leave read");
    expect_reg(REG_ECC_FAIL, 32'h807f_ffff, {1'b1, 8'd0, 4'(flow_macro(leaver)), 8'(wheel), 11'(leaver)},
               "ECC_FAIL_INFO after a double error in a leave read");

    // a double error in a weight word: every visit counts it and uses weight 1
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    wheel = port + 8 * $urandom_range(15, 1);
    other = wheel + 8 * $urandom_range(15, 1);
    inject(11, 1, 8, 1'b1);
    set_weight(wheel, 6);
    wait_injection("double error in a weight word");
    model.set_weight(wheel, 1);
    lockstep = 1'b1;
    gen_target = 16;
    prefill('{wheel, other});
    wait_cycles(800);
    start_window();
    wait_cycles(3000);
    wheels = '{wheel, other};
    shares = '{1, 1};
    compare_shares("weight word with a double error against weight 1", wheels, shares);
    lockstep = 1'b0;
    gen_mode = GEN_OFF;
    wait_empty('{wheel, other}, 3000, "wheels after a weight error");
    expect_reg(REG_ECC_FAIL, 32'h807f_f800, {1'b1, 8'd0, 4'd11, 8'(wheel), 11'd0}, "ECC_FAIL_INFO after a weight error");
    read_reg(REG_ECC_DOUBLE, data);
    $display("double errors counted at the visits of a wheel with a bad weight word: %0d", data);
    if (data < 100)
      miss($sformatf("ECC_DOUBLE_COUNT %0d after 3,000 cycles of visits to a bad weight word", data));

    // a double error in a slot-list entry leaves the wheels of that entry out of service
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    flows.delete();
    for (int n = 0; n < 6; n++) begin
      set_weight(port + 8 * (n + 1), 1 << n);
      flows.push_back(port + 8 * (n + 1));
    end
    gen_target = 8;
    gen_flows = flows;
    gen_mode = GEN_BACKLOG;
    wait_cycles(1000);
    // A closed round's entry is often written again from the port's copy before any read, which hides the
    // corrupted word, so the injection is armed again until a read has found one.
    slot_list_tries = 0;
    do begin
      inject(12, 9, 30, 1'b1);
      wait_injection("double error in a slot-list entry");
      wait_cycles(200);
      read_reg(REG_STATUS, data);
      slot_list_tries++;
    end while (!data[2] && slot_list_tries < 20);
    $display("slot-list injections until a read found one: %0d", slot_list_tries);
    wait_cycles(1800);
    gen_mode = GEN_OFF;
    wait_cycles(2000);
    expect_reg(REG_ECC_FAIL, 32'h8078_0000, {1'b1, 8'd0, 4'd12, 19'd0}, "ECC_FAIL_INFO after a slot-list error");
    expect_reg(REG_STATUS, 32'h04, 32'h04, "ecc_double_seen after a slot-list error");
    stuck = 0;
    foreach (flows[i])
      if (model.backlog(flows[i]) != 0)
        stuck++;
    $display("flows left with cells after a slot-list error: %0d of %0d", stuck, flows.size());
    if (stuck == 0)
      miss("every wheel served after a slot-list double error");

    // The first spill after init writes the link of pointer 4095, the tail of the free list, so the injection
    // lands in the free list and every later return spills behind it.
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    return_budget = 0;
    for (int n = 0; n < 24; n++)
      send($urandom_range(FLOWS - 1, 0), 1);
    wait_empty_queue(2000);
    while (backlog_total() != 0)
      @(posedge clk);
    free_ready_percent = 0;
    wait_cycles(100);
    inject(9, 4, 21, 1'b1);
    returned.delete();
    spill_index = -1;
    for (int n = 0; n < 24 && spill_index < 0; n++) begin
      returned.push_back(return_ptr_queue[0]);
      return_budget = 1;
      while (return_budget != 0 || ret_valid)
        @(posedge clk);
      wait_cycles(40);
      read_reg(REG_ECC_INJECT, data);
      if (!data[31])
        spill_index = n;
    end
    if (spill_index < 0)
      fail("double error in a free-list link: no return spilled to the free list");
    while (return_ptr_queue.size() != 0) begin
      returned.push_back(return_ptr_queue[0]);
      return_budget = 1;
      while (return_budget != 0 || ret_valid)
        @(posedge clk);
    end
    return_budget = -1;
    wait_cycles(40);
    for (int n = spill_index; n < returned.size(); n++)
      pointer_owner[returned[n]] = LOST;
    lost_expected = returned.size() - spill_index;
    $display("free-list link error: %0d returns went to the cache, %0d spilled behind pointer 4095", spill_index,
             lost_expected);

    // the ingress empties the cache and the free list
    expected_pointers = pointers_at_block();
    taken_before = pointers_taken;
    ingress_pool_limit = POINTERS + 1;
    free_ready_percent = 100;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      quiet = (ing_free_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (pointers_taken - taken_before != expected_pointers)
      miss($sformatf("free-list link error: %0d pointers came out before the cache ran dry, expected %0d",
                     pointers_taken - taken_before, expected_pointers));
    if (pointer_owner[POINTERS - 1] != AT_INGRESS)
      miss("free-list link error: pointer 4095, whose link word failed, was not handed out");
    expect_reg(REG_LOST_POINTER, 32'hffffffff, 32'd1, "LOST_POINTER_COUNT after a free-list link error");
    expect_reg(REG_ECC_DOUBLE, 32'hffffffff, 32'd1, "ECC_DOUBLE_COUNT after a free-list link error");
    expect_reg(REG_STATUS, 32'h04, 32'h04, "ecc_double_seen after a free-list link error");
    expect_reg(REG_ECC_FAIL, 32'hffffffff, {1'b1, 8'd0, 4'd9, 19'd0}, "ECC_FAIL_INFO after a free-list link error");
    expect_reg(REG_ECC_SINGLE, 32'hffffffff, 32'd0, "ECC_SINGLE_COUNT after a free-list link error");

    // pointers given back after the loss
    taken_before = pointers_taken;
    desc_flow.push_back(FLOWS + 3);
    desc_last.push_back(1'b1);
    send($urandom_range(FLOWS - 1, 0), 1);
    wait_empty_queue(200);
    while (backlog_total() != 0 || return_ptr_queue.size() != 0 || ret_valid)
      @(posedge clk);
    wait_cycles(100);
    if (pointers_taken - taken_before != 2)
      miss($sformatf("free-list link error: %0d of two pointers given back were handed out again",
                     pointers_taken - taken_before));

    // returns beyond the full cache start a new free list
    return_budget = 0;
    for (int n = 0; n < 60; n++)
      send($urandom_range(FLOWS - 1, 0), 1);
    wait_empty_queue(2000);
    while (backlog_total() != 0)
      @(posedge clk);
    free_ready_percent = 0;
    return_budget = -1;
    while (return_ptr_queue.size() != 0 || ret_valid)
      @(posedge clk);
    wait_cycles(100);
    taken_before = pointers_taken;
    free_ready_percent = 100;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      quiet = (ing_free_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (pointers_taken - taken_before != 60)
      miss($sformatf("free-list link error: %0d of 60 pointers came back out of the cache and a new free list",
                     pointers_taken - taken_before));
    ingress_pool_limit = 16;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    gen_mode = GEN_BURSTS;
    wait_cycles(1000);
    final_checks(1'b1);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] op;
    bit answered;
    longint unsigned commands_before;
    int wheel;
    for (int p = 0; p < PORTS; p++)
      depth[p] = $urandom_range(40, 8);
    boot(1'b1, CREDIT_EDGE + 1);
    enable_traffic();
    for (int f = 0; f < FLOWS; f++)
      gen_flows.push_back(f);
    gen_mode = GEN_BURSTS;
    ring_foreign_percent = 20;
    wait_cycles(1500);

    // ring reset alone: traffic goes on, the request in flight is lost
    for (int round = 0; round < 3; round++) begin
      ring_foreign_percent = 0;
      wait_cycles(20);
      ring_request(1'b0, REG_ECC_SINGLE, 32'd0);
      repeat ($urandom_range(8, 1)) @(posedge ring_clk);
      commands_before = dequeues;
      ring_reset_pulse($urandom_range(7, 5), 1'b1, REG_ID);
      ring_wait(REG_ID, op, data, answered);
      if (!answered || op != 2'b10 || data != ID_VALUE)
        fail($sformatf("request in the first cycle after a ring reset answered %0d op %b data %h", answered, op, data));
      wait_cycles(200);
      foreach (response_address[i])
        if (response_address[i] == REG_ECC_SINGLE)
          fail($sformatf("request cut by a ring reset answered at cycle %0d, op %b data %h", response_core_cycle[i], response_op[i], response_data[i]));
      if (dequeues - commands_before < 20)
        fail("traffic stopped during a ring reset");
      expect_reg(REG_CONTROL, 32'hffffffff, 32'd1, "CONTROL after a ring reset");
      expect_reg(REG_STATUS, 32'h1f, 32'h03, "STATUS after a ring reset");
      ring_foreign_percent = 20;
    end

    // The shortest ring resets: four ring_clk edges, then four clk cycles in test mode, where the node runs from
    // clk. The test-mode resets follow a table read by 1 to 16 cycles, so some of them cut it while the core's
    // half waits for the table, and only the reset of that half keeps the stale answer from the next request.
    for (int round = 0; round <= 16; round++) begin
      string clock_name;
      clock_name = "clk";
      if (round == 0)
        clock_name = "ring_clk";
      ring_foreign_percent = 0;
      if (round == 1)
        switch_ring_clock(1'b1);
      wait_cycles(20);
      wheel = $urandom_range(WHEELS - 1, 0);
      ring_request(1'b0, REG_WHEEL_CONFIG + wheel, 32'd0);
      commands_before = dequeues;
      if (round == 0) begin
        repeat ($urandom_range(8, 1)) @(posedge ring_clk);
        ring_reset_pulse(4, 1'b1, REG_ID);
      end else begin
        repeat (round) @(posedge clk);
        ring_reset_on_clk(4, 1'b1, REG_ID);
      end
      ring_wait(REG_ID, op, data, answered);
      if (!answered || op != 2'b10 || data != ID_VALUE)
        fail($sformatf("request in the first cycle after a ring reset of four %s cycles answered %0d op %b data %h",
                       clock_name, answered, op, data));
      wait_cycles(100);
      foreach (response_address[i])
        if (response_address[i] == REG_WHEEL_CONFIG + wheel)
          fail($sformatf("request cut by a ring reset of four %s cycles answered at cycle %0d, op %b data %h",
                         clock_name, response_core_cycle[i], response_op[i], response_data[i]));
      if (dequeues - commands_before < 20)
        fail("traffic stopped during a short ring reset");
      if (round == 0 || round == 16) begin
        expect_reg(REG_CONTROL, 32'hffffffff, 32'd1, "CONTROL after a short ring reset");
        expect_reg(REG_STATUS, 32'h1f, 32'h03, "STATUS after a short ring reset");
      end
      if (round == 16)
        switch_ring_clock(1'b0);
      ring_foreign_percent = 20;
    end

    // core reset alone: ports close, the ring keeps working
    wheel = $urandom_range(WHEELS - 1, 0);
    set_weight(wheel, 77);
    set_flow_wheel(wheel, (wheel + 8) % WHEELS);
    wait_cycles(500);
    ring_request(1'b0, REG_WHEEL_CONFIG + wheel, 32'd0);
    repeat ($urandom_range(6, 0)) @(posedge ring_clk);
    core_reset_pulse($urandom_range(8, 4));
    ring_request(1'b0, REG_CONTROL, 32'd0);
    ring_wait(REG_WHEEL_CONFIG + wheel, op, data, answered);
    if (!answered)
      fail("request in progress at the core reset not answered");
    if (!((op == 2'b10 && data[10:0] == 11'd77) || (op == 2'b11 && data == 32'd2)))
      fail($sformatf("request cut by a core reset answered op %b data %h", op, data));
    ring_wait(REG_CONTROL, op, data, answered);
    if (answered && op == 2'b11 && data == 32'd1) begin
      ring_request(1'b0, REG_CONTROL, 32'd0);
      ring_wait(REG_CONTROL, op, data, answered);
    end
    if (!answered || op != 2'b11 || data != 32'd2)
      fail($sformatf("request in the first cycles after the core reset answered op %b data %0d", op, data));
    advertise_edge = CREDIT_EDGE;
    for (int p = 0; p < PORTS; p++)
      advertise(p, depth[p]);
    ingress_pool_limit = 16;
    wait_init();
    expect_reg(REG_CONTROL, 32'hffffffff, 32'd0, "CONTROL after the core reset");
    expect_reg(REG_STATUS, 32'h1f, 32'h03, "STATUS after the core reset");
    expect_reg(REG_DESC_DROP, 32'hffffffff, 32'd0, "DESC_DROP_COUNT after the core reset");
    expect_reg(REG_WHEEL_CONFIG + wheel, 32'hffffffff, {13'd0, 3'(wheel), 16'd1}, "WHEEL_CONFIG after the core reset");
    expect_reg(REG_FLOW_WHEEL + wheel, 32'hffffffff, wheel, "FLOW_WHEEL after the core reset");
    check_credits("after the core reset");

    // the ports open in the cycle after the enable
    enable_traffic();
    if (first_open_cycle == 0)
      fail("no free pointer taken by the time the enable was answered");
    $display("first free pointer %0d cycles after the enable request", first_open_cycle - enable_sent_cycle);
    gen_mode = GEN_BURSTS;
    wait_cycles(2000);
    final_checks(1'b1);

    // core resets released after an even and after an odd count of edges since time 0, so only
    // the reset can set the slot phase that the command check expects
    for (int parity = 0; parity < 2; parity++) begin
      @(negedge clk);
      core_reset_pulse(4 + int'((cycle + 1 + parity) % 2));
      advertise_edge = CREDIT_EDGE;
      for (int p = 0; p < PORTS; p++)
        advertise(p, depth[p]);
      ingress_pool_limit = 16;
      wait_init();
      commands_before = dequeues;
      enable_traffic();
      gen_mode = GEN_BURSTS;
      wait_cycles(300);
      if (dequeues == commands_before)
        fail("no command after the core reset");
      drain(20000);
      check_credits("after a core reset");
    end
  endtask

  // the core reset at every cycle of a ring access
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [1:0] op;
    bit answered;
    int latency;
    int wheel;
    int trials;
    int moved_wheel;
    longint unsigned request_start;
    for (int p = 0; p < PORTS; p++)
      depth[p] = 8;
    boot(1'b1, CREDIT_EDGE);

    // latency of an undisturbed access
    ring_request(1'b0, REG_WHEEL_CONFIG + 5, 32'd0);
    ring_wait(REG_WHEEL_CONFIG + 5, op, data, answered);
    latency = 0;
    latency = int'(cycle - request_core_cycle);
    $display("ring access: %0d core cycles from request to response", latency);

    // a wheel given another port and weight must get its defaults back from the core reset
    moved_wheel = $urandom_range(WHEELS - 1, 0);
    set_port(moved_wheel, (moved_wheel + 3) % PORTS);
    set_weight(moved_wheel, 9);
    trials = 0;
    for (int offset = 0; offset <= latency + 2; offset++) begin
      do
        wheel = $urandom_range(WHEELS - 1, 0);
      while (wheel == moved_wheel);
      request_start = request_core_cycle;
      ring_request(1'b0, REG_WHEEL_CONFIG + wheel, 32'd0);
      fork
        begin
          while (request_core_cycle == request_start)
            @(posedge clk);
          repeat (offset) @(posedge clk);
          core_reset_pulse(4);
        end
        ring_wait(REG_WHEEL_CONFIG + wheel, op, data, answered);
      join
      if (!answered)
        fail($sformatf("no answer with the core reset %0d cycles into the access", offset));
      if (!((op == 2'b10 && data == {13'd0, 3'(wheel), 16'd1}) || (op == 2'b11 && data == 32'd2)))
        fail($sformatf("core reset %0d cycles into the access: answered op %b data %h", offset, op, data));
      advertise_edge = CREDIT_EDGE;
      for (int p = 0; p < PORTS; p++)
        advertise(p, depth[p]);
      wait_init();
      trials++;
    end
    $display("core reset swept over %0d cycles of a ring access", trials);
    expect_reg(REG_STATUS, 32'h1f, 32'h03, "STATUS after the sweep");
    check_credits("after the sweep");
    expect_reg(REG_WHEEL_CONFIG + moved_wheel, 32'hffffffff, {13'd0, 3'(moved_wheel), 16'd1}, "WHEEL_CONFIG after core resets");

    // every other wheel moves to another port, and one cell of each must leave there
    for (int w = 0; w < WHEELS; w++)
      if (w != moved_wheel)
        set_port(w, (w + 5) % PORTS);
    enable_traffic();
    for (int w = 0; w < WHEELS; w++)
      send(w + 256 * $urandom_range(3, 0), (w == moved_wheel) ? 4 : 1);
    wait_cycles(200);
    gen_mode = GEN_OFF;
    drain(4000);
    for (int f = 0; f < FLOWS; f += 7)
      gen_flows.push_back(f);
    gen_mode = GEN_BURSTS;
    wait_cycles(1500);
    final_checks(1'b0);
  endtask

  // serve edges of the two flows of an orphan point, counted from its first cell
  int orphan_flows[2] = '{-1, -1};
  longint orphan_base = 0;
  string orphan_served = "";

  always @(posedge clk)
    if (egr_cmd_valid === 1'b1 && egr_cmd_data[8] == 1'b0)
      for (int i = 0; i < 2; i++)
        if (int'(egr_cmd_data[32:22]) == orphan_flows[i])
          orphan_served = {orphan_served, $sformatf(" %s%0d", (i == 0) ? "a" : "b", longint'(cycle) - orphan_base)};

  // hands a held port some of the credits due back to it, the first pulse at the given clk edge
  task automatic credits_at(input int port, input int count, input longint target);
    while (longint'(clk_edge_count) + 1 < target)
      @(negedge clk);
    for (int n = 0; n < count && credit_due[port].size() != 0; n++) begin
      void'(credit_due[port].pop_front());
      credit_backlog[port]++;
    end
  endtask

  // Flow a gets two cells and flow b one on the same wheel of a starved port, then the port gets a few credits, so
  // that several visits of the wheel are in flight while both flows empty. Once the wheel is quiet either both are
  // unlinked or, after lazy leaves that did not happen, both stay linked. One flow left linked while the other has
  // left is the only flow of its ring, which must have been given up.
  task automatic orphan_point(input int port, input int helper, input int a, input int b, input int credits,
                              input int parity, input int b_offset, input int credit_offset, output string outcome);
    int flows[$];
    int wheel;
    int left;
    longint base;
    longint edges[3];
    logic [1:0] op;
    logic [31:0] data;
    bit refused[2];

    flows = '{a, b};
    wheel = a % WHEELS;
    base = longint'(clk_edge_count) + 6 + ((b_offset < 0) ? -b_offset : 0);
    if (int'(base % 2) != parity)
      base++;
    orphan_base = base;
    orphan_served = "";
    orphan_flows = '{a, b};
    fork
      begin
        place_cells(a, 1, base);
        accepted_edge(a, edges[0]);
        place_cells(a, 1, base + 2);
        accepted_edge(a, edges[1]);
      end
      begin
        place_cells(b, 1, base + b_offset);
        accepted_edge(b, edges[2]);
      end
      credits_at(port, credits, base + credit_offset);
    join
    wait_empty(flows, 1000, "orphan sweep");
    wait_cycles(40);

    foreach (flows[i]) begin
      ring_access(1'b1, REG_FLOW_WHEEL + flows[i], wheel, op, data);
      refused[i] = (op == 2'b11 && data == 32'd4);
      if (op != 2'b10 && !refused[i])
        fail($sformatf("orphan sweep: FLOW_WHEEL write of flow %0d answered op %b data %0d", flows[i], op, data));
    end
    orphan_flows = '{-1, -1};
    outcome = refused[0] ? (refused[1] ? "=" : "a") : (refused[1] ? "b" : ".");
    if (refused[0] != refused[1])
      $display("orphan sweep: FLOW_WHEEL write of flow %0d refused, of flow %0d taken, 40 cycles after the last cell (%0d credits, parity %0d, cells accepted at a%0d a%0d b%0d, credits from %0d, served at%s)",
               flows[refused[0] ? 0 : 1], flows[refused[0] ? 1 : 0], credits, parity, edges[0] - base,
               edges[1] - base, edges[2] - base, credit_offset, orphan_served);

    // Flows left linked get one cell at a time, as the Interface document's way to move a drained flow.
    for (int round = 0; round < 4 && (refused[0] || refused[1]); round++)
      foreach (flows[i])
        if (refused[i]) begin
          release_credits(port, 1);
          send(flows[i], 1);
          wait_empty(flows, 1000, "orphan sweep, cell after a refusal");
          wait_cycles(20);
          foreach (flows[j])
            if (refused[j]) begin
              ring_access(1'b1, REG_FLOW_WHEEL + flows[j], wheel, op, data);
              refused[j] = (op != 2'b10);
            end
        end
    if (refused[0] || refused[1])
      fail($sformatf("orphan sweep: flows %0d and %0d still refused %0d and %0d after cells of their own", a, b,
                     refused[0], refused[1]));

    // the port's own credits are spent again
    left = int'(credits_given[port] - commands[port]);
    if (left > 0) begin
      send(helper, left);
      wait_empty('{helper}, 2000, "orphan sweep, spending the credits");
      wait_cycles(10);
    end
  endtask

  // two flows of one wheel with their last cells beside later visits, alone on the slots or beside busy ports
  task automatic test_orphan_ring();
    localparam int OFFSET_LOW = -6;
    localparam int OFFSET_HIGH = 16;
    localparam int CREDIT_OFFSET = 6;
    int port;
    int helper;
    int wheel;
    int a;
    int b;
    int rival_ports[2];
    int rivals[$];
    int refusals;
    string outcome;
    string row;

    port = (seed + 2) % PORTS;
    helper = port + 8 * 31;
    wheel = port + 8 * $urandom_range(30, 0);
    a = wheel;
    b = wheel + 256 * $urandom_range(3, 1);
    rival_ports = '{(port + 3) % PORTS, (port + 5) % PORTS};
    for (int p = 0; p < PORTS; p++)
      depth[p] = 24;
    boot(1'b0, CREDIT_EDGE);
    enable_traffic();
    starve_port(port, helper);

    refusals = 0;
    for (int load = 0; load <= 2; load++) begin
      if (load > 0)
        rivals.push_back(rival_ports[load - 1] + 8 * $urandom_range(30, 0));
      for (int credits = 3; credits <= 6; credits++)
        for (int parity = 0; parity < 2; parity++) begin
          row = "";
          for (int offset = OFFSET_LOW; offset <= OFFSET_HIGH; offset++) begin
            if (offset == 0 || offset == 2)
              continue;
            foreach (rivals[i])
              if (model.backlog(rivals[i]) + desc_pending[rivals[i]] < 60)
                send(rivals[i], 60 - model.backlog(rivals[i]) - desc_pending[rivals[i]]);
            wait_empty_queue(400);
            orphan_point(port, helper, a, b, credits, parity, offset, CREDIT_OFFSET, outcome);
            row = {row, outcome};
            if (outcome == "a" || outcome == "b")
              refusals++;
          end
          $display("orphan sweep: %0d busy ports, %0d credits, parity %0d, b at %0d to %0d but 0 and 2: %s", load,
                   credits, parity, OFFSET_LOW, OFFSET_HIGH, row);
        end
    end
    wait_empty(rivals, 2000, "rival wheels");
    credit_hold[port] = 1'b0;
    if (refusals != 0)
      miss($sformatf("orphan sweep: %0d points left a flow linked after its last cell", refusals));
    final_checks(1'b0);
  endtask
