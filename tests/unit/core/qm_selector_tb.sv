`timescale 1ps/1ps

module qm_selector_tb;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       set_valid = 1'b0;
  logic [4:0] set_slot = '0;
  logic       done_valid = 1'b0;
  logic [4:0] done_slot = '0;
  logic       done_active = 1'b0;
  logic       done_inactive = 1'b0;
  logic       slot_valid;
  logic [4:0] slot;
  logic       slot_swap;
  logic       take = 1'b0;
  int         errors = 0;

  always #500 clk = ~clk;

  qm_selector dut (
    .clk           (clk),
    .rst           (rst),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .done_valid          (done_valid),
    .done_visit          (1'b0),
    .done_slot           (done_slot),
    .done_active         (done_active),
    .done_inactive       (done_inactive),
    .done_visit_active   (1'b0),
    .done_visit_inactive (1'b0),
    .slot_valid    (slot_valid),
    .slot          (slot),
    .slot_swap     (slot_swap),
    .take          (take)
  );

  int presented [32];
  int swapped [32];

  // Takes the next presented slot and ends its round: the wheels of slot
  // empty_slot leave, those of skip_slot are all to be skipped, the others
  // stay active.
  int empty_slot = -1;
  int skip_slot = -1;

  task automatic round(output int unsigned taken);
    int waited;
    waited = 0;
    while (!slot_valid && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!slot_valid) begin
      $display("ERROR: no slot presented");
      errors++;
      taken = 99;
      return;
    end
    taken = slot;
    presented[slot]++;
    if (slot_swap) begin
      swapped[slot]++;
    end
    take = 1'b1;
    @(negedge clk);
    take = 1'b0;
    done_valid = 1'b1;
    done_slot = 5'(taken);
    done_active = (int'(taken) != empty_slot) && (int'(taken) != skip_slot);
    done_inactive = (int'(taken) == skip_slot);
    @(negedge clk);
    done_valid = 1'b0;
  endtask

  task automatic push(input int unsigned s);
    set_valid = 1'b1;
    set_slot = 5'(s);
    @(negedge clk);
    set_valid = 1'b0;
  endtask

  initial begin
    int unsigned taken;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // two occupied slots share 4 : 1
    push(29);
    push(31);
    for (int i = 0; i < 400; i++) begin
      round(taken);
    end
    $display("FIGURE slot29 %0d slot31 %0d", presented[29], presented[31]);
    if (presented[29] != 4 * presented[31]) begin
      $display("ERROR: slots 29 and 31 presented %0d and %0d, expected 4 : 1", presented[29], presented[31]);
      errors++;
    end

    // slot 31 empties and is not presented again
    empty_slot = 31;
    do begin
      round(taken);
    end while (taken != 31 && errors == 0);
    empty_slot = -1;
    presented = '{default: 0};
    for (int i = 0; i < 40; i++) begin
      round(taken);
      if (taken == 31) begin
        $display("ERROR: empty slot 31 presented");
        errors++;
      end
    end
    push(27);
    round(taken);
    while (taken != 27 && errors == 0) begin
      round(taken);
    end
    // slot 27 then holds only skipped wheels: it rotates without a round and
    // comes back with its swap flag
    skip_slot = 27;
    do begin
      round(taken);
    end while (taken != 27 && errors == 0);
    skip_slot = -1;
    for (int i = 0; i < 60; i++) begin
      round(taken);
    end
    if (swapped[27] == 0) begin
      $display("ERROR: slot 27 never presented with its swap flag after holding only skipped wheels");
      errors++;
    end

    $display("selector errors %0d", errors);
    if (errors == 0) begin
      $display("SELECTOR PASS");
    end else begin
      $fatal(1, "SELECTOR FAIL");
    end
    $finish;
  end

endmodule
