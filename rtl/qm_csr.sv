module qm_csr #(
  parameter int FLOWS = 1024
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            ring_rst,
  input  logic            init_done,
  input  logic            csr_req,
  input  logic            csr_write,
  input  logic [15:0]     csr_addr,
  input  logic [31:0]     csr_wdata,
  output logic            csr_ack,
  output logic            csr_error,
  output logic [31:0]     csr_rdata,
  output logic            cfg_req_valid,
  output logic            cfg_req_write,
  output logic [15:0]     cfg_req_addr,
  output logic [31:0]     cfg_req_wdata,
  input  logic            cfg_rsp_valid,
  input  logic            cfg_rsp_error,
  input  logic [31:0]     cfg_rsp_data,
  output logic            traffic_enable,
  input  logic [7:0][7:0] credit_count,
  input  logic            ecc_single_pulse,
  input  logic            ecc_double_pulse,
  input  logic [10:0]     ecc_double_flow,
  input  logic [7:0]      ecc_double_wheel,
  input  logic [3:0]      ecc_double_macro,
  input  logic            lost_pointer_pulse,
  input  logic [3:0]      lost_pointer_macro,
  input  logic            desc_drop_pulse,
  input  logic            credit_overflow_pulse,
  output logic            inject_armed,
  output logic [3:0]      inject_macro,
  output logic [63:0]     inject_mask,
  input  logic            inject_used
);

  localparam logic [31:0] ID_VALUE = 32'h514D_0001;
  localparam logic [31:0] NOT_READY = 32'd2;
  localparam logic [31:0] UNMAPPED = 32'd3;

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    ACCESS,
    CFG_WAIT,
    ACK,
    ACK_WAIT
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        core_busy;
  logic        table_access;
  logic        local_hit;
  logic [31:0] local_data;
  logic        local_write;

  logic [15:0] single_count;
  logic [15:0] double_count;
  logic [15:0] lost_count;
  logic [15:0] drop_count;
  logic        reset_seen;
  logic        double_seen;
  logic        overflow_seen;
  logic        drop_seen;
  logic [31:0] fail_info;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_both;
  logic [1:0]  double_events;

  qm_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (csr_req),
    .q   (req_sync)
  );

  assign core_busy = rst | ~init_done;

  // address decode
  assign table_access = ((access_addr[15:12] == 4'h1) && (int'(access_addr[11:0]) < FLOWS))
                      || (access_addr[15:8] == 8'h20);

  always_comb begin
    local_hit = 1'b1;
    local_data = '0;
    case (access_addr)
      16'h0000: local_data = ID_VALUE;
      16'h0001: local_data = {31'd0, traffic_enable};
      16'h0002: local_data = {27'd0, drop_seen, overflow_seen, double_seen, reset_seen, init_done};
      16'h0003: local_data = {16'd0, single_count};
      16'h0004: local_data = {16'd0, double_count};
      16'h0005: local_data = {16'd0, lost_count};
      16'h0006: local_data = fail_info;
      16'h0007: local_data = {inject_armed, 14'd0, inject_both, inject_bit_b, inject_bit_a, inject_macro};
      16'h0008: local_data = {16'd0, drop_count};
      16'h0010: local_data = {24'd0, credit_count[0]};
      16'h0011: local_data = {24'd0, credit_count[1]};
      16'h0012: local_data = {24'd0, credit_count[2]};
      16'h0013: local_data = {24'd0, credit_count[3]};
      16'h0014: local_data = {24'd0, credit_count[4]};
      16'h0015: local_data = {24'd0, credit_count[5]};
      16'h0016: local_data = {24'd0, credit_count[6]};
      16'h0017: local_data = {24'd0, credit_count[7]};
      default: local_hit = 1'b0;
    endcase
  end

  assign local_write = (state == ACCESS) && !core_busy && !table_access && local_hit && access_write;

  // Request data is held while the synchronized request is high. It is
  // captured here and used from the core's own registers.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      access_write <= csr_write;
      access_addr <= csr_addr;
      access_wdata <= csr_wdata;
    end
  end

  // Handshake half of the core. The ring reset clears it and the core reset
  // does not, because a response in flight must survive a core reset.
  // The acknowledge is held high through the ring reset and until the
  // request is seen low. The node then cannot start an access before this
  // side is ready, and a request cut by the ring reset is never served.
  always_ff @(posedge clk) begin
    if (ring_rst) begin
      state <= DRAIN;
      csr_ack <= 1'b1;
      cfg_req_valid <= 1'b0;
    end else begin
      case (state)
        DRAIN: begin
          if (!req_sync) begin
            csr_ack <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (core_busy) begin
            csr_error <= 1'b1;
            csr_rdata <= NOT_READY;
            state <= ACK;
          end else if (table_access) begin
            cfg_req_valid <= 1'b1;
            state <= CFG_WAIT;
          end else begin
            csr_error <= !local_hit;
            csr_rdata <= (!local_hit) ? UNMAPPED : (access_write ? access_wdata : local_data);
            state <= ACK;
          end
        end
        CFG_WAIT: begin
          if (rst) begin
            cfg_req_valid <= 1'b0;
            csr_error <= 1'b1;
            csr_rdata <= NOT_READY;
            state <= ACK;
          end else if (cfg_rsp_valid) begin
            cfg_req_valid <= 1'b0;
            csr_error <= cfg_rsp_error;
            csr_rdata <= (access_write && !cfg_rsp_error) ? access_wdata : cfg_rsp_data;
            state <= ACK;
          end
        end
        ACK: begin
          csr_ack <= 1'b1;
          state <= ACK_WAIT;
        end
        default: begin
          if (!req_sync) begin
            csr_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_req_write = access_write;
  assign cfg_req_addr = access_addr;
  assign cfg_req_wdata = access_wdata;

  // control and injection
  always_ff @(posedge clk) begin
    if (rst) begin
      traffic_enable <= 1'b0;
      inject_armed <= 1'b0;
      inject_macro <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_both <= 1'b0;
    end else begin
      if (local_write && access_addr == 16'h0001) begin
        traffic_enable <= access_wdata[0];
      end
      if (local_write && access_addr == 16'h0007) begin
        inject_macro <= access_wdata[3:0];
        inject_bit_a <= access_wdata[9:4];
        inject_bit_b <= access_wdata[15:10];
        inject_both <= access_wdata[16];
        inject_armed <= access_wdata[31];
      end else if (inject_used) begin
        inject_armed <= 1'b0;
      end
    end
  end

  always_comb begin
    inject_mask = 64'd1 << inject_bit_a;
    if (inject_both) begin
      inject_mask = inject_mask | (64'd1 << inject_bit_b);
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      double_seen <= 1'b0;
      overflow_seen <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      if (local_write && access_addr == 16'h0002) begin
        reset_seen <= reset_seen & ~access_wdata[1];
        double_seen <= (double_seen & ~access_wdata[2]) | ecc_double_pulse | lost_pointer_pulse;
        overflow_seen <= (overflow_seen & ~access_wdata[3]) | credit_overflow_pulse;
        drop_seen <= (drop_seen & ~access_wdata[4]) | desc_drop_pulse;
      end else begin
        double_seen <= double_seen | ecc_double_pulse | lost_pointer_pulse;
        overflow_seen <= overflow_seen | credit_overflow_pulse;
        drop_seen <= drop_seen | desc_drop_pulse;
      end
    end
  end

  // saturating counters, cleared by any write
  // An event in the cycle of a clear is kept, so that a read in place of the write sees exactly what it clears.
  assign double_events = 2'(ecc_double_pulse) + 2'(lost_pointer_pulse);

  always_ff @(posedge clk) begin
    if (rst) begin
      single_count <= '0;
      double_count <= '0;
      lost_count <= '0;
      drop_count <= '0;
    end else begin
      if (local_write && access_addr == 16'h0003) begin
        single_count <= {15'd0, ecc_single_pulse};
      end else if (ecc_single_pulse && single_count != 16'hFFFF) begin
        single_count <= single_count + 16'd1;
      end

      if (local_write && access_addr == 16'h0004) begin
        double_count <= 16'(double_events);
      end else if (double_count > 16'hFFFF - 16'(double_events)) begin
        double_count <= 16'hFFFF;
      end else begin
        double_count <= double_count + 16'(double_events);
      end

      if (local_write && access_addr == 16'h0005) begin
        lost_count <= {15'd0, lost_pointer_pulse};
      end else if (lost_pointer_pulse && lost_count != 16'hFFFF) begin
        lost_count <= lost_count + 16'd1;
      end

      if (local_write && access_addr == 16'h0008) begin
        drop_count <= {15'd0, desc_drop_pulse};
      end else if (desc_drop_pulse && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // first double error
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_info <= '0;
    end else if (!fail_info[31]) begin
      if (ecc_double_pulse) begin
        fail_info <= {1'b1, 8'd0, ecc_double_macro, ecc_double_wheel, ecc_double_flow};
      end else if (lost_pointer_pulse) begin
        fail_info <= {1'b1, 8'd0, lost_pointer_macro, 8'd0, 11'd0};
      end
    end
  end

endmodule
