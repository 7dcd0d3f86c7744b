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

  // lowest eligible slot
  logic        first_valid;
  logic [4:0]  first;

  always_comb begin
    first_valid = 1'b0;
    first = '0;
    for (int j = 31; j >= 0; j--) begin
      if (eligible[j]) begin
        first_valid = 1'b1;
        first = 5'(j);
      end
    end
  end

  assign slot_valid = ~busy & first_valid & active[first];
  assign slot = first;
  assign slot_swap = swap[first];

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
  logic [31:0] occupied_plain;
  logic [31:0] occupied_visit;
  logic [31:0] occupied_done;
  logic        usable_plain;
  logic        usable_visit;
  logic        ahead_usable;
  logic        final_active;
  logic        final_inactive;

  assign last_taken = ~busy & first_valid & active[first] & take & ((eligible & ~(32'd1 << first)) == '0);

  // The round end is known late, so both of its outcomes are prepared and
  // the visit flag only chooses between them.
  always_comb begin
    occupied_plain = occupied;
    occupied_plain[done_slot] = done_active | done_inactive;
    occupied_visit = occupied;
    occupied_visit[done_slot] = done_visit_active | done_visit_inactive;
  end

  assign usable_plain = ahead_valid & ~((ahead_carry & ~occupied_plain) != '0);
  assign usable_visit = ahead_valid & ~((ahead_carry & ~occupied_visit) != '0);
  assign occupied_done = done_visit ? occupied_visit : occupied_plain;
  assign ahead_usable = done_visit ? usable_visit : usable_plain;
  assign final_active = done_visit ? done_visit_active : done_active;
  assign final_inactive = done_visit ? done_visit_inactive : done_inactive;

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
        if (active[first]) begin
          if (take) begin
            eligible[first] <= 1'b0;
            swap[first] <= 1'b0;
            busy <= 1'b1;
            ahead_valid <= last_taken;
          end
        end else if (inactive[first]) begin
          // only wheels to skip: the inactive list becomes the active one
          active[first] <= 1'b1;
          inactive[first] <= 1'b0;
          swap[first] <= ~swap[first];
          eligible[first] <= 1'b0;
        end else begin
          eligible[first] <= 1'b0;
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
