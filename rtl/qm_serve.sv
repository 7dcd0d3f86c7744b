module qm_serve #(
  parameter int FLOWS = 1024
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            phase_b,
  input  logic            init_active,
  input  logic [10:0]     init_index,
  input  logic            traffic_enable,

  input  logic [7:0]      egr_credit,
  output logic [7:0][7:0] credit_count,
  output logic            credit_overflow_pulse,

  input  logic            cfg_req_valid,
  input  logic            cfg_req_write,
  input  logic [15:0]     cfg_req_addr,
  input  logic [31:0]     cfg_req_wdata,
  output logic            cfg_rsp_valid,
  output logic            cfg_rsp_error,
  output logic [31:0]     cfg_rsp_data,

  output logic            fw_req_valid,
  output logic            fw_req_write,
  output logic [10:0]     fw_req_flow,
  output logic [7:0]      fw_req_wheel,
  input  logic            fw_req_ready,
  input  logic            fw_rsp_valid,
  input  logic            fw_rsp_error,
  input  logic [7:0]      fw_rsp_wheel,

  input  logic            fs_room,

  output logic [7:0]      dq_wheel_early,
  output logic            dq_valid,
  output logic [10:0]     dq_flow,
  output logic            dq_new_ring,
  output logic            dq_restart,
  output logic [7:0]      dq_wheel,
  output logic [2:0]      dq_port,
  output logic            dq_resume_valid,
  output logic [10:0]     dq_resume,
  output logic            dq_error,
  output logic            dq_void,
  input  logic            di_splice,
  input  logic [10:0]     dq_query_flow,
  output logic            dq_query_backlogged,
  input  logic [10:0]     dq_check_flow,
  output logic            dq_check_backlogged,
  output logic            dm_dissolve,
  input  logic [7:0]      dq_pend_wheel,
  output logic            dq_pend_valid,
  output logic [10:0]     dq_pend_head,

  input  logic            dm_valid,
  input  logic [10:0]     dm_flow,
  input  logic            dm_served,
  input  logic            dm_emptied,
  input  logic            dm_idle,
  input  logic            dm_failed,
  input  logic [10:0]     dm_next,
  input  logic            dm_resume_valid,
  input  logic [10:0]     dm_resume,
  input  logic            dm_splice,
  input  logic            dm_leave,
  input  logic [10:0]     dm_leave_flow,

  input  logic [10:0]     eq_linked_flow,
  output logic            eq_linked,
  input  logic [7:0]      eq_pend_wheel,
  output logic            eq_pend_valid,
  output logic [10:0]     eq_pend_head,

  input  logic            em_valid,
  input  logic [10:0]     em_flow,
  input  logic [7:0]      em_wheel,
  input  logic            em_join,
  input  logic            em_join_linked,

  output logic            ecc_single_pulse,
  output logic            ecc_double_pulse,
  output logic [7:0]      ecc_double_wheel,
  output logic [3:0]      ecc_double_macro,
  input  logic            inject_armed,
  input  logic [3:0]      inject_macro,
  input  logic [63:0]     inject_mask,
  output logic            inject_used
);

  localparam int WHEELS = 256;
  localparam int PORTS = 8;
  localparam int FW = $clog2(FLOWS);

  typedef enum logic [2:0] {
    ROUND_IDLE,
    ROUND_READ,
    ROUND_WAIT,
    ROUND_LOAD,
    ROUND_WALK
  } round_state_t;

  // Reads of per-wheel registers at a wheel held in a register select with
  // one-hot copies of its two nibbles, kept beside it, so that no index
  // decode lies between that register and the logic behind the read.
  function automatic logic pick_bit(input logic [WHEELS-1:0] bits, input logic [15:0] low, input logic [15:0] high);
    logic [15:0] group;
    for (int h = 0; h < 16; h++) begin
      group[h] = |(bits[16*h +: 16] & low);
    end
    return |(group & high);
  endfunction

  // flow bits
  logic [FLOWS-1:0]  backlogged;
  logic [FLOWS-1:0]  linked;

  // per-wheel registers, multi-bit fields as bit planes
  logic [WHEELS-1:0] list_link [8];
  logic [WHEELS-1:0] listed;
  logic [WHEELS-1:0] skip;
  logic [WHEELS-1:0] reslot;
  logic [WHEELS-1:0] failed;
  logic [WHEELS-1:0] ring_empty;
  logic [WHEELS-1:0] restart;
  logic [WHEELS-1:0] wheel_slot [5];
  logic [WHEELS-1:0] wheel_port [3];
  logic [WHEELS-1:0] membership [12];
  logic [WHEELS-1:0] members_nonzero;

  // One read port of membership and port serves joins in phase A and table
  // accesses in phase B, the other the modify stage in phase A and the
  // status decode in phase B. Both indexes are registered a cycle ahead, as
  // one-hot nibbles.
  logic [15:0]       table_read_low;
  logic [15:0]       table_read_high;
  logic [15:0]       visit_read_low;
  logic [15:0]       visit_read_high;
  logic [11:0]       members_table;
  logic [11:0]       members_visit;
  logic [2:0]        port_table;
  logic [WHEELS-1:0] pend_flow_valid;
  logic [WHEELS-1:0] pend_flow [11];

  // slot for a wheel's next join, set by a weight write
  logic              cfg_slot_write;
  logic [4:0]        cfg_slot;
  logic              cfg_port_write;
  logic [7:0]        cfg_write_wheel;
  logic [2:0]        cfg_write_port;

  // wheels pushed per port and rate slot, ahead of the stored active list
  logic [WHEELS-1:0] push_valid;
  logic [7:0]        push_head [WHEELS];

  // Results of the dequeue modify stage are applied one cycle later, in
  // phase B, where no join and no modify stage meets them.
  logic              late_valid;
  logic [7:0]        late_wheel;
  logic [10:0]       late_flow;
  logic              late_emptied;
  logic              late_zeroing;
  logic              late_leave;
  logic [10:0]       late_leave_flow;
  logic              late_dissolve;
  logic              late_failed;
  logic              late_skip;
  logic              late_moved;
  logic [4:0]        late_slot;

  // joins from the enqueue modify stage, applied a cycle later
  logic              join_valid;
  logic [10:0]       join_flow;
  logic [7:0]        join_wheel_q;
  logic              join_linked;
  logic              join_new;

  // queries from the flow-state pipelines
  assign dq_query_backlogged = backlogged[dq_query_flow[FW-1:0]];
  assign eq_pend_valid = pend_flow_valid[eq_pend_wheel];

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      eq_pend_head[b] = pend_flow[b][eq_pend_wheel];
    end
  end

  // The linked and backlogged checks of the modify stages are read a cycle
  // ahead, with that cycle's updates, and the updates of their own cycle are
  // bypassed.
  logic              linked_held;
  logic [10:0]       linked_flow_q;
  logic              check_held;
  logic [10:0]       check_flow_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      linked_held <= 1'b0;
      check_held <= 1'b0;
    end else begin
      linked_held <= linked[eq_linked_flow[FW-1:0]];
      if (join_new && (join_flow[FW-1:0] == eq_linked_flow[FW-1:0])) begin
        linked_held <= 1'b1;
      end
      if (late_valid && late_leave && (late_leave_flow[FW-1:0] == eq_linked_flow[FW-1:0])) begin
        linked_held <= 1'b0;
      end
      if (late_valid && late_dissolve && (late_flow[FW-1:0] == eq_linked_flow[FW-1:0])) begin
        linked_held <= 1'b0;
      end
      check_held <= backlogged[dq_check_flow[FW-1:0]];
      if (join_valid && (join_flow[FW-1:0] == dq_check_flow[FW-1:0])) begin
        check_held <= 1'b1;
      end
      if (late_valid && late_emptied && (late_flow[FW-1:0] == dq_check_flow[FW-1:0])) begin
        check_held <= 1'b0;
      end
    end
    linked_flow_q <= eq_linked_flow;
    check_flow_q <= dq_check_flow;
  end

  assign eq_linked = linked_held
                   & ~(late_valid & late_leave & (late_leave_flow == linked_flow_q))
                   & ~(late_valid & late_dissolve & (late_flow == linked_flow_q));

  // selectors
  logic [PORTS-1:0]  sel_set_valid;
  logic [4:0]        sel_set_slot [PORTS];
  logic [PORTS-1:0]  sel_done_valid;
  logic [PORTS-1:0]  sel_done_visit;
  logic [PORTS-1:0]  sel_done_active;
  logic [PORTS-1:0]  sel_done_inactive;
  logic [PORTS-1:0]  sel_visit_active;
  logic [PORTS-1:0]  sel_visit_inactive;
  logic [4:0]        sel_done_slot [PORTS];
  logic [PORTS-1:0]  sel_slot_valid;
  logic [4:0]        sel_slot [PORTS];
  logic [PORTS-1:0]  sel_slot_swap;
  logic [PORTS-1:0]  sel_take;

  for (genvar p = 0; p < PORTS; p++) begin : g_selector
    qm_selector u_selector (
      .clk           (clk),
      .rst           (rst),
      .set_valid     (sel_set_valid[p]),
      .set_slot      (sel_set_slot[p]),
      .done_valid          (sel_done_valid[p]),
      .done_visit          (sel_done_visit[p]),
      .done_slot           (sel_done_slot[p]),
      .done_active         (sel_done_active[p]),
      .done_inactive       (sel_done_inactive[p]),
      .done_visit_active   (sel_visit_active[p]),
      .done_visit_inactive (sel_visit_inactive[p]),
      .slot_valid    (sel_slot_valid[p]),
      .slot          (sel_slot[p]),
      .slot_swap     (sel_slot_swap[p]),
      .take          (sel_take[p])
    );
  end

  // per-port round state
  round_state_t      round_state [PORTS];
  logic [4:0]        round_slot [PORTS];
  logic [PORTS-1:0]  round_swap;
  logic [PORTS-1:0]  cur_valid;
  logic [1:0]        cur_part [PORTS];
  logic [7:0]        cur [PORTS];
  logic [15:0]       cur_low [PORTS];
  logic [15:0]       cur_high [PORTS];
  logic [15:0]       link_low [PORTS];
  logic [15:0]       link_high [PORTS];
  logic [PORTS-1:0]  first_valid;
  logic [7:0]        first_head [PORTS];
  logic [7:0]        first_tail [PORTS];
  logic [PORTS-1:0]  second_valid;
  logic [7:0]        second_head [PORTS];
  logic [7:0]        second_tail [PORTS];
  logic [PORTS-1:0]  inact_valid;
  logic [7:0]        inact_head [PORTS];
  logic [7:0]        inact_tail [PORTS];
  logic [PORTS-1:0]  kept_valid;
  logic [7:0]        kept_head [PORTS];
  logic [7:0]        kept_tail [PORTS];
  logic [PORTS-1:0]  temp_valid;
  logic [7:0]        temp_head [PORTS];
  logic [7:0]        temp_tail [PORTS];
  logic [PORTS-1:0]  write_valid;
  logic [4:0]        write_slot [PORTS];
  logic [50:0]       write_entry [PORTS];
  logic [50:0]       close_entry [PORTS];
  logic [50:0]       load_entry;
  logic [50:0]       start_entry [PORTS];
  logic [7:0]        start_push [PORTS];
  logic [3:0]        cache_valid [PORTS];
  logic [4:0]        cache_slot [PORTS][4];
  logic [50:0]       cache_entry [PORTS][4];
  logic [1:0]        cache_next [PORTS];
  logic [3:0]        cache_hit [PORTS];
  logic [50:0]       cache_found [PORTS];
  logic [3:0]        cache_close [PORTS];
  logic [PORTS-1:0]  load_push_valid;
  logic [7:0]        load_push_head [PORTS];
  logic [PORTS-1:0]  take_buffered;
  logic [7:0]        credit [PORTS];

  // visit pipeline registers
  logic              v1_valid;
  logic [7:0]        v1_wheel;
  logic [15:0]       v1_low;
  logic [15:0]       v1_high;
  logic [15:0]       v1_mark_low;
  logic [2:0]        v1_port;
  logic              v1_temp;
  logic [4:0]        v1_slot;
  logic              v2_valid;
  logic [7:0]        v2_wheel;
  logic [2:0]        v2_port;
  logic              v2_temp;
  logic [4:0]        v2_slot;
  logic              v2_new_ring;
  logic              v2_void;
  logic              v2_restart;
  logic [10:0]       v2_first;
  logic [10:0]       v2_head;
  logic              v3_valid;
  logic              v3_new_ring;
  logic              v3_void;
  logic              v3_restart;
  logic [10:0]       v3_head;
  logic [7:0]        v3_wheel;
  logic [2:0]        v3_port;
  logic              v3_temp;
  logic [4:0]        v3_slot;
  logic [10:0]       v3_flow;
  logic              v3_resume_valid;
  logic [10:0]       v3_resume;
  logic [11:0]       v3_credit;
  logic              v3_error;
  logic [10:0]       v3_weight;
  logic [11:0]       v3_members;

  // wheels between selection and the step after their modify stage
  logic [7:0]        flight_valid;
  logic [7:0]        flight_wheel [8];

  logic [PORTS-1:0]  cur_visiting;
  logic [PORTS-1:0]  cur_in_flight;
  logic              join_in_flight;

  always_comb begin
    cur_visiting = '0;
    join_in_flight = 1'b0;
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (flight_valid[s] && (flight_wheel[s] == cur[p]) && (s < 7)) begin
          cur_visiting[p] = 1'b1;
        end
      end
      if (flight_valid[s] && (flight_wheel[s] == join_wheel_q)) begin
        join_in_flight = 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      cur_in_flight[p] = cur_visiting[p] | (late_valid & (late_wheel == cur[p]));
    end
  end

  // Walk order of a round: the pushed chain, which ends with a wheel linked
  // to itself, then the first and the second stored segment.
  localparam logic [1:0] PART_PUSHED = 2'd0;
  localparam logic [1:0] PART_FIRST = 2'd1;
  localparam logic [1:0] PART_SECOND = 2'd2;

  logic [WHEELS-1:0] link_self;
  logic [7:0]        cur_link [PORTS];
  logic [PORTS-1:0]  cur_self;

  // bit b of every wheel's own number
  function automatic logic [WHEELS-1:0] number_plane(input int b);
    for (int w = 0; w < WHEELS; w++) begin
      number_plane[w] = ((w >> b) & 1) != 0;
    end
  endfunction

  // the end of a pushed chain links to itself
  logic [WHEELS-1:0] link_same [8];

  for (genvar b = 0; b < 8; b++) begin : g_link_same
    localparam logic [WHEELS-1:0] NUMBER = number_plane(b);
    assign link_same[b] = ~(list_link[b] ^ NUMBER);
  end

  assign link_self = link_same[0] & link_same[1] & link_same[2] & link_same[3]
                   & link_same[4] & link_same[5] & link_same[6] & link_same[7];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < 8; b++) begin
        cur_link[p][b] = pick_bit(list_link[b], link_low[p], link_high[p]);
      end
      cur_self[p] = pick_bit(link_self, link_low[p], link_high[p]);
    end
  end

  logic [PORTS-1:0]  cur_drop;
  logic [PORTS-1:0]  cur_droppable;
  logic [PORTS-1:0]  cur_move;
  logic [PORTS-1:0]  cur_skip;
  logic [PORTS-1:0]  cur_free;
  logic [7:0]        cur_next [PORTS];
  logic [15:0]       cur_next_low [PORTS];
  logic [15:0]       cur_next_high [PORTS];
  logic [1:0]        cur_next_part [PORTS];
  logic [PORTS-1:0]  cur_next_valid;
  logic [PORTS-1:0]  want_visit;
  logic [PORTS-1:0]  want_move;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cur_free[p] = (round_state[p] == ROUND_WALK) & cur_valid[p] & ~cur_in_flight[p] & ~init_active;
      // A drop need not wait for the step that applies the modify stage,
      // because late_zeroing already shows the membership after it.
      cur_droppable[p] = (round_state[p] == ROUND_WALK) & cur_valid[p] & ~cur_visiting[p] & ~init_active;
      cur_drop[p] = ~pick_bit(members_nonzero, cur_low[p], cur_high[p]) | pick_bit(failed, cur_low[p], cur_high[p])
                  | (late_valid & late_zeroing & (late_wheel == cur[p]));
      cur_move[p] = pick_bit(reslot, cur_low[p], cur_high[p]);
      cur_skip[p] = pick_bit(skip, cur_low[p], cur_high[p]);
      want_visit[p] = (round_state[p] == ROUND_WALK) & cur_valid[p] & ~init_active & ~cur_drop[p] & ~cur_move[p]
                    & (credit[p] != '0) & traffic_enable & fs_room;
      want_move[p] = cur_free[p] & ~cur_drop[p] & cur_move[p];

      // the next wheel's one-hot copies are decoded ahead of the choice
      cur_next[p] = cur_link[p];
      cur_next_low[p] = 16'd1 << cur_link[p][3:0];
      cur_next_high[p] = 16'd1 << cur_link[p][7:4];
      cur_next_part[p] = cur_part[p];
      cur_next_valid[p] = 1'b1;
      if ((cur_part[p] == PART_PUSHED) && cur_self[p]) begin
        cur_next[p] = first_valid[p] ? first_head[p] : second_head[p];
        cur_next_low[p] = first_valid[p] ? (16'd1 << first_head[p][3:0]) : (16'd1 << second_head[p][3:0]);
        cur_next_high[p] = first_valid[p] ? (16'd1 << first_head[p][7:4]) : (16'd1 << second_head[p][7:4]);
        cur_next_part[p] = first_valid[p] ? PART_FIRST : PART_SECOND;
        cur_next_valid[p] = first_valid[p] | second_valid[p];
      end else if ((cur_part[p] == PART_FIRST) && (cur[p] == first_tail[p])) begin
        cur_next[p] = second_head[p];
        cur_next_low[p] = 16'd1 << second_head[p][3:0];
        cur_next_high[p] = 16'd1 << second_head[p][7:4];
        cur_next_part[p] = PART_SECOND;
        cur_next_valid[p] = second_valid[p];
      end else if ((cur_part[p] == PART_SECOND) && (cur[p] == second_tail[p])) begin
        cur_next_valid[p] = 1'b0;
      end
    end
  end

  // One visit per slot in phase B, round robin from visit_pointer. The visit
  // goes to the wanting port that no wanting port precedes, all ports
  // compared at once. A rate-slot move may be made in any cycle without a
  // join, whose push it would meet.
  logic [2:0]        visit_pointer;
  logic              visit_grant;
  logic [2:0]        visit_port;
  logic              move_open;
  logic              move_grant;
  logic [2:0]        move_port;
  logic [PORTS-1:0]  precedes [PORTS];
  logic [PORTS-1:0]  visit_pick;
  logic [PORTS-1:0]  visit_select;
  logic [PORTS-1:0]  move_pick;
  logic [PORTS-1:0]  move_select;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        precedes[p][q] = (3'(3'(q) - visit_pointer) < 3'(3'(p) - visit_pointer));
      end
      visit_pick[p] = want_visit[p] & ~|(want_visit & precedes[p]);
    end
    visit_grant = phase_b & (|want_visit);
    visit_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (visit_pick[p]) begin
        visit_port = visit_port | 3'(p);
      end
    end
    // with no port wanting, port 0 stands in, as the first of the ring
    visit_select = visit_pick;
    visit_select[0] = visit_pick[0] | ~(|want_visit);
    // moves go to the lowest wanting port
    move_open = phase_b | ~join_valid;
    move_grant = move_open & (|want_move);
    move_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      move_pick[p] = want_move[p] & ~|(want_move & PORTS'((1 << p) - 1));
      if (move_pick[p]) begin
        move_port = move_port | 3'(p);
      end
    end
    move_select = move_pick;
    move_select[0] = move_pick[0] | ~(|want_move);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_pointer <= '0;
    end else if (visit_grant) begin
      visit_pointer <= visit_port + 3'd1;
    end
  end

  // Every port does its own housekeeping: drop a wheel without members,
  // load a round at its start and close it at its end. The walk steps past
  // a visited wheel at its selection, so that a drop or move of the next
  // wheel can take the phase A after it.
  logic [PORTS-1:0]  do_visit;
  logic [PORTS-1:0]  do_drop;
  logic [PORTS-1:0]  do_move;
  logic [PORTS-1:0]  do_close;
  logic [PORTS-1:0]  do_load;
  logic [PORTS-1:0]  advance;
  logic [PORTS-1:0]  grant_now;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      do_visit[p] = v1_valid & (v1_port == 3'(p));
      // A join of this wheel applied in the same cycle keeps it listed; the
      // join would not push it, because it still sees the wheel on a list.
      do_drop[p] = cur_droppable[p] & cur_drop[p] & ~(join_valid & (join_wheel_q == cur[p]));
      do_move[p] = move_open & move_pick[p];
      grant_now[p] = phase_b & visit_pick[p];
      advance[p] = grant_now[p] | do_drop[p] | do_move[p];
      do_close[p] = (round_state[p] == ROUND_WALK) & ~write_valid[p]
                  & (((grant_now[p] | do_drop[p] | do_move[p]) & ~cur_next_valid[p]) | ~cur_valid[p]);
      do_load[p] = (round_state[p] == ROUND_LOAD) | (sel_take[p] & take_buffered[p]);
      start_entry[p] = load_entry;
      start_push[p] = {3'(p), round_slot[p]};
      if (round_state[p] != ROUND_LOAD) begin
        start_push[p] = {3'(p), sel_slot[p]};
        start_entry[p] = sel_slot_swap[p] ? {34'd0, cache_found[p][50:34]} : cache_found[p];
      end
    end
  end

  // The round closes together with the action on its last wheel, so the
  // kept and temporary lists include that wheel already. A close in the
  // phase A after a visit of the port also takes that visit's wheel, which
  // reaches the list registers only at the end of the cycle.
  logic [PORTS-1:0]  visit_kept;
  logic [PORTS-1:0]  visit_skipped;
  logic [PORTS-1:0]  held_kept_valid;
  logic [7:0]        held_kept_head [PORTS];
  logic [7:0]        held_kept_tail [PORTS];
  logic [PORTS-1:0]  held_temp_valid;
  logic [7:0]        held_temp_head [PORTS];
  logic [7:0]        held_temp_tail [PORTS];
  logic [PORTS-1:0]  append_kept;
  logic [PORTS-1:0]  append_temp;
  logic [PORTS-1:0]  close_kept_valid;
  logic [7:0]        close_kept_head [PORTS];
  logic [7:0]        close_kept_tail [PORTS];
  logic [PORTS-1:0]  close_temp_valid;
  logic [7:0]        close_temp_head [PORTS];
  logic [7:0]        close_temp_tail [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      visit_kept[p] = do_visit[p] & ~v1_temp;
      visit_skipped[p] = do_visit[p] & v1_temp;
      held_kept_valid[p] = kept_valid[p] | visit_kept[p];
      held_kept_head[p] = kept_valid[p] ? kept_head[p] : v1_wheel;
      held_kept_tail[p] = visit_kept[p] ? v1_wheel : kept_tail[p];
      held_temp_valid[p] = temp_valid[p] | visit_skipped[p];
      held_temp_head[p] = temp_valid[p] ? temp_head[p] : v1_wheel;
      held_temp_tail[p] = visit_skipped[p] ? v1_wheel : temp_tail[p];

      append_kept[p] = grant_now[p] & ~cur_skip[p];
      append_temp[p] = grant_now[p] & cur_skip[p];
      close_kept_valid[p] = held_kept_valid[p] | append_kept[p];
      close_kept_head[p] = held_kept_valid[p] ? held_kept_head[p] : cur[p];
      close_kept_tail[p] = append_kept[p] ? cur[p] : held_kept_tail[p];
      close_temp_valid[p] = held_temp_valid[p] | append_temp[p];
      close_temp_head[p] = held_temp_valid[p] ? held_temp_head[p] : cur[p];
      close_temp_tail[p] = append_temp[p] ? cur[p] : held_temp_tail[p];
      close_entry[p] = {close_temp_valid[p], close_temp_tail[p], close_temp_head[p],
                        close_kept_valid[p], close_kept_tail[p], close_kept_head[p],
                        inact_valid[p], inact_tail[p], inact_head[p]};
    end
  end

  // slot-list macro: one access a cycle, reads and round-end writes
  logic [PORTS-1:0]  list_want;
  logic              list_grant;
  logic [2:0]        list_port;
  logic              list_ce;
  logic              list_we;
  logic [7:0]        list_addr;
  logic [56:0]       list_wdata;
  logic [6:0]        list_wcheck;
  logic [63:0]       list_rdata;
  logic [56:0]       list_fixed;
  logic              list_single;
  logic              list_double;
  logic              list_inject;
  logic              list_read_pending;

  // The lowest wanting port is served, chosen as a one-hot select. Each
  // port's waiting entry is coded from its own register, so that only the
  // select lies between the port registers and the macro.
  logic [PORTS-1:0]  list_pick;
  logic [PORTS-1:0]  list_select;
  logic [6:0]        write_check [PORTS];
  logic [4:0]        list_slot;
  logic [50:0]       list_entry;
  logic [6:0]        list_entry_check;

  for (genvar p = 0; p < PORTS; p++) begin : g_write_code
    qm_secded_enc #(
      .DATA_WIDTH (57)
    ) u_write_enc (
      .data  ({6'd0, write_entry[p]}),
      .check (write_check[p])
    );
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      list_want[p] = (round_state[p] == ROUND_READ) | write_valid[p];
    end
    list_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      list_pick[p] = list_want[p] & ~|(list_want & PORTS'((1 << p) - 1));
      if (list_pick[p]) begin
        list_port = list_port | 3'(p);
      end
    end
    // with no port wanting, port 0 stands in
    list_select = list_pick;
    list_select[0] = list_pick[0] | ~(|list_want);
    list_grant = ~init_active & (|list_want);
    list_we = 1'b0;
    list_slot = '0;
    list_entry = '0;
    list_entry_check = '0;
    for (int p = 0; p < PORTS; p++) begin
      list_we = list_we | (list_select[p] & write_valid[p]);
      list_slot = list_slot | ({5{list_select[p]}} & (write_valid[p] ? write_slot[p] : round_slot[p]));
      list_entry = list_entry | ({51{list_select[p]}} & write_entry[p]);
      list_entry_check = list_entry_check | ({7{list_select[p]}} & write_check[p]);
    end
    list_ce = list_grant;
    list_addr = {list_port, list_slot};
    list_wdata = {6'd0, list_entry};
    list_wcheck = list_entry_check;
    if (init_active) begin
      list_ce = (init_index[10:8] == 3'd0);
      list_we = 1'b1;
      list_addr = init_index[7:0];
      list_wdata = '0;
      list_wcheck = '0;
    end
  end

  qm_sram_256x64 #(
    .MACRO_ID (12)
  ) u_list_sram (
    .clk          (clk),
    .ce           (list_ce),
    .we           (list_we),
    .addr         (list_addr),
    .wdata        ({list_wcheck, list_wdata}),
    .rdata        (list_rdata),
    .inject_armed (inject_armed),
    .inject_macro (inject_macro),
    .inject_mask  (inject_mask),
    .inject_used  (list_inject)
  );

  qm_secded_dec #(
    .DATA_WIDTH (57)
  ) u_list_dec (
    .data         (list_rdata[56:0]),
    .check        (list_rdata[63:57]),
    .corrected    (list_fixed),
    .single_error (list_single),
    .double_error (list_double)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      list_read_pending <= 1'b0;
    end else begin
      list_read_pending <= list_grant & ~list_we;
    end
  end

  // round state machines
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        round_state[p] <= ROUND_IDLE;
        cur_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        case (round_state[p])
          ROUND_IDLE: begin
            if (sel_take[p] && take_buffered[p]) begin
              round_state[p] <= ROUND_WALK;
              cur_valid[p] <= load_push_valid[p] | start_entry[p][16] | start_entry[p][33];
            end else if (sel_take[p]) begin
              round_state[p] <= ROUND_READ;
            end
          end
          ROUND_READ: begin
            if (list_grant && (list_port == 3'(p)) && !write_valid[p]) begin
              round_state[p] <= ROUND_WAIT;
            end
          end
          ROUND_WAIT: begin
            round_state[p] <= ROUND_LOAD;
          end
          ROUND_LOAD: begin
            round_state[p] <= ROUND_WALK;
            cur_valid[p] <= load_push_valid[p] | load_entry[16] | load_entry[33];
          end
          default: begin
            if (do_close[p]) begin
              round_state[p] <= ROUND_IDLE;
              cur_valid[p] <= 1'b0;
            end else if (advance[p]) begin
              cur_valid[p] <= cur_next_valid[p];
            end
          end
        endcase
      end
    end
  end

  // The closed entry waits in a buffer for its write, and a copy of each of
  // the last four closed entries stays in the port, because only this port
  // writes the entries of its slots. A round of a slot held there starts from
  // the copy at once; a write of that slot still waiting is dropped, since the
  // round writes a newer entry at its end.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cache_found[p] = '0;
      for (int w = 0; w < 4; w++) begin
        cache_hit[p][w] = cache_valid[p][w] & (cache_slot[p][w] == sel_slot[p]);
        cache_close[p][w] = cache_valid[p][w] & (cache_slot[p][w] == round_slot[p]);
        if (cache_hit[p][w]) begin
          cache_found[p] = cache_found[p] | cache_entry[p][w];
        end
      end
      take_buffered[p] = |cache_hit[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        cache_valid[p] <= '0;
        cache_next[p] <= '0;
      end else if (do_close[p]) begin
        if (cache_close[p] != '0) begin
          for (int w = 0; w < 4; w++) begin
            if (cache_close[p][w]) begin
              cache_entry[p][w] <= close_entry[p];
            end
          end
        end else begin
          cache_valid[p][cache_next[p]] <= 1'b1;
          cache_slot[p][cache_next[p]] <= round_slot[p];
          cache_entry[p][cache_next[p]] <= close_entry[p];
          cache_next[p] <= cache_next[p] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (do_close[p]) begin
          write_valid[p] <= 1'b1;
        end else if (sel_take[p] && take_buffered[p] && (write_slot[p] == sel_slot[p])) begin
          write_valid[p] <= 1'b0;
        end else if (list_grant && list_we && (list_port == 3'(p))) begin
          write_valid[p] <= 1'b0;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (do_close[p]) begin
        write_slot[p] <= round_slot[p];
        write_entry[p] <= close_entry[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      sel_take[p] = (round_state[p] == ROUND_IDLE) & sel_slot_valid[p];
    end
  end

  // Entry layout: first segment, second segment and inactive list, each
  // head, tail and valid. A swap makes the inactive list the first segment.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (sel_take[p]) begin
        round_slot[p] <= sel_slot[p];
        round_swap[p] <= sel_slot_swap[p];
      end
    end
  end

  // The macro grants one read a cycle, so at most one port waits for its
  // entry and one loads it, and the ports share one load register.
  logic              load_swap;

  always_comb begin
    load_swap = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (round_state[p] == ROUND_WAIT) begin
        load_swap = round_swap[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_read_pending) begin
      if (list_double) begin
        load_entry <= '0;
      end else if (load_swap) begin
        load_entry <= {34'd0, list_fixed[50:34]};
      end else begin
        load_entry <= list_fixed[50:0];
      end
    end
  end

  // walk registers
  logic [7:0]        cur_start [PORTS];
  logic [7:0]        cur_d [PORTS];
  logic [15:0]       cur_d_low [PORTS];
  logic [15:0]       cur_d_high [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (load_push_valid[p]) begin
        cur_start[p] = load_push_head[p];
      end else if (start_entry[p][16]) begin
        cur_start[p] = start_entry[p][7:0];
      end else begin
        cur_start[p] = start_entry[p][24:17];
      end
      cur_d[p] = do_load[p] ? cur_start[p] : cur_next[p];
      cur_d_low[p] = do_load[p] ? (16'd1 << cur_start[p][3:0]) : cur_next_low[p];
      cur_d_high[p] = do_load[p] ? (16'd1 << cur_start[p][7:4]) : cur_next_high[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (do_load[p] || advance[p]) begin
        cur[p] <= cur_d[p];
        cur_low[p] <= cur_d_low[p];
        cur_high[p] <= cur_d_high[p];
        link_low[p] <= cur_d_low[p];
        link_high[p] <= cur_d_high[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (do_load[p]) begin
        first_head[p] <= start_entry[p][7:0];
        first_tail[p] <= start_entry[p][15:8];
        first_valid[p] <= start_entry[p][16];
        second_head[p] <= start_entry[p][24:17];
        second_tail[p] <= start_entry[p][32:25];
        second_valid[p] <= start_entry[p][33];
        inact_head[p] <= start_entry[p][41:34];
        inact_tail[p] <= start_entry[p][49:42];
        inact_valid[p] <= start_entry[p][50];
        kept_valid[p] <= 1'b0;
        temp_valid[p] <= 1'b0;
        if (load_push_valid[p]) begin
          cur_part[p] <= PART_PUSHED;
        end else if (start_entry[p][16]) begin
          cur_part[p] <= PART_FIRST;
        end else begin
          cur_part[p] <= PART_SECOND;
        end
      end else begin
        if (advance[p]) begin
          cur_part[p] <= cur_next_part[p];
        end
        if (do_visit[p]) begin
          if (v1_temp) begin
            temp_tail[p] <= v1_wheel;
            temp_valid[p] <= 1'b1;
            if (!temp_valid[p]) begin
              temp_head[p] <= v1_wheel;
            end
          end else begin
            kept_tail[p] <= v1_wheel;
            kept_valid[p] <= 1'b1;
            if (!kept_valid[p]) begin
              kept_head[p] <= v1_wheel;
            end
          end
        end
      end
      // An empty list's tail still goes into the closed entry and is coded
      // with it, so it is reset to keep the check bits known.
      if (rst) begin
        kept_tail[p] <= '0;
        temp_tail[p] <= '0;
      end
    end
  end

  // Round end: the inactive list and the kept wheels become the active
  // segments, the temporary list the inactive one. A round that closes on a
  // wheel that is neither dropped nor moved closes at its visit, so the
  // selector learns the kind of close from registers and only the close
  // itself arrives late.

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      sel_done_valid[p] = do_close[p];
      sel_done_slot[p] = round_slot[p];
      sel_done_visit[p] = cur_valid[p] & ~cur_drop[p] & ~cur_move[p];
      sel_done_active[p] = inact_valid[p] | held_kept_valid[p] | push_valid[{3'(p), round_slot[p]}];
      sel_done_inactive[p] = held_temp_valid[p];
      sel_visit_active[p] = sel_done_active[p] | ~cur_skip[p];
      sel_visit_inactive[p] = held_temp_valid[p] | cur_skip[p];
    end
  end

  // Joins from the enqueue modify stage are applied in the next cycle,
  // together with the dequeue results; lookups in that cycle see them.

  always_ff @(posedge clk) begin
    if (rst) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= em_valid & em_join;
    end
    join_flow <= em_flow;
    join_wheel_q <= em_wheel;
    join_linked <= em_join_linked;
  end

  assign join_new = join_valid & ~join_linked;

  // Wheel pushes: joins found in phase A, rate-slot moves granted in phase
  // B. Each is requested in one cycle and lands two cycles later, so the two
  // never meet.
  logic              join_push;
  logic              push_ask;
  logic [7:0]        push_ask_wheel;
  logic [15:0]       push_ask_low;
  logic [15:0]       push_ask_high;
  logic [4:0]        push_ask_slot;
  logic [2:0]        push_ask_port;
  logic              push_any;
  logic [7:0]        push_wheel;
  logic [7:0]        push_entry;

  logic [7:0]        move_wheel;
  logic [15:0]       move_low;
  logic [15:0]       move_high;

  always_comb begin
    move_wheel = '0;
    move_low = '0;
    move_high = '0;
    for (int p = 0; p < PORTS; p++) begin
      move_wheel = move_wheel | (cur[p] & {8{move_select[p]}});
      move_low = move_low | (cur_low[p] & {16{move_select[p]}});
      move_high = move_high | (cur_high[p] & {16{move_select[p]}});
    end
    for (int b = 0; b < 5; b++) begin
      push_ask_slot[b] = pick_bit(wheel_slot[b], push_ask_low, push_ask_high);
    end
  end

  // a wheel on its way to a chain counts as listed
  assign join_push = join_valid & ~listed[join_wheel_q] & ~failed[join_wheel_q]
                   & ~(push_ask & (push_ask_wheel == join_wheel_q)) & ~(push_any & (push_wheel == join_wheel_q));

  // The port check of a table write misses a join raised in its own cycle,
  // so the write is ordered first. That join lands while the port register
  // is written and takes the new port from the write, as its push takes the
  // slot written beside it.
  logic [2:0]        join_port;

  assign join_port = (cfg_port_write && (cfg_write_wheel == join_wheel_q)) ? cfg_write_port : port_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ask <= 1'b0;
      push_any <= 1'b0;
    end else begin
      push_ask <= join_push | move_grant;
      push_any <= push_ask;
    end
    push_ask_wheel <= join_push ? join_wheel_q : move_wheel;
    push_ask_low <= join_push ? (16'd1 << join_wheel_q[3:0]) : move_low;
    push_ask_high <= join_push ? (16'd1 << join_wheel_q[7:4]) : move_high;
    push_ask_port <= join_push ? join_port : move_port;
    push_wheel <= push_ask_wheel;
    push_entry <= {push_ask_port, push_ask_slot};
  end

  // A push that lands in the cycle its chain is loaded is taken by the load
  // as the new head.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      load_push_valid[p] = push_valid[start_push[p]];
      load_push_head[p] = push_head[start_push[p]];
      if (push_any && (push_entry == start_push[p])) begin
        load_push_valid[p] = 1'b1;
        load_push_head[p] = push_wheel;
      end
    end
  end

  always_comb begin
    sel_set_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      sel_set_slot[p] = push_entry[4:0];
    end
    if (push_any) begin
      sel_set_valid[push_entry[7:5]] = 1'b1;
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= '0;
    end else begin
      if (push_any) begin
        push_valid[push_entry] <= 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (do_load[p]) begin
          push_valid[start_push[p]] <= 1'b0;
        end
      end
    end
    if (push_any) begin
      push_head[push_entry] <= push_wheel;
    end
  end

  // wheel list links and list membership
  logic [15:0]       drop_low [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      drop_low[p] = cur_low[p] & {16{do_drop[p]}};
    end
  end

  logic [WHEELS-1:0] listed_next;

  always_comb begin
    listed_next = listed;
    if (push_any) begin
      listed_next[push_wheel] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < 16; h++) begin
        listed_next[16*h +: 16] = listed_next[16*h +: 16] & ~(drop_low[p] & {16{cur_high[p][h]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      listed <= '0;
    end else begin
      listed <= listed_next;
    end
  end

  logic [7:0]        push_link;

  assign push_link = push_valid[push_entry] ? push_head[push_entry] : push_wheel;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (push_any) begin
        list_link[b][push_wheel] <= push_link[b];
      end
      if (v1_valid) begin
        if (v1_temp) begin
          if (temp_valid[v1_port]) begin
            list_link[b][temp_tail[v1_port]] <= v1_wheel[b];
          end
        end else begin
          if (kept_valid[v1_port]) begin
            list_link[b][kept_tail[v1_port]] <= v1_wheel[b];
          end
        end
      end
    end
  end

  // visit pipeline: select, status read, decode, flow-state ops
  logic [7:0]        visit_wheel;
  logic [15:0]       visit_low;
  logic [15:0]       visit_high;
  logic              visit_temp;
  logic [4:0]        visit_slot;

  always_comb begin
    visit_wheel = '0;
    visit_low = '0;
    visit_high = '0;
    visit_temp = 1'b0;
    visit_slot = '0;
    for (int p = 0; p < PORTS; p++) begin
      visit_wheel = visit_wheel | (cur[p] & {8{visit_select[p]}});
      visit_low = visit_low | (cur_low[p] & {16{visit_select[p]}});
      visit_high = visit_high | (cur_high[p] & {16{visit_select[p]}});
      visit_temp = visit_temp | (cur_skip[p] & visit_select[p]);
      visit_slot = visit_slot | (round_slot[p] & {5{visit_select[p]}});
    end
  end

  // the selected wheel's ring state
  logic              v1_ring_empty;
  logic              v1_pend_valid;
  logic              v1_restart;
  logic [10:0]       v1_pend_flow;
  logic              v1_join;

  always_comb begin
    v1_ring_empty = pick_bit(ring_empty, v1_low, v1_high);
    v1_pend_valid = pick_bit(pend_flow_valid, v1_low, v1_high);
    v1_restart = pick_bit(restart, v1_low, v1_high);
    for (int b = 0; b < 11; b++) begin
      v1_pend_flow[b] = pick_bit(pend_flow[b], v1_low, v1_high);
    end
    v1_join = join_new & (join_wheel_q == v1_wheel);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
      v2_valid <= 1'b0;
      v3_valid <= 1'b0;
    end else begin
      v1_valid <= visit_grant;
      v2_valid <= v1_valid;
      v3_valid <= v2_valid;
    end
    // the selected wheel's low one-hot, cleared without a visit, marks the
    // status bits that the visit writes
    if (rst || !visit_grant) begin
      v1_mark_low <= '0;
    end else begin
      v1_mark_low <= visit_low;
    end
    v1_wheel <= visit_wheel;
    v1_low <= visit_low;
    v1_high <= visit_high;
    v1_port <= visit_port;
    v1_temp <= visit_temp;
    v1_slot <= visit_slot;
    v2_wheel <= v1_wheel;
    v2_port <= v1_port;
    v2_temp <= v1_temp;
    v2_slot <= v1_slot;
    v2_new_ring <= v1_ring_empty;
    v2_void <= v1_ring_empty & ~v1_pend_valid & ~v1_join;
    v2_restart <= v1_restart;
    v2_head <= v1_join ? join_flow : v1_pend_flow;
    // A join in this cycle is a restarted visit's flow only for a new ring,
    // because a restart serves the refilled flow still held in pend_flow.
    v2_first <= (v1_join && v1_ring_empty) ? join_flow : v1_pend_flow;
    v3_wheel <= v2_wheel;
    v3_new_ring <= v2_new_ring;
    v3_void <= v2_void;
    v3_restart <= v2_restart;
    v3_head <= v2_head;
    v3_port <= v2_port;
    v3_temp <= v2_temp;
    v3_slot <= v2_slot;
  end

  // wheel status and weights macros
  logic              status_ce;
  logic              status_we;
  logic [7:0]        status_addr;
  logic [56:0]       status_wdata;
  logic [6:0]        status_wcheck;
  logic [63:0]       status_rdata;
  logic [56:0]       status_fixed;
  logic              status_single;
  logic              status_double;
  logic              status_inject;
  logic              status_write;
  logic [7:0]        status_write_wheel;
  logic [56:0]       status_write_word;

  always_comb begin
    status_ce = v1_valid | status_write;
    status_we = status_write & ~v1_valid;
    status_addr = v1_valid ? v1_wheel : status_write_wheel;
    status_wdata = status_write_word;
    if (init_active) begin
      status_ce = (init_index[10:8] == 3'd0);
      status_we = 1'b1;
      status_addr = init_index[7:0];
      status_wdata = '0;
    end
  end

  qm_secded_enc #(
    .DATA_WIDTH (57)
  ) u_status_enc (
    .data  (status_wdata),
    .check (status_wcheck)
  );

  qm_sram_256x64 #(
    .MACRO_ID (10)
  ) u_status_sram (
    .clk          (clk),
    .ce           (status_ce),
    .we           (status_we),
    .addr         (status_addr),
    .wdata        ({status_wcheck, status_wdata}),
    .rdata        (status_rdata),
    .inject_armed (inject_armed),
    .inject_macro (inject_macro),
    .inject_mask  (inject_mask),
    .inject_used  (status_inject)
  );

  qm_secded_dec #(
    .DATA_WIDTH (57)
  ) u_status_dec (
    .data         (status_rdata[56:0]),
    .check        (status_rdata[63:57]),
    .corrected    (status_fixed),
    .single_error (status_single),
    .double_error (status_double)
  );

  // weights: visits read in phase A, table accesses use phase B
  logic              weight_ce;
  logic              weight_we;
  logic [7:0]        weight_addr;
  logic [25:0]       weight_wdata;
  logic [5:0]        weight_wcheck;
  logic [31:0]       weight_rdata;
  logic [25:0]       weight_fixed;
  logic              weight_single;
  logic              weight_double;
  logic              weight_inject;
  logic              cfg_weight_access;
  logic              cfg_weight_write;
  logic [7:0]        cfg_wheel;
  logic [25:0]       cfg_weight_word;

  always_comb begin
    weight_ce = v1_valid | cfg_weight_access;
    weight_we = cfg_weight_write & ~v1_valid;
    weight_addr = v1_valid ? v1_wheel : cfg_wheel;
    weight_wdata = cfg_weight_word;
    if (init_active) begin
      weight_ce = (init_index[10:8] == 3'd0);
      weight_we = 1'b1;
      weight_addr = init_index[7:0];
      weight_wdata = {12'd0, init_index[2:0], 11'd1};
    end
  end

  qm_secded_enc #(
    .DATA_WIDTH (26)
  ) u_weight_enc (
    .data  (weight_wdata),
    .check (weight_wcheck)
  );

  qm_sram_256x32 #(
    .MACRO_ID (11)
  ) u_weight_sram (
    .clk          (clk),
    .ce           (weight_ce),
    .we           (weight_we),
    .addr         (weight_addr),
    .wdata        ({weight_wcheck, weight_wdata}),
    .rdata        (weight_rdata),
    .inject_armed (inject_armed),
    .inject_macro (inject_macro),
    .inject_mask  (inject_mask),
    .inject_used  (weight_inject)
  );

  qm_secded_dec #(
    .DATA_WIDTH (26)
  ) u_weight_dec (
    .data         (weight_rdata[25:0]),
    .check        (weight_rdata[31:26]),
    .corrected    (weight_fixed),
    .single_error (weight_single),
    .double_error (weight_double)
  );

  assign inject_used = list_inject | status_inject | weight_inject;

  // decode; a wheel without a ring starts one from its first pending flow
  always_ff @(posedge clk) begin
    if (v2_new_ring) begin
      v3_flow <= v2_first;
      v3_resume_valid <= 1'b1;
      v3_resume <= v2_first;
    end else begin
      v3_flow <= v2_restart ? v2_first : status_fixed[10:0];
      v3_resume_valid <= status_fixed[11];
      v3_resume <= status_fixed[22:12];
    end
    v3_credit <= status_fixed[34:23];
    v3_error <= status_double;
    v3_weight <= weight_double ? 11'd1 : weight_fixed[10:0];
    v3_members <= members_visit;
  end

  assign dq_wheel_early = v2_wheel;
  assign dq_valid = v3_valid;
  assign dq_flow = v3_flow;
  assign dq_new_ring = v3_new_ring;
  assign dq_restart = v3_restart;
  assign dq_wheel = v3_wheel;
  assign dq_port = v3_port;
  assign dq_resume_valid = v3_resume_valid;
  assign dq_resume = v3_resume;
  assign dq_error = v3_error & ~v3_void;
  assign dq_void = v3_void;

  // rate setup beside the flow-state read
  logic [4:0]        rate_slot;
  logic [11:0]       rate_increment;
  logic [11:0]       rate_decrement;

  qm_rate u_rate (
    .clk        (clk),
    .weight     (v3_weight),
    .membership (v3_members),
    .slot       (rate_slot),
    .increment  (rate_increment),
    .decrement  (rate_decrement)
  );

  // carry the visit to the modify stage of the dequeue pipeline
  logic [3:0]        vq_valid;
  logic [7:0]        vq_wheel [4];
  logic [2:0]        vq_port [4];
  logic [3:0]        vq_temp;
  logic [3:0]        vq_void;
  logic [4:0]        vq_slot [4];
  logic [11:0]       vq_credit [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      vq_valid <= '0;
    end else begin
      vq_valid <= {vq_valid[2:0], v3_valid};
    end
    vq_wheel[0] <= v3_wheel;
    vq_port[0] <= v3_port;
    vq_temp[0] <= v3_temp;
    vq_void[0] <= v3_void;
    vq_slot[0] <= v3_slot;
    vq_credit[0] <= v3_credit;
    for (int s = 1; s < 4; s++) begin
      vq_wheel[s] <= vq_wheel[s-1];
      vq_port[s] <= vq_port[s-1];
      vq_temp[s] <= vq_temp[s-1];
      vq_void[s] <= vq_void[s-1];
      vq_slot[s] <= vq_slot[s-1];
      vq_credit[s] <= vq_credit[s-1];
    end
  end

  always_comb begin
    flight_valid = {late_valid, vq_valid, v3_valid, v2_valid, v1_valid};
    flight_wheel[0] = v1_wheel;
    flight_wheel[1] = v2_wheel;
    flight_wheel[2] = v3_wheel;
    for (int s = 0; s < 4; s++) begin
      flight_wheel[3 + s] = vq_wheel[s];
    end
    flight_wheel[7] = late_wheel;
  end

  // modify stage: credit, next list move, status write-back
  logic [7:0]        mw;
  logic [2:0]        mp;
  logic [11:0]       credit_after;
  logic              credit_skip;
  logic              moved;

  assign mw = vq_wheel[3];
  assign mp = vq_port[3];
  assign moved = dm_served & ~dm_failed & (rate_slot != vq_slot[3]);

  // Visits of the same wheel up to three slots back have not written their
  // credit yet, so the latest one is taken from their results.
  logic [2:0]        mh_valid;
  logic [7:0]        mh_wheel [3];
  logic [11:0]       mh_credit [3];
  logic [11:0]       credit_before;

  always_comb begin
    credit_before = vq_credit[3];
    for (int e = 2; e >= 0; e--) begin
      if (mh_valid[e] && (mh_wheel[e] == mw)) begin
        credit_before = mh_credit[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mh_valid <= '0;
    end else if (!phase_b) begin
      mh_valid <= {mh_valid[1:0], dm_valid & ~dm_failed};
    end
    if (!phase_b) begin
      mh_wheel[0] <= mw;
      mh_credit[0] <= credit_after;
      mh_wheel[1] <= mh_wheel[0];
      mh_credit[1] <= mh_credit[0];
      mh_wheel[2] <= mh_wheel[1];
      mh_credit[2] <= mh_credit[1];
    end
  end

  always_comb begin
    credit_after = credit_before;
    if (vq_temp[3]) begin
      credit_after = credit_after + {5'd0, rate_increment[6:0]};
    end
    if (dm_served && !dm_failed) begin
      credit_after = credit_after - {5'd0, rate_decrement[6:0]};
    end
    credit_skip = credit_after[11];
    if (moved) begin
      credit_after = '0;
      credit_skip = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_write <= 1'b0;
    end else begin
      status_write <= dm_valid & ~dm_failed & ~vq_void[3];
    end
    status_write_wheel <= mw;
    status_write_word <= {22'd0, credit_after, dm_resume, dm_resume_valid, dm_next};
  end

  // Service results land in phase B and table writes in phase A, so
  // wheel_slot needs one write port only.
  logic              slot_write;
  logic [7:0]        slot_write_wheel;
  logic [4:0]        slot_write_value;

  always_comb begin
    slot_write = late_valid & late_moved;
    slot_write_wheel = late_wheel;
    slot_write_value = late_slot;
    if (!slot_write && cfg_slot_write && !(late_valid && (late_wheel == cfg_write_wheel))) begin
      slot_write = 1'b1;
      slot_write_wheel = cfg_write_wheel;
      slot_write_value = cfg_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= '0;
      reslot <= '0;
      failed <= '0;
      for (int b = 0; b < 5; b++) begin
        wheel_slot[b] <= '1;
      end
    end else begin
      if (late_valid) begin
        skip[late_wheel] <= late_skip;
        reslot[late_wheel] <= late_moved;
        if (late_failed) begin
          failed[late_wheel] <= 1'b1;
        end
      end
      if (push_any) begin
        reslot[push_wheel] <= 1'b0;
      end
      if (slot_write) begin
        for (int b = 0; b < 5; b++) begin
          wheel_slot[b][slot_write_wheel] <= slot_write_value[b];
        end
      end
    end
  end

  // flow bits, pending chains and membership
  logic [11:0]       members_dm;
  logic [11:0]       members_join;
  logic [11:0]       members_late;

  always_ff @(posedge clk) begin
    table_read_low <= 16'd1 << (phase_b ? em_wheel[3:0] : cfg_wheel[3:0]);
    table_read_high <= 16'd1 << (phase_b ? em_wheel[7:4] : cfg_wheel[7:4]);
    visit_read_low <= 16'd1 << (phase_b ? vq_wheel[2][3:0] : v1_wheel[3:0]);
    visit_read_high <= 16'd1 << (phase_b ? vq_wheel[2][7:4] : v1_wheel[7:4]);
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      port_table[b] = pick_bit(wheel_port[b], table_read_low, table_read_high);
    end
    for (int b = 0; b < 12; b++) begin
      members_table[b] = pick_bit(membership[b], table_read_low, table_read_high);
      members_visit[b] = pick_bit(membership[b], visit_read_low, visit_read_high);
    end
  end
  assign members_dm = members_visit;
  assign members_join = members_table;

  // joins (phase A) and services (phase B) share one write port
  logic              members_write;
  logic [7:0]        members_write_wheel;
  logic [11:0]       members_write_value;

  always_comb begin
    members_write = join_valid;
    members_write_wheel = join_wheel_q;
    members_write_value = members_join + 12'd1;
    if (!join_valid) begin
      members_write = late_valid & late_emptied & (members_late != '0);
      members_write_wheel = late_wheel;
      members_write_value = members_late - 12'd1;
    end
  end

  // A wheel that drops out with a ring of one empty flow gives the ring up,
  // so its next join starts a new ring instead of passing over empty flows.
  logic dissolve;
  logic restart_join;

  // Not while a later visit of the wheel is in flight, because that visit
  // may splice a pending chain into the flow given up here.
  logic [5:0] later_stage;
  logic later_visit;
  logic later_orphan;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      later_stage[s] = flight_valid[s] & (flight_wheel[s] == mw);
    end
  end

  assign later_visit = |later_stage;

  // A ring of one left by this visit's leave is given up beside one later
  // visit, when that visit is two or four cycles behind (issue or link
  // stage). It took the leaving flow from this visit's own history entry,
  // so it will be an orphan, and the entry's leave flag kept it from a
  // splice. A visit further behind takes the corrected entry and gives the
  // ring up itself.
  assign later_orphan = dm_leave & ((later_stage == 6'b010000) | (later_stage == 6'b000100));

  // A join that lands beside the modify stage is missing from members_dm.
  // When it is the served flow's own count-only join, this visit took its
  // cell through the enqueue bypass and leaves the flow empty, so the join
  // does not keep the ring.
  logic join_here;
  logic own_join;

  assign join_here = join_valid & (join_wheel_q == mw);
  assign own_join = join_here & join_linked & (join_flow == dm_flow);

  // A ring kept for a later visit is given up by the last of them, which
  // finds its flow still empty and the wheel without members.
  assign dissolve = dm_valid & (dm_next == dm_flow) & ~dm_resume_valid & ~dm_splice & (~later_visit | later_orphan)
                  & ((((dm_emptied & (members_dm == 12'd1)) | (dm_idle & (members_dm == '0))) & ~join_here)
                     | (dm_emptied & own_join & (members_dm == '0)));
  assign dm_dissolve = dissolve;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= dm_valid;
    end
    late_wheel <= mw;
    late_flow <= dm_flow;
    late_emptied <= dm_emptied;
    late_zeroing <= dm_emptied & (join_here ? (members_dm == '0) : (members_dm == 12'd1));
    members_late <= members_dm + {11'd0, join_here};
    late_leave <= dm_leave;
    late_leave_flow <= dm_leave_flow;
    late_dissolve <= dissolve;
    late_failed <= dm_failed;
    late_skip <= credit_skip;
    late_moved <= moved;
    late_slot <= rate_slot;
  end

  // A flow that refills a dropped-out wheel is served first at its next
  // visit. Only with no visit of the wheel in flight, so that nothing moves
  // the ring before that visit.
  assign restart_join = join_valid & join_linked & (members_join == '0) & ~pend_flow_valid[join_wheel_q] & ~join_in_flight;

  // Pending chain as the dequeue issue sees it. The chain head read at the
  // status read is carried along, because only a join changes it and the
  // joins in between are bypassed (a restart is held off while the wheel is
  // in flight).
  always_comb begin
    dq_pend_valid = pend_flow_valid[dq_pend_wheel];
    dq_pend_head = v3_head;
    if (join_new && (join_wheel_q == dq_pend_wheel)) begin
      dq_pend_valid = 1'b1;
      dq_pend_head = join_flow;
    end
    dq_check_backlogged = check_held | (join_valid & (join_flow == check_flow_q));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      backlogged <= '0;
      linked <= '0;
      pend_flow_valid <= '0;
      ring_empty <= '1;
      restart <= '0;
      members_nonzero <= '0;
      for (int b = 0; b < 12; b++) begin
        membership[b] <= '0;
      end
    end else begin
      if (members_write) begin
        for (int b = 0; b < 12; b++) begin
          membership[b][members_write_wheel] <= members_write_value[b];
        end
      end
      if (join_valid) begin
        backlogged[join_flow[FW-1:0]] <= 1'b1;
        members_nonzero[join_wheel_q] <= 1'b1;
        if (join_new) begin
          linked[join_flow[FW-1:0]] <= 1'b1;
        end
      end
      if (late_valid && late_emptied) begin
        backlogged[late_flow[FW-1:0]] <= 1'b0;
        if (members_late != '0) begin
          members_nonzero[late_wheel] <= (members_late != 12'd1);
        end
      end
      if (late_valid && late_leave) begin
        linked[late_leave_flow[FW-1:0]] <= 1'b0;
      end
      if (late_valid && late_dissolve) begin
        linked[late_flow[FW-1:0]] <= 1'b0;
      end
      pend_flow_valid <= pend_valid_next;
      ring_empty <= ring_empty_next;
      restart <= restart_next;
    end
    if (join_new || restart_join) begin
      for (int b = 0; b < 11; b++) begin
        pend_flow[b][join_wheel_q] <= join_flow[b];
      end
    end
  end

  // Ring flags after the joins, the splice, a dissolve and the visit's own
  // start of a ring. The visited wheel is marked by its one-hot copies.
  logic [WHEELS-1:0] v1_mark;
  logic [WHEELS-1:0] pend_valid_next;
  logic [WHEELS-1:0] ring_empty_next;
  logic [WHEELS-1:0] restart_next;

  always_comb begin
    for (int h = 0; h < 16; h++) begin
      v1_mark[16*h +: 16] = v1_mark_low & {16{v1_high[h]}};
    end
    pend_valid_next = pend_flow_valid;
    ring_empty_next = ring_empty;
    restart_next = restart;
    if (join_valid) begin
      if (join_new) begin
        pend_valid_next[join_wheel_q] = 1'b1;
        restart_next[join_wheel_q] = 1'b0;
      end else if (restart_join) begin
        restart_next[join_wheel_q] = 1'b1;
      end
    end
    if (di_splice) begin
      pend_valid_next[v3_wheel] = 1'b0;
    end
    if (late_valid && late_dissolve) begin
      ring_empty_next[late_wheel] = 1'b1;
    end
    restart_next = restart_next & ~v1_mark;
    if (v1_ring_empty && (v1_pend_valid || v1_join)) begin
      ring_empty_next = ring_empty_next & ~v1_mark;
      pend_valid_next = pend_valid_next & ~v1_mark;
    end
  end

  // credits: pulses, debit at selection, refund of a lost decision
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        credit[p] <= '0;
      end
      credit_overflow_pulse <= 1'b0;
    end else begin
      credit_overflow_pulse <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        logic [8:0] sum;
        sum = {1'b0, credit[p]} + {8'd0, egr_credit[p]};
        if (dm_valid && !dm_served && (mp == 3'(p))) begin
          sum = sum + 9'd1;
        end
        if (v1_valid && (v1_port == 3'(p))) begin
          sum = sum - 9'd1;
        end
        if (sum[8]) begin
          credit[p] <= 8'd255;
          credit_overflow_pulse <= 1'b1;
        end else begin
          credit[p] <= sum[7:0];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_count[p] = credit[p];
    end
  end

  // table accesses from the register ring
  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_FLOW,
    CFG_FLOW_WAIT,
    CFG_WHEEL,
    CFG_WHEEL_READ,
    CFG_WHEEL_MEMBERS,
    CFG_DONE
  } cfg_state_t;

  cfg_state_t        cfg_state;
  logic [10:0]       cfg_new_weight;
  logic [2:0]        cfg_new_port;
  logic              cfg_port_refused;
  logic [4:0]        cfg_weight_power;
  logic [10:0]       cfg_weight_below;

  assign cfg_wheel = cfg_req_addr[7:0];
  assign cfg_new_weight = cfg_req_wdata[10:0];
  assign cfg_new_port = cfg_req_wdata[18:16];
  // The table address is held from a cycle before the request, so its
  // one-hot copies, registered every cycle, are valid throughout it.
  logic [15:0]       cfg_low;
  logic [15:0]       cfg_high;
  logic              cfg_members_nonzero;
  logic              cfg_listed;

  always_ff @(posedge clk) begin
    cfg_low <= 16'd1 << cfg_req_addr[3:0];
    cfg_high <= 16'd1 << cfg_req_addr[7:4];
  end

  assign cfg_members_nonzero = pick_bit(members_nonzero, cfg_low, cfg_high);
  assign cfg_listed = pick_bit(listed, cfg_low, cfg_high);
  assign cfg_port_refused = (cfg_new_port != port_table) & (cfg_members_nonzero | cfg_listed);
  assign cfg_weight_access = (cfg_state == CFG_WHEEL) & phase_b & ~v1_valid & ~(cfg_req_write & cfg_port_refused);
  assign cfg_weight_write = cfg_req_write;
  assign cfg_weight_word = {12'd0, cfg_new_port, cfg_new_weight};

  // slot of a wheel with one member, for its next join
  assign cfg_weight_below = (cfg_new_weight == '0) ? 11'd0 : (cfg_new_weight - 11'd1);

  always_comb begin
    cfg_weight_power = '0;
    for (int i = 0; i < 11; i++) begin
      if (cfg_weight_below[i]) begin
        cfg_weight_power = 5'(i + 1);
      end
    end
  end

  // the slot and port registers take a table write one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_slot_write <= 1'b0;
      cfg_port_write <= 1'b0;
    end else begin
      cfg_slot_write <= cfg_weight_access & cfg_req_write & ~cfg_members_nonzero;
      cfg_port_write <= cfg_weight_access & cfg_req_write;
    end
    cfg_slot <= 5'd31 - cfg_weight_power;
    cfg_write_wheel <= cfg_wheel;
    cfg_write_port <= cfg_new_port;
  end

  assign fw_req_valid = (cfg_state == CFG_FLOW);
  assign fw_req_write = cfg_req_write;
  assign fw_req_flow = cfg_req_addr[10:0];
  assign fw_req_wheel = cfg_req_wdata[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_state <= CFG_IDLE;
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req_valid) begin
            if ((cfg_req_addr[15:12] == 4'h1) && (int'(cfg_req_addr[11:0]) < FLOWS)) begin
              cfg_state <= CFG_FLOW;
            end else if ((cfg_req_addr[15:12] == 4'h2) && (cfg_req_addr[11:8] == 4'h0)) begin
              cfg_state <= CFG_WHEEL;
            end else begin
              cfg_rsp_valid <= 1'b1;
              cfg_rsp_error <= 1'b1;
              cfg_rsp_data <= 32'd3;
              cfg_state <= CFG_DONE;
            end
          end
        end
        CFG_FLOW: begin
          if (fw_req_ready) begin
            cfg_state <= CFG_FLOW_WAIT;
          end
        end
        CFG_FLOW_WAIT: begin
          if (fw_rsp_valid) begin
            cfg_rsp_valid <= 1'b1;
            cfg_rsp_error <= fw_rsp_error;
            cfg_rsp_data <= fw_rsp_error ? 32'd4 : {24'd0, fw_rsp_wheel};
            cfg_state <= CFG_DONE;
          end
        end
        CFG_WHEEL: begin
          if (phase_b && cfg_req_write && cfg_port_refused) begin
            cfg_rsp_valid <= 1'b1;
            cfg_rsp_error <= 1'b1;
            cfg_rsp_data <= 32'd4;
            cfg_state <= CFG_DONE;
          end else if (cfg_weight_access) begin
            if (cfg_req_write) begin
              cfg_rsp_valid <= 1'b1;
              cfg_rsp_error <= 1'b0;
              cfg_rsp_data <= '0;
              cfg_state <= CFG_DONE;
            end else begin
              cfg_state <= CFG_WHEEL_READ;
            end
          end
        end
        CFG_WHEEL_READ: begin
          cfg_rsp_data[10:0] <= weight_fixed[10:0];
          cfg_state <= CFG_WHEEL_MEMBERS;
        end
        // membership and port are read in phase B, a cycle after the weight
        CFG_WHEEL_MEMBERS: begin
          cfg_rsp_valid <= 1'b1;
          cfg_rsp_error <= 1'b0;
          cfg_rsp_data[31:11] <= {members_table, 1'b0, port_table, 5'd0};
          cfg_state <= CFG_DONE;
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < WHEELS; w++) begin
        for (int b = 0; b < 3; b++) begin
          wheel_port[b][w] <= 1'((w >> b) & 1);
        end
      end
    end else if (cfg_port_write) begin
      for (int b = 0; b < 3; b++) begin
        wheel_port[b][cfg_write_wheel] <= cfg_write_port[b];
      end
    end
  end

  // errors of the wheel-side macros
  logic              v2_read;

  assign v2_read = v2_valid;
  assign ecc_single_pulse = (v2_read & (status_single | weight_single)) | (list_read_pending & list_single);

  always_comb begin
    ecc_double_pulse = 1'b0;
    ecc_double_wheel = v2_wheel;
    ecc_double_macro = 4'd10;
    if (list_read_pending && list_double) begin
      ecc_double_pulse = 1'b1;
      ecc_double_wheel = '0;
      ecc_double_macro = 4'd12;
    end
    if (v2_read && weight_double) begin
      ecc_double_pulse = 1'b1;
      ecc_double_macro = 4'd11;
    end
    if (v2_read && status_double) begin
      ecc_double_pulse = 1'b1;
      ecc_double_macro = 4'd10;
    end
  end

endmodule
