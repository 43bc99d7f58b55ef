// =============================================================================
// plj_crc32c.sv : parallel CRC-32C of one word
// =============================================================================

module plj_crc32c #(
  parameter int WIDTH = 128
) (
  input  logic [31:0]      state,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc
);

  localparam int TOTAL = WIDTH + 32;

  // Each output bit is the parity of a fixed set of state and data bits. The sets are found by running
  // the bit-serial form once on symbolic bits, so that synthesis sees balanced trees, not a chain.
  function automatic logic [32*TOTAL-1:0] crc_matrix();
    logic [TOTAL-1:0]    rows [32];
    logic [TOTAL-1:0]    feedback;
    logic [32*TOTAL-1:0] result;
    for (int row = 0; row < 32; row++) begin
      rows[row] = TOTAL'(1) << row;
    end
    for (int position = 0; position < WIDTH; position++) begin
      feedback = rows[0] ^ (TOTAL'(1) << (32 + position));
      for (int row = 0; row < 31; row++) begin
        rows[row] = rows[row + 1] ^ (plj_pkg::CRC32C_POLY[row] ? feedback : '0);
      end
      rows[31] = plj_pkg::CRC32C_POLY[31] ? feedback : '0;
    end
    for (int row = 0; row < 32; row++) begin
      result[row*TOTAL +: TOTAL] = rows[row];
    end
    return result;
  endfunction

  localparam logic [32*TOTAL-1:0] MATRIX = crc_matrix();

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign crc[row] = ^({data, state} & MATRIX[row*TOTAL +: TOTAL]);
  end

endmodule
