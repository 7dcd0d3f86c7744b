module qm_secded_enc #(
  parameter int DATA_WIDTH = 57,
  parameter int CHECK_WIDTH = (DATA_WIDTH <= 4) ? 4 : (DATA_WIDTH <= 11) ? 5 : (DATA_WIDTH <= 26) ? 6 : (DATA_WIDTH <= 57) ? 7 : 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;

  // codeword position of data bit index, skipping the powers of two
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

  logic [HAMMING_WIDTH-1:0] hamming;

  for (genvar j = 0; j < HAMMING_WIDTH; j++) begin : g_hamming
    localparam logic [DATA_WIDTH-1:0] MASK = column_mask(j);
    assign hamming[j] = ^(data & MASK);
  end

  // overall parity in the top check bit
  assign check = {^{data, hamming}, hamming};

endmodule
