// =============================================================================
// plj_slice_commit.sv : sequencer requests, journal reads, grants
// =============================================================================

module plj_slice_commit (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 slice_id,

  // Record ready in a buffer
  input  logic                       request_valid,
  input  logic                       request_replay,
  input  logic [plj_pkg::SLOT_W-1:0] request_slot,
  input  logic [55:0]                request_desc,
  input  logic [15:0]                request_id,
  input  logic [31:0]                request_crc,
  output logic                       request_taken,

  // Sequencer port, inputs already registered at the slice edge
  output logic                       seq_req_valid,
  output logic                       seq_req_replay,
  output logic [plj_pkg::SLOT_W-1:0] seq_req_slot,
  output logic [55:0]                seq_req_desc,
  output logic [15:0]                seq_req_id,
  output logic [31:0]                seq_req_crc,
  input  logic                       seq_ack_valid,
  input  logic [8:0]                 seq_ack_index,
  input  logic                       seq_ack_gen,
  input  logic [3:0]                 seq_ack_epoch,
  input  logic                       seq_rd_valid,
  input  logic [plj_pkg::SLOT_W-1:0] seq_rd_slot,

  // Open table side of an ack
  output logic                       table_ack_valid,
  output logic [plj_pkg::SLOT_W-1:0] table_ack_slot,
  output logic [8:0]                 table_ack_index,
  output logic                       table_ack_gen,
  output logic [3:0]                 table_ack_epoch,

  // Journal stream start
  input  logic                       seq_idle,
  output logic                       seq_start,
  output logic [plj_pkg::SLOT_W-1:0] seq_slot,

  // Grants and rejects
  input  logic                       desc_in_port,
  output logic                       grant_enable,
  input  logic                       grant_valid,
  input  logic [plj_pkg::SLOT_W-1:0] grant_slot,
  input  logic [15:0]                grant_id,
  input  logic [8:0]                 grant_index,
  input  logic                       grant_gen,
  input  logic [3:0]                 grant_epoch,
  input  logic                       reject_valid,
  input  logic [15:0]                reject_id,
  output logic                       raid_gnt_valid,
  output logic                       raid_gnt_reject,
  output logic [15:0]                raid_gnt_id,
  output logic [31:0]                raid_gnt_tag
);

  // ===========================================================================
  // Sequencer request
  // ===========================================================================

  // The ack is registered at the port, so the request line falls on the second
  // edge after the ack pulse and stays low for at least one cycle.
  assign request_taken = seq_req_valid & seq_ack_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_req_valid  <= 1'b0;
      seq_req_replay <= 1'b0;
      seq_req_slot   <= '0;
      seq_req_desc   <= '0;
      seq_req_id     <= '0;
      seq_req_crc    <= '0;
    end else if (request_taken) begin
      seq_req_valid <= 1'b0;
    end else if (~seq_req_valid & request_valid) begin
      seq_req_valid  <= 1'b1;
      seq_req_replay <= request_replay;
      seq_req_slot   <= request_slot;
      seq_req_desc   <= request_desc;
      seq_req_id     <= request_id;
      seq_req_crc    <= request_crc;
    end
  end

  assign table_ack_valid = request_taken;
  assign table_ack_slot  = seq_req_slot;
  assign table_ack_index = seq_ack_index;
  assign table_ack_gen   = seq_ack_gen;
  assign table_ack_epoch = seq_ack_epoch;

  // ===========================================================================
  // Journal read
  // ===========================================================================

  logic                       read_pending;
  logic [plj_pkg::SLOT_W-1:0] read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_slot    <= '0;
    end else if (seq_rd_valid) begin
      read_pending <= 1'b1;
      read_slot    <= seq_rd_slot;
    end else if (seq_idle) begin
      read_pending <= 1'b0;
    end
  end

  assign seq_start = read_pending & seq_idle;
  assign seq_slot  = read_slot;

  // ===========================================================================
  // Grant output
  // ===========================================================================

  // No grant is picked while a descriptor is checked, so a reject never meets
  // a grant on the same cycle.
  assign grant_enable = ~desc_in_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raid_gnt_valid  <= 1'b0;
      raid_gnt_reject <= 1'b0;
      raid_gnt_id     <= '0;
      raid_gnt_tag    <= '0;
    end else begin
      raid_gnt_valid  <= reject_valid | grant_valid;
      raid_gnt_reject <= reject_valid;
      raid_gnt_id     <= reject_valid ? reject_id : grant_id;
      raid_gnt_tag    <= (grant_valid & ~reject_valid) ? {11'd0, grant_epoch, grant_gen, grant_index, grant_slot, slice_id} : 32'd0;
    end
  end

endmodule
