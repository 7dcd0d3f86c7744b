module qm_dequeue (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  dq_wheel_early,
  input  logic        dq_valid,
  input  logic [10:0] dq_flow,
  input  logic        dq_new_ring,
  input  logic        dq_restart,
  input  logic [7:0]  dq_wheel,
  input  logic [2:0]  dq_port,
  input  logic        dq_resume_valid,
  input  logic [10:0] dq_resume,
  input  logic        dq_error,
  input  logic        dq_void,
  output logic        di_splice,

  output logic        rd_valid,
  output logic [10:0] rd_flow,
  input  logic [56:0] rd_data,
  input  logic        rd_double,
  input  logic [3:0]  rd_macro,
  output logic        lv_valid,
  output logic [10:0] lv_flow,
  input  logic        lv_grant,
  input  logic [56:0] lv_data,
  input  logic        lv_double,
  input  logic [3:0]  lv_macro,
  output logic [10:0] ld_flow,
  input  logic        ld_hit,
  input  logic [56:0] ld_data,
  output logic        wr_valid,
  output logic [10:0] wr_flow,
  output logic [56:0] wr_data,

  input  logic        other_valid,
  input  logic [10:0] other_flow_ahead,
  input  logic [56:0] other_data,
  output logic        m_valid,
  output logic [56:0] m_data,

  output logic        lk_rd_valid,
  output logic [11:0] lk_rd_ptr,
  input  logic [11:0] lk_rd_next,
  input  logic        lk_rd_last,
  input  logic [10:0] lk_rd_owner,
  input  logic        lk_rd_double,

  output logic [10:0] query_flow,
  input  logic        query_backlogged,
  output logic [10:0] check_flow,
  input  logic        check_backlogged,
  input  logic        dm_dissolve,
  output logic [7:0]  pend_wheel,
  input  logic        pend_valid,
  input  logic [10:0] pend_head,

  output logic        dm_valid,
  output logic [10:0] dm_flow,
  output logic        dm_served,
  output logic        dm_emptied,
  output logic        dm_idle,
  output logic        dm_failed,
  output logic [10:0] dm_next,
  output logic        dm_resume_valid,
  output logic [10:0] dm_resume,
  output logic        dm_splice,
  output logic        dm_leave,
  output logic [10:0] dm_leave_flow,

  output logic        egr_cmd_valid,
  output logic [35:0] egr_cmd_data,

  output logic        ecc_double_pulse,
  output logic [10:0] ecc_double_flow,
  output logic [7:0]  ecc_double_wheel,
  output logic [3:0]  ecc_double_macro
);

  // decode stage
  logic        ring_gone;
  logic        d_valid;
  logic        d_error;
  logic [10:0] d_flow;
  logic [7:0]  d_wheel;
  logic [2:0]  d_port;
  logic        d_resume_valid;
  logic [10:0] d_resume;
  logic        d_splice;
  logic [10:0] d_splice_head;
  logic        d_hist;
  logic [1:0]  d_age;
  logic        d_void;

  // Ring state of visits still in flight. A visit of the same wheel that
  // issues before the wheel-status write of an earlier one takes the next
  // flow and resume flow from here; entries 0, 2 and 4 are one, three and
  // five cycles past their decode.
  logic [4:0]  hist_valid;
  logic [7:0]  hist_wheel [5];
  logic [10:0] hist_next [5];
  logic        hist_resume_valid [5];
  logic [10:0] hist_resume [5];
  logic [4:0]  hist_leave;

  logic        hit;
  logic [10:0] hit_next;
  logic        hit_resume_valid;
  logic [10:0] hit_resume;
  logic        hit_leave;
  logic [1:0]  hit_age;

  // The wheel compares are made a cycle early, against the entries that
  // will sit at 0, 2 and 4 when the visit issues.
  logic [4:0]  hist_same;

  always_ff @(posedge clk) begin
    hist_same[0] <= (d_wheel == dq_wheel_early);
    hist_same[1] <= 1'b0;
    hist_same[2] <= (hist_wheel[1] == dq_wheel_early);
    hist_same[3] <= 1'b0;
    hist_same[4] <= (hist_wheel[3] == dq_wheel_early);
  end

  always_comb begin
    hit = 1'b0;
    hit_next = '0;
    hit_resume_valid = 1'b0;
    hit_resume = '0;
    hit_leave = 1'b0;
    hit_age = '0;
    for (int e = 4; e >= 0; e -= 2) begin
      if (hist_valid[e] && hist_same[e]) begin
        hit = 1'b1;
        hit_next = hist_next[e];
        hit_resume_valid = hist_resume_valid[e];
        hit_resume = hist_resume[e];
        hit_leave = hist_leave[e];
        hit_age = 2'(e / 2);
      end
    end
  end

  // issue: served flow, resume flow, and the pending chain taken whole
  logic        i_resume_valid;
  logic [10:0] i_resume;
  logic        i_hist;

  always_comb begin
    rd_flow = dq_flow;
    i_resume_valid = dq_resume_valid;
    i_resume = dq_resume;
    if (dq_new_ring) begin
      i_resume_valid = 1'b1;
      i_resume = dq_flow;
    end else if (hit) begin
      i_resume_valid = hit_resume_valid;
      i_resume = hit_resume;
      if (!dq_restart) begin
        rd_flow = hit_next;
      end
    end
  end

  // A splice needs no resume flow held, no earlier visit that may still take
  // the served flow out of the ring, and no ring of this wheel given up in the
  // last eight cycles.
  assign pend_wheel = dq_wheel;
  assign di_splice = dq_valid & ~dq_error & ~dq_void & pend_valid & ~i_resume_valid & ~(hit & hit_leave) & ~ring_gone;
  assign i_hist = (hit & ~dq_new_ring & ~dq_restart) | dq_void;
  assign rd_valid = dq_valid & ~dq_error & ~dq_void;

  // stage registers: read data, link read, link data, modify
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= dq_valid;
    end
    d_error <= dq_error;
    d_flow <= rd_flow;
    d_wheel <= dq_wheel;
    d_port <= dq_port;
    d_resume_valid <= i_resume_valid;
    d_resume <= i_resume;
    d_splice <= di_splice;
    d_hist <= i_hist;
    d_age <= hit_age;
    d_void <= dq_void;
    d_splice_head <= pend_head;
  end

  // successor: the spliced chain, the resume flow after the chain's last,
  // or the served flow's own link
  logic        d_chain_last;
  logic [10:0] d_base;
  logic [10:0] d_successor;
  logic        d_next_resume_valid;
  logic [10:0] d_next_resume;

  always_comb begin
    d_chain_last = d_resume_valid & (rd_data[56:46] == d_flow);
    d_base = d_chain_last ? d_resume : rd_data[56:46];
    d_successor = d_base;
    d_next_resume_valid = d_resume_valid & ~d_chain_last;
    d_next_resume = d_resume;
    if (d_splice) begin
      d_successor = d_splice_head;
      d_next_resume_valid = 1'b1;
      d_next_resume = d_base;
    end
  end

  // The head comes from the link read of the previous dequeue of the same
  // flow when that one is two cycles ahead, because its write is not in the
  // word read here.
  logic        l_valid;
  logic        l_error;
  logic [10:0] l_flow;
  logic [7:0]  l_wheel;
  logic [2:0]  l_port;
  logic [56:0] l_word;
  logic        l_double;
  logic [3:0]  l_macro;
  logic        l_splice;
  logic        l_hist;
  logic [1:0]  l_age;
  logic        l_void;
  logic [10:0] l_successor;
  logic        l_resume_valid;
  logic [10:0] l_resume;
  logic [11:0] l_head;

  logic        a_valid;
  logic        a_error;
  logic [10:0] a_flow;
  logic [7:0]  a_wheel;
  logic [2:0]  a_port;
  logic [56:0] a_word;
  logic        a_double;
  logic [3:0]  a_macro;
  logic        a_splice;
  logic        a_hist;
  logic [1:0]  a_age;
  logic        a_void;
  logic [10:0] a_successor;
  logic        a_resume_valid;
  logic [10:0] a_resume;
  logic [11:0] a_head;
  logic        a_leave_want;
  logic        a_leave_read;
  logic        a_retry;

  logic        z_valid;
  logic        z_error;
  logic [10:0] z_flow;
  logic [7:0]  z_wheel;
  logic [2:0]  z_port;
  logic [56:0] z_word;
  logic        z_double;
  logic [3:0]  z_macro;
  logic        z_splice;
  logic        z_hist;
  logic        z_void;
  logic [10:0] z_successor;
  logic        z_resume_valid;
  logic [10:0] z_resume;
  logic [11:0] z_head;
  logic [11:0] z_next;
  logic        z_next_last;
  logic        z_link_double;
  logic        z_link_owner_bad;
  logic        z_leave_ok;
  logic        z_retry_read;
  logic        z_leave_double;
  logic [10:0] z_leave_link;
  logic [3:0]  z_leave_macro;

  // The modify stage's compares and count tests are made a stage ahead, on
  // the word from the late lookup and on the other side's flow then in its
  // modify stage.
  logic [56:0] a_merged;
  logic        z_other_same;
  logic        z_own_nonzero;
  logic        z_own_several;
  logic        z_own_head_same;
  logic [12:0] z_own_count_less;

  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= d_valid;
    end
    l_error <= d_error;
    l_flow <= d_flow;
    l_wheel <= d_wheel;
    l_port <= d_port;
    l_word <= rd_data;
    l_double <= rd_double & ~d_error;
    l_macro <= rd_macro;
    l_splice <= d_splice;
    l_hist <= d_hist;
    l_age <= d_age;
    l_void <= d_void;
    l_successor <= d_successor;
    l_resume_valid <= d_next_resume_valid;
    l_resume <= d_next_resume;
  end

  assign l_head = (z_valid && !z_error && (z_flow == l_flow)) ? z_next : l_word[11:0];

  // head's link, and one leave read of an empty successor
  assign lk_rd_valid = l_valid & ~l_error & ~l_void & ~l_double;
  assign lk_rd_ptr = l_head;

  // A leave read refused in phase A is tried again in phase B, one stage
  // later. Its word arrives in the modify stage, where a double error only
  // cancels the leave, and the visit to the flow then reports it.
  logic        leave_want;

  assign query_flow = l_successor;
  assign leave_want = l_valid & ~l_error & ~l_void & ~l_double & ~l_splice & ~l_resume_valid & (l_successor != l_flow) & ~query_backlogged;
  assign a_retry = a_valid & a_leave_want & ~a_leave_read;
  assign lv_valid = leave_want | a_retry;
  assign lv_flow = l_valid ? l_successor : a_successor;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= l_valid;
    end
    a_error <= l_error;
    a_flow <= l_flow;
    a_wheel <= l_wheel;
    a_port <= l_port;
    a_word <= l_word;
    a_double <= l_double;
    a_macro <= l_macro;
    a_splice <= l_splice;
    a_hist <= l_hist;
    a_age <= l_age;
    a_void <= l_void;
    a_successor <= l_successor;
    a_resume_valid <= l_resume_valid;
    a_resume <= l_resume;
    a_head <= l_head;
    a_leave_want <= leave_want;
    a_leave_read <= leave_want & lv_grant;
  end

  assign ld_flow = a_flow;
  assign a_merged = ld_hit ? ld_data : a_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= a_valid;
    end
    z_error <= a_error;
    z_flow <= a_flow;
    z_wheel <= a_wheel;
    z_port <= a_port;
    z_word <= a_merged;
    z_double <= a_double & ~ld_hit;
    z_macro <= a_macro;
    z_splice <= a_splice;
    z_hist <= a_hist;
    z_void <= a_void;
    z_successor <= a_successor;
    z_resume_valid <= a_resume_valid;
    z_resume <= a_resume;
    z_head <= a_head;
    z_next <= lk_rd_next;
    z_next_last <= lk_rd_last;
    z_link_double <= lk_rd_double;
    z_link_owner_bad <= lk_rd_owner != a_flow;
    z_leave_ok <= a_leave_read & ~lv_double & (lv_data[56:46] != a_successor);
    z_retry_read <= a_retry & lv_grant;
    z_leave_double <= a_leave_read & lv_double;
    z_leave_link <= lv_data[56:46];
    z_leave_macro <= lv_macro;
    z_other_same <= (other_flow_ahead == a_flow);
    z_own_nonzero <= (a_merged[37:25] != '0);
    z_own_several <= (a_merged[37:25] > 13'd1);
    z_own_head_same <= (a_head == a_merged[11:0]);
    z_own_count_less <= a_merged[37:25] - 13'd1;
  end

  // merge with the enqueue result of the previous cycle
  logic        z_other;
  logic [56:0] word;
  logic [12:0] count;
  logic [11:0] head;
  logic        count_nonzero;
  logic        count_several;
  logic        head_same;
  logic [12:0] count_less;

  assign z_other = other_valid & z_other_same;
  assign word = z_other ? other_data : z_word;
  assign count = word[37:25];
  assign head = word[11:0];
  assign count_nonzero = z_other ? (other_data[37:25] != '0) : z_own_nonzero;
  assign count_several = z_other ? (other_data[37:25] > 13'd1) : z_own_several;
  assign head_same = z_other ? (z_head == other_data[11:0]) : z_own_head_same;
  assign count_less = z_other ? (other_data[37:25] - 13'd1) : z_own_count_less;

  // Flows taken out of a ring in the last eight cycles, by a leave or by
  // giving up a ring of one. A visit that took its flow from the history of
  // an earlier visit, which has since taken that flow out, serves nothing
  // and writes nothing, even if the flow has joined again meanwhile. Only
  // removals made after that history entry count (within 4 + 2 x age
  // cycles), because an older one may be followed by a splice that put the
  // flow back before the entry was made.
  logic [7:0]  gone_leave;
  logic [10:0] gone_leave_flow [8];
  logic [7:0]  gone_ring;
  logic [10:0] gone_ring_flow [8];
  logic [7:0]  gone_ring_wheel [8];
  logic        gone;
  logic        gone_older;
  logic        gone_leave_same;
  logic        gone_ring_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      gone_leave <= '0;
      gone_ring <= '0;
    end else begin
      gone_leave <= {gone_leave[6:0], dm_leave};
      gone_ring <= {gone_ring[6:0], z_valid & dm_dissolve};
    end
    gone_leave_flow[0] <= z_successor;
    gone_ring_flow[0] <= z_flow;
    gone_ring_wheel[0] <= z_wheel;
    for (int e = 1; e < 8; e++) begin
      gone_leave_flow[e] <= gone_leave_flow[e-1];
      gone_ring_flow[e] <= gone_ring_flow[e-1];
      gone_ring_wheel[e] <= gone_ring_wheel[e-1];
    end
  end

  always_ff @(posedge clk) begin
    ring_gone <= z_valid & dm_dissolve & (z_wheel == dq_wheel_early);
    for (int e = 0; e < 8; e++) begin
      if (gone_ring[e] && (gone_ring_wheel[e] == dq_wheel_early)) begin
        ring_gone <= 1'b1;
      end
    end
  end

  // The removals that sit at 1 to 7 in the modify stage are matched a cycle
  // earlier, one place down; the newest one only needs its flow compared.
  always_ff @(posedge clk) begin
    if (rst) begin
      gone_older <= 1'b0;
    end else begin
      gone_older <= 1'b0;
      for (int e = 1; e < 8; e++) begin
        if (((gone_leave[e-1] && (gone_leave_flow[e-1] == a_flow)) || (gone_ring[e-1] && (gone_ring_flow[e-1] == a_flow)))
            && (e <= 3 + 2 * int'(a_age))) begin
          gone_older <= 1'b1;
        end
      end
    end
    gone_leave_same <= (z_successor == a_flow);
    gone_ring_same <= (z_flow == a_flow);
  end

  assign gone = gone_older | (gone_leave[0] & gone_leave_same) | (gone_ring[0] & gone_ring_same);

  // A cell is served when the link read was for the current head, or when
  // no cell stays behind it.
  logic        orphan;
  logic        word_bad;
  logic        link_needed;
  logic        link_bad;
  logic        served;
  logic        emptied;
  logic        failed;

  // the refill check of the successor is looked up a cycle ahead
  assign check_flow = a_successor;
  assign orphan = z_hist & (gone | z_void);
  assign word_bad = z_double & ~z_other;
  assign link_needed = count_several;
  assign served = z_valid & ~z_error & ~word_bad & ~orphan & count_nonzero & (~link_needed | head_same);
  assign link_bad = served & link_needed & (z_link_double | z_link_owner_bad);
  assign emptied = served & ~link_needed;
  assign failed = z_valid & (z_error | word_bad | link_bad | z_leave_double);

  // the leave is dropped when the successor refilled meanwhile
  logic        retry_ok;
  logic        leave;
  logic [10:0] successor;

  assign retry_ok = z_retry_read & ~lv_double & (lv_data[56:46] != z_successor);
  assign leave = (z_leave_ok | retry_ok) & ~check_backlogged & ~orphan;
  assign successor = ~leave ? z_successor : (z_retry_read ? lv_data[56:46] : z_leave_link);

  // new flow word
  logic [56:0] new_word;

  always_comb begin
    new_word = word;
    new_word[56:46] = successor;
    if (served) begin
      new_word[37:25] = count_less;
      if (link_needed) begin
        new_word[11:0] = z_next;
        new_word[12] = z_next_last;
      end
    end
  end

  assign wr_valid = z_valid & ~failed & ~orphan;
  assign wr_flow = z_flow;
  assign wr_data = new_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= wr_valid;
    end
    m_data <= wr_data;
  end

  // history of ring state, refined after the leave read and the modify stage
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_valid <= '0;
    end else begin
      hist_valid <= {hist_valid[3:0], d_valid & ~d_error & ~d_void & ~rd_double};
    end
    hist_wheel[0] <= d_wheel;
    hist_next[0] <= d_successor;
    hist_resume_valid[0] <= d_next_resume_valid;
    hist_resume[0] <= d_next_resume;
    hist_leave[0] <= ~d_splice & ~d_next_resume_valid & (d_successor != d_flow);
    for (int e = 1; e < 5; e++) begin
      hist_wheel[e] <= hist_wheel[e-1];
      hist_next[e] <= hist_next[e-1];
      hist_resume_valid[e] <= hist_resume_valid[e-1];
      hist_resume[e] <= hist_resume[e-1];
      hist_leave[e] <= hist_leave[e-1];
    end
    hist_leave[1] <= hist_leave[0] & leave_want;
    hist_leave[2] <= hist_leave[1] & (a_leave_read | (a_retry & lv_grant));
    if (z_valid) begin
      hist_next[3] <= successor;
    end
  end

  // results for the serve engine
  assign dm_valid = z_valid;
  assign dm_flow = z_flow;
  assign dm_served = served | failed;
  assign dm_emptied = emptied & ~failed;
  assign dm_idle = z_valid & ~failed & ~orphan & ~count_nonzero;
  assign dm_failed = failed;
  assign dm_next = successor;
  assign dm_resume_valid = z_resume_valid;
  assign dm_resume = z_resume;
  assign dm_splice = z_splice;
  assign dm_leave = z_valid & ~failed & leave;
  assign dm_leave_flow = z_successor;

  // command: port, flow, cell, last, error, depth
  logic [7:0] depth;
  logic       blind;

  assign depth = (count > 13'd256) ? 8'd255 : 8'(count_less);
  assign blind = z_error | word_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_cmd_valid <= 1'b0;
    end else begin
      egr_cmd_valid <= served | failed;
    end
    egr_cmd_data[35:33] <= z_port;
    egr_cmd_data[32:22] <= blind ? 11'd0 : z_flow;
    egr_cmd_data[21:10] <= blind ? 12'd0 : head;
    egr_cmd_data[9] <= blind ? 1'b0 : word[12];
    egr_cmd_data[8] <= failed;
    egr_cmd_data[7:0] <= blind ? 8'd0 : depth;
  end

  // errors
  always_comb begin
    ecc_double_pulse = z_valid & (word_bad | (served & link_needed & z_link_double) | z_leave_double);
    ecc_double_flow = z_flow;
    ecc_double_wheel = z_wheel;
    ecc_double_macro = z_macro;
    if (served && link_needed && z_link_double) begin
      ecc_double_macro = 4'd8 + {3'd0, z_head[0]};
    end
    if (z_leave_double) begin
      ecc_double_flow = z_successor;
      ecc_double_macro = z_leave_macro;
    end
  end

endmodule
