// =============================================================================
// plj_journal_index.sv : journal index, 512 entries with SEC-DED
// =============================================================================

module plj_journal_index (
  input  logic         clk,
  input  logic         rst_n,

  // Tracker read, never stalled
  input  logic         track_read_valid,
  input  logic [8:0]   track_read_index,

  // Sequencer write
  input  logic         write_valid,
  input  logic [8:0]   write_index,
  input  logic [119:0] write_data,
  output logic         write_ready,

  // Walker read
  input  logic         walk_read_valid,
  input  logic [8:0]   walk_read_index,
  output logic         walk_read_ready,

  // Error injection
  input  logic         inject_valid,
  input  logic [1:0]   inject_bits,
  output logic [1:0]   inject_pending,

  // Decoded read data
  output logic         track_data_valid,
  output logic         walk_data_valid,
  output logic [119:0] read_data,
  output logic         read_corrected,
  output logic         read_uncorrectable
);

  logic         memory_enable;
  logic         memory_write;
  logic         memory_read;
  logic [8:0]   memory_address;
  logic [7:0]   write_check;
  logic [127:0] write_code;
  logic [127:0] read_code;
  logic [127:0] read_code_q;
  logic         track_issued_q;
  logic         walk_issued_q;
  logic         track_data_q;
  logic         walk_data_q;
  logic [1:0]   inject_q;

  // Port arbitration
  assign write_ready     = write_valid && !track_read_valid;
  assign walk_read_ready = walk_read_valid && !track_read_valid && !write_valid;

  assign memory_write   = write_ready;
  assign memory_read    = track_read_valid || walk_read_ready;
  assign memory_enable  = memory_write || memory_read;
  assign memory_address = track_read_valid ? track_read_index :
                          write_valid      ? write_index      :
                                             walk_read_index;

  // Encode
  plj_secded_enc u_encode (
    .data  (write_data),
    .check (write_check)
  );

  assign write_code = {write_check, write_data[119:2], write_data[1:0] ^ inject_q};

  // Injection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_q <= 2'b00;
    end else if (inject_valid) begin
      inject_q <= inject_bits;
    end else if (memory_write) begin
      inject_q <= 2'b00;
    end
  end

  assign inject_pending = inject_q;

  // Memories
  plj_sram_512x64 u_sram_low (
    .A_CLK  (clk),
    .A_MEN  (memory_enable),
    .A_WEN  (memory_write),
    .A_REN  (memory_read),
    .A_ADDR (memory_address),
    .A_DIN  (write_code[63:0]),
    .A_DOUT (read_code[63:0])
  );

  plj_sram_512x64 u_sram_high (
    .A_CLK  (clk),
    .A_MEN  (memory_enable),
    .A_WEN  (memory_write),
    .A_REN  (memory_read),
    .A_ADDR (memory_address),
    .A_DIN  (write_code[127:64]),
    .A_DOUT (read_code[127:64])
  );

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_issued_q <= 1'b0;
      walk_issued_q  <= 1'b0;
      track_data_q   <= 1'b0;
      walk_data_q    <= 1'b0;
    end else begin
      track_issued_q <= track_read_valid;
      walk_issued_q  <= walk_read_ready;
      track_data_q   <= track_issued_q;
      walk_data_q    <= walk_issued_q;
    end
  end

  // The macro output is valid for the whole cycle after the read, so it is captured at the pins.
  always_ff @(posedge clk) begin
    if (track_issued_q || walk_issued_q) begin
      read_code_q <= read_code;
    end
  end

  // Decode
  plj_secded_dec u_decode (
    .code          (read_code_q),
    .data          (read_data),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  assign track_data_valid = track_data_q;
  assign walk_data_valid  = walk_data_q;

endmodule
