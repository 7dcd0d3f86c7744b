module qm_selector (
  input  logic       clk,
  input  logic       rst,

  input  logic       set_valid,
  input  logic [4:0] set_slot,

  input  logic       done_valid,
  input  logic       done_visit,
  input  logic [4:0] done_slot,
  input  logic       done_active,
  input  logic       done_inactive,
  input  logic       done_visit_active,
  input  logic       done_visit_inactive,

  output logic       slot_valid,
  output logic [4:0] slot,
  output logic       slot_swap,
  input  logic       take
);

  logic [31:0] counter;
  logic [31:0] active;
  logic [31:0] inactive;
  logic [31:0] swap;
  logic [31:0] eligible;
  logic        busy;

  // Lowest eligible slot, as a one-hot mark from parallel tests of the
  // slots below each one, then encoded.
  logic        first_valid;
  logic [4:0]  first;
  logic [31:0] first_mark;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      first_mark[j] = eligible[j] & ~|(eligible & ((32'd1 << j) - 32'd1));
    end
    first_valid = |eligible;
    for (int k = 0; k < 5; k++) begin
      first[k] = 1'b0;
      for (int j = 0; j < 32; j++) begin
        if (((j >> k) & 1) != 0) begin
          first[k] = first[k] | first_mark[j];
        end
      end
    end
  end

  assign slot_valid = ~busy & first_valid & |(first_mark & active);
  assign slot = first;
  assign slot_swap = |(first_mark & swap);

  // fast-forward step with the carry at the lowest occupied slot
  logic [31:0] occupied;
  logic [31:0] carry;
  logic [31:0] stepped;

  assign occupied = active | inactive;

  always_comb begin
    carry = '0;
    for (int j = 31; j >= 0; j--) begin
      if (occupied[j]) begin
        carry = '0;
        carry[j] = 1'b1;
      end
    end
  end

  assign stepped = counter + carry;

  // When the last eligible slot is taken, the next step is made at once
  // from the present occupancy, so the next slot is ready at round end.
  logic        ahead_valid;
  logic [31:0] ahead_counter;
  logic [31:0] ahead_changed;
  logic [31:0] ahead_carry;
  logic        last_taken;
  logic [31:0] done_mark;
  logic        carry_at_done;
  logic        carry_elsewhere;
  logic [31:0] occupied_done;
  logic        ahead_usable;
  logic        final_active;
  logic        final_inactive;
  logic        final_occupied;

  assign last_taken = ~busy & first_valid & |(first_mark & active) & take & ((eligible & ~first_mark) == '0);

  // The round end and its slot's new occupancy are known late, so the step
  // made ahead is checked on the other slots from registers, and the closing
  // slot's occupancy enters only at the last gates.
  assign done_mark = 32'd1 << done_slot;
  assign carry_at_done = |(ahead_carry & done_mark);
  assign carry_elsewhere = |(ahead_carry & ~occupied & ~done_mark);
  assign final_active = done_visit ? done_visit_active : done_active;
  assign final_inactive = done_visit ? done_visit_inactive : done_inactive;
  assign final_occupied = final_active | final_inactive;
  assign occupied_done = (occupied & ~done_mark) | (done_mark & {32{final_occupied}});
  assign ahead_usable = ahead_valid & ~carry_elsewhere & (~carry_at_done | final_occupied);

  always_ff @(posedge clk) begin
    if (last_taken) begin
      ahead_counter <= stepped;
      ahead_changed <= counter ^ stepped;
      ahead_carry <= carry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
      ahead_valid <= 1'b0;
      active <= '0;
      inactive <= '0;
      swap <= '0;
      eligible <= '0;
      busy <= 1'b0;
    end else begin
      if (busy) begin
        if (done_valid) begin
          active[done_slot] <= final_active;
          inactive[done_slot] <= final_inactive;
          busy <= 1'b0;
          ahead_valid <= 1'b0;
          if (ahead_usable) begin
            counter <= ahead_counter;
            eligible <= ahead_changed & occupied_done;
          end
        end
      end else if (first_valid) begin
        if (|(first_mark & active)) begin
          if (take) begin
            eligible <= eligible & ~first_mark;
            swap <= swap & ~first_mark;
            busy <= 1'b1;
            ahead_valid <= last_taken;
          end
        end else if (|(first_mark & inactive)) begin
          // only wheels to skip: the inactive list becomes the active one
          active <= active | first_mark;
          inactive <= inactive & ~first_mark;
          swap <= swap ^ first_mark;
          eligible <= eligible & ~first_mark;
        end else begin
          eligible <= eligible & ~first_mark;
        end
      end else if (|occupied) begin
        counter <= stepped;
        eligible <= (counter ^ stepped) & occupied;
      end

      if (set_valid) begin
        active[set_slot] <= 1'b1;
      end
    end
  end

endmodule
