// =============================================================================
// plj_walker.sv : retirement, markers, tail record and replay
// =============================================================================

module plj_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Retire notices and marker completions
  input  logic [3:0]   cpl_retire_valid,
  input  logic [35:0]  cpl_retire_index,
  output logic         cpl_marker_done,
  output logic [8:0]   cpl_marker_index,

  // Sequencer
  input  logic [9:0]   head,
  input  logic         replay_ack,
  output logic [9:0]   released_tail,
  output logic         replay_record_valid,
  output logic [21:0]  replay_record_address,
  output logic [31:0]  replay_record_seq,
  output logic [31:0]  replay_record_session,
  output logic         head_load,
  output logic [31:0]  head_load_addr,
  output logic [31:0]  head_load_seq,
  output logic [31:0]  session,

  // Index reads
  output logic         index_read_valid,
  output logic [8:0]   index_read_index,
  input  logic         index_read_ready,
  input  logic         index_data_valid,
  input  logic         index_uncorrectable,
  input  logic [31:0]  index_seq,
  input  logic [31:0]  index_session,
  input  logic [21:0]  index_address,

  // Write jobs
  output logic         marker_valid,
  output logic [31:0]  marker_addr,
  output logic [127:0] marker_data,
  input  logic         marker_take,
  input  logic         marker_beat,
  input  logic         marker_resp_valid,
  input  logic         marker_resp_ok,
  output logic         tail_valid,
  output logic [127:0] tail_data,
  input  logic         tail_take,
  input  logic         tail_resp_valid,
  input  logic         tail_resp_ok,

  // Beat CRC, shared with the intent beat
  output logic [31:0]  beat_crc_state,
  input  logic [31:0]  beat_crc,

  // Reads
  output logic         read_valid,
  output logic [31:0]  read_addr,
  output logic [8:0]   read_beats,
  input  logic         read_take,
  input  logic         read_beat_valid,
  input  logic [127:0] read_beat_data,
  input  logic         read_beat_error,
  input  logic         read_beat_last,
  output logic         read_beat_ready,

  // Replay beats to the slices
  output logic [3:0]   rp_in_valid,
  input  logic [3:0]   rp_in_ready,
  output logic [127:0] rp_in_data,
  output logic         rp_in_last,
  output logic [3:0]   rp_in_end_valid,
  output logic         rp_in_keep,

  // Control and status
  input  logic         start_replay,
  input  logic         record_fatal,
  output logic         seq_open,
  output logic         replay_busy,
  output logic         need_replay,
  output logic         read_error,
  output logic         write_fatal,
  output logic [9:0]   tail,
  output logic         count_replayed,
  output logic         count_corrupt,
  output logic [31:0]  corrupt_seq,
  output logic         count_retry
);

  import plj_pkg::*;

  // Replay progress, which the tail writer also follows
  typedef enum logic [4:0] {
    REPLAY_NEED,
    REPLAY_TAIL_READ,
    REPLAY_TAIL_BEAT,
    REPLAY_TAIL_CHECK,
    REPLAY_TAIL_WRITE,
    REPLAY_HEADER_READ,
    REPLAY_HEADER_BEAT0,
    REPLAY_HEADER_BEAT1,
    REPLAY_HEADER_CHECK,
    REPLAY_MARKER_READ,
    REPLAY_MARKER_BEAT,
    REPLAY_MARKER_CHECK,
    REPLAY_STREAM_HEAD,
    REPLAY_STREAM_READ,
    REPLAY_STREAM,
    REPLAY_STREAM_END,
    REPLAY_ACK,
    REPLAY_END,
    REPLAY_DONE,
    REPLAY_STOPPED
  } replay_state_t;

  replay_state_t replay_state_q;

  // ===========================================================================
  // Retire notices
  // ===========================================================================

  logic [8:0]   notice_index_q [4][2];
  logic [1:0]   notice_count_q [4];
  logic [3:0]   notice_ready;
  logic [3:0]   notice_take;
  logic         set_valid;
  logic [8:0]   set_index;

  for (genvar slice = 0; slice < 4; slice++) begin : g_notice
    assign notice_ready[slice] = (notice_count_q[slice] != 2'd0);
  end

  // One notice a cycle is taken, lowest slice first
  always_comb begin
    notice_take = 4'b0000;
    set_valid   = 1'b0;
    set_index   = 9'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (!set_valid && notice_ready[slice]) begin
        notice_take[slice] = 1'b1;
        set_valid          = 1'b1;
        set_index          = notice_index_q[slice][0];
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_notice_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        notice_count_q[slice]    <= 2'd0;
        notice_index_q[slice][0] <= 9'd0;
        notice_index_q[slice][1] <= 9'd0;
      end else begin
        case ({cpl_retire_valid[slice], notice_take[slice]})
          2'b10: begin
            notice_index_q[slice][notice_count_q[slice][0]] <= cpl_retire_index[9*slice +: 9];
            notice_count_q[slice]                           <= notice_count_q[slice] + 2'd1;
          end
          2'b01: begin
            notice_index_q[slice][0] <= notice_index_q[slice][1];
            notice_count_q[slice]    <= notice_count_q[slice] - 2'd1;
          end
          2'b11: begin
            if (notice_count_q[slice] == 2'd1) begin
              notice_index_q[slice][0] <= cpl_retire_index[9*slice +: 9];
            end else begin
              notice_index_q[slice][0] <= notice_index_q[slice][1];
              notice_index_q[slice][1] <= cpl_retire_index[9*slice +: 9];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ===========================================================================
  // Retired and marker-pending vectors
  // ===========================================================================

  // An entry is retired with its marker durable when its retired bit differs from the generation bit
  // of its index. The bit flips once per generation on the marker's response, so the tail passes it
  // without clearing it. The pending bit clears as the entry joins the marker queue.
  logic [511:0] retired_q;
  logic [511:0] pending_q;
  logic [511:0] set_vector;
  logic [511:0] done_vector;
  logic [511:0] pick_vector;
  logic         tail_advance;
  logic         marker_done;
  logic [8:0]   marker_done_index;
  logic         marker_pick;
  logic [8:0]   marker_index_q;

  assign set_vector  = {511'd0, set_valid} << set_index;
  assign done_vector = {511'd0, marker_done} << marker_done_index;
  assign pick_vector = {511'd0, marker_pick} << marker_index_q;

  // A cycle sets and picks at most one pending bit each and flips at most one retired bit, so each
  // quarter of a vector (128 entries) loads only in a cycle that changes one of its bits, behind a
  // gate of its own. The gates also open while rst_n is asserted, as every gate in front of
  // registers with an asynchronous reset does.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_vector
    logic         pending_clock;
    logic         retired_clock;
    logic [127:0] pending_bits_q;
    logic [127:0] retired_bits_q;

    plj_clock_gate u_pending_gate (
      .clk     (clk),
      .enable  ((set_valid && (set_index[8:7] == 2'(quarter))) ||
                (marker_pick && (marker_index_q[8:7] == 2'(quarter))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (pending_clock)
    );

    plj_clock_gate u_retired_gate (
      .clk     (clk),
      .enable  ((marker_done && (marker_done_index[8:7] == 2'(quarter))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (retired_clock)
    );

    always_ff @(posedge pending_clock or negedge rst_n) begin
      if (!rst_n) begin
        pending_bits_q <= '0;
      end else begin
        pending_bits_q <= (pending_bits_q | set_vector[128*quarter +: 128]) & ~pick_vector[128*quarter +: 128];
      end
    end

    always_ff @(posedge retired_clock or negedge rst_n) begin
      if (!rst_n) begin
        retired_bits_q <= '0;
      end else begin
        retired_bits_q <= retired_bits_q ^ done_vector[128*quarter +: 128];
      end
    end

    assign pending_q[128*quarter +: 128] = pending_bits_q;
    assign retired_q[128*quarter +: 128] = retired_bits_q;
  end

  // ===========================================================================
  // Tail advance
  // ===========================================================================

  assign tail_advance = (tail != head) && (retired_q[tail[8:0]] != tail[9]);

  logic retired_any_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail          <= 10'd0;
      retired_any_q <= 1'b0;
    end else if (tail_advance) begin
      tail          <= tail + 10'd1;
      retired_any_q <= 1'b1;
    end
  end

  // ===========================================================================
  // Index reads for markers and the tail record
  // ===========================================================================

  logic marker_read_request;
  logic tail_read_request;
  logic [8:0] tail_snapshot_index;
  logic read_owner_tail_q;
  logic read_busy_q;
  logic marker_data_valid;
  logic tail_data_valid;

  assign index_read_valid = !read_busy_q && (tail_read_request || marker_read_request);
  assign index_read_index = tail_read_request ? tail_snapshot_index : marker_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy_q       <= 1'b0;
      read_owner_tail_q <= 1'b0;
    end else if (index_read_valid && index_read_ready) begin
      read_busy_q       <= 1'b1;
      read_owner_tail_q <= tail_read_request;
    end else if (index_data_valid) begin
      read_busy_q <= 1'b0;
    end
  end

  assign marker_data_valid = index_data_valid && !read_owner_tail_q;
  assign tail_data_valid   = index_data_valid && read_owner_tail_q;

  // ===========================================================================
  // Shared CRC of twelve bytes
  // ===========================================================================

  logic        replay_crc_use;
  logic [31:0] replay_crc_state;
  logic        tail_build;
  logic        marker_build;
  logic [31:0] crc_state;
  logic [95:0] crc_data;
  logic [31:0] crc_value;
  logic [31:0] crc_result;
  logic [31:0] tail_addr_q;
  logic [31:0] tail_seq_q;
  logic [31:0] marker_seq_q;
  logic [31:0] marker_session_q;

  assign crc_state  = replay_crc_use ? replay_crc_state : CRC32C_INIT;
  assign crc_data   = replay_crc_use ? read_beat_data[95:0] :
                      tail_build     ? {session, tail_seq_q, tail_addr_q} :
                                       {marker_session_q, marker_seq_q, MARKER_MAGIC};
  plj_crc32c #(
    .WIDTH (96)
  ) u_word_crc (
    .state (crc_state),
    .data  (crc_data),
    .crc   (crc_value)
  );

  assign crc_result = ~crc_value;

  // ===========================================================================
  // Marker writes
  // ===========================================================================

  // Markers are built one at a time into a queue of two, and the queue keeps
  // each one until its response, so that several wait on the NV port at once.
  // A rewrite is queued again as a copy of the failed entry.
  typedef enum logic [2:0] {
    MARKER_IDLE,
    MARKER_GROUP,
    MARKER_READ,
    MARKER_DATA,
    MARKER_BUILD,
    MARKER_LOST
  } marker_state_t;

  localparam int QUEUE_DEPTH = 2;
  localparam int SLOT_W      = $clog2(QUEUE_DEPTH);

  marker_state_t marker_state_q;
  logic [31:0]   group_any_q;
  logic [4:0]    group_q;
  logic [31:0]   group_upper;
  logic          group_found;
  logic [4:0]    group_first;
  logic [15:0]   group_bits;
  logic [15:0]   group_bits_upper;
  logic          bit_found;
  logic [3:0]    bit_first;
  logic          marker_fatal_q;
  logic          marker_stop_q;

  logic [QUEUE_DEPTH-1:0][8:0]  queue_index_q;
  logic [QUEUE_DEPTH-1:0][31:0] queue_seq_q;
  logic [QUEUE_DEPTH-1:0][31:0] queue_session_q;
  logic [QUEUE_DEPTH-1:0][31:0] queue_crc_q;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_retries_q;
  logic [SLOT_W:0]   queue_write_q;
  logic [SLOT_W:0]   queue_issue_q;
  logic [SLOT_W:0]   queue_beat_q;
  logic [SLOT_W:0]   queue_response_q;
  logic [SLOT_W:0]   queue_used;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] issue_slot;
  logic [SLOT_W-1:0] beat_slot;
  logic [SLOT_W-1:0] response_slot;
  logic          marker_push;
  logic          marker_rewrite;
  logic          marker_final;

  // Lowest set bit by halving, to keep the depth logarithmic
  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] index;
    logic [7:0] half;
    // The top bit never decides the index
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0] quarter;
    // verilator lint_on UNUSEDSIGNAL
    index[3] = (bits[7:0] == 8'd0);
    half     = index[3] ? bits[15:8] : bits[7:0];
    index[2] = (half[3:0] == 4'd0);
    quarter  = index[2] ? half[7:4] : half[3:0];
    index[1] = (quarter[1:0] == 2'd0);
    index[0] = index[1] ? !quarter[2] : !quarter[0];
    return index;
  endfunction

  function automatic logic [4:0] first_of_32(input logic [31:0] bits);
    logic low_empty;
    low_empty = (bits[15:0] == 16'd0);
    return {low_empty, first_of_16(low_empty ? bits[31:16] : bits[15:0])};
  endfunction

  // Find-first over the pending vector in two steps, first the group, then the bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any_q <= 32'd0;
    end else begin
      for (int group = 0; group < 32; group++) begin
        group_any_q[group] <= |pending_q[16*group +: 16];
      end
    end
  end

  // Both steps start at the tail and wrap, so that the oldest entry goes first
  assign group_upper      = group_any_q & ~((32'd1 << tail[8:4]) - 32'd1);
  assign group_found      = (group_any_q != 32'd0);
  assign group_first      = first_of_32((group_upper != 32'd0) ? group_upper : group_any_q);
  assign group_bits       = pending_q[16*group_q +: 16];
  assign group_bits_upper = (group_q == tail[8:4]) ? (group_bits & (16'hFFFF << tail[3:0])) : group_bits;
  assign bit_found        = (group_bits != 16'd0);
  assign bit_first        = first_of_16((group_bits_upper != 16'd0) ? group_bits_upper : group_bits);

  // Queue slots
  assign queue_used    = queue_write_q - queue_response_q;
  assign write_slot    = queue_write_q[SLOT_W-1:0];
  assign issue_slot    = queue_issue_q[SLOT_W-1:0];
  assign beat_slot     = queue_beat_q[SLOT_W-1:0];
  assign response_slot = queue_response_q[SLOT_W-1:0];

  assign marker_final   = marker_resp_valid && !marker_resp_ok &&
                          ((queue_retries_q[response_slot] == 2'(RETRY_LIMIT)) || marker_stop_q);
  assign marker_rewrite = marker_resp_valid && !marker_resp_ok && !marker_final;
  assign marker_push    = marker_build && (queue_used != (SLOT_W + 1)'(QUEUE_DEPTH)) && !marker_rewrite;

  assign marker_read_request = (marker_state_q == MARKER_READ);
  assign marker_build        = (marker_state_q == MARKER_BUILD) && !replay_crc_use && !tail_build;
  assign marker_pick         = marker_push ||
                               ((marker_state_q == MARKER_LOST) && !(marker_resp_valid && marker_resp_ok));
  assign marker_done         = (marker_resp_valid && marker_resp_ok) || (marker_state_q == MARKER_LOST);
  assign marker_done_index   = (marker_resp_valid && marker_resp_ok) ? queue_index_q[response_slot] :
                                                                       marker_index_q;

  // The address goes with the take, the beat with its W transfer, in queue order
  assign marker_valid = (queue_issue_q != queue_write_q) && !marker_stop_q;
  assign marker_addr  = NV_MARKER_BASE + {18'd0, queue_seq_q[issue_slot][9:0], 4'd0};
  assign marker_data  = {queue_crc_q[beat_slot], queue_session_q[beat_slot], queue_seq_q[beat_slot],
                         MARKER_MAGIC};

  // Each slot loads only when it is written, behind a gate of its own
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic slot_clock;

    plj_clock_gate u_gate (
      .clk     (clk),
      .enable  ((marker_rewrite || marker_push) && (write_slot == SLOT_W'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (marker_rewrite) begin
        queue_index_q[slot]   <= queue_index_q[response_slot];
        queue_seq_q[slot]     <= queue_seq_q[response_slot];
        queue_session_q[slot] <= queue_session_q[response_slot];
        queue_crc_q[slot]     <= queue_crc_q[response_slot];
        queue_retries_q[slot] <= queue_retries_q[response_slot] + 2'd1;
      end else begin
        queue_index_q[slot]   <= marker_index_q;
        queue_seq_q[slot]     <= marker_seq_q;
        queue_session_q[slot] <= marker_session_q;
        queue_crc_q[slot]     <= crc_result;
        queue_retries_q[slot] <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q    <= '0;
      queue_issue_q    <= '0;
      queue_beat_q     <= '0;
      queue_response_q <= '0;
    end else begin
      if (marker_rewrite || marker_push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (marker_take) begin
        queue_issue_q <= queue_issue_q + 1'b1;
      end
      if (marker_beat) begin
        queue_beat_q <= queue_beat_q + 1'b1;
      end
      if (marker_resp_valid) begin
        queue_response_q <= queue_response_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_state_q   <= MARKER_IDLE;
      group_q          <= 5'd0;
      marker_index_q   <= 9'd0;
      marker_seq_q     <= 32'd0;
      marker_session_q <= 32'd0;
      marker_fatal_q   <= 1'b0;
      marker_stop_q    <= 1'b0;
      cpl_marker_done  <= 1'b0;
      cpl_marker_index <= 9'd0;
    end else begin
      cpl_marker_done <= marker_done;
      if (marker_done) begin
        cpl_marker_index <= marker_done_index;
      end

      // After a final write error no marker is issued again
      if (marker_final) begin
        marker_fatal_q <= 1'b1;
        marker_stop_q  <= 1'b1;
      end

      case (marker_state_q)
        MARKER_IDLE: begin
          if (group_found && !marker_stop_q) begin
            group_q        <= group_first;
            marker_state_q <= MARKER_GROUP;
          end
        end
        // The group flags are a cycle old, so the group may have emptied since
        MARKER_GROUP: begin
          marker_index_q <= {group_q, bit_first};
          marker_state_q <= bit_found ? MARKER_READ : MARKER_IDLE;
        end
        MARKER_READ: begin
          if (!read_busy_q && !tail_read_request && index_read_ready) begin
            marker_state_q <= MARKER_DATA;
          end
        end
        // A lost entry gives no seq for its marker, so the journal stops, and the slot is still released
        MARKER_DATA: begin
          if (marker_data_valid && index_uncorrectable) begin
            marker_state_q <= MARKER_LOST;
          end else if (marker_data_valid) begin
            marker_seq_q     <= index_seq;
            marker_session_q <= index_session;
            marker_state_q   <= MARKER_BUILD;
          end
        end
        MARKER_BUILD: begin
          if (marker_push) begin
            marker_state_q <= MARKER_IDLE;
          end
        end
        // Released in a cycle without a marker response, which would take the same notice
        default: begin
          if (!(marker_resp_valid && marker_resp_ok)) begin
            marker_fatal_q <= 1'b1;
            marker_state_q <= MARKER_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Tail record writes
  // ===========================================================================

  typedef enum logic [2:0] {
    TAIL_IDLE,
    TAIL_READ,
    TAIL_DATA,
    TAIL_BUILD,
    TAIL_ISSUE,
    TAIL_WAIT
  } tail_state_t;

  tail_state_t tail_state_q;
  logic [9:0]  tail_snapshot_q;
  logic [8:0]  tail_read_index_q;
  logic [9:0]  written_tail_q;
  logic        tail_for_replay_q;
  logic        tail_force_q;
  logic [31:0] tail_crc_q;
  logic [1:0]  tail_retries_q;
  logic        tail_fatal_q;
  logic        replay_tail_request;
  logic        replay_tail_done;
  logic [31:0] replay_tail_addr;
  logic [31:0] replay_tail_seq;
  logic        tail_moved;

  assign tail_moved          = (tail != written_tail_q) || tail_force_q;
  assign tail_read_request   = (tail_state_q == TAIL_READ);
  assign tail_snapshot_index = tail_read_index_q;
  assign tail_build          = (tail_state_q == TAIL_BUILD) && !replay_crc_use;
  assign tail_valid          = (tail_state_q == TAIL_ISSUE);
  assign tail_data           = {tail_crc_q, session, tail_seq_q, tail_addr_q};
  assign replay_tail_done    = (tail_state_q == TAIL_WAIT) && tail_for_replay_q && tail_resp_valid &&
                               tail_resp_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_state_q      <= TAIL_IDLE;
      tail_snapshot_q   <= 10'd0;
      tail_read_index_q <= 9'd0;
      written_tail_q    <= 10'd0;
      released_tail     <= 10'd0;
      tail_for_replay_q <= 1'b0;
      tail_addr_q       <= 32'd0;
      tail_seq_q        <= 32'd0;
      tail_crc_q        <= 32'd0;
      tail_retries_q    <= 2'd0;
      tail_fatal_q      <= 1'b0;
      tail_force_q      <= 1'b0;
    end else begin
      if (replay_state_q == REPLAY_END) begin
        tail_force_q <= 1'b1;
      end
      case (tail_state_q)
        TAIL_IDLE: begin
          tail_retries_q <= 2'd0;
          if (replay_tail_request) begin
            tail_for_replay_q <= 1'b1;
            tail_addr_q       <= replay_tail_addr;
            tail_seq_q        <= replay_tail_seq;
            tail_state_q      <= TAIL_BUILD;
          end else if (tail_moved && !(replay_busy && (tail == head))) begin
            tail_for_replay_q <= 1'b0;
            tail_force_q      <= 1'b0;
            tail_snapshot_q   <= tail;
            // With every entry retired the record names the newest retired
            // record, not the head. Replay then skips it by its marker and
            // takes its session, so a stale record behind it, discarded by an
            // earlier replay, fails the session check. Before any entry has
            // retired the replay's own tail stays.
            if (tail != head) begin
              tail_read_index_q <= tail[8:0];
              tail_state_q      <= TAIL_READ;
            end else if (retired_any_q) begin
              tail_read_index_q <= tail[8:0] - 9'd1;
              tail_state_q      <= TAIL_READ;
            end else begin
              tail_state_q <= TAIL_BUILD;
            end
          end
        end
        TAIL_READ: begin
          if (!read_busy_q && index_read_ready) begin
            tail_state_q <= TAIL_DATA;
          end
        end
        TAIL_DATA: begin
          if (tail_data_valid) begin
            tail_addr_q  <= {6'd0, index_address, 4'd0};
            tail_seq_q   <= index_seq;
            tail_state_q <= TAIL_BUILD;
          end
        end
        TAIL_BUILD: begin
          if (tail_build) begin
            tail_crc_q   <= crc_result;
            tail_state_q <= TAIL_ISSUE;
          end
        end
        TAIL_ISSUE: begin
          if (tail_take) begin
            tail_state_q <= TAIL_WAIT;
          end
        end
        default: begin
          if (tail_resp_valid) begin
            if (tail_resp_ok) begin
              if (!tail_for_replay_q) begin
                written_tail_q <= tail_snapshot_q;
                released_tail  <= tail_snapshot_q;
              end
              tail_state_q <= TAIL_IDLE;
            end else if (tail_retries_q == 2'(RETRY_LIMIT)) begin
              tail_fatal_q <= 1'b1;
            end else begin
              tail_retries_q <= tail_retries_q + 2'd1;
              tail_state_q   <= TAIL_ISSUE;
            end
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Replay
  // ===========================================================================

  logic [31:0]   ptr_q;
  logic [31:0]   expect_q;
  logic [31:0]   last_session_q;
  logic [31:0]   scan_ptr_q;
  logic [31:0]   scan_expect_q;
  logic [31:0]   skip_ptr_q;
  logic [31:0]   bad_session_q;
  logic          scanning_q;
  logic [55:0]   record_desc_q;
  logic [31:0]   record_seq_q;
  logic [31:0]   record_session_q;
  logic [31:0]   record_watermark_q;
  logic [31:0]   record_crc_q;
  logic [15:0]   record_id_q;
  logic          header_ok_q;
  logic          marker_ok_q;
  logic          read_failed_q;
  logic [1:0]    read_retries_q;
  logic [31:0]   crc_q;
  logic          read_error_q;
  logic          fatal;
  logic [7:0]    record_len;
  logic [31:0]   record_next;
  logic [31:0]   scan_next;
  logic          descriptor_ok;
  logic          header_valid;
  logic          retry_read;
  logic          rp_ready;
  logic          rp_head;
  logic          rp_stream;
  logic [1:0]    record_slice;

  assign fatal       = record_fatal || marker_fatal_q || tail_fatal_q;
  assign write_fatal = fatal;

  assign record_len   = record_desc_q[DESC_LEN_LO +: 8];
  assign record_slice = record_desc_q[1:0];
  assign record_next  = nv_next(ptr_q, record_len);
  assign scan_next    = nv_next(scan_ptr_q, record_len);

  assign descriptor_ok = (record_desc_q[DESC_CHILDREN_LO +: 4] != 4'd0) &&
                         ({1'b0, record_desc_q[DESC_OFFSET_LO +: 8]} + {1'b0, record_len} <= 9'd255);

  // A header ends the journal unless every field fits the sequence being walked
  assign header_valid = header_ok_q && descriptor_ok && (record_session_q < session) &&
                        (scanning_q ? (record_seq_q == scan_expect_q) :
                                      ((record_seq_q == expect_q) && (record_session_q >= last_session_q)));

  assign retry_read = read_failed_q && (read_retries_q != 2'(RETRY_LIMIT));

  // Replay reads
  always_comb begin
    read_valid = 1'b0;
    read_addr  = ptr_q;
    read_beats = 9'd2;
    case (replay_state_q)
      REPLAY_TAIL_READ: begin
        read_valid = 1'b1;
        read_addr  = NV_TAIL_ADDR;
        read_beats = 9'd1;
      end
      REPLAY_HEADER_READ: begin
        read_valid = 1'b1;
        read_addr  = scanning_q ? scan_ptr_q : ptr_q;
      end
      REPLAY_MARKER_READ: begin
        read_valid = 1'b1;
        read_addr  = NV_MARKER_BASE + {18'd0, record_seq_q[9:0], 4'd0};
        read_beats = 9'd1;
      end
      REPLAY_STREAM_READ: begin
        read_valid = 1'b1;
        read_addr  = ptr_q + 32'd32;
        read_beats = {1'b0, record_len} + 9'd1;
      end
      default: begin
      end
    endcase
  end

  // Replay beats go straight from the read register to the owning slice
  assign rp_ready    = rp_in_ready[record_slice];
  assign rp_head     = (replay_state_q == REPLAY_STREAM_HEAD);
  assign rp_stream   = (replay_state_q == REPLAY_STREAM) && read_beat_valid;
  assign rp_in_valid = (rp_head || rp_stream) ? (4'b0001 << record_slice) : 4'b0000;
  assign rp_in_data  = rp_head ? {48'd0, record_id_q, 8'd0, record_desc_q} : read_beat_data;
  assign rp_in_last  = rp_stream && read_beat_last;

  always_comb begin
    case (replay_state_q)
      REPLAY_TAIL_BEAT,
      REPLAY_HEADER_BEAT0,
      REPLAY_HEADER_BEAT1,
      REPLAY_MARKER_BEAT: read_beat_ready = 1'b1;
      REPLAY_STREAM:      read_beat_ready = rp_ready;
      default:            read_beat_ready = 1'b0;
    endcase
  end

  assign replay_crc_use   = read_beat_valid && read_beat_ready &&
                            ((replay_state_q == REPLAY_TAIL_BEAT) ||
                             (replay_state_q == REPLAY_HEADER_BEAT1) ||
                             (replay_state_q == REPLAY_MARKER_BEAT));
  assign replay_crc_state = (replay_state_q == REPLAY_HEADER_BEAT1) ? crc_q : CRC32C_INIT;

  // One CRC of a whole beat serves the header and the delta beats
  assign beat_crc_state = (replay_state_q == REPLAY_HEADER_BEAT0) ? CRC32C_INIT : crc_q;

  assign replay_tail_request = (replay_state_q == REPLAY_TAIL_WRITE) && (tail_state_q == TAIL_IDLE) &&
                               !tail_for_replay_q;
  assign replay_tail_addr    = ptr_q;
  assign replay_tail_seq     = expect_q;

  assign replay_record_valid   = (replay_state_q == REPLAY_ACK);
  assign replay_record_address = ptr_q[25:4];
  assign replay_record_seq     = record_seq_q;
  assign replay_record_session = record_session_q;

  assign head_load      = (replay_state_q == REPLAY_END);
  assign head_load_addr = ptr_q;
  assign head_load_seq  = expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_state_q     <= REPLAY_NEED;
      session            <= 32'd0;
      ptr_q              <= NV_RING_BASE;
      expect_q           <= 32'd0;
      last_session_q     <= 32'd0;
      scan_ptr_q         <= NV_RING_BASE;
      scan_expect_q      <= 32'd0;
      skip_ptr_q         <= NV_RING_BASE;
      bad_session_q      <= 32'd0;
      scanning_q         <= 1'b0;
      record_desc_q      <= 56'd0;
      record_seq_q       <= 32'd0;
      record_session_q   <= 32'd0;
      record_watermark_q <= 32'd0;
      record_crc_q       <= 32'd0;
      record_id_q        <= 16'd0;
      header_ok_q        <= 1'b0;
      marker_ok_q        <= 1'b0;
      read_failed_q      <= 1'b0;
      read_retries_q     <= 2'd0;
      crc_q              <= CRC32C_INIT;
      read_error_q       <= 1'b0;
      rp_in_end_valid    <= 4'b0000;
      rp_in_keep         <= 1'b0;
      count_replayed     <= 1'b0;
      count_corrupt      <= 1'b0;
      corrupt_seq        <= 32'd0;
    end else begin
      rp_in_end_valid <= 4'b0000;
      count_replayed  <= 1'b0;
      count_corrupt   <= 1'b0;

      if (read_beat_valid && read_beat_ready && read_beat_error) begin
        read_failed_q <= 1'b1;
      end

      case (replay_state_q)
        REPLAY_NEED: begin
          if (start_replay) begin
            replay_state_q <= REPLAY_TAIL_READ;
          end
        end

        // Tail record, blank when its CRC fails
        REPLAY_TAIL_READ: begin
          read_failed_q <= 1'b0;
          if (read_take) begin
            replay_state_q <= REPLAY_TAIL_BEAT;
          end
        end
        REPLAY_TAIL_BEAT: begin
          if (read_beat_valid) begin
            if (crc_result == read_beat_data[127:96]) begin
              ptr_q    <= read_beat_data[31:0];
              expect_q <= read_beat_data[63:32];
              session  <= read_beat_data[95:64] + 32'd1;
            end else begin
              ptr_q    <= NV_RING_BASE;
              expect_q <= 32'd0;
              session  <= 32'd1;
            end
            replay_state_q <= REPLAY_TAIL_CHECK;
          end
        end
        REPLAY_TAIL_CHECK: begin
          if (!read_failed_q) begin
            read_retries_q <= 2'd0;
            replay_state_q <= REPLAY_TAIL_WRITE;
          end else if (retry_read) begin
            read_retries_q <= read_retries_q + 2'd1;
            replay_state_q <= REPLAY_TAIL_READ;
          end else begin
            read_error_q   <= 1'b1;
            replay_state_q <= REPLAY_STOPPED;
          end
        end
        REPLAY_TAIL_WRITE: begin
          if (fatal) begin
            replay_state_q <= REPLAY_STOPPED;
          end else if (replay_tail_done) begin
            last_session_q <= 32'd0;
            scanning_q     <= 1'b0;
            replay_state_q <= REPLAY_HEADER_READ;
          end
        end

        // Record header
        REPLAY_HEADER_READ: begin
          read_failed_q <= 1'b0;
          if (read_take) begin
            replay_state_q <= REPLAY_HEADER_BEAT0;
          end
        end
        REPLAY_HEADER_BEAT0: begin
          if (read_beat_valid) begin
            record_desc_q    <= read_beat_data[55:0];
            record_seq_q     <= read_beat_data[95:64];
            record_session_q <= read_beat_data[127:96];
            crc_q            <= beat_crc;
            replay_state_q   <= REPLAY_HEADER_BEAT1;
          end
        end
        REPLAY_HEADER_BEAT1: begin
          if (read_beat_valid) begin
            record_watermark_q <= read_beat_data[31:0];
            record_crc_q       <= read_beat_data[63:32];
            record_id_q        <= read_beat_data[79:64];
            header_ok_q        <= (crc_result == read_beat_data[127:96]);
            replay_state_q     <= REPLAY_HEADER_CHECK;
          end
        end
        REPLAY_HEADER_CHECK: begin
          if (read_failed_q) begin
            if (retry_read) begin
              read_retries_q <= read_retries_q + 2'd1;
              replay_state_q <= REPLAY_HEADER_READ;
            end else begin
              read_error_q   <= 1'b1;
              replay_state_q <= REPLAY_STOPPED;
            end
          end else begin
            read_retries_q <= 2'd0;
            if (!header_valid) begin
              replay_state_q <= REPLAY_END;
            end else if (!scanning_q) begin
              replay_state_q <= REPLAY_MARKER_READ;
            end else if (record_watermark_q > expect_q) begin
              // The bad record was durable, so it was corrupted afterwards and is skipped
              count_corrupt  <= 1'b1;
              corrupt_seq    <= expect_q;
              ptr_q          <= skip_ptr_q;
              expect_q       <= expect_q + 32'd1;
              last_session_q <= bad_session_q;
              scanning_q     <= 1'b0;
              replay_state_q <= REPLAY_HEADER_READ;
            end else begin
              scan_ptr_q     <= scan_next;
              scan_expect_q  <= scan_expect_q + 32'd1;
              replay_state_q <= REPLAY_HEADER_READ;
            end
          end
        end

        // Retire marker
        REPLAY_MARKER_READ: begin
          read_failed_q <= 1'b0;
          if (read_take) begin
            replay_state_q <= REPLAY_MARKER_BEAT;
          end
        end
        REPLAY_MARKER_BEAT: begin
          if (read_beat_valid) begin
            marker_ok_q    <= (read_beat_data[31:0] == MARKER_MAGIC) &&
                              (read_beat_data[63:32] == record_seq_q) &&
                              (read_beat_data[95:64] == record_session_q) &&
                              (crc_result == read_beat_data[127:96]);
            replay_state_q <= REPLAY_MARKER_CHECK;
          end
        end
        REPLAY_MARKER_CHECK: begin
          if (read_failed_q) begin
            if (retry_read) begin
              read_retries_q <= read_retries_q + 2'd1;
              replay_state_q <= REPLAY_MARKER_READ;
            end else begin
              read_error_q   <= 1'b1;
              replay_state_q <= REPLAY_STOPPED;
            end
          end else begin
            read_retries_q <= 2'd0;
            if (marker_ok_q) begin
              ptr_q          <= record_next;
              expect_q       <= expect_q + 32'd1;
              last_session_q <= record_session_q;
              replay_state_q <= REPLAY_HEADER_READ;
            end else begin
              replay_state_q <= REPLAY_STREAM_HEAD;
            end
          end
        end

        // Record to its slice
        REPLAY_STREAM_HEAD: begin
          if (rp_ready) begin
            crc_q          <= CRC32C_INIT;
            replay_state_q <= REPLAY_STREAM_READ;
          end
        end
        REPLAY_STREAM_READ: begin
          read_failed_q <= 1'b0;
          if (read_take) begin
            replay_state_q <= REPLAY_STREAM;
          end
        end
        REPLAY_STREAM: begin
          if (read_beat_valid && rp_ready) begin
            crc_q <= beat_crc;
            if (read_beat_last) begin
              replay_state_q <= REPLAY_STREAM_END;
            end
          end
        end
        REPLAY_STREAM_END: begin
          rp_in_end_valid[record_slice] <= 1'b1;
          rp_in_keep                    <= !read_failed_q && (~crc_q == record_crc_q);
          if (read_failed_q) begin
            if (retry_read) begin
              read_retries_q <= read_retries_q + 2'd1;
              replay_state_q <= REPLAY_STREAM_HEAD;
            end else begin
              read_error_q   <= 1'b1;
              replay_state_q <= REPLAY_STOPPED;
            end
          end else begin
            read_retries_q <= 2'd0;
            if (~crc_q == record_crc_q) begin
              replay_state_q <= REPLAY_ACK;
            end else begin
              // Look ahead for a later header whose watermark covers this record
              scanning_q     <= 1'b1;
              skip_ptr_q     <= record_next;
              scan_ptr_q     <= record_next;
              scan_expect_q  <= expect_q + 32'd1;
              bad_session_q  <= record_session_q;
              replay_state_q <= REPLAY_HEADER_READ;
            end
          end
        end
        REPLAY_ACK: begin
          if (replay_ack) begin
            count_replayed <= 1'b1;
            ptr_q          <= record_next;
            expect_q       <= expect_q + 32'd1;
            last_session_q <= record_session_q;
            replay_state_q <= REPLAY_HEADER_READ;
          end
        end

        REPLAY_END: begin
          replay_state_q <= REPLAY_DONE;
        end
        default: begin
        end
      endcase
    end
  end

  assign seq_open    = (replay_state_q == REPLAY_DONE) && !fatal;
  assign need_replay = (replay_state_q == REPLAY_NEED);
  assign replay_busy = (replay_state_q != REPLAY_NEED) && (replay_state_q != REPLAY_DONE) &&
                       (replay_state_q != REPLAY_STOPPED);
  assign read_error  = read_error_q;

  // Registered like the sequencer's, so that rewrites in cycles running count twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_retry <= 1'b0;
    end else begin
      count_retry <= marker_rewrite ||
                     ((tail_state_q == TAIL_WAIT) && tail_resp_valid && !tail_resp_ok &&
                      (tail_retries_q != 2'(RETRY_LIMIT)));
    end
  end

endmodule
