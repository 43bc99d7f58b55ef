// =============================================================================
// plj_cpl_tracker.sv : completion token pipeline to the slices
// =============================================================================

module plj_cpl_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // Token port
  input  logic        token_valid,
  input  logic [20:0] token,

  // Index port
  output logic        index_read_valid,
  output logic [8:0]  index_read_index,
  input  logic        index_data_valid,
  input  logic [6:0]  index_data,
  input  logic        index_corrected,
  input  logic        index_uncorrectable,

  // Free requests
  output logic [3:0]  free_valid,
  output logic [4:0]  free_slot,
  output logic [8:0]  free_index,
  output logic        free_gen,
  output logic [3:0]  free_epoch,

  // Counter events
  output logic        count_corrected,
  output logic        count_uncorrectable
);

  logic        port_valid_q;
  logic [20:0] port_token_q;
  logic [20:0] read_token_q;
  logic [20:0] data_token_q;
  logic [1:0]  route_slice;
  logic [4:0]  route_slot;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      port_token_q <= token;
    end
  end

  // Index read
  assign index_read_valid = port_valid_q;
  assign index_read_index = port_token_q[15:7];

  // Tokens beside the read
  always_ff @(posedge clk) begin
    read_token_q <= port_token_q;
    data_token_q <= read_token_q;
  end

  // Route by the entry, or by the token itself when the entry is lost
  assign route_slice = index_uncorrectable ? data_token_q[1:0] : index_data[1:0];
  assign route_slot  = index_uncorrectable ? data_token_q[6:2] : index_data[6:2];

  // Free request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid          <= 4'b0000;
      free_slot           <= 5'd0;
      free_index          <= 9'd0;
      free_gen            <= 1'b0;
      free_epoch          <= 4'd0;
      count_corrected     <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      free_valid          <= 4'b0000;
      count_corrected     <= 1'b0;
      count_uncorrectable <= 1'b0;
      if (index_data_valid) begin
        free_valid[route_slice] <= 1'b1;
        free_slot               <= route_slot;
        free_index              <= data_token_q[15:7];
        free_gen                <= data_token_q[16];
        free_epoch              <= data_token_q[20:17];
        count_corrected         <= index_corrected;
        count_uncorrectable     <= index_uncorrectable;
      end
    end
  end

endmodule
