// =============================================================================
// plj_secded_enc.sv : (128,120) Hsiao SEC-DED check bits
// =============================================================================

module plj_secded_enc (
  input  logic [119:0] data,
  output logic [7:0]   check
);

  // Data columns are every 8-bit vector of weight 3, then 5, then 7 (56 + 56 + 8 = 120), so every
  // odd syndrome names exactly one bit and every even one is a double error.
  function automatic int weight_of(input int value);
    int count;
    count = 0;
    for (int position = 0; position < 8; position++) begin
      count = count + ((value >> position) & 1);
    end
    return count;
  endfunction

  function automatic logic [119:0] row_mask(input int row);
    logic [119:0] mask;
    int column;
    mask = '0;
    column = 0;
    for (int weight = 3; weight <= 7; weight = weight + 2) begin
      for (int value = 0; value < 256; value++) begin
        if (weight_of(value) == weight) begin
          mask[column] = ((value >> row) & 1) == 1;
          column = column + 1;
        end
      end
    end
    return mask;
  endfunction

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [119:0] MASK = row_mask(row);
    assign check[row] = ^(data & MASK);
  end

endmodule
