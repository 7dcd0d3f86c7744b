module qm_secded_dec #(
  parameter int DATA_WIDTH = 57,
  parameter int CHECK_WIDTH = (DATA_WIDTH <= 4) ? 4 : (DATA_WIDTH <= 11) ? 5 : (DATA_WIDTH <= 26) ? 6 : (DATA_WIDTH <= 57) ? 7 : 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [DATA_WIDTH-1:0]  corrected,
  output logic                   single_error,
  output logic                   double_error
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;
  localparam int LAST_POSITION = DATA_WIDTH + HAMMING_WIDTH;

  function automatic int data_position(input int index);
    int found;
    data_position = 0;
    found = 0;
    for (int position = 3; position < 256; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          data_position = position;
        end
        found++;
      end
    end
  endfunction

  function automatic logic [DATA_WIDTH-1:0] column_mask(input int bit_index);
    for (int i = 0; i < DATA_WIDTH; i++) begin
      column_mask[i] = ((data_position(i) >> bit_index) & 1) != 0;
    end
  endfunction

  logic [HAMMING_WIDTH-1:0] syndrome;
  logic                     parity;
  logic                     position_valid;

  for (genvar j = 0; j < HAMMING_WIDTH; j++) begin : g_syndrome
    localparam logic [DATA_WIDTH-1:0] MASK = column_mask(j);
    assign syndrome[j] = ^(data & MASK) ^ check[j];
  end

  assign parity = ^{data, check};

  // a syndrome past the last position can only come from three or more flips
  assign position_valid = (int'(syndrome) <= LAST_POSITION);

  assign single_error = parity & position_valid;
  assign double_error = (~parity & (syndrome != '0)) | (parity & ~position_valid);

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_correct
    localparam int POSITION = data_position(i);
    assign corrected[i] = data[i] ^ (parity & (int'(syndrome) == POSITION));
  end

endmodule
