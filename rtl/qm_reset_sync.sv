module qm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync_first;
  logic sync_second;
  logic hold_first;
  logic hold_second;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Two plain flops after the synchronizer keep the asynchronous edge of
  // rst_n away from every other register of the domain.
  always_ff @(posedge clk) begin
    hold_first <= sync_second;
    hold_second <= hold_first;
  end

  assign rst = ~hold_second;

endmodule
