module qm_flow_store #(
  parameter int FLOWS = 1024,
  parameter int DEPTH = (FLOWS <= 768) ? 32 : (FLOWS <= 1024) ? 24 : 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_active,
  input  logic [10:0] init_index,
  output logic        room,

  input  logic        dq_rd_valid,
  input  logic [10:0] dq_rd_flow,
  input  logic        eq_rd_valid,
  input  logic [10:0] eq_rd_flow,
  output logic [56:0] rd_data,
  output logic        rd_double,
  output logic [3:0]  rd_macro,

  input  logic        lv_valid,
  input  logic [10:0] lv_flow,
  output logic        lv_grant,
  output logic [56:0] lv_data,
  output logic        lv_double,
  output logic [3:0]  lv_macro,

  input  logic [10:0] dq_ld_flow,
  output logic        dq_ld_hit,
  output logic [56:0] dq_ld_data,
  input  logic [10:0] eq_ld_flow,
  output logic        eq_ld_hit,
  output logic [56:0] eq_ld_data,

  input  logic        dq_wr_valid,
  input  logic [10:0] dq_wr_flow,
  input  logic [56:0] dq_wr_data,
  input  logic        eq_wr_valid,
  input  logic [10:0] eq_wr_flow,
  input  logic [56:0] eq_wr_data,

  output logic        ecc_single_pulse,
  input  logic        inject_armed,
  input  logic [3:0]  inject_macro,
  input  logic [63:0] inject_mask,
  output logic        inject_used
);

  localparam int MACROS = FLOWS / 256;
  localparam int MW = (MACROS > 1) ? $clog2(MACROS) : 1;
  localparam int EW = $clog2(DEPTH);

  // flow number to macro and word
  function automatic logic [MW-1:0] macro_of(input logic [10:0] flow);
    logic [2:0] fold;
    logic [3:0] sum;
    fold = flow[2:0] ^ flow[5:3] ^ {1'b0, flow[7:6]};
    sum = {1'b0, flow[10:8]} + {1'b0, fold};
    return MW'(sum % 4'(MACROS));
  endfunction

  // write-back buffer
  logic [DEPTH-1:0]       entry_valid;
  logic [10:0]            entry_flow [DEPTH];
  logic [MW-1:0]          entry_macro [DEPTH];
  logic [56:0]            entry_data [DEPTH];

  // buffer lookups: at issue, at decode, before the modify stage, at write
  logic [DEPTH-1:0]       rd_hits_now;
  logic [DEPTH-1:0]       rd_hits_d;
  logic [DEPTH-1:0]       lv_hits_d;
  logic [DEPTH-1:0]       dq_ld_hits;
  logic [DEPTH-1:0]       eq_ld_hits;
  logic [DEPTH-1:0]       dq_wr_hits;
  logic [DEPTH-1:0]       eq_wr_hits;
  logic [DEPTH-1:0]       wr_hits;
  logic [56:0]            rd_pick;
  logic [56:0]            lv_pick;
  logic [10:0]            rd_flow_at_issue;
  logic [10:0]            rd_flow_at_decode;
  logic [10:0]            lv_flow_at_decode;

  always_comb begin
    rd_pick = '0;
    lv_pick = '0;
    dq_ld_data = '0;
    eq_ld_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      rd_hits_now[e] = entry_valid[e] & (entry_flow[e] == rd_flow_at_issue);
      rd_hits_d[e] = entry_valid[e] & (entry_flow[e] == rd_flow_at_decode);
      lv_hits_d[e] = entry_valid[e] & (entry_flow[e] == lv_flow_at_decode);
      dq_ld_hits[e] = entry_valid[e] & (entry_flow[e] == dq_ld_flow);
      eq_ld_hits[e] = entry_valid[e] & (entry_flow[e] == eq_ld_flow);
      dq_wr_hits[e] = entry_valid[e] & (entry_flow[e] == dq_wr_flow);
      eq_wr_hits[e] = entry_valid[e] & (entry_flow[e] == eq_wr_flow);
      if (rd_hits_d[e]) begin
        rd_pick = rd_pick | entry_data[e];
      end
      if (lv_hits_d[e]) begin
        lv_pick = lv_pick | entry_data[e];
      end
      if (dq_ld_hits[e]) begin
        dq_ld_data = dq_ld_data | entry_data[e];
      end
      if (eq_ld_hits[e]) begin
        eq_ld_data = eq_ld_data | entry_data[e];
      end
    end
  end

  // macro ports
  logic [MACROS-1:0]      macro_ce;
  logic [MACROS-1:0]      macro_we;
  logic [7:0]             macro_addr [MACROS];
  logic [63:0]            macro_wdata [MACROS];
  logic [63:0]            macro_rdata [MACROS];
  logic [MACROS-1:0]      macro_inject;

  // primary read
  logic                   rd_valid;
  logic [10:0]            rd_flow;
  logic [MW-1:0]          rd_macro_index;
  logic                   rd_hit_now;
  logic                   rd_uses_macro;
  logic                   rd_pending;
  logic [10:0]            rd_flow_q;
  logic [MW-1:0]          rd_macro_q;
  logic [56:0]            rd_raw;
  logic [6:0]             rd_check;
  logic [56:0]            rd_fixed;
  logic                   rd_single_raw;
  logic                   rd_double_raw;

  assign rd_valid = dq_rd_valid | eq_rd_valid;
  assign rd_flow = dq_rd_valid ? dq_rd_flow : eq_rd_flow;
  assign rd_macro_index = macro_of(rd_flow);
  assign rd_flow_at_issue = rd_flow;
  assign rd_hit_now = |rd_hits_now;
  assign rd_uses_macro = rd_valid & ~rd_hit_now & ~init_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_valid;
    end
    rd_flow_q <= rd_flow;
    rd_macro_q <= rd_macro_index;
  end

  assign rd_raw = macro_rdata[rd_macro_q][56:0];
  assign rd_check = macro_rdata[rd_macro_q][63:57];

  qm_secded_dec #(
    .DATA_WIDTH (57)
  ) u_rd_dec (
    .data         (rd_raw),
    .check        (rd_check),
    .corrected    (rd_fixed),
    .single_error (rd_single_raw),
    .double_error (rd_double_raw)
  );

  // A hit here catches the writes of the op that was in its last stage
  // while this read was issued.
  assign rd_flow_at_decode = rd_flow_q;
  assign rd_data = (|rd_hits_d) ? rd_pick : rd_fixed;
  assign rd_double = rd_pending & ~(|rd_hits_d) & rd_double_raw;
  assign rd_macro = 4'(rd_macro_q);

  // Leave read, granted when its macro is free. A leave read of the flow
  // that the primary read fetches in the same cycle takes that data.
  logic [MW-1:0]          lv_macro_index;
  logic                   lv_same;
  logic                   lv_uses_macro;
  logic                   lv_same_q;
  logic                   lv_pending;
  logic [10:0]            lv_flow_q;
  logic [MW-1:0]          lv_macro_q;
  logic [56:0]            lv_raw;
  logic [6:0]             lv_check;
  logic [56:0]            lv_fixed;
  logic                   lv_single_raw;
  logic                   lv_double_raw;

  assign lv_macro_index = macro_of(lv_flow);
  assign lv_same = rd_valid & (lv_flow == rd_flow);
  assign lv_grant = lv_valid & ~init_active & (lv_same | ~(rd_uses_macro & (rd_macro_index == lv_macro_index)));
  assign lv_uses_macro = lv_grant & ~lv_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      lv_pending <= 1'b0;
    end else begin
      lv_pending <= lv_uses_macro;
    end
    lv_same_q <= lv_same;
    lv_flow_q <= lv_flow;
    lv_macro_q <= lv_macro_index;
  end

  assign lv_raw = macro_rdata[lv_macro_q][56:0];
  assign lv_check = macro_rdata[lv_macro_q][63:57];

  qm_secded_dec #(
    .DATA_WIDTH (57)
  ) u_lv_dec (
    .data         (lv_raw),
    .check        (lv_check),
    .corrected    (lv_fixed),
    .single_error (lv_single_raw),
    .double_error (lv_double_raw)
  );

  assign lv_flow_at_decode = lv_flow_q;
  assign lv_data = lv_same_q ? rd_data : ((|lv_hits_d) ? lv_pick : lv_fixed);
  assign lv_double = lv_same_q ? rd_double : (lv_pending & ~(|lv_hits_d) & lv_double_raw);
  assign lv_macro = 4'(lv_macro_q);

  assign ecc_single_pulse = (rd_pending & ~(|rd_hits_d) & rd_single_raw) | (lv_pending & ~(|lv_hits_d) & lv_single_raw);

  // late lookups for the merge before the modify stage

  assign dq_ld_hit = |dq_ld_hits;
  assign eq_ld_hit = |eq_ld_hits;

  // flows in flight, from issue to the write of their result
  logic [3:0]             flight_valid;
  logic [10:0]            flight_flow [4];
  logic [DEPTH-1:0]       flight_pinned;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[2:0], rd_valid};
    end
    flight_flow[0] <= rd_flow;
    flight_flow[1] <= flight_flow[0];
    flight_flow[2] <= flight_flow[1];
    flight_flow[3] <= flight_flow[2];
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      flight_pinned[e] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (flight_valid[s] && (entry_flow[e] == flight_flow[s])) begin
          flight_pinned[e] = 1'b1;
        end
      end
    end
  end

  // result write, merged into an entry of the same flow
  logic                   wr_valid;
  logic [10:0]            wr_flow;
  logic [MW-1:0]          wr_macro;
  logic [56:0]            wr_data;
  logic [DEPTH-1:0]       wr_free;
  logic [DEPTH-1:0]       wr_select;

  // The two modify stages are in opposite phases and never write in one
  // cycle. The side is chosen by the enqueue's valid, which settles well
  // before the dequeue's, and both sides' matches are ready from registers.
  assign wr_valid = dq_wr_valid | eq_wr_valid;
  assign wr_flow = eq_wr_valid ? eq_wr_flow : dq_wr_flow;
  assign wr_macro = eq_wr_valid ? macro_of(eq_wr_flow) : macro_of(dq_wr_flow);
  assign wr_data = eq_wr_valid ? eq_wr_data : dq_wr_data;
  assign wr_hits = eq_wr_valid ? eq_wr_hits : dq_wr_hits;

  always_comb begin
    wr_free = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        wr_free = '0;
        wr_free[e] = 1'b1;
      end
    end
    wr_select = (|wr_hits) ? wr_hits : wr_free;
  end

  // Drain one entry per idle macro. The entry is chosen two cycles ahead from
  // the flows then in flight and its coded word one cycle ahead; the flows
  // issued since are checked when the write goes out. A macro with no other
  // entry takes the chosen one again, so that a drain refused for a busy
  // macro is tried in the next cycle and not three cycles later. A copy that
  // follows a drain finds its entry gone and is dropped.
  logic [MACROS-1:0]      macro_busy;
  logic [MACROS-1:0]      pick_valid;
  logic [EW-1:0]          pick_entry [MACROS];
  logic [MACROS-1:0]      chosen_valid;
  logic [EW-1:0]          chosen_entry [MACROS];
  logic [10:0]            chosen_flow [MACROS];
  logic [56:0]            pick_data [MACROS];
  logic [6:0]             pick_check [MACROS];
  logic [MACROS-1:0]      drain_next_valid;
  logic [EW-1:0]          drain_next_entry [MACROS];
  logic [10:0]            drain_next_flow [MACROS];
  logic [63:0]            drain_next_word [MACROS];
  logic [MACROS-1:0]      drain_valid;
  logic [DEPTH-1:0]       drained;
  logic [MACROS-1:0]      chosen_flow_hit;
  logic [MACROS-1:0]      chosen_entry_gone;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      pick_valid[m] = 1'b0;
      pick_entry[m] = '0;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (entry_valid[e] && !flight_pinned[e] && (entry_macro[e] == MW'(m))
            && !(chosen_valid[m] && (chosen_entry[m] == EW'(e)))
            && !(drain_next_valid[m] && (drain_next_entry[m] == EW'(e)))) begin
          pick_valid[m] = 1'b1;
          pick_entry[m] = EW'(e);
        end
      end
      if (!pick_valid[m] && chosen_valid[m] && !chosen_entry_gone[m] && !flight_pinned[chosen_entry[m]]) begin
        pick_valid[m] = 1'b1;
        pick_entry[m] = chosen_entry[m];
      end
      pick_data[m] = entry_data[chosen_entry[m]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= '0;
    end else begin
      chosen_valid <= pick_valid;
    end
    for (int m = 0; m < MACROS; m++) begin
      chosen_entry[m] <= pick_entry[m];
      chosen_flow[m] <= entry_flow[pick_entry[m]];
    end
  end

  // the chosen entry must still hold its flow and not meet the newest issue
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      chosen_flow_hit[m] = (flight_flow[0] == chosen_flow[m]);
      chosen_entry_gone[m] = ~entry_valid[chosen_entry[m]] | (entry_flow[chosen_entry[m]] != chosen_flow[m]);
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_pick
    qm_secded_enc #(
      .DATA_WIDTH (57)
    ) u_enc (
      .data  (pick_data[m]),
      .check (pick_check[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_next_valid <= '0;
    end else begin
      drain_next_valid <= chosen_valid & ~chosen_entry_gone & ~({MACROS{flight_valid[0]}} & chosen_flow_hit);
    end
    for (int m = 0; m < MACROS; m++) begin
      drain_next_entry[m] <= chosen_entry[m];
      drain_next_flow[m] <= chosen_flow[m];
      drain_next_word[m] <= {pick_check[m], pick_data[m]};
    end
  end

  always_comb begin
    macro_busy = '0;
    if (rd_uses_macro) begin
      macro_busy[rd_macro_index] = 1'b1;
    end
    if (lv_uses_macro) begin
      macro_busy[lv_macro_index] = 1'b1;
    end
  end

  always_comb begin
    drained = '0;
    for (int m = 0; m < MACROS; m++) begin
      drain_valid[m] = drain_next_valid[m] && entry_valid[drain_next_entry[m]] && (entry_flow[drain_next_entry[m]] == drain_next_flow[m])
                     && !macro_busy[m] && !init_active
                     && !(rd_valid && (rd_flow == drain_next_flow[m]))
                     && !(flight_valid[0] && (flight_flow[0] == drain_next_flow[m]));
      if (drain_valid[m]) begin
        drained[drain_next_entry[m]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (wr_valid && wr_select[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (drained[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (wr_valid && wr_select[e]) begin
        entry_flow[e] <= wr_flow;
        entry_macro[e] <= wr_macro;
        entry_data[e] <= wr_data;
      end
    end
  end

  // Admission leaves room for every op that can still write. At a phase B
  // these are the five ops issued before it and the enqueue and the visit
  // admitted with it, at most seven new entries.
  localparam int IN_FLIGHT = 7;

  logic [EW:0]            occupancy;

  always_comb begin
    occupancy = '0;
    for (int e = 0; e < DEPTH; e++) begin
      occupancy = occupancy + (EW+1)'(entry_valid[e]);
    end
  end

  assign room = (occupancy <= (EW+1)'(DEPTH - IN_FLIGHT));

  // macros
  logic [56:0] init_word;
  logic [6:0]  init_check;

  assign init_word = {11'd0, init_index[7:0], 38'd0};

  qm_secded_enc #(
    .DATA_WIDTH (57)
  ) u_init_enc (
    .data  (init_word),
    .check (init_check)
  );

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_ce[m] = 1'b0;
      macro_we[m] = 1'b0;
      macro_addr[m] = rd_flow[7:0];
      macro_wdata[m] = drain_next_word[m];
      if (init_active) begin
        macro_ce[m] = (init_index[10:8] == 3'd0);
        macro_we[m] = 1'b1;
        macro_addr[m] = init_index[7:0];
        macro_wdata[m] = {init_check, init_word};
      end else if (rd_uses_macro && (rd_macro_index == MW'(m))) begin
        macro_ce[m] = 1'b1;
      end else if (lv_uses_macro && (lv_macro_index == MW'(m))) begin
        macro_ce[m] = 1'b1;
        macro_addr[m] = lv_flow[7:0];
      end else if (drain_valid[m]) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
        macro_addr[m] = drain_next_flow[m][7:0];
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    qm_sram_256x64 #(
      .MACRO_ID (m)
    ) u_sram (
      .clk          (clk),
      .ce           (macro_ce[m]),
      .we           (macro_we[m]),
      .addr         (macro_addr[m]),
      .wdata        (macro_wdata[m]),
      .rdata        (macro_rdata[m]),
      .inject_armed (inject_armed),
      .inject_macro (inject_macro),
      .inject_mask  (inject_mask),
      .inject_used  (macro_inject[m])
    );
  end

  assign inject_used = |macro_inject;

endmodule
