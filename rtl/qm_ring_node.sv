module qm_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [55:0] ring_out_data,
  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic        csr_error,
  input  logic [31:0] csr_rdata
);

  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_OK = 2'b10;
  localparam logic [1:0] OP_ERROR = 2'b11;
  localparam logic [31:0] BUSY = 32'd1;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [55:0] in_data;
  logic [5:0]  node_id;
  logic        ack_sync;
  logic        rsp_error;
  logic [31:0] rsp_data;
  logic [1:0]  in_op;
  logic [5:0]  in_node;
  logic [15:0] in_addr;
  logic        take;
  logic        busy;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    node_id <= ring_node_id;
  end

  qm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (csr_ack),
    .q   (ack_sync)
  );

  assign in_op = in_data[55:54];
  assign in_node = in_data[53:48];
  assign in_addr = in_data[47:32];
  assign take = in_valid & ~in_op[1] & (in_node == node_id);
  assign busy = (state != IDLE);

  // slot handling
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (take && busy) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {OP_ERROR, node_id, in_addr, BUSY};
    end else if (take) begin
      ring_out_valid <= 1'b0;
    end else if (in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= in_data;
    end else if (state == RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {rsp_error ? OP_ERROR : OP_OK, node_id, csr_addr, rsp_data};
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // Request data is held from capture until the acknowledge is seen. The
  // core samples it under its synchronized request.
  always_ff @(posedge clk) begin
    if (state == IDLE && take) begin
      csr_write <= (in_op != OP_READ);
      csr_addr <= in_addr;
      csr_wdata <= in_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_ACK && ack_sync) begin
      rsp_error <= csr_error;
      rsp_data <= csr_rdata;
    end
  end

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      csr_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (!ack_sync) begin
            csr_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            csr_req <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          if (!in_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
