// =============================================================================
// plj_top.sv : parity-log journal top level
// =============================================================================

module plj_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  // RAID engine
  input  logic [3:0]   raid_in_valid,
  output logic [3:0]   raid_in_ready,
  input  logic [511:0] raid_in_data,
  output logic [3:0]   raid_gnt_valid,
  output logic [3:0]   raid_gnt_reject,
  output logic [63:0]  raid_gnt_id,
  output logic [127:0] raid_gnt_tag,
  output logic [3:0]   raid_rp_valid,
  input  logic [3:0]   raid_rp_ready,
  output logic [511:0] raid_rp_data,
  output logic [3:0]   raid_rp_last,

  // Completion tokens
  input  logic         cpl_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cpl_token,
  // verilator lint_on UNUSEDSIGNAL

  // NV buffer
  output logic         nv_awvalid,
  input  logic         nv_awready,
  output logic [3:0]   nv_awid,
  output logic [31:0]  nv_awaddr,
  output logic [7:0]   nv_awlen,
  output logic [2:0]   nv_awsize,
  output logic [1:0]   nv_awburst,
  output logic [3:0]   nv_awcache,
  output logic [2:0]   nv_awprot,
  output logic         nv_wvalid,
  input  logic         nv_wready,
  output logic [127:0] nv_wdata,
  output logic [15:0]  nv_wstrb,
  output logic         nv_wlast,
  input  logic         nv_bvalid,
  output logic         nv_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   nv_bid,
  input  logic [1:0]   nv_bresp,
  // verilator lint_on UNUSEDSIGNAL
  output logic         nv_arvalid,
  input  logic         nv_arready,
  output logic [3:0]   nv_arid,
  output logic [31:0]  nv_araddr,
  output logic [7:0]   nv_arlen,
  output logic [2:0]   nv_arsize,
  output logic [1:0]   nv_arburst,
  output logic [3:0]   nv_arcache,
  output logic [2:0]   nv_arprot,
  input  logic         nv_rvalid,
  output logic         nv_rready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   nv_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0] nv_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   nv_rresp,
  input  logic         nv_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // Pass-through
  input  logic [255:0] dma_in_data,
  input  logic [31:0]  dma_in_side,
  output logic [255:0] dma_out_data,
  output logic [31:0]  dma_out_side,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic dma_core_rst_n;
  logic ring_core_rst_n;

  plj_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  plj_reset_sync u_dma_reset (
    .clk       (dma_clk),
    .rst_n_in  (dma_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dma_core_rst_n)
  );

  plj_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  logic         seq_open;
  logic [3:0]   seq_req_valid;
  logic [3:0]   seq_req_replay;
  logic [19:0]  seq_req_slot;
  logic [223:0] seq_req_desc;
  logic [63:0]  seq_req_id;
  logic [127:0] seq_req_crc;
  logic [3:0]   seq_ack_valid;
  logic [8:0]   seq_ack_index;
  logic         seq_ack_gen;
  logic [3:0]   seq_ack_epoch;
  logic [3:0]   seq_rd_valid;
  logic [4:0]   seq_rd_slot;
  logic [3:0]   seq_data_valid;
  logic [3:0]   seq_data_ready;
  logic [511:0] seq_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]   seq_data_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]   seq_durable_valid;
  logic [4:0]   seq_durable_slot;
  logic [3:0]   cpl_free_valid;
  logic [4:0]   cpl_free_slot;
  logic [8:0]   cpl_free_index;
  logic         cpl_free_gen;
  logic [3:0]   cpl_free_epoch;
  logic [3:0]   cpl_retire_valid;
  logic [35:0]  cpl_retire_index;
  logic         cpl_marker_done;
  logic [8:0]   cpl_marker_index;
  logic [3:0]   rp_in_valid;
  logic [3:0]   rp_in_ready;
  logic [127:0] rp_in_data;
  logic         rp_in_last;
  logic [3:0]   rp_in_end_valid;
  logic         rp_in_keep;
  logic [4:0]   ring_valid;
  logic [239:0] ring_data;

  plj_slice u_slice0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .slice_id          (2'd0),
    .raid_in_valid     (raid_in_valid[0]),
    .raid_in_ready     (raid_in_ready[0]),
    .raid_in_data      (raid_in_data[127:0]),
    .raid_gnt_valid    (raid_gnt_valid[0]),
    .raid_gnt_reject   (raid_gnt_reject[0]),
    .raid_gnt_id       (raid_gnt_id[15:0]),
    .raid_gnt_tag      (raid_gnt_tag[31:0]),
    .raid_rp_valid     (raid_rp_valid[0]),
    .raid_rp_ready     (raid_rp_ready[0]),
    .raid_rp_data      (raid_rp_data[127:0]),
    .raid_rp_last      (raid_rp_last[0]),
    .seq_open          (seq_open),
    .seq_req_valid     (seq_req_valid[0]),
    .seq_req_replay    (seq_req_replay[0]),
    .seq_req_slot      (seq_req_slot[4:0]),
    .seq_req_desc      (seq_req_desc[55:0]),
    .seq_req_id        (seq_req_id[15:0]),
    .seq_req_crc       (seq_req_crc[31:0]),
    .seq_ack_valid     (seq_ack_valid[0]),
    .seq_ack_index     (seq_ack_index),
    .seq_ack_gen       (seq_ack_gen),
    .seq_ack_epoch     (seq_ack_epoch),
    .seq_rd_valid      (seq_rd_valid[0]),
    .seq_rd_slot       (seq_rd_slot),
    .seq_data_valid    (seq_data_valid[0]),
    .seq_data_ready    (seq_data_ready[0]),
    .seq_data          (seq_data[127:0]),
    .seq_data_last     (seq_data_last[0]),
    .seq_durable_valid (seq_durable_valid[0]),
    .seq_durable_slot  (seq_durable_slot),
    .cpl_free_valid    (cpl_free_valid[0]),
    .cpl_free_slot     (cpl_free_slot),
    .cpl_free_index    (cpl_free_index),
    .cpl_free_gen      (cpl_free_gen),
    .cpl_free_epoch    (cpl_free_epoch),
    .cpl_retire_valid  (cpl_retire_valid[0]),
    .cpl_retire_index  (cpl_retire_index[8:0]),
    .cpl_marker_done   (cpl_marker_done),
    .cpl_marker_index  (cpl_marker_index),
    .rp_in_valid       (rp_in_valid[0]),
    .rp_in_ready       (rp_in_ready[0]),
    .rp_in_data        (rp_in_data),
    .rp_in_last        (rp_in_last),
    .rp_in_end_valid   (rp_in_end_valid[0]),
    .rp_in_keep        (rp_in_keep),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_data      (ring_data[47:0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_data     (ring_data[95:48])
  );

  plj_slice u_slice1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .slice_id          (2'd1),
    .raid_in_valid     (raid_in_valid[1]),
    .raid_in_ready     (raid_in_ready[1]),
    .raid_in_data      (raid_in_data[255:128]),
    .raid_gnt_valid    (raid_gnt_valid[1]),
    .raid_gnt_reject   (raid_gnt_reject[1]),
    .raid_gnt_id       (raid_gnt_id[31:16]),
    .raid_gnt_tag      (raid_gnt_tag[63:32]),
    .raid_rp_valid     (raid_rp_valid[1]),
    .raid_rp_ready     (raid_rp_ready[1]),
    .raid_rp_data      (raid_rp_data[255:128]),
    .raid_rp_last      (raid_rp_last[1]),
    .seq_open          (seq_open),
    .seq_req_valid     (seq_req_valid[1]),
    .seq_req_replay    (seq_req_replay[1]),
    .seq_req_slot      (seq_req_slot[9:5]),
    .seq_req_desc      (seq_req_desc[111:56]),
    .seq_req_id        (seq_req_id[31:16]),
    .seq_req_crc       (seq_req_crc[63:32]),
    .seq_ack_valid     (seq_ack_valid[1]),
    .seq_ack_index     (seq_ack_index),
    .seq_ack_gen       (seq_ack_gen),
    .seq_ack_epoch     (seq_ack_epoch),
    .seq_rd_valid      (seq_rd_valid[1]),
    .seq_rd_slot       (seq_rd_slot),
    .seq_data_valid    (seq_data_valid[1]),
    .seq_data_ready    (seq_data_ready[1]),
    .seq_data          (seq_data[255:128]),
    .seq_data_last     (seq_data_last[1]),
    .seq_durable_valid (seq_durable_valid[1]),
    .seq_durable_slot  (seq_durable_slot),
    .cpl_free_valid    (cpl_free_valid[1]),
    .cpl_free_slot     (cpl_free_slot),
    .cpl_free_index    (cpl_free_index),
    .cpl_free_gen      (cpl_free_gen),
    .cpl_free_epoch    (cpl_free_epoch),
    .cpl_retire_valid  (cpl_retire_valid[1]),
    .cpl_retire_index  (cpl_retire_index[17:9]),
    .cpl_marker_done   (cpl_marker_done),
    .cpl_marker_index  (cpl_marker_index),
    .rp_in_valid       (rp_in_valid[1]),
    .rp_in_ready       (rp_in_ready[1]),
    .rp_in_data        (rp_in_data),
    .rp_in_last        (rp_in_last),
    .rp_in_end_valid   (rp_in_end_valid[1]),
    .rp_in_keep        (rp_in_keep),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_data      (ring_data[95:48]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_data     (ring_data[143:96])
  );

  plj_slice u_slice2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .slice_id          (2'd2),
    .raid_in_valid     (raid_in_valid[2]),
    .raid_in_ready     (raid_in_ready[2]),
    .raid_in_data      (raid_in_data[383:256]),
    .raid_gnt_valid    (raid_gnt_valid[2]),
    .raid_gnt_reject   (raid_gnt_reject[2]),
    .raid_gnt_id       (raid_gnt_id[47:32]),
    .raid_gnt_tag      (raid_gnt_tag[95:64]),
    .raid_rp_valid     (raid_rp_valid[2]),
    .raid_rp_ready     (raid_rp_ready[2]),
    .raid_rp_data      (raid_rp_data[383:256]),
    .raid_rp_last      (raid_rp_last[2]),
    .seq_open          (seq_open),
    .seq_req_valid     (seq_req_valid[2]),
    .seq_req_replay    (seq_req_replay[2]),
    .seq_req_slot      (seq_req_slot[14:10]),
    .seq_req_desc      (seq_req_desc[167:112]),
    .seq_req_id        (seq_req_id[47:32]),
    .seq_req_crc       (seq_req_crc[95:64]),
    .seq_ack_valid     (seq_ack_valid[2]),
    .seq_ack_index     (seq_ack_index),
    .seq_ack_gen       (seq_ack_gen),
    .seq_ack_epoch     (seq_ack_epoch),
    .seq_rd_valid      (seq_rd_valid[2]),
    .seq_rd_slot       (seq_rd_slot),
    .seq_data_valid    (seq_data_valid[2]),
    .seq_data_ready    (seq_data_ready[2]),
    .seq_data          (seq_data[383:256]),
    .seq_data_last     (seq_data_last[2]),
    .seq_durable_valid (seq_durable_valid[2]),
    .seq_durable_slot  (seq_durable_slot),
    .cpl_free_valid    (cpl_free_valid[2]),
    .cpl_free_slot     (cpl_free_slot),
    .cpl_free_index    (cpl_free_index),
    .cpl_free_gen      (cpl_free_gen),
    .cpl_free_epoch    (cpl_free_epoch),
    .cpl_retire_valid  (cpl_retire_valid[2]),
    .cpl_retire_index  (cpl_retire_index[26:18]),
    .cpl_marker_done   (cpl_marker_done),
    .cpl_marker_index  (cpl_marker_index),
    .rp_in_valid       (rp_in_valid[2]),
    .rp_in_ready       (rp_in_ready[2]),
    .rp_in_data        (rp_in_data),
    .rp_in_last        (rp_in_last),
    .rp_in_end_valid   (rp_in_end_valid[2]),
    .rp_in_keep        (rp_in_keep),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_data      (ring_data[143:96]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_data     (ring_data[191:144])
  );

  plj_slice u_slice3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .slice_id          (2'd3),
    .raid_in_valid     (raid_in_valid[3]),
    .raid_in_ready     (raid_in_ready[3]),
    .raid_in_data      (raid_in_data[511:384]),
    .raid_gnt_valid    (raid_gnt_valid[3]),
    .raid_gnt_reject   (raid_gnt_reject[3]),
    .raid_gnt_id       (raid_gnt_id[63:48]),
    .raid_gnt_tag      (raid_gnt_tag[127:96]),
    .raid_rp_valid     (raid_rp_valid[3]),
    .raid_rp_ready     (raid_rp_ready[3]),
    .raid_rp_data      (raid_rp_data[511:384]),
    .raid_rp_last      (raid_rp_last[3]),
    .seq_open          (seq_open),
    .seq_req_valid     (seq_req_valid[3]),
    .seq_req_replay    (seq_req_replay[3]),
    .seq_req_slot      (seq_req_slot[19:15]),
    .seq_req_desc      (seq_req_desc[223:168]),
    .seq_req_id        (seq_req_id[63:48]),
    .seq_req_crc       (seq_req_crc[127:96]),
    .seq_ack_valid     (seq_ack_valid[3]),
    .seq_ack_index     (seq_ack_index),
    .seq_ack_gen       (seq_ack_gen),
    .seq_ack_epoch     (seq_ack_epoch),
    .seq_rd_valid      (seq_rd_valid[3]),
    .seq_rd_slot       (seq_rd_slot),
    .seq_data_valid    (seq_data_valid[3]),
    .seq_data_ready    (seq_data_ready[3]),
    .seq_data          (seq_data[511:384]),
    .seq_data_last     (seq_data_last[3]),
    .seq_durable_valid (seq_durable_valid[3]),
    .seq_durable_slot  (seq_durable_slot),
    .cpl_free_valid    (cpl_free_valid[3]),
    .cpl_free_slot     (cpl_free_slot),
    .cpl_free_index    (cpl_free_index),
    .cpl_free_gen      (cpl_free_gen),
    .cpl_free_epoch    (cpl_free_epoch),
    .cpl_retire_valid  (cpl_retire_valid[3]),
    .cpl_retire_index  (cpl_retire_index[35:27]),
    .cpl_marker_done   (cpl_marker_done),
    .cpl_marker_index  (cpl_marker_index),
    .rp_in_valid       (rp_in_valid[3]),
    .rp_in_ready       (rp_in_ready[3]),
    .rp_in_data        (rp_in_data),
    .rp_in_last        (rp_in_last),
    .rp_in_end_valid   (rp_in_end_valid[3]),
    .rp_in_keep        (rp_in_keep),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_data      (ring_data[191:144]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_data     (ring_data[239:192])
  );

  // Top scan chains are stitched after placement
  assign scan_out[3:0] = 4'b0000;

  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] reg_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] reg_rdata;

  plj_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .node_id        (3'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[47:0]),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // Return stage after slice 3
  always_ff @(posedge ring_clk or negedge ring_core_rst_n) begin
    if (!ring_core_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 48'd0;
    end else begin
      ring_out_valid <= ring_valid[4];
      ring_out_data  <= ring_data[239:192];
    end
  end

  // ===========================================================================
  // Journal index and completion tokens
  // ===========================================================================

  logic         track_read_valid;
  logic [8:0]   track_read_index;
  logic         index_write_valid;
  logic [8:0]   index_write_index;
  logic [119:0] index_write_data;
  logic         index_write_ready;
  logic         walk_read_valid;
  logic [8:0]   walk_read_index;
  logic         walk_read_ready;
  logic         inject_valid;
  logic [1:0]   inject_bits;
  logic [1:0]   inject_pending;
  logic         track_data_valid;
  logic         walk_data_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [119:0] index_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         index_corrected;
  logic         index_uncorrectable;
  logic         count_corrected;
  logic         count_uncorrectable;

  plj_journal_index u_index (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .track_read_valid   (track_read_valid),
    .track_read_index   (track_read_index),
    .write_valid        (index_write_valid),
    .write_index        (index_write_index),
    .write_data         (index_write_data),
    .write_ready        (index_write_ready),
    .walk_read_valid    (walk_read_valid),
    .walk_read_index    (walk_read_index),
    .walk_read_ready    (walk_read_ready),
    .inject_valid       (inject_valid),
    .inject_bits        (inject_bits),
    .inject_pending     (inject_pending),
    .track_data_valid   (track_data_valid),
    .walk_data_valid    (walk_data_valid),
    .read_data          (index_read_data),
    .read_corrected     (index_corrected),
    .read_uncorrectable (index_uncorrectable)
  );

  plj_cpl_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .token_valid         (cpl_valid),
    .token               (cpl_token[20:0]),
    .index_read_valid    (track_read_valid),
    .index_read_index    (track_read_index),
    .index_data_valid    (track_data_valid),
    .index_data          (index_read_data[6:0]),
    .index_corrected     (index_corrected),
    .index_uncorrectable (index_uncorrectable),
    .free_valid          (cpl_free_valid),
    .free_slot           (cpl_free_slot),
    .free_index          (cpl_free_index),
    .free_gen            (cpl_free_gen),
    .free_epoch          (cpl_free_epoch),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // ===========================================================================
  // Sequencer, NV port and walker
  // ===========================================================================

  localparam int QUEUE   = 2;
  localparam int QUEUE_W = 1;

  logic [31:0]        session;
  logic [9:0]         released_tail;
  logic               replay_record_valid;
  logic [21:0]        replay_record_address;
  logic [31:0]        replay_record_seq;
  logic [31:0]        replay_record_session;
  logic               replay_ack;
  logic               head_load;
  logic [31:0]        head_load_addr;
  logic [31:0]        head_load_seq;
  logic               record_fatal;
  logic               write_fatal;
  logic [9:0]         head;
  logic [9:0]         tail;
  logic [31:0]        head_addr;
  logic [31:0]        next_seq;
  logic [31:0]        watermark;
  logic               record_valid;
  logic [QUEUE_W-1:0] record_ptr;
  logic [1:0]         record_slice;
  logic [4:0]         record_slot;
  logic [55:0]        record_desc;
  logic [15:0]        record_id;
  logic [31:0]        record_crc;
  logic [31:0]        record_seq;
  logic [31:0]        record_addr;
  logic               record_take;
  logic [QUEUE_W-1:0] header_ptr;
  logic [55:0]        header_desc;
  logic [15:0]        header_id;
  logic [31:0]        header_crc;
  logic [31:0]        header_seq;
  logic [127:0]       intent_beat;
  logic [31:0]        beat_crc_state;
  logic [31:0]        beat_crc;
  logic               record_resp_valid;
  logic [QUEUE_W-1:0] record_resp_ptr;
  logic               record_resp_ok;
  logic               record_resp_last;
  logic               marker_valid;
  logic [31:0]        marker_addr;
  logic [127:0]       marker_data;
  logic               marker_take;
  logic               marker_beat;
  logic               marker_resp_valid;
  logic               marker_resp_ok;
  logic               tail_valid;
  logic [127:0]       tail_data;
  logic               tail_take;
  logic               tail_resp_valid;
  logic               tail_resp_ok;
  logic               read_valid;
  logic [31:0]        read_addr;
  logic [8:0]         read_beats;
  logic               read_take;
  logic               read_beat_valid;
  logic [127:0]       read_beat_data;
  logic               read_beat_error;
  logic               read_beat_last;
  logic               read_beat_ready;
  logic               start_replay;
  logic               replay_busy;
  logic               need_replay;
  logic               read_error;
  logic               count_record_retry;
  logic               count_walk_retry;
  logic               count_replayed;
  logic               count_corrupt;
  logic [31:0]        corrupt_seq;

  plj_commit_seq #(
    .QUEUE   (QUEUE),
    .QUEUE_W (QUEUE_W)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .seq_req_valid         (seq_req_valid),
    .seq_req_replay        (seq_req_replay),
    .seq_req_slot          (seq_req_slot),
    .seq_req_desc          (seq_req_desc),
    .seq_req_id            (seq_req_id),
    .seq_req_crc           (seq_req_crc),
    .seq_ack_valid         (seq_ack_valid),
    .seq_ack_index         (seq_ack_index),
    .seq_ack_gen           (seq_ack_gen),
    .seq_ack_epoch         (seq_ack_epoch),
    .seq_durable_valid     (seq_durable_valid),
    .seq_durable_slot      (seq_durable_slot),
    .index_write_valid     (index_write_valid),
    .index_write_index     (index_write_index),
    .index_write_data      (index_write_data),
    .index_write_ready     (index_write_ready),
    .session               (session),
    .released_tail         (released_tail),
    .replay_record_valid   (replay_record_valid),
    .replay_record_address (replay_record_address),
    .replay_record_seq     (replay_record_seq),
    .replay_record_session (replay_record_session),
    .replay_ack            (replay_ack),
    .head_load             (head_load),
    .head_load_addr        (head_load_addr),
    .head_load_seq         (head_load_seq),
    .fatal                 (write_fatal),
    .head                  (head),
    .head_addr             (head_addr),
    .next_seq              (next_seq),
    .watermark             (watermark),
    .job_valid             (record_valid),
    .job_ptr               (record_ptr),
    .job_slice             (record_slice),
    .job_slot              (record_slot),
    .job_desc              (record_desc),
    .job_id                (record_id),
    .job_crc               (record_crc),
    .job_seq               (record_seq),
    .job_addr              (record_addr),
    .job_take              (record_take),
    .header_ptr            (header_ptr),
    .header_desc           (header_desc),
    .header_id             (header_id),
    .header_crc            (header_crc),
    .header_seq            (header_seq),
    .resp_valid            (record_resp_valid),
    .resp_ptr              (record_resp_ptr),
    .resp_ok               (record_resp_ok),
    .resp_last             (record_resp_last),
    .write_fatal           (record_fatal),
    .count_retry           (count_record_retry)
  );

  plj_axi_master #(
    .QUEUE_W (QUEUE_W)
  ) u_nv_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .nv_awvalid        (nv_awvalid),
    .nv_awready        (nv_awready),
    .nv_awaddr         (nv_awaddr),
    .nv_awlen          (nv_awlen),
    .nv_wvalid         (nv_wvalid),
    .nv_wready         (nv_wready),
    .nv_wdata          (nv_wdata),
    .nv_wlast          (nv_wlast),
    .nv_bvalid         (nv_bvalid),
    .nv_bready         (nv_bready),
    .nv_bresp_error    (nv_bresp[1]),
    .nv_arvalid        (nv_arvalid),
    .nv_arready        (nv_arready),
    .nv_araddr         (nv_araddr),
    .nv_arlen          (nv_arlen),
    .nv_rvalid         (nv_rvalid),
    .nv_rready         (nv_rready),
    .nv_rdata          (nv_rdata),
    .nv_rresp_error    (nv_rresp[1]),
    .record_valid      (record_valid),
    .record_ptr        (record_ptr),
    .record_slice      (record_slice),
    .record_slot       (record_slot),
    .record_desc       (record_desc),
    .record_id         (record_id),
    .record_crc        (record_crc),
    .record_seq        (record_seq),
    .record_addr       (record_addr),
    .session           (session),
    .watermark         (watermark),
    .record_take       (record_take),
    .header_ptr        (header_ptr),
    .header_desc       (header_desc),
    .header_id         (header_id),
    .header_crc        (header_crc),
    .header_seq        (header_seq),
    .intent_beat       (intent_beat),
    .intent_crc        (beat_crc),
    .record_resp_valid (record_resp_valid),
    .record_resp_ptr   (record_resp_ptr),
    .record_resp_ok    (record_resp_ok),
    .record_resp_last  (record_resp_last),
    .marker_valid      (marker_valid),
    .marker_addr       (marker_addr),
    .marker_data       (marker_data),
    .marker_take       (marker_take),
    .marker_beat       (marker_beat),
    .marker_resp_valid (marker_resp_valid),
    .marker_resp_ok    (marker_resp_ok),
    .tail_valid        (tail_valid),
    .tail_data         (tail_data),
    .tail_take         (tail_take),
    .tail_resp_valid   (tail_resp_valid),
    .tail_resp_ok      (tail_resp_ok),
    .seq_rd_valid      (seq_rd_valid),
    .seq_rd_slot       (seq_rd_slot),
    .seq_data_valid    (seq_data_valid),
    .seq_data          (seq_data),
    .seq_data_ready    (seq_data_ready),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_beats        (read_beats),
    .read_take         (read_take),
    .read_beat_valid   (read_beat_valid),
    .read_beat_data    (read_beat_data),
    .read_beat_error   (read_beat_error),
    .read_beat_last    (read_beat_last),
    .read_beat_ready   (read_beat_ready)
  );

  // Records and replay never run together, so they share one CRC of a whole beat
  plj_crc32c #(
    .WIDTH (128)
  ) u_beat_crc (
    .state (replay_busy ? beat_crc_state : plj_pkg::CRC32C_INIT),
    .data  (replay_busy ? read_beat_data : intent_beat),
    .crc   (beat_crc)
  );

  // Fixed AXI attributes: one ID, 16-byte beats, incrementing, non-bufferable
  assign nv_awid    = 4'd0;
  assign nv_awsize  = 3'b100;
  assign nv_awburst = 2'b01;
  assign nv_awcache = 4'b0000;
  assign nv_awprot  = 3'b000;
  assign nv_wstrb   = 16'hFFFF;
  assign nv_arid    = 4'd0;
  assign nv_arsize  = 3'b100;
  assign nv_arburst = 2'b01;
  assign nv_arcache = 4'b0000;
  assign nv_arprot  = 3'b000;

  plj_walker u_walker (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cpl_retire_valid      (cpl_retire_valid),
    .cpl_retire_index      (cpl_retire_index),
    .cpl_marker_done       (cpl_marker_done),
    .cpl_marker_index      (cpl_marker_index),
    .head                  (head),
    .replay_ack            (replay_ack),
    .released_tail         (released_tail),
    .replay_record_valid   (replay_record_valid),
    .replay_record_address (replay_record_address),
    .replay_record_seq     (replay_record_seq),
    .replay_record_session (replay_record_session),
    .head_load             (head_load),
    .head_load_addr        (head_load_addr),
    .head_load_seq         (head_load_seq),
    .session               (session),
    .index_read_valid      (walk_read_valid),
    .index_read_index      (walk_read_index),
    .index_read_ready      (walk_read_ready),
    .index_data_valid      (walk_data_valid),
    .index_uncorrectable   (index_uncorrectable),
    .index_seq             (index_read_data[43:12]),
    .index_session         (index_read_data[75:44]),
    .index_address         (index_read_data[97:76]),
    .marker_valid          (marker_valid),
    .marker_addr           (marker_addr),
    .marker_data           (marker_data),
    .marker_take           (marker_take),
    .marker_beat           (marker_beat),
    .marker_resp_valid     (marker_resp_valid),
    .marker_resp_ok        (marker_resp_ok),
    .tail_valid            (tail_valid),
    .tail_data             (tail_data),
    .tail_take             (tail_take),
    .tail_resp_valid       (tail_resp_valid),
    .tail_resp_ok          (tail_resp_ok),
    .beat_crc_state        (beat_crc_state),
    .beat_crc              (beat_crc),
    .read_valid            (read_valid),
    .read_addr             (read_addr),
    .read_beats            (read_beats),
    .read_take             (read_take),
    .read_beat_valid       (read_beat_valid),
    .read_beat_data        (read_beat_data),
    .read_beat_error       (read_beat_error),
    .read_beat_last        (read_beat_last),
    .read_beat_ready       (read_beat_ready),
    .rp_in_valid           (rp_in_valid),
    .rp_in_ready           (rp_in_ready),
    .rp_in_data            (rp_in_data),
    .rp_in_last            (rp_in_last),
    .rp_in_end_valid       (rp_in_end_valid),
    .rp_in_keep            (rp_in_keep),
    .start_replay          (start_replay),
    .record_fatal          (record_fatal),
    .seq_open              (seq_open),
    .replay_busy           (replay_busy),
    .need_replay           (need_replay),
    .read_error            (read_error),
    .write_fatal           (write_fatal),
    .tail                  (tail),
    .count_replayed        (count_replayed),
    .count_corrupt         (count_corrupt),
    .corrupt_seq           (corrupt_seq),
    .count_retry           (count_walk_retry)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  plj_top_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata[1:0]),
    .reg_rdata           (reg_rdata),
    .start_replay        (start_replay),
    .inject_valid        (inject_valid),
    .inject_bits         (inject_bits),
    .inject_pending      (inject_pending),
    .ingress_open        (seq_open),
    .replay_busy         (replay_busy),
    .write_fatal         (write_fatal),
    .read_error          (read_error),
    .need_replay         (need_replay),
    .head                (head),
    .tail                (tail),
    .next_seq            (next_seq),
    .session             (session),
    .corrupt_seq         (corrupt_seq),
    .count_uncorrectable (count_uncorrectable),
    .count_corrected     (count_corrected),
    .count_retry         (count_record_retry || count_walk_retry),
    .count_replayed      (count_replayed),
    .count_corrupt       (count_corrupt)
  );

  // ===========================================================================
  // Pass-through
  // ===========================================================================

  plj_dma_pipe u_dma_pipe (
    .dma_clk      (dma_clk),
    .dma_rst_n    (dma_core_rst_n),
    .dma_in_data  (dma_in_data),
    .dma_in_side  (dma_in_side),
    .dma_out_data (dma_out_data),
    .dma_out_side (dma_out_side)
  );

endmodule
