module qm_free (
  input  logic        clk,
  input  logic        rst,
  input  logic        phase_b,
  input  logic        init_active,
  input  logic        init_done,
  input  logic        traffic_enable,
  output logic        fill_done,
  output logic        free_valid,
  input  logic        free_ready,
  output logic [11:0] free_ptr,
  input  logic        drop_valid,
  output logic        drop_ready,
  input  logic [11:0] drop_ptr,
  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [11:0] ret_ptr,
  output logic        fl_req_valid,
  output logic        fl_req_write,
  output logic [11:0] fl_req_ptr,
  output logic [11:0] fl_req_next,
  input  logic        fl_req_ready,
  input  logic        fl_rsp_valid,
  input  logic [11:0] fl_rsp_next,
  input  logic        fl_rsp_double,
  output logic        ecc_single_pulse,
  output logic        lost_pointer_pulse,
  output logic [3:0]  lost_pointer_macro,
  input  logic        inject_armed,
  input  logic [3:0]  inject_macro,
  input  logic [63:0] inject_mask,
  output logic        inject_used
);

  localparam int CACHE_DEPTH = 64;
  localparam int REFILL_LEVEL = 32;
  localparam int SPILL_LEVEL = 48;
  localparam int RETURN_DEPTH = 4;
  localparam int FREE_MACRO = 13;

  // return port input register and FIFO
  logic        ret_in_valid;
  logic [11:0] ret_in_ptr;
  logic [2:0]  ret_count;
  logic [2:0]  ret_count_next;
  logic [1:0]  ret_read_index;
  logic [1:0]  ret_write_index;
  logic [11:0] ret_word [RETURN_DEPTH];
  logic        ret_head_valid;
  logic [11:0] ret_head;
  logic        ret_pop;

  // cache state
  logic [5:0]  cache_read_index;
  logic [5:0]  cache_write_index;
  logic [6:0]  cache_count;
  logic        cache_room;
  logic        below_spill;

  // dropped pointers on their way to the free list
  logic        drop_taken;
  logic        drop_due;
  logic [11:0] drop_taken_ptr;
  logic [11:0] drop_due_ptr;

  // free list in the link store
  logic [11:0] list_head;
  logic [11:0] list_tail;
  logic [12:0] list_length;
  logic        refill_pending;
  logic        refill_arrive;
  logic [11:0] head_now;
  logic [12:0] length_now;
  logic [1:0]  hold_count;
  logic [11:0] hold_word [2];
  logic        hold_push;
  logic [11:0] hold_pointer;
  logic        hold_valid;

  // output buffer towards ingress
  logic [1:0]  out_count;
  logic [11:0] out_word [2];
  logic        out_push;
  logic        out_pop;
  logic [11:0] out_pointer;
  logic        bypass;
  logic        bypass_hold;
  logic        bypass_return;
  logic        hold_pop;

  // macro port
  logic        read_want;
  logic        write_want;
  logic        read_grant;
  logic        write_grant;
  logic        read_inflight;
  logic        write_hold;
  logic        write_return;
  logic [11:0] write_ptr;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;
  logic [27:0] macro_rdata;
  logic [5:0]  write_check;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_single;
  logic        read_double;

  logic        spill_want;
  logic        spill_grant;
  logic        list_append;
  logic        list_link;
  logic [11:0] append_ptr;
  logic        refill_want;
  logic        refill_direct;
  logic        list_read_grant;
  logic        open;

  assign open = init_done & traffic_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_in_valid <= 1'b0;
    end else begin
      ret_in_valid <= ret_valid & ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    ret_in_ptr <= ret_ptr;
  end

  assign ret_head_valid = (ret_count != 3'd0);
  assign ret_head = ret_word[ret_read_index];

  always_comb begin
    ret_count_next = ret_count;
    if (ret_in_valid && !ret_pop) begin
      ret_count_next = ret_count + 3'd1;
    end else if (!ret_in_valid && ret_pop) begin
      ret_count_next = ret_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_in_valid) begin
      ret_word[ret_write_index] <= ret_in_ptr;
    end
  end

  // room for the transfer in flight, because ready is registered
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_count <= '0;
      ret_read_index <= '0;
      ret_write_index <= '0;
      ret_ready <= 1'b0;
    end else begin
      ret_count <= ret_count_next;
      if (ret_in_valid) begin
        ret_write_index <= ret_write_index + 2'd1;
      end
      if (ret_pop) begin
        ret_read_index <= ret_read_index + 2'd1;
      end
      ret_ready <= open && ((ret_count_next + {2'd0, ret_valid & ret_ready}) <= 3'(RETURN_DEPTH - 1));
    end
  end

  // A drop is taken in phase B in place of an enqueue, and its pointer is
  // appended to the free list two cycles later. That is the cycle of the
  // enqueue's link write, which the core then leaves idle, so the append
  // never waits and never holds the ingress.
  assign drop_ready = phase_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_taken <= 1'b0;
      drop_due <= 1'b0;
    end else begin
      drop_taken <= drop_valid & drop_ready;
      drop_due <= drop_taken;
    end
  end

  always_ff @(posedge clk) begin
    drop_taken_ptr <= drop_ptr;
    drop_due_ptr <= drop_taken_ptr;
  end

  // Returns go to the cache below the spill level and straight to the tail
  // of the free list above it. A spill then needs no cache read.
  assign cache_room = (int'(cache_count) < CACHE_DEPTH);
  assign below_spill = (int'(cache_count) < SPILL_LEVEL);
  assign spill_want = ret_head_valid & ~below_spill & ~refill_pending & ~drop_due;

  // The next refill read leaves in the cycle its predecessor's link arrives,
  // which makes the chase two cycles a pointer.
  assign refill_arrive = fl_rsp_valid & refill_pending;
  assign head_now = refill_arrive ? fl_rsp_next : list_head;
  assign length_now = refill_arrive ? (fl_rsp_double ? 13'd0 : list_length - 13'd1) : list_length;
  // The last pointer is taken without a read, one cycle after its
  // predecessor's link arrives. A read is therefore never made of the tail,
  // whose link an append during the read would change.
  assign refill_want = ~init_active & ~list_append & (length_now != '0) & (~refill_pending | refill_arrive)
                     & ~(refill_arrive & (length_now == 13'd1))
                     & ((int'(cache_count) + int'(hold_count)) < REFILL_LEVEL)
                     & ((hold_count + {1'b0, refill_arrive}) < 2'd2);
  assign refill_direct = refill_want & (length_now == 13'd1);

  // An empty list takes the appended pointer as head and tail with no link
  // write. A list lost by the link arriving in this cycle leaves a write to
  // its old tail, which nothing reads again.
  assign list_append = drop_due | spill_want;
  assign append_ptr = drop_due ? drop_due_ptr : ret_head;
  assign list_link = list_append & (list_length != '0);
  assign fl_req_valid = list_link | (refill_want & ~refill_direct);
  assign fl_req_write = list_append;
  assign fl_req_ptr = list_append ? list_tail : head_now;
  assign fl_req_next = append_ptr;
  assign spill_grant = spill_want & (fl_req_ready | ~list_link);
  assign list_read_grant = refill_want & ~refill_direct & fl_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_head <= '0;
      list_tail <= 12'd4095;
      list_length <= 13'd4096;
      refill_pending <= 1'b0;
    end else begin
      if (drop_due || spill_grant) begin
        list_tail <= append_ptr;
        list_length <= length_now + 13'd1;
        list_head <= (length_now == '0) ? append_ptr : head_now;
      end else if (refill_direct) begin
        list_length <= '0;
      end else begin
        list_head <= head_now;
        list_length <= length_now;
      end

      if (list_read_grant) begin
        refill_pending <= 1'b1;
      end else if (refill_arrive) begin
        refill_pending <= 1'b0;
      end
    end
  end

  // refilled pointers wait here for a cache write
  assign hold_pop = write_hold | bypass_hold;
  assign hold_push = refill_direct | refill_arrive;
  assign hold_pointer = refill_direct ? head_now : list_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (hold_push && !hold_pop) begin
      hold_count <= hold_count + 2'd1;
    end else if (!hold_push && hold_pop) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_pop) begin
      hold_word[0] <= (hold_count == 2'd2) ? hold_word[1] : hold_pointer;
      hold_word[1] <= hold_pointer;
    end else if (hold_push) begin
      if (hold_count == 2'd0) begin
        hold_word[0] <= hold_pointer;
      end else begin
        hold_word[1] <= hold_pointer;
      end
    end
  end

  // An empty cache passes a refilled or returned pointer straight to the
  // output buffer and saves a write and a read.
  assign hold_valid = (hold_count != '0);
  assign bypass = (cache_count == '0) & ~read_inflight & (out_count != 2'd2) & (hold_valid | ret_head_valid);
  assign bypass_hold = bypass & hold_valid;
  assign bypass_return = bypass & ~hold_valid;

  // cache port: phase A prefers the pop, phase B the push
  assign read_want = (cache_count != '0) && ((out_count + {1'b0, read_inflight}) < 2'd2);
  assign write_want = cache_room & ~bypass & (hold_valid | (ret_head_valid & below_spill));
  assign read_grant = read_want & (~phase_b | ~write_want);
  assign write_grant = write_want & ~read_grant;

  assign write_hold = write_grant & hold_valid;
  assign write_return = write_grant & ~hold_valid;
  assign ret_pop = write_return | spill_grant | bypass_return;
  assign write_ptr = hold_valid ? hold_word[0] : ret_head;

  qm_secded_enc #(.DATA_WIDTH(22)) u_encode (
    .data  ({10'd0, write_ptr}),
    .check (write_check)
  );

  assign macro_addr = write_grant ? cache_write_index : cache_read_index;
  assign macro_wdata = {write_check, 10'd0, write_ptr};

  qm_sram_64x28 #(.MACRO_ID(FREE_MACRO)) u_cache (
    .clk          (clk),
    .ce           (read_grant | write_grant),
    .we           (write_grant),
    .addr         (macro_addr),
    .wdata        (macro_wdata),
    .rdata        (macro_rdata),
    .inject_armed (inject_armed),
    .inject_macro (inject_macro),
    .inject_mask  (inject_mask),
    .inject_used  (inject_used)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_read_index <= '0;
      cache_write_index <= '0;
      cache_count <= '0;
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_grant;
      if (read_grant) begin
        cache_read_index <= cache_read_index + 6'd1;
        cache_count <= cache_count - 7'd1;
      end
      if (write_grant) begin
        cache_write_index <= cache_write_index + 6'd1;
        cache_count <= cache_count + 7'd1;
      end
    end
  end

  // decode in the cycle after the read
  qm_secded_dec #(.DATA_WIDTH(22)) u_decode (
    .data         (macro_rdata[21:0]),
    .check        (macro_rdata[27:22]),
    .corrected    (read_data),
    .single_error (read_single),
    .double_error (read_double)
  );

  assign ecc_single_pulse = read_inflight & read_single;
  assign lost_pointer_pulse = (read_inflight & read_double) | (refill_arrive & fl_rsp_double);
  assign lost_pointer_macro = (refill_arrive & fl_rsp_double) ? 4'd8 + {3'd0, list_head[0]} : 4'd13;

  // output buffer
  assign out_push = (read_inflight & ~read_double) | bypass;
  assign out_pointer = read_inflight ? read_data[11:0] : (hold_valid ? hold_word[0] : ret_head);
  assign out_pop = free_valid & free_ready;
  assign free_valid = (out_count != '0);
  assign free_ptr = out_word[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
    end else if (out_push && !out_pop) begin
      out_count <= out_count + 2'd1;
    end else if (!out_push && out_pop) begin
      out_count <= out_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      out_word[0] <= (out_count == 2'd2) ? out_word[1] : out_pointer;
      out_word[1] <= out_pointer;
    end else if (out_push) begin
      if (out_count == 2'd0) begin
        out_word[0] <= out_pointer;
      end else begin
        out_word[1] <= out_pointer;
      end
    end
  end

  // fill after init
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else if (!init_active && int'(cache_count) >= REFILL_LEVEL) begin
      fill_done <= 1'b1;
    end
  end

endmodule
