// =============================================================================
// plj_axi_master.sv : AXI4 master for journal writes and replay reads
// =============================================================================

module plj_axi_master #(
  parameter int QUEUE_W        = 1,
  parameter int BURST_DEPTH    = 4,
  parameter int RESPONSE_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // Write address, data and response
  output logic               nv_awvalid,
  input  logic               nv_awready,
  output logic [31:0]        nv_awaddr,
  output logic [7:0]         nv_awlen,
  output logic               nv_wvalid,
  input  logic               nv_wready,
  output logic [127:0]       nv_wdata,
  output logic               nv_wlast,
  input  logic               nv_bvalid,
  output logic               nv_bready,
  input  logic               nv_bresp_error,

  // Read address and data
  output logic               nv_arvalid,
  input  logic               nv_arready,
  output logic [31:0]        nv_araddr,
  output logic [7:0]         nv_arlen,
  input  logic               nv_rvalid,
  output logic               nv_rready,
  input  logic [127:0]       nv_rdata,
  input  logic               nv_rresp_error,

  // Record jobs
  input  logic               record_valid,
  input  logic [QUEUE_W-1:0] record_ptr,
  input  logic [1:0]         record_slice,
  input  logic [4:0]         record_slot,
  input  logic [55:0]        record_desc,
  input  logic [15:0]        record_id,
  input  logic [31:0]        record_crc,
  input  logic [31:0]        record_seq,
  input  logic [31:0]        record_addr,
  input  logic [31:0]        session,
  input  logic [31:0]        watermark,
  output logic               record_take,
  output logic [QUEUE_W-1:0] header_ptr,
  input  logic [55:0]        header_desc,
  input  logic [15:0]        header_id,
  input  logic [31:0]        header_crc,
  input  logic [31:0]        header_seq,
  output logic               record_resp_valid,
  output logic [QUEUE_W-1:0] record_resp_ptr,
  output logic               record_resp_ok,
  output logic               record_resp_last,

  // Intent beat CRC, shared with the replay
  output logic [127:0]       intent_beat,
  input  logic [31:0]        intent_crc,

  // Marker and tail jobs. A marker's beat is the walker's oldest without its W transfer, and the
  // tail record is held by the walker until its response.
  input  logic               marker_valid,
  input  logic [31:0]        marker_addr,
  input  logic [127:0]       marker_data,
  output logic               marker_take,
  output logic               marker_beat,
  output logic               marker_resp_valid,
  output logic               marker_resp_ok,
  input  logic               tail_valid,
  input  logic [127:0]       tail_data,
  output logic               tail_take,
  output logic               tail_resp_valid,
  output logic               tail_resp_ok,

  // Delta streams from the slices
  output logic [3:0]         seq_rd_valid,
  output logic [4:0]         seq_rd_slot,
  input  logic [3:0]         seq_data_valid,
  input  logic [511:0]       seq_data,
  output logic [3:0]         seq_data_ready,

  // Reads
  input  logic               read_valid,
  input  logic [31:0]        read_addr,
  input  logic [8:0]         read_beats,
  output logic               read_take,
  output logic               read_beat_valid,
  output logic [127:0]       read_beat_data,
  output logic               read_beat_error,
  output logic               read_beat_last,
  input  logic               read_beat_ready
);

  import plj_pkg::*;

  localparam int BURST_W    = $clog2(BURST_DEPTH);
  localparam int RESPONSE_W = $clog2(RESPONSE_DEPTH);

  typedef enum logic [1:0] {
    KIND_RECORD,
    KIND_MARKER,
    KIND_TAIL
  } kind_t;

  // ===========================================================================
  // Job selection
  // ===========================================================================

  // Up to four jobs wait for their data beats, so that the next record is taken while the current one
  // still streams. Two of them at most are records, which keep their header fields here.
  kind_t              context_kind_q      [4];
  logic [QUEUE_W-1:0] context_ptr_q       [4];
  logic [1:0]         context_write_q;
  logic [1:0]         context_read_q;
  logic [2:0]         context_count_q;
  logic               context_pop;
  logic [31:0]        header_watermark_q  [2];
  logic [31:0]        header_crc_q        [2];
  logic               header_write_q;
  logic               header_read_q;
  logic [1:0]         header_count_q;
  logic               header_pop;
  logic               job_take;

  logic               job_active_q;
  kind_t              job_kind_q;
  logic [QUEUE_W-1:0] job_ptr_q;
  logic [31:0]        job_addr_q;
  logic [8:0]         job_left_q;
  logic [1:0]         job_inline_q;
  logic               header_pending_q;
  logic               header_slot_q;
  logic [31:0]        intent_crc_q;
  logic [15:0]        header_id_q;
  logic [31:0]        header_data_crc_q;
  logic               next_valid_q;
  logic [31:0]        header_low_crc;
  logic               take_allowed;

  assign intent_beat  = {session, record_seq, 8'h00, record_desc};
  assign take_allowed = !job_active_q && !header_pending_q && (context_count_q != 3'd4);
  assign job_take     = tail_take || marker_take || record_take;

  // Tail record first, then markers, then records
  always_comb begin
    tail_take   = 1'b0;
    marker_take = 1'b0;
    record_take = 1'b0;
    if (take_allowed) begin
      if (tail_valid) begin
        tail_take = 1'b1;
      end else if (marker_valid) begin
        marker_take = 1'b1;
      end else if (record_valid) begin
        record_take = !next_valid_q && (header_count_q != 2'd2);
      end
    end
  end

  // Header CRC in two steps: beat 0 here, bytes 0 to 11 of beat 1 on the next cycle
  plj_crc32c #(
    .WIDTH (96)
  ) u_header_crc (
    .state (intent_crc_q),
    .data  ({16'h0000, header_id_q, header_data_crc_q, header_watermark_q[header_slot_q]}),
    .crc   (header_low_crc)
  );

  always_ff @(posedge clk) begin
    if (record_take) begin
      intent_crc_q      <= intent_crc;
      header_id_q       <= record_id;
      header_data_crc_q <= record_crc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending_q <= 1'b0;
      header_slot_q    <= 1'b0;
    end else begin
      header_pending_q <= record_take;
      header_slot_q    <= header_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      context_kind_q[context_write_q] <= tail_take ? KIND_TAIL : marker_take ? KIND_MARKER : KIND_RECORD;
      context_ptr_q[context_write_q]  <= record_ptr;
    end
    if (record_take) begin
      header_watermark_q[header_write_q] <= watermark;
    end
    if (header_pending_q) begin
      header_crc_q[header_slot_q] <= ~header_low_crc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_write_q <= 2'd0;
      context_read_q  <= 2'd0;
      context_count_q <= 3'd0;
      header_write_q  <= 1'b0;
      header_read_q   <= 1'b0;
      header_count_q  <= 2'd0;
    end else begin
      if (job_take) begin
        context_write_q <= context_write_q + 2'd1;
      end
      if (context_pop) begin
        context_read_q <= context_read_q + 2'd1;
      end
      context_count_q <= context_count_q + 3'(job_take) - 3'(context_pop);
      if (record_take) begin
        header_write_q <= !header_write_q;
      end
      if (header_pop) begin
        header_read_q <= !header_read_q;
      end
      header_count_q <= header_count_q + 2'(record_take) - 2'(header_pop);
    end
  end

  // ===========================================================================
  // Write address
  // ===========================================================================

  logic [8:0]          to_boundary;
  logic [8:0]          burst_beats;
  logic [1:0]          burst_inline;
  logic                burst_last;
  logic                burst_issue;
  logic [BURST_W:0]    burst_count_q;
  logic [RESPONSE_W:0] response_count_q;
  logic                burst_pop;
  logic                response_pop;

  assign to_boundary  = 9'd256 - {1'b0, job_addr_q[11:4]};
  assign burst_beats  = (job_left_q < to_boundary) ? job_left_q : to_boundary;
  assign burst_inline = (burst_beats < {7'd0, job_inline_q}) ? burst_beats[1:0] : job_inline_q;
  assign burst_last   = (job_left_q == burst_beats);
  assign burst_issue  = job_active_q && (!nv_awvalid || nv_awready) &&
                        (burst_count_q < (BURST_W + 1)'(BURST_DEPTH)) &&
                        (response_count_q < (RESPONSE_W + 1)'(RESPONSE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active_q <= 1'b0;
      job_kind_q   <= KIND_RECORD;
      job_ptr_q    <= '0;
      job_addr_q   <= 32'd0;
      job_left_q   <= 9'd0;
      job_inline_q <= 2'd0;
      nv_awvalid   <= 1'b0;
      nv_awaddr    <= 32'd0;
      nv_awlen     <= 8'd0;
    end else begin
      if (tail_take) begin
        job_active_q <= 1'b1;
        job_kind_q   <= KIND_TAIL;
        job_addr_q   <= NV_TAIL_ADDR;
        job_left_q   <= 9'd1;
        job_inline_q <= 2'd1;
      end else if (marker_take) begin
        job_active_q <= 1'b1;
        job_kind_q   <= KIND_MARKER;
        job_addr_q   <= marker_addr;
        job_left_q   <= 9'd1;
        job_inline_q <= 2'd1;
      end else if (record_take) begin
        job_active_q <= 1'b1;
        job_kind_q   <= KIND_RECORD;
        job_ptr_q    <= record_ptr;
        job_addr_q   <= record_addr;
        job_left_q   <= {1'b0, record_desc[DESC_LEN_LO +: 8]} + 9'd3;
        job_inline_q <= 2'd2;
      end else if (burst_issue) begin
        job_addr_q   <= job_addr_q + {19'd0, burst_beats, 4'd0};
        job_left_q   <= job_left_q - burst_beats;
        job_inline_q <= job_inline_q - burst_inline;
        if (burst_last) begin
          job_active_q <= 1'b0;
        end
      end

      if (burst_issue) begin
        nv_awvalid <= 1'b1;
        nv_awaddr  <= job_addr_q;
        nv_awlen   <= 8'(burst_beats - 9'd1);
      end else if (nv_awready) begin
        nv_awvalid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Burst and response queues
  // ===========================================================================

  logic [8:0]            burst_beats_q     [BURST_DEPTH];
  logic [1:0]            burst_inline_q    [BURST_DEPTH];
  logic                  burst_job_last_q  [BURST_DEPTH];
  logic [BURST_W-1:0]    burst_write_q;
  logic [BURST_W-1:0]    burst_read_q;
  kind_t                 response_kind_q   [RESPONSE_DEPTH];
  logic [QUEUE_W-1:0]    response_ptr_q    [RESPONSE_DEPTH];
  logic                  response_last_q   [RESPONSE_DEPTH];
  logic [RESPONSE_W-1:0] response_write_q;
  logic [RESPONSE_W-1:0] response_read_q;

  always_ff @(posedge clk) begin
    if (burst_issue) begin
      burst_beats_q[burst_write_q]      <= burst_beats;
      burst_inline_q[burst_write_q]     <= burst_inline;
      burst_job_last_q[burst_write_q]   <= burst_last;
      response_kind_q[response_write_q] <= job_kind_q;
      response_ptr_q[response_write_q]  <= job_ptr_q;
      response_last_q[response_write_q] <= burst_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_write_q    <= '0;
      burst_read_q     <= '0;
      burst_count_q    <= '0;
      response_write_q <= '0;
      response_read_q  <= '0;
      response_count_q <= '0;
    end else begin
      if (burst_issue) begin
        burst_write_q    <= burst_write_q + BURST_W'(1);
        response_write_q <= response_write_q + RESPONSE_W'(1);
      end
      if (burst_pop) begin
        burst_read_q <= burst_read_q + BURST_W'(1);
      end
      if (response_pop) begin
        response_read_q <= response_read_q + RESPONSE_W'(1);
      end
      burst_count_q    <= burst_count_q + (BURST_W + 1)'(burst_issue) - (BURST_W + 1)'(burst_pop);
      response_count_q <= response_count_q + (RESPONSE_W + 1)'(burst_issue) -
                          (RESPONSE_W + 1)'(response_pop);
    end
  end

  // ===========================================================================
  // Delta streams
  // ===========================================================================

  // The next record's slice is told to read as soon as it differs from the slice still streaming, so
  // its first beat waits at the slice port when the stream changes over.
  logic [127:0] delta_data_q [2];
  logic         delta_write_q;
  logic         delta_read_q;
  logic [1:0]   delta_count_q;
  logic [1:0]   delta_count_next;
  logic         delta_push;
  logic         delta_pop;
  logic         stream_active_q;
  logic [1:0]   stream_slice_q;
  logic [8:0]   stream_left_q;
  logic         stream_active_next;
  logic [1:0]   stream_slice_next;
  logic         stream_done;
  logic         next_issued_q;
  logic [1:0]   next_slice_q;
  logic [4:0]   next_slot_q;
  logic [8:0]   next_beats_q;
  logic         promote;
  logic         read_request;

  assign delta_push   = |(seq_data_valid & seq_data_ready);
  assign stream_done  = delta_push && (stream_left_q == 9'd1);
  assign promote      = next_valid_q && (!stream_active_q || stream_done);
  assign read_request = next_valid_q && !next_issued_q && (promote || (next_slice_q != stream_slice_q));

  assign stream_active_next = promote || (stream_active_q && !stream_done);
  assign stream_slice_next  = promote ? next_slice_q : stream_slice_q;
  assign delta_count_next   = delta_count_q + 2'(delta_push) - 2'(delta_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q    <= 1'b0;
      next_issued_q   <= 1'b0;
      next_slice_q    <= 2'd0;
      next_slot_q     <= 5'd0;
      next_beats_q    <= 9'd0;
      stream_active_q <= 1'b0;
      stream_slice_q  <= 2'd0;
      stream_left_q   <= 9'd0;
      seq_rd_valid    <= 4'b0000;
      seq_rd_slot     <= 5'd0;
      seq_data_ready  <= 4'b0000;
      delta_write_q   <= 1'b0;
      delta_read_q    <= 1'b0;
      delta_count_q   <= 2'd0;
    end else begin
      seq_rd_valid <= 4'b0000;
      if (read_request) begin
        seq_rd_valid[next_slice_q] <= 1'b1;
        seq_rd_slot                <= next_slot_q;
      end

      if (record_take) begin
        next_valid_q  <= 1'b1;
        next_issued_q <= 1'b0;
        next_slice_q  <= record_slice;
        next_slot_q   <= record_slot;
        next_beats_q  <= {1'b0, record_desc[DESC_LEN_LO +: 8]} + 9'd1;
      end else if (promote) begin
        next_valid_q <= 1'b0;
      end else if (read_request) begin
        next_issued_q <= 1'b1;
      end

      if (promote) begin
        stream_left_q <= next_beats_q;
      end else if (delta_push) begin
        stream_left_q <= stream_left_q - 9'd1;
      end
      stream_active_q <= stream_active_next;
      stream_slice_q  <= stream_slice_next;

      // Ready is registered, so it is given only when the beat it admits has room
      seq_data_ready <= 4'b0000;
      if (stream_active_next && (delta_count_next != 2'd2)) begin
        seq_data_ready[stream_slice_next] <= 1'b1;
      end

      if (delta_push) begin
        delta_write_q <= !delta_write_q;
      end
      if (delta_pop) begin
        delta_read_q <= !delta_read_q;
      end
      delta_count_q <= delta_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_push) begin
      delta_data_q[delta_write_q] <= seq_data[128*stream_slice_q +: 128];
    end
  end

  // ===========================================================================
  // Write data
  // ===========================================================================

  logic [8:0]   beat_count_q;
  logic [1:0]   inline_done_q;
  logic [1:0]   job_inline_done_q;
  kind_t        beat_kind;
  logic         burst_ready;
  logic         beat_inline;
  logic         beat_available;
  logic         beat_load;
  logic         beat_last;
  logic [127:0] inline_beat;

  assign beat_kind  = context_kind_q[context_read_q];
  assign header_ptr = context_ptr_q[context_read_q];

  always_comb begin
    case (beat_kind)
      KIND_MARKER: inline_beat = marker_data;
      KIND_TAIL:   inline_beat = tail_data;
      default: begin
        if (job_inline_done_q == 2'd0) begin
          inline_beat = {session, header_seq, 8'h00, header_desc};
        end else begin
          inline_beat = {header_crc_q[header_read_q], 16'h0000, header_id, header_crc,
                         header_watermark_q[header_read_q]};
        end
      end
    endcase
  end

  // A record's first burst reaches the W side two cycles after its take, when its header CRC is already
  // written, so inline beats never wait.
  assign burst_ready    = (burst_count_q != '0);
  assign beat_inline    = (inline_done_q < burst_inline_q[burst_read_q]);
  assign beat_available = burst_ready && (beat_inline || (delta_count_q != 2'd0));
  assign beat_load      = beat_available && (!nv_wvalid || nv_wready);
  assign beat_last      = (beat_count_q + 9'd1 == burst_beats_q[burst_read_q]);
  assign burst_pop      = beat_load && beat_last;
  assign context_pop    = burst_pop && burst_job_last_q[burst_read_q];
  assign header_pop     = context_pop && (beat_kind == KIND_RECORD);
  assign delta_pop      = beat_load && !beat_inline;
  assign marker_beat    = beat_load && (beat_kind == KIND_MARKER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count_q      <= 9'd0;
      inline_done_q     <= 2'd0;
      job_inline_done_q <= 2'd0;
      nv_wvalid         <= 1'b0;
      nv_wlast          <= 1'b0;
      nv_wdata          <= 128'd0;
    end else begin
      if (beat_load) begin
        nv_wvalid <= 1'b1;
        nv_wlast  <= beat_last;
        nv_wdata  <= beat_inline ? inline_beat : delta_data_q[delta_read_q];
        if (beat_last) begin
          beat_count_q  <= 9'd0;
          inline_done_q <= 2'd0;
        end else begin
          beat_count_q  <= beat_count_q + 9'd1;
          inline_done_q <= inline_done_q + 2'(beat_inline);
        end
        if (context_pop) begin
          job_inline_done_q <= 2'd0;
        end else if (beat_inline) begin
          job_inline_done_q <= job_inline_done_q + 2'd1;
        end
      end else if (nv_wready) begin
        nv_wvalid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Write responses
  // ===========================================================================

  kind_t response_kind;

  assign response_pop  = nv_bvalid && nv_bready && (response_count_q != '0);
  assign response_kind = response_kind_q[response_read_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nv_bready         <= 1'b0;
      record_resp_valid <= 1'b0;
      record_resp_ptr   <= '0;
      record_resp_ok    <= 1'b0;
      record_resp_last  <= 1'b0;
      marker_resp_valid <= 1'b0;
      marker_resp_ok    <= 1'b0;
      tail_resp_valid   <= 1'b0;
      tail_resp_ok      <= 1'b0;
    end else begin
      nv_bready         <= 1'b1;
      record_resp_valid <= response_pop && (response_kind == KIND_RECORD);
      marker_resp_valid <= response_pop && (response_kind == KIND_MARKER);
      tail_resp_valid   <= response_pop && (response_kind == KIND_TAIL);
      if (response_pop) begin
        record_resp_ptr  <= response_ptr_q[response_read_q];
        record_resp_last <= response_last_q[response_read_q];
        record_resp_ok   <= !nv_bresp_error;
        marker_resp_ok   <= !nv_bresp_error;
        tail_resp_ok     <= !nv_bresp_error;
      end
    end
  end

  // ===========================================================================
  // Reads
  // ===========================================================================

  // Replay reads take one beat in two cycles, which keeps the read buffer to one register.
  logic [31:0] read_addr_q;
  logic [8:0]  read_issue_left_q;
  logic [8:0]  read_receive_left_q;
  logic [8:0]  read_to_boundary;
  logic [8:0]  read_burst_beats;
  logic        read_issue;
  logic        read_push;
  logic        read_pop;

  assign read_take        = read_valid && (read_receive_left_q == 9'd0);
  assign read_to_boundary = 9'd256 - {1'b0, read_addr_q[11:4]};
  assign read_burst_beats = (read_issue_left_q < read_to_boundary) ? read_issue_left_q : read_to_boundary;
  assign read_issue       = (read_issue_left_q != 9'd0) && (!nv_arvalid || nv_arready);
  assign read_push        = nv_rvalid && nv_rready;
  assign read_pop         = read_beat_valid && read_beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q         <= 32'd0;
      read_issue_left_q   <= 9'd0;
      read_receive_left_q <= 9'd0;
      nv_arvalid          <= 1'b0;
      nv_araddr           <= 32'd0;
      nv_arlen            <= 8'd0;
      nv_rready           <= 1'b0;
      read_beat_valid     <= 1'b0;
      read_beat_error     <= 1'b0;
      read_beat_last      <= 1'b0;
    end else begin
      if (read_take) begin
        read_addr_q         <= read_addr;
        read_issue_left_q   <= read_beats;
        read_receive_left_q <= read_beats;
      end else begin
        if (read_issue) begin
          read_addr_q       <= read_addr_q + {19'd0, read_burst_beats, 4'd0};
          read_issue_left_q <= read_issue_left_q - read_burst_beats;
        end
        if (read_push) begin
          read_receive_left_q <= read_receive_left_q - 9'd1;
        end
      end

      if (read_issue) begin
        nv_arvalid <= 1'b1;
        nv_araddr  <= read_addr_q;
        nv_arlen   <= 8'(read_burst_beats - 9'd1);
      end else if (nv_arready) begin
        nv_arvalid <= 1'b0;
      end

      nv_rready <= !read_push && (!read_beat_valid || read_pop);
      if (read_push) begin
        read_beat_valid <= 1'b1;
        read_beat_error <= nv_rresp_error;
        read_beat_last  <= (read_receive_left_q == 9'd1);
      end else if (read_pop) begin
        read_beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_beat_data <= nv_rdata;
    end
  end

endmodule
