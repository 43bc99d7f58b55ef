// =============================================================================
// plj_slice.sv : journal slice, hardened partition
// =============================================================================

module plj_slice (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  // RAID engine
  input  logic                       raid_in_valid,
  output logic                       raid_in_ready,
  input  logic [127:0]               raid_in_data,
  output logic                       raid_gnt_valid,
  output logic                       raid_gnt_reject,
  output logic [15:0]                raid_gnt_id,
  output logic [31:0]                raid_gnt_tag,
  output logic                       raid_rp_valid,
  input  logic                       raid_rp_ready,
  output logic [127:0]               raid_rp_data,
  output logic                       raid_rp_last,

  // Top
  input  logic [1:0]                 slice_id,
  input  logic                       seq_open,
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
  output logic                       seq_data_valid,
  input  logic                       seq_data_ready,
  output logic [127:0]               seq_data,
  output logic                       seq_data_last,
  input  logic                       seq_durable_valid,
  input  logic [plj_pkg::SLOT_W-1:0] seq_durable_slot,
  input  logic                       cpl_free_valid,
  input  logic [plj_pkg::SLOT_W-1:0] cpl_free_slot,
  input  logic [8:0]                 cpl_free_index,
  input  logic                       cpl_free_gen,
  input  logic [3:0]                 cpl_free_epoch,
  output logic                       cpl_retire_valid,
  output logic [8:0]                 cpl_retire_index,
  input  logic                       cpl_marker_done,
  input  logic [8:0]                 cpl_marker_index,
  input  logic                       rp_in_valid,
  output logic                       rp_in_ready,
  input  logic [127:0]               rp_in_data,
  input  logic                       rp_in_last,
  input  logic                       rp_in_end_valid,
  input  logic                       rp_in_keep,

  // Register ring
  input  logic                       ring_in_valid,
  input  logic [47:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [47:0]                ring_out_data
);

  localparam int SLOT_W = plj_pkg::SLOT_W;

  // ===========================================================================
  // Resets and scan
  // ===========================================================================

  logic core_rst_n;
  logic ring_core_rst_n;

  plj_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  plj_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  assign scan_out = 4'd0;

  // ===========================================================================
  // South port registers
  // ===========================================================================

  logic              open_q;
  logic              ack_valid_q;
  logic [8:0]        ack_index_q;
  logic              ack_gen_q;
  logic [3:0]        ack_epoch_q;
  logic              rd_valid_q;
  logic [SLOT_W-1:0] rd_slot_q;
  logic              durable_valid_q;
  logic [SLOT_W-1:0] durable_slot_q;
  logic              free_valid_q;
  logic [SLOT_W-1:0] free_slot_q;
  logic [8:0]        free_index_q;
  logic              free_gen_q;
  logic [3:0]        free_epoch_q;
  logic              marker_done_q;
  logic [8:0]        marker_index_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_q          <= 1'b0;
      ack_valid_q     <= 1'b0;
      ack_index_q     <= '0;
      ack_gen_q       <= 1'b0;
      ack_epoch_q     <= '0;
      rd_valid_q      <= 1'b0;
      rd_slot_q       <= '0;
      durable_valid_q <= 1'b0;
      durable_slot_q  <= '0;
      free_valid_q    <= 1'b0;
      free_slot_q     <= '0;
      free_index_q    <= '0;
      free_gen_q      <= 1'b0;
      free_epoch_q    <= '0;
      marker_done_q   <= 1'b0;
      marker_index_q  <= '0;
    end else begin
      open_q          <= seq_open;
      ack_valid_q     <= seq_ack_valid;
      ack_index_q     <= seq_ack_index;
      ack_gen_q       <= seq_ack_gen;
      ack_epoch_q     <= seq_ack_epoch;
      rd_valid_q      <= seq_rd_valid;
      rd_slot_q       <= seq_rd_slot;
      durable_valid_q <= seq_durable_valid;
      durable_slot_q  <= seq_durable_slot;
      free_valid_q    <= cpl_free_valid;
      free_slot_q     <= cpl_free_slot;
      free_index_q    <= cpl_free_index;
      free_gen_q      <= cpl_free_gen;
      free_epoch_q    <= cpl_free_epoch;
      marker_done_q   <= cpl_marker_done;
      marker_index_q  <= cpl_marker_index;
    end
  end

  // ===========================================================================
  // Unit wiring
  // ===========================================================================

  // Ingress
  logic         table_accept_ok;
  logic         buffer_free;
  logic         desc_valid;
  logic         desc_in_port;
  logic [29:0]  desc_stripe;
  logic [7:0]   desc_first;
  logic [7:0]   desc_last;
  logic [3:0]   desc_children;
  logic [15:0]  desc_id;
  logic [79:0]  desc_header;
  logic         beat_valid;
  logic         beat_new;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         reject_valid;
  logic [15:0]  reject_id;

  // Delta
  logic         delta_valid;
  logic         delta_last;
  logic [127:0] delta_data;
  logic         crc_done;
  logic [31:0]  crc_value;

  // Replay input
  logic         replay_alloc;
  logic [79:0]  replay_header;
  logic         replay_fill;
  logic         replay_fill_last;
  logic [127:0] replay_fill_data;
  logic         replay_drop;
  logic         replay_entry;
  logic [29:0]  replay_stripe;
  logic [7:0]   replay_first;
  logic [7:0]   replay_last;
  logic [3:0]   replay_children;
  logic [15:0]  replay_id;

  // Open table
  logic              alloc_valid;
  logic [SLOT_W-1:0] alloc_slot;
  logic              table_ack_valid;
  logic [SLOT_W-1:0] table_ack_slot;
  logic [8:0]        table_ack_index;
  logic              table_ack_gen;
  logic [3:0]        table_ack_epoch;
  logic              durable_accept;
  logic              token_dropped;
  logic              grant_enable;
  logic              grant_valid;
  logic [SLOT_W-1:0] grant_slot;
  logic [15:0]       grant_id;
  logic [8:0]        grant_index;
  logic              grant_gen;
  logic [3:0]        grant_epoch;
  logic              present_enable;
  logic              present_valid;
  logic [SLOT_W-1:0] present_slot;
  logic [8:0]        present_index;
  logic              present_gen;
  logic [3:0]        present_epoch;
  logic [5:0]        valid_count;

  // Buffers
  logic              request_valid;
  logic              request_replay;
  logic [SLOT_W-1:0] request_slot;
  logic [55:0]       request_desc;
  logic [15:0]       request_id;
  logic [31:0]       request_crc;
  logic              request_taken;
  logic              seq_idle;
  logic              seq_start;
  logic [SLOT_W-1:0] seq_slot;
  logic              present_idle;
  logic              present_done;
  logic              present_start;
  logic [SLOT_W-1:0] present_start_slot;
  logic [31:0]       present_tag;

  // Ring
  logic              reg_valid;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;

  // ===========================================================================
  // Ingress and delta
  // ===========================================================================

  plj_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .open            (open_q),
    .raid_in_valid   (raid_in_valid),
    .raid_in_ready   (raid_in_ready),
    .raid_in_data    (raid_in_data),
    .table_accept_ok (table_accept_ok),
    .buffer_free     (buffer_free),
    .desc_valid      (desc_valid),
    .desc_in_port    (desc_in_port),
    .desc_stripe     (desc_stripe),
    .desc_first      (desc_first),
    .desc_last       (desc_last),
    .desc_children   (desc_children),
    .desc_id         (desc_id),
    .desc_header     (desc_header),
    .beat_valid      (beat_valid),
    .beat_new        (beat_new),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .reject_valid    (reject_valid),
    .reject_id       (reject_id)
  );

  plj_delta u_delta (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (desc_valid),
    .beat_valid  (beat_valid),
    .beat_new    (beat_new),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .delta_valid (delta_valid),
    .delta_last  (delta_last),
    .delta_data  (delta_data),
    .done        (crc_done),
    .crc         (crc_value)
  );

  // ===========================================================================
  // Replay input and presentation
  // ===========================================================================

  plj_replay_out u_replay_out (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slice_id           (slice_id),
    .rp_in_valid        (rp_in_valid),
    .rp_in_ready        (rp_in_ready),
    .rp_in_data         (rp_in_data),
    .rp_in_last         (rp_in_last),
    .rp_in_end_valid    (rp_in_end_valid),
    .rp_in_keep         (rp_in_keep),
    .table_accept_ok    (table_accept_ok),
    .buffer_free        (buffer_free),
    .alloc_valid        (replay_alloc),
    .alloc_header       (replay_header),
    .fill_valid         (replay_fill),
    .fill_last          (replay_fill_last),
    .fill_data          (replay_fill_data),
    .drop               (replay_drop),
    .entry_valid        (replay_entry),
    .entry_stripe       (replay_stripe),
    .entry_first        (replay_first),
    .entry_last         (replay_last),
    .entry_children     (replay_children),
    .entry_id           (replay_id),
    .present_idle       (present_idle),
    .present_enable     (present_enable),
    .present_valid      (present_valid),
    .present_slot       (present_slot),
    .present_index      (present_index),
    .present_gen        (present_gen),
    .present_epoch      (present_epoch),
    .present_start      (present_start),
    .present_start_slot (present_start_slot),
    .present_tag        (present_tag)
  );

  // ===========================================================================
  // Open table
  // ===========================================================================

  plj_open_table u_open_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .new_valid      (desc_valid | replay_entry),
    .new_replay     (replay_entry),
    .new_stripe     (replay_entry ? replay_stripe : desc_stripe),
    .new_first      (replay_entry ? replay_first : desc_first),
    .new_last       (replay_entry ? replay_last : desc_last),
    .new_children   (replay_entry ? replay_children : desc_children),
    .new_id         (replay_entry ? replay_id : desc_id),
    .accept_ok      (table_accept_ok),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .ack_valid      (table_ack_valid),
    .ack_slot       (table_ack_slot),
    .ack_index      (table_ack_index),
    .ack_gen        (table_ack_gen),
    .ack_epoch      (table_ack_epoch),
    .durable_valid  (durable_valid_q),
    .durable_slot   (durable_slot_q),
    .durable_accept (durable_accept),
    .free_valid     (free_valid_q),
    .free_slot      (free_slot_q),
    .free_index     (free_index_q),
    .free_gen       (free_gen_q),
    .free_epoch     (free_epoch_q),
    .marker_done    (marker_done_q),
    .marker_index   (marker_index_q),
    .retire_valid   (cpl_retire_valid),
    .retire_index   (cpl_retire_index),
    .token_dropped  (token_dropped),
    .grant_enable   (grant_enable),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .grant_id       (grant_id),
    .grant_index    (grant_index),
    .grant_gen      (grant_gen),
    .grant_epoch    (grant_epoch),
    .present_enable (present_enable),
    .present_valid  (present_valid),
    .present_slot   (present_slot),
    .present_index  (present_index),
    .present_gen    (present_gen),
    .present_epoch  (present_epoch),
    .valid_count    (valid_count)
  );

  // ===========================================================================
  // Delta buffers
  // ===========================================================================

  plj_delta_buffer u_delta_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (desc_valid | replay_alloc),
    .alloc_replay   (replay_alloc),
    .alloc_header   (replay_alloc ? replay_header : desc_header),
    .free_any       (buffer_free),
    .fill_valid     (delta_valid | replay_fill),
    .fill_last      (replay_fill ? replay_fill_last : delta_last),
    .fill_data      (replay_fill ? replay_fill_data : delta_data),
    .crc_valid      (crc_done),
    .crc_value      (crc_value),
    .drop           (replay_drop),
    .slot_valid     (alloc_valid),
    .slot_value     (alloc_slot),
    .request_valid  (request_valid),
    .request_replay (request_replay),
    .request_slot   (request_slot),
    .request_desc   (request_desc),
    .request_id     (request_id),
    .request_crc    (request_crc),
    .request_taken  (request_taken),
    .durable_valid  (durable_accept),
    .durable_slot   (durable_slot_q),
    .seq_start      (seq_start),
    .seq_slot       (seq_slot),
    .seq_idle       (seq_idle),
    .seq_data_valid (seq_data_valid),
    .seq_data_ready (seq_data_ready),
    .seq_data       (seq_data),
    .seq_data_last  (seq_data_last),
    .present_start  (present_start),
    .present_slot   (present_start_slot),
    .present_tag    (present_tag),
    .present_idle   (present_idle),
    .present_done   (present_done),
    .raid_rp_valid  (raid_rp_valid),
    .raid_rp_ready  (raid_rp_ready),
    .raid_rp_data   (raid_rp_data),
    .raid_rp_last   (raid_rp_last)
  );

  // ===========================================================================
  // Commit
  // ===========================================================================

  plj_slice_commit u_commit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_id        (slice_id),
    .request_valid   (request_valid),
    .request_replay  (request_replay),
    .request_slot    (request_slot),
    .request_desc    (request_desc),
    .request_id      (request_id),
    .request_crc     (request_crc),
    .request_taken   (request_taken),
    .seq_req_valid   (seq_req_valid),
    .seq_req_replay  (seq_req_replay),
    .seq_req_slot    (seq_req_slot),
    .seq_req_desc    (seq_req_desc),
    .seq_req_id      (seq_req_id),
    .seq_req_crc     (seq_req_crc),
    .seq_ack_valid   (ack_valid_q),
    .seq_ack_index   (ack_index_q),
    .seq_ack_gen     (ack_gen_q),
    .seq_ack_epoch   (ack_epoch_q),
    .seq_rd_valid    (rd_valid_q),
    .seq_rd_slot     (rd_slot_q),
    .table_ack_valid (table_ack_valid),
    .table_ack_slot  (table_ack_slot),
    .table_ack_index (table_ack_index),
    .table_ack_gen   (table_ack_gen),
    .table_ack_epoch (table_ack_epoch),
    .seq_idle        (seq_idle),
    .seq_start       (seq_start),
    .seq_slot        (seq_slot),
    .desc_in_port    (desc_in_port),
    .grant_enable    (grant_enable),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .grant_id        (grant_id),
    .grant_index     (grant_index),
    .grant_gen       (grant_gen),
    .grant_epoch     (grant_epoch),
    .reject_valid    (reject_valid),
    .reject_id       (reject_id),
    .raid_gnt_valid  (raid_gnt_valid),
    .raid_gnt_reject (raid_gnt_reject),
    .raid_gnt_id     (raid_gnt_id),
    .raid_gnt_tag    (raid_gnt_tag)
  );

  // ===========================================================================
  // Register ring
  // ===========================================================================

  plj_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .node_id        ({1'b0, slice_id} + 3'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  plj_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .reg_valid       (reg_valid),
    .reg_addr        (reg_addr),
    .reg_rdata       (reg_rdata),
    .valid_count     (valid_count),
    .reject_event    (reject_valid),
    .dropped_event   (token_dropped),
    .journaled_event (durable_accept),
    .grant_event     (grant_valid),
    .presented_event (present_done)
  );

endmodule
