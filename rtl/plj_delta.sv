// =============================================================================
// plj_delta.sv : delta XOR and data CRC
// =============================================================================

module plj_delta (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         beat_valid,
  input  logic         beat_new,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  output logic         delta_valid,
  output logic         delta_last,
  output logic [127:0] delta_data,

  output logic         done,
  output logic [31:0]  crc
);

  // ===========================================================================
  // Old beat hold and XOR
  // ===========================================================================

  logic         old_clk;
  logic [127:0] old_data;

  plj_clock_gate u_old_gate (
    .clk     (clk),
    .enable  (beat_valid & ~beat_new),
    .scan_en (scan_en),
    .gclk    (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_data <= beat_data;
  end

  // The delta is read only while delta_valid is 1, so it loads only on a new
  // beat, behind a gate.
  logic delta_clk;

  plj_clock_gate u_delta_gate (
    .clk     (clk),
    .enable  (beat_valid & beat_new),
    .scan_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_data <= old_data ^ beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_last  <= 1'b0;
    end else begin
      delta_valid <= beat_valid & beat_new;
      delta_last  <= beat_valid & beat_new & beat_last;
    end
  end

  // ===========================================================================
  // Data CRC
  // ===========================================================================

  // The CRC step is linear, so each next-state bit is the parity of a fixed
  // set of state and data bits. The sets are taken from the package function
  // at elaboration, which gives balanced XOR trees instead of a 128-step chain.
  typedef logic [31:0][159:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t matrix;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = plj_pkg::crc32c_128(32'd1 << i, 128'd0);
      for (int row = 0; row < 32; row++) begin
        matrix[row][i] = column[row];
      end
    end
    for (int i = 0; i < 128; i++) begin
      column = plj_pkg::crc32c_128(32'd0, 128'd1 << i);
      for (int row = 0; row < 32; row++) begin
        matrix[row][32 + i] = column[row];
      end
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  // A new record starts from the initial value at its first delta beat. The
  // previous record's last beat can still be in flight when start is seen.
  logic [31:0] crc_state;
  logic        crc_fresh;
  logic [31:0] crc_base;
  logic [31:0] crc_next;

  assign crc_base = crc_fresh ? plj_pkg::CRC32C_INIT : crc_state;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      crc_next[row] = ^({delta_data, crc_base} & CRC_MATRIX[row]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= plj_pkg::CRC32C_INIT;
      crc_fresh <= 1'b1;
      done      <= 1'b0;
    end else begin
      if (delta_valid) begin
        crc_state <= crc_next;
      end
      if (start) begin
        crc_fresh <= 1'b1;
      end else if (delta_valid) begin
        crc_fresh <= 1'b0;
      end
      done <= delta_valid & delta_last;
    end
  end

  assign crc = ~crc_state;

endmodule
