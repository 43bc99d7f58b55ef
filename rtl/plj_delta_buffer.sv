// =============================================================================
// plj_delta_buffer.sv : two record buffers and their read streams
// =============================================================================

module plj_delta_buffer (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Allocation of a buffer to a new record
  input  logic                       alloc_valid,
  input  logic                       alloc_replay,
  input  logic [79:0]                alloc_header,
  output logic                       free_any,

  // Fill
  input  logic                       fill_valid,
  input  logic                       fill_last,
  input  logic [127:0]               fill_data,
  input  logic                       crc_valid,
  input  logic [31:0]                crc_value,
  input  logic                       drop,
  input  logic                       slot_valid,
  input  logic [plj_pkg::SLOT_W-1:0] slot_value,

  // Oldest record waiting for its sequencer request
  output logic                       request_valid,
  output logic                       request_replay,
  output logic [plj_pkg::SLOT_W-1:0] request_slot,
  output logic [55:0]                request_desc,
  output logic [15:0]                request_id,
  output logic [31:0]                request_crc,
  input  logic                       request_taken,

  // Release of a durable record
  input  logic                       durable_valid,
  input  logic [plj_pkg::SLOT_W-1:0] durable_slot,

  // Journal stream
  input  logic                       seq_start,
  input  logic [plj_pkg::SLOT_W-1:0] seq_slot,
  output logic                       seq_idle,
  output logic                       seq_data_valid,
  input  logic                       seq_data_ready,
  output logic [127:0]               seq_data,
  output logic                       seq_data_last,

  // Replay presentation stream
  input  logic                       present_start,
  input  logic [plj_pkg::SLOT_W-1:0] present_slot,
  input  logic [31:0]                present_tag,
  output logic                       present_idle,
  output logic                       present_done,
  output logic                       raid_rp_valid,
  input  logic                       raid_rp_ready,
  output logic [127:0]               raid_rp_data,
  output logic                       raid_rp_last
);

  localparam int SLOT_W = plj_pkg::SLOT_W;

  // Stream 0 drains to the journal port, stream 1 presents replayed records
  localparam int JOURNAL = 0;
  localparam int PRESENT = 1;

  // ===========================================================================
  // Buffer records
  // ===========================================================================

  logic [1:0]        busy;
  logic [1:0]        replay;
  logic [1:0]        complete;
  logic [1:0]        slotted;
  logic [1:0]        requested;
  logic [SLOT_W-1:0] buffer_slot [2];
  logic [79:0]       header      [2];
  logic [31:0]       record_crc  [2];

  logic              fill_buffer;
  logic [7:0]        fill_address;
  logic              last_buffer;
  logic              older;
  logic              request_buffer;
  logic              alloc_buffer;
  logic [1:0]        alloc_write;
  logic [1:0]        release_buffer;
  logic [1:0]        durable_hit;
  logic [1:0]        stream_done_buffer;

  assign free_any     = ~busy[0] | ~busy[1];
  assign alloc_buffer = busy[0];
  assign alloc_write  = {alloc_valid & alloc_buffer, alloc_valid & ~alloc_buffer};

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_record
    logic header_clk;
    logic crc_clk;

    assign durable_hit[buffer]    = durable_valid & busy[buffer] & slotted[buffer] & ~replay[buffer] &
                                    (buffer_slot[buffer] == durable_slot);
    assign release_buffer[buffer] = durable_hit[buffer] | stream_done_buffer[buffer] | (drop & (fill_buffer == buffer));

    plj_clock_gate u_header_gate (
      .clk     (clk),
      .enable  (alloc_write[buffer]),
      .scan_en (scan_en),
      .gclk    (header_clk)
    );

    plj_clock_gate u_crc_gate (
      .clk     (clk),
      .enable  (crc_valid & (last_buffer == buffer)),
      .scan_en (scan_en),
      .gclk    (crc_clk)
    );

    logic [79:0] header_q;
    logic [31:0] crc_q;

    always_ff @(posedge header_clk) begin
      header_q <= alloc_header;
    end

    always_ff @(posedge crc_clk) begin
      crc_q <= crc_value;
    end

    assign header[buffer]     = header_q;
    assign record_crc[buffer] = crc_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[buffer]        <= 1'b0;
        replay[buffer]      <= 1'b0;
        complete[buffer]    <= 1'b0;
        slotted[buffer]     <= 1'b0;
        requested[buffer]   <= 1'b0;
        buffer_slot[buffer] <= '0;
      end else if (alloc_write[buffer]) begin
        busy[buffer]      <= 1'b1;
        replay[buffer]    <= alloc_replay;
        complete[buffer]  <= 1'b0;
        slotted[buffer]   <= 1'b0;
        requested[buffer] <= 1'b0;
      end else if (release_buffer[buffer]) begin
        busy[buffer] <= 1'b0;
      end else begin
        if ((crc_valid & ~replay[buffer] & (last_buffer == buffer)) | (fill_valid & fill_last & replay[buffer] & (fill_buffer == buffer))) begin
          complete[buffer] <= 1'b1;
        end
        if (slot_valid & (fill_buffer == buffer)) begin
          slotted[buffer]     <= 1'b1;
          buffer_slot[buffer] <= slot_value;
        end
        if (request_taken & (request_buffer == buffer)) begin
          requested[buffer] <= 1'b1;
        end
      end
    end
  end

  // The record's CRC arrives after its last beat, by which time the next
  // record may already own the fill pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer  <= 1'b0;
      fill_address <= '0;
      last_buffer  <= 1'b0;
      older        <= 1'b0;
    end else begin
      if (alloc_valid) begin
        fill_buffer  <= alloc_buffer;
        fill_address <= '0;
      end else if (fill_valid) begin
        fill_address <= fill_address + 8'd1;
      end
      if (fill_valid & fill_last) begin
        last_buffer <= fill_buffer;
      end
      if (alloc_valid) begin
        older <= (busy[~alloc_buffer] & ~release_buffer[~alloc_buffer]) ? ~alloc_buffer : alloc_buffer;
      end else if (release_buffer[older]) begin
        older <= ~older;
      end
    end
  end

  // ===========================================================================
  // Request order
  // ===========================================================================

  assign request_buffer = (busy[older] & ~requested[older]) ? older : ~older;
  assign request_valid  = busy[request_buffer] & complete[request_buffer] & slotted[request_buffer] & ~requested[request_buffer];
  assign request_replay = replay[request_buffer];
  assign request_slot   = buffer_slot[request_buffer];
  assign request_desc   = header[request_buffer][55:0];
  assign request_id     = header[request_buffer][79:64];
  assign request_crc    = replay[request_buffer] ? 32'd0 : record_crc[request_buffer];

  // ===========================================================================
  // Read streams
  // ===========================================================================

  // Each stream is a stall-able pipeline: the SRAM output holds its last read,
  // the pin register holds until the output stage takes it, and a skid
  // register at the output keeps the port ready off every path but the last.
  logic [1:0]        stream_start;
  logic [1:0]        stream_start_buffer;
  logic [7:0]        stream_start_len [2];
  logic [1:0]        stream_active;
  logic [1:0]        stream_buffer;
  logic [7:0]        issue_address [2];
  logic [8:0]        issue_left    [2];
  logic [1:0]        issue;
  logic [1:0]        sram_valid;
  logic [1:0]        sram_last;
  logic [1:0]        pin_valid;
  logic [1:0]        pin_last;
  logic [1:0]        sram_move;
  logic [1:0]        pin_move;
  logic [1:0]        head_pending;
  logic [31:0]       head_tag;
  logic [1:0]        in_valid;
  logic [1:0]        in_last;
  logic [127:0]      in_data [2];
  logic [1:0]        in_ready;
  logic [1:0]        out_valid;
  logic [1:0]        out_last;
  logic [127:0]      out_data [2];
  logic [1:0]        out_ready;
  logic [1:0]        skid_valid;
  logic [1:0]        skid_last;
  logic [1:0]        out_fire;
  logic [1:0]        stream_done;
  logic [127:0]      pin_data [2];

  logic              seq_buffer;
  logic              seq_found;
  logic              present_buffer;
  logic              present_found;

  assign seq_found      = (busy[0] & ~replay[0] & slotted[0] & (buffer_slot[0] == seq_slot)) | (busy[1] & ~replay[1] & slotted[1] & (buffer_slot[1] == seq_slot));
  assign seq_buffer     = busy[1] & ~replay[1] & slotted[1] & (buffer_slot[1] == seq_slot);
  assign present_found  = (busy[0] & replay[0] & slotted[0] & (buffer_slot[0] == present_slot)) | (busy[1] & replay[1] & slotted[1] & (buffer_slot[1] == present_slot));
  assign present_buffer = busy[1] & replay[1] & slotted[1] & (buffer_slot[1] == present_slot);

  assign stream_start[JOURNAL]        = seq_start & seq_found;
  assign stream_start_buffer[JOURNAL] = seq_buffer;
  assign stream_start_len[JOURNAL]    = header[seq_buffer][55:48];
  assign stream_start[PRESENT]        = present_start & present_found;
  assign stream_start_buffer[PRESENT] = present_buffer;
  assign stream_start_len[PRESENT]    = header[present_buffer][55:48];

  assign out_ready[JOURNAL] = seq_data_ready;
  assign out_ready[PRESENT] = raid_rp_ready;

  // Beat 0 of a presentation carries the descriptor, id and new grant tag
  logic tag_clk;

  plj_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (present_start),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    head_tag <= present_tag;
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic skid_clk;
    logic out_clk;

    assign in_valid[stream]  = head_pending[stream] | pin_valid[stream];
    assign in_last[stream]   = ~head_pending[stream] & pin_last[stream];
    assign in_data[stream]   = head_pending[stream] ? {head_tag, 16'd0, header[stream_buffer[stream]]} : pin_data[stream_buffer[stream]];
    assign in_ready[stream]  = ~skid_valid[stream];
    assign pin_move[stream]  = pin_valid[stream] & ~head_pending[stream] & in_ready[stream];
    assign sram_move[stream] = sram_valid[stream] & (~pin_valid[stream] | pin_move[stream]);
    assign issue[stream]     = stream_active[stream] & (issue_left[stream] != '0) & (~sram_valid[stream] | sram_move[stream]);
    assign out_fire[stream]  = out_valid[stream] & out_ready[stream];
    assign stream_done[stream] = out_fire[stream] & out_last[stream];

    // Issue and pipeline control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_active[stream] <= 1'b0;
        stream_buffer[stream] <= 1'b0;
        issue_address[stream] <= '0;
        issue_left[stream]    <= '0;
        head_pending[stream]  <= 1'b0;
        sram_valid[stream]    <= 1'b0;
        sram_last[stream]     <= 1'b0;
        pin_valid[stream]     <= 1'b0;
        pin_last[stream]      <= 1'b0;
      end else begin
        if (stream_start[stream]) begin
          stream_active[stream] <= 1'b1;
          stream_buffer[stream] <= stream_start_buffer[stream];
          issue_address[stream] <= '0;
          issue_left[stream]    <= {1'b0, stream_start_len[stream]} + 9'd1;
          head_pending[stream]  <= (stream == PRESENT);
        end else begin
          if (stream_done[stream]) begin
            stream_active[stream] <= 1'b0;
          end
          if (issue[stream]) begin
            issue_address[stream] <= issue_address[stream] + 8'd1;
            issue_left[stream]    <= issue_left[stream] - 9'd1;
          end
          if (head_pending[stream] & in_ready[stream]) begin
            head_pending[stream] <= 1'b0;
          end
        end
        if (issue[stream]) begin
          sram_valid[stream] <= 1'b1;
          sram_last[stream]  <= (issue_left[stream] == 9'd1);
        end else if (sram_move[stream]) begin
          sram_valid[stream] <= 1'b0;
        end
        if (sram_move[stream]) begin
          pin_valid[stream] <= 1'b1;
          pin_last[stream]  <= sram_last[stream];
        end else if (pin_move[stream]) begin
          pin_valid[stream] <= 1'b0;
        end
      end
    end

    // Output register and skid register
    plj_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (in_valid[stream] & in_ready[stream] & out_valid[stream] & ~out_ready[stream]),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    logic [127:0] skid_q;
    logic [127:0] out_q;

    always_ff @(posedge skid_clk) begin
      skid_q <= in_data[stream];
    end

    assign out_data[stream]  = out_q;

    plj_clock_gate u_out_gate (
      .clk     (clk),
      .enable  ((out_fire[stream] | ~out_valid[stream]) & (skid_valid[stream] | in_valid[stream])),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_q <= '0;
      end else begin
        out_q <= skid_valid[stream] ? skid_q : in_data[stream];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[stream]  <= 1'b0;
        out_last[stream]   <= 1'b0;
        skid_valid[stream] <= 1'b0;
        skid_last[stream]  <= 1'b0;
      end else if (out_fire[stream] | ~out_valid[stream]) begin
        if (skid_valid[stream]) begin
          out_valid[stream]  <= 1'b1;
          out_last[stream]   <= skid_last[stream];
          skid_valid[stream] <= 1'b0;
        end else begin
          out_valid[stream] <= in_valid[stream];
          out_last[stream]  <= in_last[stream];
        end
      end else if (in_valid[stream] & in_ready[stream]) begin
        skid_valid[stream] <= 1'b1;
        skid_last[stream]  <= in_last[stream];
      end
    end
  end

  assign stream_done_buffer[0] = (stream_done[PRESENT] & (stream_buffer[PRESENT] == 1'b0));
  assign stream_done_buffer[1] = (stream_done[PRESENT] & (stream_buffer[PRESENT] == 1'b1));

  assign seq_idle       = ~stream_active[JOURNAL];
  assign present_idle   = ~stream_active[PRESENT];
  assign present_done   = stream_done[PRESENT];
  assign seq_data_valid = out_valid[JOURNAL];
  assign seq_data       = out_data[JOURNAL];
  assign seq_data_last  = out_last[JOURNAL];
  assign raid_rp_valid  = out_valid[PRESENT];
  assign raid_rp_data   = out_data[PRESENT];
  assign raid_rp_last   = out_last[PRESENT];

  // ===========================================================================
  // SRAMs
  // ===========================================================================

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_sram
    logic         write;
    logic         read;
    logic         read_stream;
    logic [7:0]   address;
    logic [127:0] dout;
    logic         pin_clk;

    assign write       = fill_valid & (fill_buffer == buffer);
    assign read_stream = stream_active[PRESENT] & (stream_buffer[PRESENT] == buffer);
    assign read        = issue[read_stream] & (stream_buffer[read_stream] == buffer);
    assign address     = write ? fill_address : issue_address[read_stream];

    plj_sram_256x64 u_low (
      .A_CLK  (clk),
      .A_MEN  (write | read),
      .A_WEN  (write),
      .A_REN  (read),
      .A_ADDR (address),
      .A_DIN  (fill_data[63:0]),
      .A_DOUT (dout[63:0])
    );

    plj_sram_256x64 u_high (
      .A_CLK  (clk),
      .A_MEN  (write | read),
      .A_WEN  (write),
      .A_REN  (read),
      .A_ADDR (address),
      .A_DIN  (fill_data[127:64]),
      .A_DOUT (dout[127:64])
    );

    // Read data registered at the SRAM pins
    plj_clock_gate u_pin_gate (
      .clk     (clk),
      .enable  (sram_move[read_stream] & (stream_buffer[read_stream] == buffer)),
      .scan_en (scan_en),
      .gclk    (pin_clk)
    );

    logic [127:0] pin_q;

    always_ff @(posedge pin_clk) begin
      pin_q <= dout;
    end

    assign pin_data[buffer] = pin_q;
  end

endmodule
