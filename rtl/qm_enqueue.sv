module qm_enqueue (
  input  logic        clk,
  input  logic        rst,
  input  logic        phase_b,
  input  logic        room,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [10:0] enq_flow,
  input  logic [11:0] enq_cell,
  input  logic        enq_last,

  input  logic        fw_req_valid,
  input  logic        fw_req_write,
  input  logic [10:0] fw_req_flow,
  input  logic [7:0]  fw_req_wheel,
  output logic        fw_req_ready,
  output logic        fw_rsp_valid,
  output logic        fw_rsp_error,
  output logic [7:0]  fw_rsp_wheel,

  output logic        rd_valid,
  output logic [10:0] rd_flow,
  input  logic [56:0] rd_data,
  input  logic        rd_double,
  input  logic [3:0]  rd_macro,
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

  output logic        lk_wr_valid,
  output logic [11:0] lk_wr_ptr,
  output logic [11:0] lk_wr_next,
  output logic        lk_wr_last,
  output logic [10:0] lk_wr_owner,

  output logic [10:0] linked_flow,
  input  logic        linked,
  output logic [7:0]  pend_wheel,
  input  logic        pend_valid,
  input  logic [10:0] pend_head,

  output logic        em_valid,
  output logic [10:0] em_flow,
  output logic [7:0]  em_wheel,
  output logic        em_join,
  output logic        em_join_linked,

  output logic        ecc_double_pulse,
  output logic [10:0] ecc_double_flow,
  output logic [3:0]  ecc_double_macro
);

  // issue in phase B, a table request before a descriptor
  logic take_cfg;
  logic take_enq;

  assign take_cfg = phase_b & room & fw_req_valid;
  assign take_enq = phase_b & room & enq_valid & ~fw_req_valid;
  assign enq_ready = phase_b & room & ~fw_req_valid;
  assign fw_req_ready = take_cfg;

  assign rd_valid = take_cfg | take_enq;
  assign rd_flow = take_cfg ? fw_req_flow : enq_flow;

  // stage registers: read data, link write, late lookup, modify
  logic        d_valid;
  logic        d_cfg;
  logic        d_write;
  logic [10:0] d_flow;
  logic [11:0] d_cell;
  logic        d_last;
  logic [7:0]  d_wheel;

  logic        l_valid;
  logic        l_cfg;
  logic        l_write;
  logic [10:0] l_flow;
  logic [11:0] l_cell;
  logic        l_last;
  logic [7:0]  l_wheel;
  logic [56:0] l_word;
  logic        l_double;
  logic [3:0]  l_macro;
  logic        l_append;
  logic [11:0] l_tail;

  logic        a_valid;
  logic        a_cfg;
  logic        a_write;
  logic [10:0] a_flow;
  logic [11:0] a_cell;
  logic        a_last;
  logic [7:0]  a_wheel;
  logic [56:0] a_word;
  logic        a_double;
  logic [3:0]  a_macro;

  logic        z_valid;
  logic        z_cfg;
  logic        z_write;
  logic [10:0] z_flow;
  logic [11:0] z_cell;
  logic        z_last;
  logic [7:0]  z_wheel;
  logic [56:0] z_word;
  logic        z_double;
  logic [3:0]  z_macro;
  logic        z_other_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      l_valid <= 1'b0;
      a_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      d_valid <= rd_valid;
      l_valid <= d_valid;
      a_valid <= l_valid;
      z_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_cfg <= take_cfg;
    d_write <= fw_req_write;
    d_flow <= rd_flow;
    d_cell <= enq_cell;
    d_last <= enq_last;
    d_wheel <= fw_req_wheel;
  end

  // The enqueue two cycles ahead has not written its result yet, so its
  // cell stands in for the tail that the read returned.
  logic d_prior;
  logic d_append;
  logic [11:0] d_tail;

  assign d_prior = a_valid & ~a_cfg & ~a_double & (a_flow == d_flow);
  assign d_append = d_prior | (rd_data[37:25] != '0);
  assign d_tail = d_prior ? a_cell : rd_data[24:13];

  always_ff @(posedge clk) begin
    l_cfg <= d_cfg;
    l_write <= d_write;
    l_flow <= d_flow;
    l_cell <= d_cell;
    l_last <= d_last;
    l_wheel <= d_wheel;
    l_word <= rd_data;
    l_double <= rd_double;
    l_macro <= rd_macro;
    l_append <= d_append & ~rd_double;
    l_tail <= d_tail;
  end

  // old tail's link
  assign lk_wr_valid = l_valid & ~l_cfg & l_append;
  assign lk_wr_ptr = l_tail;
  assign lk_wr_next = l_cell;
  assign lk_wr_last = l_last;
  assign lk_wr_owner = l_flow;

  always_ff @(posedge clk) begin
    a_cfg <= l_cfg;
    a_write <= l_write;
    a_flow <= l_flow;
    a_cell <= l_cell;
    a_last <= l_last;
    a_wheel <= l_wheel;
    a_word <= l_word;
    a_double <= l_double;
    a_macro <= l_macro;
  end

  assign ld_flow = a_flow;

  always_ff @(posedge clk) begin
    z_cfg <= a_cfg;
    z_write <= a_write;
    z_flow <= a_flow;
    z_cell <= a_cell;
    z_last <= a_last;
    z_wheel <= a_wheel;
    z_word <= ld_hit ? ld_data : a_word;
    z_double <= a_double & ~ld_hit;
    z_macro <= a_macro;
    z_other_same <= (other_flow_ahead == a_flow);
  end

  // merge with the dequeue result of the previous cycle
  logic        z_other;
  logic [56:0] word;
  logic        word_bad;
  logic [12:0] count;
  logic [7:0]  wheel;

  assign z_other = other_valid & z_other_same;
  assign word = z_other ? other_data : z_word;
  assign word_bad = z_double & ~z_other;
  assign count = word[37:25];
  assign wheel = word[45:38];

  // the linked bit is looked up a cycle ahead
  assign linked_flow = a_flow;
  assign pend_wheel = wheel;

  // modify
  logic        joining;
  logic        refused;
  logic [56:0] new_word;

  assign joining = z_valid & ~z_cfg & ~word_bad & (count == '0);
  assign refused = z_cfg & z_write & linked;

  always_comb begin
    new_word = word;
    if (z_cfg) begin
      new_word[45:38] = z_wheel;
    end else begin
      if (count == '0) begin
        new_word[11:0] = z_cell;
        new_word[12] = z_last;
        if (!linked) begin
          new_word[56:46] = pend_valid ? pend_head : z_flow;
        end
      end
      new_word[24:13] = z_cell;
      new_word[37:25] = count + 13'd1;
    end
  end

  assign wr_valid = z_valid & ~word_bad & (~z_cfg | (z_write & ~linked));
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

  // joins for the serve engine
  assign em_valid = joining;
  assign em_flow = z_flow;
  assign em_wheel = wheel;
  assign em_join = joining;
  assign em_join_linked = linked;

  // table response
  always_ff @(posedge clk) begin
    if (rst) begin
      fw_rsp_valid <= 1'b0;
    end else begin
      fw_rsp_valid <= z_valid & z_cfg;
    end
    fw_rsp_error <= refused | word_bad;
    fw_rsp_wheel <= wheel;
  end

  // A descriptor whose flow word is corrupt is dropped with its cell.
  assign ecc_double_pulse = z_valid & word_bad;
  assign ecc_double_flow = z_flow;
  assign ecc_double_macro = z_macro;

endmodule
