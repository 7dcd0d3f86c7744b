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
  logic [31:0] ready;
  logic        busy;
  logic [31:0] set_mark;

  assign set_mark = set_valid ? (32'd1 << set_slot) : '0;

  // Slots of the present step that have wheels to visit. A slot of the step
  // with only wheels to skip is rotated at the step itself, so every slot
  // left in ready starts a round.
  logic [4:0]  first;
  logic [31:0] first_mark;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      first_mark[j] = ready[j] & ~|(ready & ((32'd1 << j) - 32'd1));
    end
    for (int k = 0; k < 5; k++) begin
      first[k] = 1'b0;
      for (int j = 0; j < 32; j++) begin
        if (((j >> k) & 1) != 0) begin
          first[k] = first[k] | first_mark[j];
        end
      end
    end
  end

  assign slot_valid = ~busy & |ready;
  assign slot = first;
  assign slot_swap = |(first_mark & swap);

  // Fast-forward step with the carry at the lowest occupied slot. Of two
  // steps in a row, one changes the carry bit alone and the other the bits
  // from the carry up to the first zero of the counter above it, depending
  // on the counter's carry bit.
  logic [31:0] occupied;
  logic [31:0] negated;
  logic [31:0] carry;
  logic [31:0] below;
  logic [31:0] filled;
  logic [31:0] run;
  logic        carry_bit;
  logic [31:0] changed;
  logic [31:0] changed_next;

  assign occupied = active | inactive;
  assign negated = -occupied;
  assign carry = occupied & negated;
  assign below = ~(occupied | negated);
  assign filled = counter | below | carry;
  assign run = (filled ^ (filled + 32'd1)) & ~below;
  assign carry_bit = |(counter & carry);
  assign changed = carry_bit ? run : carry;
  assign changed_next = carry_bit ? carry : run;

  // When the last ready slot is taken, the next two steps are made at once
  // from the present occupancy, so that the next round is ready when this
  // one closes. Without a round in flight the same registers hold a step
  // for one cycle before it is applied, which keeps the step's arithmetic
  // off the list registers.
  logic        ahead_valid;
  logic [31:0] ahead_changed;
  logic [31:0] ahead_carry;
  logic [31:0] twice_changed;
  logic        last_taken;
  logic        step_start;
  logic        step_pending;
  logic [31:0] step_eligible;
  logic [31:0] step_rotate;

  assign last_taken = slot_valid & take & ((ready & ~first_mark) == '0);
  assign step_start = ~busy & (ready == '0) & ~step_pending;
  assign step_eligible = ahead_changed & occupied;
  assign step_rotate = step_eligible & ~active;

  always_ff @(posedge clk) begin
    if (last_taken || step_start) begin
      ahead_changed <= changed;
      ahead_carry <= carry;
      twice_changed <= changed_next;
    end
  end

  // Round end. The closing slot's lists enter only at that slot. Where the
  // first step ahead finds only wheels to skip, it rotates them and the
  // second step is used, whose carry slot then has wheels to visit.
  logic        final_active;
  logic        final_inactive;
  logic [31:0] done_mark;
  logic [31:0] done_active_all;
  logic [31:0] done_inactive_all;
  logic [31:0] done_occupied;
  logic [31:0] eligible_once;
  logic [31:0] eligible_twice;
  logic        usable;
  logic        once;
  logic [31:0] close_counter;
  logic [31:0] close_ready;
  logic [31:0] close_rotate;

  assign final_active = done_visit ? done_visit_active : done_active;
  assign final_inactive = done_visit ? done_visit_inactive : done_inactive;
  assign done_mark = 32'd1 << done_slot;
  assign done_active_all = (active & ~done_mark) | (done_mark & {32{final_active}});
  assign done_inactive_all = (inactive & ~done_mark) | (done_mark & {32{final_inactive}});
  assign done_occupied = done_active_all | done_inactive_all;
  assign eligible_once = ahead_changed & done_occupied;
  assign eligible_twice = twice_changed & done_occupied;
  assign usable = ahead_valid & ~|(ahead_carry & ~done_occupied);
  assign once = |(eligible_once & done_active_all);

  always_comb begin
    close_counter = counter;
    close_ready = ready;
    close_rotate = '0;
    if (usable && once) begin
      close_counter = counter ^ ahead_changed;
      close_ready = eligible_once & done_active_all;
      close_rotate = eligible_once & ~done_active_all;
    end else if (usable) begin
      close_counter = counter ^ ahead_changed ^ twice_changed;
      close_ready = eligible_twice & (done_active_all | eligible_once);
      close_rotate = (eligible_once | eligible_twice) & ~done_active_all;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
      ahead_valid <= 1'b0;
      step_pending <= 1'b0;
      active <= '0;
      inactive <= '0;
      swap <= '0;
      ready <= '0;
      busy <= 1'b0;
    end else if (busy) begin
      if (done_valid) begin
        busy <= 1'b0;
        ahead_valid <= 1'b0;
        counter <= close_counter;
        ready <= close_ready;
        active <= done_active_all | close_rotate | set_mark;
        inactive <= done_inactive_all & ~close_rotate;
        swap <= swap ^ close_rotate;
      end else begin
        active <= active | set_mark;
      end
    end else if (ready != '0) begin
      if (take) begin
        ready <= ready & ~first_mark;
        swap <= swap & ~first_mark;
        busy <= 1'b1;
        ahead_valid <= last_taken;
      end
      active <= active | set_mark;
    end else if (step_pending) begin
      // only wheels to skip: the inactive list becomes the active one
      step_pending <= 1'b0;
      counter <= counter ^ ahead_changed;
      ready <= step_eligible & active;
      active <= active | step_rotate | set_mark;
      inactive <= inactive & ~step_rotate;
      swap <= swap ^ step_rotate;
    end else begin
      step_pending <= occupied != '0;
      active <= active | set_mark;
    end
  end

endmodule
