`timescale 1ps/1ps

module qm_traffic_tb;

  localparam int FLOWS = 1024;
  localparam int NODE = 9;
  localparam int DEPTH = 16;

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

  string mode;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  logic [55:0] ring_answer;

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {write ? 2'b01 : 2'b00, 6'(NODE), addr, data};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    for (int i = 0; i < 400; i++) begin
      @(posedge ring_clk);
      if (ring_out_valid && ring_out_data[55] && (ring_out_data[47:32] == addr)) begin
        ring_answer = ring_out_data;
        return;
      end
    end
    $display("ERROR: no ring answer for address %h", addr);
    errors++;
  endtask

  // pointers, scoreboard and counters
  int unsigned pointers [$];
  int unsigned expected [FLOWS][$];
  int unsigned returns [$];
  int          commands = 0;
  int          error_commands = 0;
  int          enqueues = 0;
  int          served [FLOWS];
  int          outstanding [8];
  logic        measuring = 1'b0;
  int          window_enqueues = 0;
  int          window_commands = 0;
  int          window_cycles = 0;

  always @(posedge clk) begin
    if (ing_free_valid && ing_free_ready) begin
      pointers.push_back(32'(ing_free_ptr));
    end
    if (ing_desc_valid && ing_desc_ready) begin
      enqueues++;
      expected[ing_desc_data[23:13]].push_back(32'(ing_desc_data[12:1]));
      if (measuring) begin
        window_enqueues++;
      end
    end
    if (measuring) begin
      window_cycles++;
    end
  end

  always @(posedge clk) begin
    if (egr_cmd_valid) begin
      int unsigned flow;
      int unsigned cell_ptr;
      flow = egr_cmd_data[32:22];
      cell_ptr = egr_cmd_data[21:10];
      commands++;
      if (measuring) begin
        window_commands++;
      end
      served[flow]++;
      if (egr_cmd_data[8]) begin
        error_commands++;
        if (mode != "ecc") begin
          $display("ERROR: error bit in command for flow %0d", flow);
          errors++;
        end
        served[flow]--;
      end else if (expected[flow].size() == 0) begin
        $display("ERROR: unexpected command flow %0d cell %0d", flow, cell_ptr);
        errors++;
      end else begin
        if (expected[flow][0] != cell_ptr) begin
          $display("ERROR: flow %0d cell %0d, expected %0d", flow, cell_ptr, expected[flow][0]);
          errors++;
        end
        void'(expected[flow].pop_front());
      end
      returns.push_back(cell_ptr);
    end
  end

  // credits come back the cycle after each command; conservation is checked
  int unsigned port_of_wheel [256];

  int held_credits [8];
  int hold_port = -1;
  logic credit_drive = 1'b1;

  always @(posedge clk) begin
    if (credit_drive) begin
      egr_credit <= '0;
      for (int p = 0; p < 8; p++) begin
        if (p != hold_port && held_credits[p] > 0) begin
          egr_credit[p] <= 1'b1;
          held_credits[p]--;
        end
      end
    end
    if (egr_cmd_valid) begin
      held_credits[egr_cmd_data[35:33]]++;
    end
    if (ret_valid && ret_ready) begin
      ret_valid <= 1'b0;
    end
    if ((!ret_valid || ret_ready) && returns.size() > 0) begin
      ret_valid <= 1'b1;
      ret_ptr <= 12'(returns.pop_front());
    end
  end

  logic started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      for (int p = 0; p < 8; p++) begin
        int held;
        held = 32'(dut.u_serve.credit[p]) + (egr_credit[p] ? 1 : 0);
        if (held > DEPTH) begin
          $display("ERROR: port %0d holds %0d credits", p, held);
          errors++;
        end
      end
    end
  end

  // where decision slots go, during the window
  int stat_slots = 0;
  int stat_visits = 0;
  int stat_passes = 0;
  int stat_noroom = 0;
  int stat_state [8];
  int stat_flight = 0;
  int stat_house = 0;
  int stat_nocredit = 0;

  always @(posedge clk) begin
    if (measuring && dut.phase_b) begin
      stat_slots++;
      if (dut.u_serve.visit_grant) begin
        stat_visits++;
      end else begin
        if (!dut.fs_room) begin
          stat_noroom++;
        end
        for (int p = 0; p < 8; p++) begin
          stat_state[int'(dut.u_serve.round_state[p])]++;
          if (dut.u_serve.round_state[p] == 4 && dut.u_serve.cur_valid[p]) begin
            if (dut.u_serve.cur_in_flight[p]) begin
              stat_flight++;
            end else if (dut.u_serve.cur_drop[p] || dut.u_serve.cur_move[p]) begin
              stat_house++;
            end else if (dut.u_serve.credit[p] == 0) begin
              stat_nocredit++;
            end
          end
        end
      end
    end
    if (measuring && dut.dm_valid && !dut.dm_served) begin
      stat_passes++;
      if (dut.dm_splice) begin
        stat_pass_splice++;
      end
      if (rejoined[dut.u_serve.mw]) begin
        stat_pass_rejoin++;
      end
      if (dut.dm_leave) begin
        stat_pass_leave++;
      end
      if (dut.u_dequeue.orphan) begin
        stat_pass_orphan++;
      end
      if (dut.u_dequeue.z_hist) begin
        stat_pass_hist++;
      end
      if (dut.u_dequeue.count != 0) begin
        stat_pass_cells++;
      end
      if (dut.u_dequeue.z_resume_valid) begin
        stat_pass_resume++;
      end
    end
    if (dut.u_serve.join_push) begin
      rejoined[dut.u_serve.join_wheel_q] = 1'b1;
    end
    if (dut.dm_valid && dut.dm_served) begin
      rejoined[dut.u_serve.mw] = 1'b0;
    end
  end

  int stat_pass_splice = 0;
  int stat_pass_rejoin = 0;
  int stat_pass_leave = 0;
  int stat_pass_orphan = 0;
  int stat_pass_hist = 0;
  int stat_pass_cells = 0;
  int stat_pass_resume = 0;
  logic [255:0] rejoined = '0;

  final begin
    $display("STAT slots %0d visits %0d passes %0d noroom %0d", stat_slots, stat_visits, stat_passes, stat_noroom);
    $display("STAT idle-slot port states idle %0d read %0d wait %0d load %0d walk %0d write %0d",
             stat_state[0], stat_state[1], stat_state[2], stat_state[3], stat_state[4], stat_state[5]);
    $display("STAT passes with splice %0d after rejoin %0d with leave %0d orphan %0d from history %0d with cells %0d resume held %0d",
             stat_pass_splice, stat_pass_rejoin, stat_pass_leave, stat_pass_orphan, stat_pass_hist, stat_pass_cells, stat_pass_resume);
    $display("STAT walk blocked: in flight %0d housekeeping %0d no credit %0d", stat_flight, stat_house, stat_nocredit);
  end

  // hazards of back-to-back visits met on the way
  int hazard_dissolve = 0;
  int hazard_restart_join = 0;
  int hazard_orphan = 0;

  always @(posedge clk) begin
    if (dut.u_serve.dissolve) begin
      for (int s = 0; s < 6; s++) begin
        if (dut.u_serve.flight_valid[s] && dut.u_serve.flight_wheel[s] == dut.u_serve.mw) begin
          hazard_dissolve++;
          break;
        end
      end
    end
    if (dut.u_serve.v1_valid && dut.u_serve.restart[dut.u_serve.v1_wheel] && dut.u_serve.join_new
        && dut.u_serve.join_wheel_q == dut.u_serve.v1_wheel) begin
      hazard_restart_join++;
    end
    if (dut.u_dequeue.z_valid && dut.u_dequeue.orphan) begin
      hazard_orphan++;
    end
  end

  // cycle trace of one port, for debugging
  int trace_port = -1;
  int trace_from = 0;

  always @(posedge clk) begin
    if (trace_port >= 0 && cycle >= trace_from && cycle < trace_from + 40) begin
      $display("c%0d b%0d state %0d cur %0d/%0d slot %0d take %0d visit %0d close %0d write %0d cmd %0d room %0d credit %0d",
        cycle, dut.phase_b, dut.u_serve.round_state[trace_port], dut.u_serve.cur_valid[trace_port], dut.u_serve.cur[trace_port],
        dut.u_serve.sel_slot_valid[trace_port], dut.u_serve.sel_take[trace_port], dut.u_serve.do_visit[trace_port],
        dut.u_serve.do_close[trace_port], dut.u_serve.write_valid[trace_port], egr_cmd_valid, dut.fs_room,
        dut.u_serve.credit[trace_port]);
    end
  end

  // event trace of one wheel
  int trace_wheel = -1;

  always @(posedge clk) begin
    if (trace_wheel >= 0) begin
      if (dut.u_dequeue.z_valid && dut.u_dequeue.z_wheel == 8'(trace_wheel)) begin
        $display("c%0d M flow %0d served %0d orphan %0d count %0d link_in %0d succ %0d leave %0d(%0d) resume %0d/%0d splice %0d emptied %0d",
          cycle, dut.u_dequeue.z_flow, dut.u_dequeue.served, dut.u_dequeue.orphan, dut.u_dequeue.count, dut.u_dequeue.word[56:46],
          dut.u_dequeue.successor, dut.u_dequeue.leave, dut.u_dequeue.z_successor, dut.u_dequeue.z_resume_valid, dut.u_dequeue.z_resume,
          dut.u_dequeue.z_splice, dut.u_dequeue.emptied);
      end
      if (dut.u_dequeue.dq_valid && dut.u_dequeue.dq_wheel == 8'(trace_wheel)) begin
        $display("c%0d I flow %0d (status %0d new %0d restart %0d hit %0d) resume %0d/%0d splice %0d head %0d",
          cycle, dut.u_dequeue.rd_flow, dut.u_dequeue.dq_flow, dut.u_dequeue.dq_new_ring, dut.u_dequeue.dq_restart, dut.u_dequeue.hit,
          dut.u_dequeue.i_resume_valid, dut.u_dequeue.i_resume, dut.u_dequeue.di_splice, dut.u_dequeue.pend_head);
      end
      if (dut.em_valid && dut.em_wheel == 8'(trace_wheel)) begin
        $display("c%0d J flow %0d linked %0d pend %0d/%0d members %0d", cycle, dut.em_flow, dut.em_join_linked,
          dut.u_serve.pend_flow_valid[trace_wheel], dut.u_serve.pend_flow[trace_wheel], dut.u_serve.membership[trace_wheel]);
      end
      if (dut.u_serve.dissolve && dut.u_serve.mw == 8'(trace_wheel)) begin
        $display("c%0d DISSOLVE", cycle);
      end
    end
  end

  // descriptor source: one descriptor offered every cycle from a queue
  int unsigned pending_flow [$];
  logic        pending_last [$];

  always @(posedge clk) begin
    if (ing_desc_valid && ing_desc_ready) begin
      ing_desc_valid <= 1'b0;
    end
    if ((!ing_desc_valid || ing_desc_ready) && pending_flow.size() > 0 && pointers.size() > 0) begin
      ing_desc_valid <= 1'b1;
      ing_desc_data <= {11'(pending_flow.pop_front()), 12'(pointers.pop_front()), pending_last.pop_front()};
    end
  end

  task automatic add_burst(input int unsigned flow, input int unsigned length);
    for (int c = 0; c < length; c++) begin
      pending_flow.push_back(flow);
      pending_last.push_back(c == length - 1);
    end
  endtask

  function automatic int unsigned backlog(input int unsigned flow);
    return expected[flow].size();
  endfunction

  task automatic start_up();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (6) @(posedge clk);
    for (int c = 0; c < DEPTH; c++) begin
      egr_credit <= 8'hff;
      @(posedge clk);
      egr_credit <= 8'h00;
      @(posedge clk);
    end
    wait (dut.u_init.init_done);
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    started <= 1'b0;
    ing_free_ready <= 1'b0;
    credit_drive = 1'b0;
    egr_credit <= '0;
    // the egress and the buffer reader are reset with the core, so whatever
    // the core sent until its reset took effect is dropped
    wait (dut.rst);
    repeat (2) @(posedge clk);
    ing_desc_valid <= 1'b0;
    ret_valid <= 1'b0;
    pointers.delete();
    returns.delete();
    pending_flow.delete();
    pending_last.delete();
    for (int f = 0; f < FLOWS; f++) begin
      expected[f].delete();
      served[f] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      held_credits[p] = 0;
    end
    commands = 0;
    enqueues = 0;
    repeat (5) @(posedge clk);
    #100;
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int c = 0; c < DEPTH; c++) begin
      egr_credit <= 8'hff;
      @(posedge clk);
      egr_credit <= 8'h00;
      @(posedge clk);
    end
    credit_drive = 1'b1;
    wait (dut.u_init.init_done);
  endtask

  task automatic enable();
    ring_access(1'b1, 16'h0001, 32'd1);
    ing_free_ready <= 1'b1;
    started <= 1'b1;
  endtask

  task automatic set_weight(input int unsigned wheel, input int unsigned weight);
    ring_access(1'b1, 16'(16'h2000 + wheel), {13'd0, 3'(wheel), 5'd0, 11'(weight)});
    if (ring_answer[55:54] != 2'b10) begin
      $display("ERROR: weight write of wheel %0d answered %h", wheel, ring_answer);
      errors++;
    end
  endtask

  // write answers carry the written data, so only their status is checked
  task automatic check_answer(input string what, input logic [1:0] op, input logic [31:0] data);
    if (ring_answer[55:54] != op || (ring_answer[31:0] != data && !(op == 2'b10 && what.substr(0, 0) == "w"))) begin
      $display("ERROR: %s answered op %b data %h, expected op %b data %h", what, ring_answer[55:54], ring_answer[31:0], op, data);
      errors++;
    end
  endtask

  task automatic measure(input int unsigned warm, input int unsigned length);
    repeat (warm) @(posedge clk);
    measuring <= 1'b1;
    repeat (length) @(posedge clk);
    measuring <= 1'b0;
    @(posedge clk);
    $display("FIGURE enqueue_per_kcycle %0d", (window_enqueues * 1000) / window_cycles);
    $display("FIGURE dequeue_per_kcycle %0d", (window_commands * 1000) / window_cycles);
  endtask

  task automatic drain_check(input int unsigned limit);
    int waited;
    waited = 0;
    while ((commands < enqueues || pending_flow.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    for (int f = 0; f < FLOWS; f++) begin
      if (expected[f].size() != 0) begin
        $display("ERROR: flow %0d still holds %0d cells", f, expected[f].size());
        errors++;
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (expected[f].size() != 0) begin
        int unsigned w;
        w = f % 256;
        $display("DEBUG flow %0d backlogged %0d linked %0d | wheel %0d members %0d listed %0d ring_empty %0d restart %0d pend %0d/%0d failed %0d reslot %0d slot %0d",
          f, dut.u_serve.backlogged[f], dut.u_serve.linked[f], w, dut.u_serve.membership[w], dut.u_serve.listed[w],
          dut.u_serve.ring_empty[w], dut.u_serve.restart[w], dut.u_serve.pend_flow_valid[w], dut.u_serve.pend_flow[w],
          dut.u_serve.failed[w], dut.u_serve.reslot[w], dut.u_serve.wheel_slot[w]);
      end
    end
    if (errors != 0) begin
      for (int p = 0; p < 8; p++) begin
        if (p == 5) $display("DEBUG port %0d state %0d cur %0d/%0d part %0d first %0d %0d-%0d second %0d %0d-%0d inact %0d %0d-%0d cache %0d slot %0d write %0d | sel busy %0d act %h inact %h elig %h swap %h",
          p, dut.u_serve.round_state[p], dut.u_serve.cur_valid[p], dut.u_serve.cur[p], dut.u_serve.cur_part[p],
          dut.u_serve.first_valid[p], dut.u_serve.first_head[p], dut.u_serve.first_tail[p],
          dut.u_serve.second_valid[p], dut.u_serve.second_head[p], dut.u_serve.second_tail[p],
          dut.u_serve.inact_valid[p], dut.u_serve.inact_head[p], dut.u_serve.inact_tail[p],
          dut.u_serve.cache_valid[p], dut.u_serve.write_slot[p], dut.u_serve.write_valid[p],
          dut.u_serve.g_selector[5].u_selector.busy, dut.u_serve.g_selector[5].u_selector.active,
          dut.u_serve.g_selector[5].u_selector.inactive, dut.u_serve.g_selector[5].u_selector.eligible,
          dut.u_serve.g_selector[5].u_selector.swap);
      end
      $display("DEBUG cache entry port 5 %h", dut.u_serve.write_entry[5]);
      $display("DEBUG want_visit %b drop %b move %b room %0d credit5 %0d enable %0d v1 %0d v2 %0d v3 %0d vq %b",
        dut.u_serve.want_visit, dut.u_serve.cur_drop, dut.u_serve.cur_move, dut.fs_room, dut.u_serve.credit[5],
        dut.traffic_enable, dut.u_serve.v1_valid, dut.u_serve.v2_valid, dut.u_serve.v3_valid, dut.u_serve.vq_valid);
      $display("DEBUG wbb valid %b", dut.u_flow_store.entry_valid);
    end
    // every credit must be back once the traffic has drained
    for (int p = 0; p < 8; p++) begin
      if (dut.u_serve.credit[p] != 8'(DEPTH)) begin
        $display("ERROR: port %0d holds %0d credits after drain, expected %0d", p, dut.u_serve.credit[p], DEPTH);
        errors++;
      end
    end
  endtask

  // random arrivals on the flows of a few wheels, one or two cells each
  task automatic ring_stress(input int unsigned cycles);
    int unsigned flow;
    for (int i = 0; i < cycles; i++) begin
      if (pending_flow.size() < 2 && $urandom_range(3) != 0) begin
        flow = 256 * $urandom_range(3) + 8 * $urandom_range(1) + 5;
        add_burst(flow, 1 + $urandom_range(1));
      end
      @(posedge clk);
    end
  endtask

  // workload generator: keeps the offered queue short and spreads flows
  task automatic workload_feed(input int unsigned cycles);
    int unsigned flow;
    int unsigned length;
    for (int i = 0; i < cycles; i++) begin
      if (pending_flow.size() < 8) begin
        flow = $urandom_range(FLOWS - 1);
        length = 1 + $urandom_range(3) + (($urandom_range(7) == 0) ? $urandom_range(8) : 0);
        if (backlog(flow) < 64) begin
          add_burst(flow, length);
        end
      end
      @(posedge clk);
    end
  endtask

  // one short episode on wheel 0 alone: a flow of one or two cells, then
  // two more arrivals after gaps first and second, each episode drained
  task automatic episode(input int unsigned flows [3], input int unsigned first, input int unsigned second);
    int waited;
    add_burst(flows[0], 1 + (first % 2));
    repeat (first) @(posedge clk);
    add_burst(flows[1], 1);
    repeat (second) @(posedge clk);
    add_burst(flows[2], 1);
    waited = 0;
    while ((commands < enqueues || pending_flow.size() > 0) && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 600) begin
      $display("ERROR: episode %0d %0d %0d gaps %0d %0d left cells behind", flows[0], flows[1], flows[2], first, second);
      errors++;
    end
    repeat (24) @(posedge clk);
  endtask

  task automatic keep_backlogged(input int unsigned flow_list [], input int unsigned level, input int unsigned cycles);
    for (int i = 0; i < cycles; i++) begin
      foreach (flow_list[k]) begin
        int unsigned queued;
        queued = backlog(flow_list[k]);
        foreach (pending_flow[q]) begin
          if (pending_flow[q] == flow_list[k]) begin
            queued++;
          end
        end
        if (queued < level) begin
          add_burst(flow_list[k], 1);
        end
      end
      @(posedge clk);
    end
  endtask

  initial begin
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_wheel=%d", trace_wheel));
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "workload";
    end
    start_up();

    case (mode)
      "workload": begin
        // all ports, 1,024 flows on 256 wheels of weights 1 to 7, bursts of mean about 4
        for (int w = 0; w < 256; w++) begin
          set_weight(w, 1 + (w % 7));
        end
        enable();
        fork
          workload_feed(12000);
          measure(4000, 6000);
        join
        drain_check(40000);
      end
      "share": begin
        // a weight-3 and a weight-1 wheel on port 0, both backlogged
        int unsigned pair [] = '{0, 8};
        set_weight(0, 3);
        enable();
        fork
          keep_backlogged(pair, 24, 8000);
          begin
            repeat (3000) @(posedge clk);
            served[0] = 0;
            served[8] = 0;
            repeat (4000) @(posedge clk);
            $display("FIGURE share_weight3 %0d share_weight1 %0d", served[0], served[8]);
            if (served[0] < 2 * served[8] || served[0] > 4 * served[8]) begin
              $display("ERROR: share %0d : %0d is not near 3 : 1", served[0], served[8]);
              errors++;
            end
          end
        join
        drain_check(20000);
      end
      "oneport": begin
        // eight backlogged wheels on port 0
        int unsigned group [] = '{0, 8, 16, 24, 32, 40, 48, 56};
        enable();
        fork
          keep_backlogged(group, 8, 6000);
          measure(2000, 3000);
        join
        drain_check(20000);
      end
      "oneflow": begin
        // one flow served back to back
        int unsigned alone [] = '{77};
        enable();
        fork
          keep_backlogged(alone, 16, 6000);
          measure(2000, 3000);
        join
        drain_check(20000);
      end
      "single": begin
        // four flows of wheel 5, each refilled with one cell as it empties
        int unsigned group [] = '{5, 261, 517, 773};
        enable();
        fork
          keep_backlogged(group, 1, 6000);
          measure(2000, 3000);
        join
        drain_check(20000);
      end
      "ringstress": begin
        // eight flows on wheels 5 and 13 of port 5: joins, splices and leaves
        enable();
        fork
          ring_stress(8000);
          measure(2000, 5000);
        join
        drain_check(20000);
      end
      "config": begin
        enable();
        // defaults after init
        ring_access(1'b0, 16'h2005, 32'd0);
        check_answer("default of wheel 5", 2'b10, {12'd0, 1'b0, 3'd5, 5'd0, 11'd1});
        ring_access(1'b0, 16'h112c, 32'd0);
        check_answer("flow 300 default", 2'b10, 32'd44);
        // weight and flow-to-wheel writes
        ring_access(1'b1, 16'h2005, {13'd0, 3'd5, 5'd0, 11'd7});
        check_answer("write of a weight", 2'b10, 32'd0);
        ring_access(1'b0, 16'h2005, 32'd0);
        check_answer("read back of weight", 2'b10, {12'd0, 1'b0, 3'd5, 5'd0, 11'd7});
        ring_access(1'b1, 16'h112c, 32'd12);
        check_answer("write of a flow wheel", 2'b10, 32'd0);
        ring_access(1'b0, 16'h112c, 32'd0);
        check_answer("flow wheel read back", 2'b10, 32'd12);
        ring_access(1'b1, 16'h200c, {13'd0, 3'd6, 5'd0, 11'd1});
        check_answer("write of a port to an idle wheel", 2'b10, 32'd0);
        // flow 300 now goes to wheel 12 on port 6; hold its credits so it stays backlogged
        hold_port = 6;
        add_burst(300, 40);
        repeat (400) @(posedge clk);
        if (served[300] == 0 || served[300] > DEPTH) begin
          $display("ERROR: flow 300 served %0d cells with port 6 held", served[300]);
          errors++;
        end
        ring_access(1'b1, 16'h112c, 32'd13);
        check_answer("flow wheel write while linked", 2'b11, 32'd4);
        ring_access(1'b1, 16'h200c, {13'd0, 3'd2, 5'd0, 11'd1});
        check_answer("port write with members", 2'b11, 32'd4);
        ring_access(1'b0, 16'h200c, 32'd0);
        if (ring_answer[31:20] != 12'd1 || ring_answer[18:16] != 3'd6) begin
          $display("ERROR: wheel 12 reads %h, expected membership 1 port 6", ring_answer[31:0]);
          errors++;
        end
        ring_access(1'b0, 16'h1000 + 16'(FLOWS), 32'd0);
        check_answer("flow beyond FLOWS", 2'b11, 32'd3);
        ring_access(1'b0, 16'h2100, 32'd0);
        check_answer("read of wheel 256", 2'b11, 32'd3);
        hold_port = -1;
        drain_check(20000);
        foreach (served[f]) begin
          if (f != 300 && served[f] != 0) begin
            $display("ERROR: flow %0d served unexpectedly", f);
            errors++;
          end
        end
      end
      "ecc": begin
        // double error in the ring-link field of flow 77's word, found at its service
        int unsigned macro_id;
        macro_id = (((77 >> 8) + ((77 & 7) ^ ((77 >> 3) & 7) ^ ((77 >> 6) & 3))) % 4);
        enable();
        hold_port = 5;
        ring_access(1'b1, 16'h0007, {1'b1, 14'd0, 1'b1, 6'd51, 6'd50, 4'(macro_id)});
        add_burst(77, 3);
        repeat (200) @(posedge clk);
        hold_port = -1;
        repeat (300) @(posedge clk);
        if (error_commands != 1) begin
          $display("ERROR: %0d error commands, expected 1", error_commands);
          errors++;
        end
        ring_access(1'b0, 16'h0006, 32'd0);
        if (ring_answer[31] != 1'b1 || ring_answer[10:0] != 11'd77 || ring_answer[18:11] != 8'd77 || ring_answer[22:19] != 4'(macro_id)) begin
          $display("ERROR: ECC_FAIL_INFO %h", ring_answer[31:0]);
          errors++;
        end
        ring_access(1'b0, 16'h0004, 32'd0);
        if (ring_answer[15:0] == 16'd0) begin
          $display("ERROR: no double error counted");
          errors++;
        end
        // the failed wheel keeps its cells; other traffic still flows
        add_burst(78, 4);
        repeat (300) @(posedge clk);
        if (served[78] != 4) begin
          $display("ERROR: flow 78 served %0d of 4 after the failure", served[78]);
          errors++;
        end
        if (served[77] != 0) begin
          $display("ERROR: flow 77 served %0d cells", served[77]);
          errors++;
        end
        commands = enqueues;
      end
      "credit": begin
        // a pulse seen by the input register at edge k after rst_n rises
        for (int k = 1; k <= 7; k++) begin
          credit_drive = 1'b0;
          egr_credit <= '0;
          rst_n <= 1'b0;
          repeat (3) @(posedge clk);
          #100;
          rst_n <= 1'b1;
          for (int e = 1; e <= 8; e++) begin
            egr_credit <= (e == k) ? 8'h01 : 8'h00;
            @(posedge clk);
            #1;
          end
          egr_credit <= '0;
          repeat (4) @(posedge clk);
          $display("FIGURE credit_pulse_at_edge %0d counted %0d", k, dut.u_serve.credit[0]);
          if (dut.u_serve.credit[0] != ((k >= 4) ? 8'd1 : 8'd0)) begin
            $display("ERROR: pulse at edge %0d counted %0d times", k, dut.u_serve.credit[0]);
            errors++;
          end
        end
        // 300 pulses on port 1 saturate its counter at 255 and set credit_overflow
        for (int c = 0; c < 300; c++) begin
          egr_credit <= 8'h02;
          @(posedge clk);
        end
        egr_credit <= '0;
        repeat (4) @(posedge clk);
        $display("FIGURE credit_after_300_pulses %0d", dut.u_serve.credit[1]);
        if (dut.u_serve.credit[1] != 8'd255) begin
          $display("ERROR: port 1 holds %0d credits after 300 pulses", dut.u_serve.credit[1]);
          errors++;
        end
        wait (dut.u_init.init_done);
        ring_access(1'b0, 16'h0002, 32'd0);
        if (ring_answer[3] != 1'b1) begin
          $display("ERROR: credit_overflow not set, STATUS %h", ring_answer[31:0]);
          errors++;
        end
        ring_access(1'b0, 16'h0011, 32'd0);
        check_answer("credit count of port 1", 2'b10, 32'd255);
        credit_drive = 1'b1;
      end
      "reset": begin
        // core reset in mid-traffic, with the neighbours reset too, then traffic again
        for (int w = 0; w < 256; w++) begin
          set_weight(w, 1 + (w % 3));
        end
        enable();
        fork
          workload_feed(3000);
        join
        core_reset();
        ring_access(1'b0, 16'h0002, 32'd0);
        if (ring_answer[1] != 1'b1) begin
          $display("ERROR: core_reset_seen not set, STATUS %h", ring_answer[31:0]);
          errors++;
        end
        ring_access(1'b0, 16'h2004, 32'd0);
        check_answer("default of wheel 4 after reset", 2'b10, {12'd0, 1'b0, 3'd4, 5'd0, 11'd1});
        enable();
        fork
          workload_feed(4000);
          measure(1000, 2500);
        join
        drain_check(40000);
      end
      "backtoback": begin
        // flows 0, 256 and 512 share wheel 0: rings of one emptied while
        // later visits are in flight, refilled, and joined at every offset
        int unsigned orders [4][3] = '{'{256, 0, 256}, '{256, 256, 0}, '{256, 0, 512}, '{0, 256, 0}};
        enable();
        foreach (orders[o]) begin
          for (int first = 0; first < 24 && errors == 0; first++) begin
            for (int second = 0; second < 16 && errors == 0; second++) begin
              episode(orders[o], first, second);
            end
          end
        end
        $display("FIGURE hazards dissolve_in_flight %0d restart_join %0d orphan %0d",
                 hazard_dissolve, hazard_restart_join, hazard_orphan);
        drain_check(2000);
      end
      "samemacro": begin
        // eight flows that all live in flow-state macro 0
        int unsigned group [] = '{0, 9, 18, 27, 36, 45, 54, 63};
        enable();
        fork
          keep_backlogged(group, 4, 6000);
          measure(2000, 3000);
        join
        drain_check(20000);
      end
      default: begin
        $display("ERROR: unknown mode %s", mode);
        errors++;
      end
    endcase

    $display("mode %s enqueues %0d commands %0d errors %0d cycle %0d", mode, enqueues, commands, errors, cycle);
    if (errors == 0 && commands == enqueues) begin
      $display("TRAFFIC PASS %s", mode);
    end else begin
      $fatal(1, "TRAFFIC FAIL %s", mode);
    end
    $finish;
  end

endmodule
