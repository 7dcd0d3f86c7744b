module qm_link_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_active,
  input  logic [10:0] init_index,

  input  logic        rd_valid,
  input  logic [11:0] rd_ptr,
  output logic [11:0] rd_next,
  output logic        rd_last,
  output logic [10:0] rd_owner,
  output logic        rd_double,

  input  logic        wr_valid,
  input  logic [11:0] wr_ptr,
  input  logic [11:0] wr_next,
  input  logic        wr_last,
  input  logic [10:0] wr_owner,

  input  logic        fl_req_valid,
  input  logic        fl_req_write,
  input  logic [11:0] fl_req_ptr,
  input  logic [11:0] fl_req_next,
  output logic        fl_req_ready,
  output logic        fl_rsp_valid,
  output logic [11:0] fl_rsp_next,
  output logic        fl_rsp_double,

  output logic        ecc_single_pulse,
  input  logic        inject_armed,
  input  logic [3:0]  inject_macro,
  input  logic [63:0] inject_mask,
  output logic        inject_used
);

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [10:0] bank_addr [2];
  logic [31:0] bank_wdata [2];
  logic [6:0]  bank_wcheck [2];
  logic [38:0] bank_rdata [2];
  logic [1:0]  bank_inject;
  logic [1:0]  core_busy;
  logic        fl_bank;

  // the core owns one bank per cycle, the free list takes the other
  always_comb begin
    core_busy = '0;
    if (rd_valid) begin
      core_busy[rd_ptr[0]] = 1'b1;
    end
    if (wr_valid) begin
      core_busy[wr_ptr[0]] = 1'b1;
    end
  end

  assign fl_bank = fl_req_ptr[0];
  assign fl_req_ready = fl_req_valid & ~init_active & ~core_busy[fl_bank];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = rd_ptr[11:1];
      bank_wdata[b] = {8'd0, wr_owner, wr_last, wr_next};
      if (init_active) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = init_index;
        bank_wdata[b] = {20'd0, 12'({init_index, 1'(b)} + 12'd1)};
      end else if (rd_valid && (rd_ptr[0] == 1'(b))) begin
        bank_ce[b] = 1'b1;
      end else if (wr_valid && (wr_ptr[0] == 1'(b))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = wr_ptr[11:1];
      end else if (fl_req_ready && (fl_bank == 1'(b))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = fl_req_write;
        bank_addr[b] = fl_req_ptr[11:1];
        bank_wdata[b] = {20'd0, fl_req_next};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    qm_secded_enc #(
      .DATA_WIDTH (32)
    ) u_enc (
      .data  (bank_wdata[b]),
      .check (bank_wcheck[b])
    );

    qm_sram_2048x39 #(
      .MACRO_ID (8 + b)
    ) u_sram (
      .clk          (clk),
      .ce           (bank_ce[b]),
      .we           (bank_we[b]),
      .addr         (bank_addr[b]),
      .wdata        ({bank_wcheck[b], bank_wdata[b]}),
      .rdata        (bank_rdata[b]),
      .inject_armed (inject_armed),
      .inject_macro (inject_macro),
      .inject_mask  (inject_mask),
      .inject_used  (bank_inject[b])
    );
  end

  assign inject_used = |bank_inject;

  // core read, decoded in the cycle after the address
  logic        rd_pending;
  logic        rd_bank_q;
  logic [31:0] rd_fixed;
  logic        rd_single_raw;
  logic        rd_double_raw;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_valid & ~init_active;
    end
    rd_bank_q <= rd_ptr[0];
  end

  qm_secded_dec #(
    .DATA_WIDTH (32)
  ) u_rd_dec (
    .data         (bank_rdata[rd_bank_q][31:0]),
    .check        (bank_rdata[rd_bank_q][38:32]),
    .corrected    (rd_fixed),
    .single_error (rd_single_raw),
    .double_error (rd_double_raw)
  );

  assign rd_next = rd_fixed[11:0];
  assign rd_last = rd_fixed[12];
  assign rd_owner = rd_fixed[23:13];
  assign rd_double = rd_pending & rd_double_raw;

  // free-list read, answered one cycle after its decode
  logic        fl_pending;
  logic        fl_bank_q;
  logic [31:0] fl_fixed;
  logic        fl_single_raw;
  logic        fl_double_raw;

  always_ff @(posedge clk) begin
    if (rst) begin
      fl_pending <= 1'b0;
    end else begin
      fl_pending <= fl_req_ready & ~fl_req_write;
    end
    fl_bank_q <= fl_bank;
  end

  qm_secded_dec #(
    .DATA_WIDTH (32)
  ) u_fl_dec (
    .data         (bank_rdata[fl_bank_q][31:0]),
    .check        (bank_rdata[fl_bank_q][38:32]),
    .corrected    (fl_fixed),
    .single_error (fl_single_raw),
    .double_error (fl_double_raw)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fl_rsp_valid <= 1'b0;
    end else begin
      fl_rsp_valid <= fl_pending;
    end
    fl_rsp_next <= fl_fixed[11:0];
    fl_rsp_double <= fl_double_raw;
  end

  assign ecc_single_pulse = (rd_pending & rd_single_raw) | (fl_pending & fl_single_raw);

endmodule
