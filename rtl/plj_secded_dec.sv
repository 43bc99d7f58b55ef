// =============================================================================
// plj_secded_dec.sv : (128,120) Hsiao SEC-DED correction
// =============================================================================

module plj_secded_dec (
  input  logic [127:0] code,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [7:0] check;
  logic [7:0] syndrome;

  function automatic int weight_of(input int value);
    int count;
    count = 0;
    for (int position = 0; position < 8; position++) begin
      count = count + ((value >> position) & 1);
    end
    return count;
  endfunction

  function automatic logic [7:0] column_of(input int position);
    logic [7:0] column;
    int index;
    column = '0;
    index = 0;
    for (int weight = 3; weight <= 7; weight = weight + 2) begin
      for (int value = 0; value < 256; value++) begin
        if (weight_of(value) == weight) begin
          if (index == position) begin
            column = value[7:0];
          end
          index = index + 1;
        end
      end
    end
    return column;
  endfunction

  // Syndrome
  plj_secded_enc u_check (
    .data  (code[119:0]),
    .check (check)
  );

  assign syndrome = check ^ code[127:120];

  // Correction
  for (genvar position = 0; position < 120; position++) begin : g_bit
    localparam logic [7:0] COLUMN = column_of(position);
    assign data[position] = code[position] ^ (syndrome == COLUMN);
  end

  assign corrected     = ^syndrome;
  assign uncorrectable = (syndrome != 8'h00) && !(^syndrome);

endmodule
