module qm_ingress #(
  parameter int FLOWS = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic        traffic_enable,
  input  logic        ing_desc_valid,
  output logic        ing_desc_ready,
  input  logic [23:0] ing_desc_data,
  output logic        ing_free_valid,
  input  logic        ing_free_ready,
  output logic [11:0] ing_free_ptr,
  output logic        enq_valid,
  input  logic        enq_ready,
  output logic [10:0] enq_flow,
  output logic [11:0] enq_cell,
  output logic        enq_last,
  input  logic        free_valid,
  output logic        free_ready,
  input  logic [11:0] free_ptr,
  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [11:0] drop_ptr,
  output logic        desc_drop_pulse
);

  logic        open;
  logic        in_valid;
  logic [23:0] in_data;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [23:0] skid_word [2];
  logic        head_valid;
  logic [23:0] head;
  logic        head_legal;
  logic        head_pop;
  logic        spare_valid;
  logic [11:0] spare_ptr;
  logic        out_full;
  logic        free_take;
  logic        free_accept;

  assign open = init_done & traffic_enable;

  // descriptor input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ing_desc_valid & ing_desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ing_desc_data;
  end

  // two-entry skid buffer
  assign head_valid = (skid_count != 2'd0);
  assign head = skid_word[0];
  assign head_legal = (int'(head[23:13]) < FLOWS);
  assign head_pop = (enq_valid & enq_ready) | (drop_valid & drop_ready);

  always_comb begin
    skid_count_next = skid_count;
    if (in_valid && !head_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!in_valid && head_pop) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      skid_word[0] <= (skid_count == 2'd2) ? skid_word[1] : in_data;
      if (in_valid) begin
        skid_word[1] <= in_data;
      end
    end else if (in_valid) begin
      if (skid_count == 2'd0) begin
        skid_word[0] <= in_data;
      end else begin
        skid_word[1] <= in_data;
      end
    end
  end

  // Ready is a register. A descriptor can still arrive in the cycle after
  // it falls, and the skid buffer keeps room for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      ing_desc_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ing_desc_ready <= open && ((skid_count_next + {1'b0, ing_desc_valid & ing_desc_ready}) <= 2'd1);
    end
  end

  // descriptor check
  assign enq_valid = head_valid & head_legal;
  assign enq_flow = head[23:13];
  assign enq_cell = head[12:1];
  assign enq_last = head[0];
  assign drop_valid = head_valid & ~head_legal;
  assign drop_ptr = head[12:1];

  // a drop counts one cycle after the input register, wherever it waits
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_drop_pulse <= 1'b0;
    end else begin
      desc_drop_pulse <= in_valid & (int'(in_data[23:13]) >= FLOWS);
    end
  end

  // free-pointer output register with one spare entry
  assign free_take = ing_free_valid & ing_free_ready;
  assign free_ready = ~spare_valid;
  assign free_accept = free_valid & free_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full <= 1'b0;
      spare_valid <= 1'b0;
      ing_free_valid <= 1'b0;
    end else begin
      if (free_take || !out_full) begin
        out_full <= spare_valid | free_accept;
        spare_valid <= spare_valid & free_accept;
        ing_free_valid <= (spare_valid | free_accept) & open;
      end else begin
        spare_valid <= spare_valid | free_accept;
        ing_free_valid <= open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_take || !out_full) begin
      ing_free_ptr <= spare_valid ? spare_ptr : free_ptr;
    end else if (free_accept) begin
      spare_ptr <= free_ptr;
    end
  end

endmodule
