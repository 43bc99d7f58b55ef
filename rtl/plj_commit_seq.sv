// =============================================================================
// plj_commit_seq.sv : commit sequencer and durable watermark
// =============================================================================

module plj_commit_seq #(
  parameter int QUEUE   = 2,
  parameter int QUEUE_W = $clog2(QUEUE)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Slice requests
  input  logic [3:0]         seq_req_valid,
  input  logic [3:0]         seq_req_replay,
  input  logic [19:0]        seq_req_slot,
  input  logic [223:0]       seq_req_desc,
  input  logic [63:0]        seq_req_id,
  input  logic [127:0]       seq_req_crc,
  output logic [3:0]         seq_ack_valid,
  output logic [8:0]         seq_ack_index,
  output logic               seq_ack_gen,
  output logic [3:0]         seq_ack_epoch,
  output logic [3:0]         seq_durable_valid,
  output logic [4:0]         seq_durable_slot,

  // Index write
  output logic               index_write_valid,
  output logic [8:0]         index_write_index,
  output logic [119:0]       index_write_data,
  input  logic               index_write_ready,

  // Walker
  input  logic [31:0]        session,
  input  logic [9:0]         released_tail,
  input  logic               replay_record_valid,
  input  logic [21:0]        replay_record_address,
  input  logic [31:0]        replay_record_seq,
  input  logic [31:0]        replay_record_session,
  output logic               replay_ack,
  input  logic               head_load,
  input  logic [31:0]        head_load_addr,
  input  logic [31:0]        head_load_seq,
  input  logic               fatal,
  output logic [9:0]         head,
  output logic [31:0]        head_addr,
  output logic [31:0]        next_seq,
  output logic [31:0]        watermark,

  // Record write jobs
  output logic               job_valid,
  output logic [QUEUE_W-1:0] job_ptr,
  output logic [1:0]         job_slice,
  output logic [4:0]         job_slot,
  output logic [55:0]        job_desc,
  output logic [15:0]        job_id,
  output logic [31:0]        job_crc,
  output logic [31:0]        job_seq,
  output logic [31:0]        job_addr,
  input  logic               job_take,
  input  logic [QUEUE_W-1:0] header_ptr,
  output logic [55:0]        header_desc,
  output logic [15:0]        header_id,
  output logic [31:0]        header_crc,
  output logic [31:0]        header_seq,
  input  logic               resp_valid,
  input  logic [QUEUE_W-1:0] resp_ptr,
  input  logic               resp_ok,
  input  logic               resp_last,

  // Status
  output logic               write_fatal,
  output logic               count_retry
);

  import plj_pkg::*;

  // ---------------------------------------------------------------------------
  // Request selection
  // ---------------------------------------------------------------------------

  typedef enum logic [0:0] {
    ACCEPT_IDLE,
    ACCEPT_WRITE
  } accept_state_t;

  accept_state_t      state_q;
  logic [1:0]         last_slice_q;
  logic [1:0]         current_slice_q;
  logic               current_replay_q;
  logic [4:0]         current_slot_q;
  logic [7:0]         current_len_q;
  logic [1:0]         hold_off_q [4];
  logic [3:0]         candidate;
  logic               select_valid;
  logic [1:0]         select_slice;
  logic               index_space;
  logic [QUEUE_W:0]   queue_count_q;
  logic               queue_space;
  logic [QUEUE_W-1:0] write_ptr_q;
  logic [QUEUE_W-1:0] read_ptr_q;
  logic               acknowledge;
  logic               pop;
  logic               queue_push;

  assign index_space = (head - released_tail) < 10'd512;
  assign queue_space = queue_count_q < (QUEUE_W + 1)'(QUEUE);

  for (genvar slice = 0; slice < 4; slice++) begin : g_candidate
    assign candidate[slice] = seq_req_valid[slice] && (hold_off_q[slice] == 2'd0) && index_space &&
                              (seq_req_replay[slice] ? replay_record_valid : (queue_space && !fatal));
  end

  // Round robin after the last slice served
  always_comb begin
    logic [1:0] slice;
    select_valid = 1'b0;
    select_slice = 2'd0;
    for (int offset = 1; offset <= 4; offset++) begin
      slice = last_slice_q + 2'(offset);
      if (!select_valid && candidate[slice]) begin
        select_valid = 1'b1;
        select_slice = slice;
      end
    end
  end

  assign acknowledge = (state_q == ACCEPT_WRITE) && index_write_ready;
  assign queue_push  = acknowledge && !current_replay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= ACCEPT_IDLE;
      last_slice_q     <= 2'd3;
      current_slice_q  <= 2'd0;
      current_replay_q <= 1'b0;
      current_slot_q   <= 5'd0;
      current_len_q    <= 8'd0;
    end else begin
      case (state_q)
        ACCEPT_IDLE: begin
          if (select_valid) begin
            state_q          <= ACCEPT_WRITE;
            last_slice_q     <= select_slice;
            current_slice_q  <= select_slice;
            current_replay_q <= seq_req_replay[select_slice];
            current_slot_q   <= seq_req_slot[5*select_slice +: 5];
            current_len_q    <= seq_req_desc[56*select_slice + DESC_LEN_LO +: 8];
          end
        end
        default: begin
          if (index_write_ready) begin
            state_q <= ACCEPT_IDLE;
          end
        end
      endcase
    end
  end

  // A slice drops its request two edges after the acknowledge, so it is not served again before then.
  for (genvar slice = 0; slice < 4; slice++) begin : g_hold_off
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_off_q[slice] <= 2'd0;
      end else if (acknowledge && (current_slice_q == 2'(slice))) begin
        hold_off_q[slice] <= 2'd3;
      end else if (hold_off_q[slice] != 2'd0) begin
        hold_off_q[slice] <= hold_off_q[slice] - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Index entry
  // ---------------------------------------------------------------------------

  logic [31:0] index_seq;
  logic [31:0] index_session;
  logic [21:0] index_addr;

  assign index_seq     = current_replay_q ? replay_record_seq     : next_seq;
  assign index_session = current_replay_q ? replay_record_session : session;
  assign index_addr    = current_replay_q ? replay_record_address : head_addr[25:4];

  assign index_write_valid = (state_q == ACCEPT_WRITE);
  assign index_write_index = head[8:0];
  assign index_write_data  = {14'd0,
                              current_len_q,
                              index_addr,
                              index_session,
                              index_seq,
                              session[3:0],
                              current_replay_q,
                              current_slot_q,
                              current_slice_q};

  // ---------------------------------------------------------------------------
  // Head, sequence and acknowledge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= 10'd0;
      head_addr     <= NV_RING_BASE;
      next_seq      <= 32'd0;
      seq_ack_valid <= 4'b0000;
      seq_ack_index <= 9'd0;
      seq_ack_gen   <= 1'b0;
      seq_ack_epoch <= 4'd0;
      replay_ack    <= 1'b0;
    end else begin
      seq_ack_valid <= 4'b0000;
      replay_ack    <= 1'b0;
      if (head_load) begin
        head_addr <= head_load_addr;
        next_seq  <= head_load_seq;
      end
      if (acknowledge) begin
        seq_ack_valid[current_slice_q] <= 1'b1;
        seq_ack_index                  <= head[8:0];
        seq_ack_gen                    <= head[9];
        seq_ack_epoch                  <= session[3:0];
        head                           <= head + 10'd1;
        replay_ack                     <= current_replay_q;
        if (!current_replay_q) begin
          next_seq  <= next_seq + 32'd1;
          head_addr <= nv_next(head_addr, current_len_q);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------

  logic [1:0]  entry_slice   [QUEUE];
  logic [4:0]  entry_slot    [QUEUE];
  logic [55:0] entry_desc    [QUEUE];
  logic [15:0] entry_id      [QUEUE];
  logic [31:0] entry_crc     [QUEUE];
  logic [21:0] entry_address [QUEUE];
  logic [QUEUE-1:0] valid_q;
  logic [QUEUE-1:0] issued_q;
  logic [QUEUE-1:0] complete_q;
  logic [QUEUE-1:0] error_q;
  logic [1:0]       retries_q [QUEUE];
  logic             capture;

  // Request fields are captured on selection and the entry is validated on the acknowledge. Entries
  // hold consecutive sequence numbers from the watermark on, so the number itself is not stored.
  assign capture = (state_q == ACCEPT_IDLE) && select_valid && !seq_req_replay[select_slice];

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_entry
    logic        entry_clock;
    logic [1:0]  slice_q;
    logic [4:0]  slot_q;
    logic [55:0] desc_q;
    logic [15:0] id_q;
    logic [31:0] crc_q;
    logic [21:0] address_q;

    plj_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture && (write_ptr_q == QUEUE_W'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      slice_q   <= select_slice;
      slot_q    <= seq_req_slot[5*select_slice +: 5];
      desc_q    <= seq_req_desc[56*select_slice +: 56];
      id_q      <= seq_req_id[16*select_slice +: 16];
      crc_q     <= seq_req_crc[32*select_slice +: 32];
      address_q <= head_addr[25:4];
    end

    assign entry_slice[entry]   = slice_q;
    assign entry_slot[entry]    = slot_q;
    assign entry_desc[entry]    = desc_q;
    assign entry_id[entry]      = id_q;
    assign entry_crc[entry]     = crc_q;
    assign entry_address[entry] = address_q;
  end

  // Oldest entry waiting for its write, so rewrites go before newer records
  always_comb begin
    logic [QUEUE_W-1:0] position;
    job_valid = 1'b0;
    job_ptr   = read_ptr_q;
    for (int offset = 0; offset < QUEUE; offset++) begin
      position = read_ptr_q + QUEUE_W'(offset);
      if (!job_valid && valid_q[position] && !issued_q[position]) begin
        job_valid = 1'b1;
        job_ptr   = position;
      end
    end
  end

  assign job_slice = entry_slice[job_ptr];
  assign job_slot  = entry_slot[job_ptr];
  assign job_desc  = entry_desc[job_ptr];
  assign job_id    = entry_id[job_ptr];
  assign job_crc   = entry_crc[job_ptr];
  assign job_seq   = watermark + 32'(QUEUE_W'(job_ptr - read_ptr_q));
  assign job_addr  = {6'd0, entry_address[job_ptr], 4'd0};

  // Second read port for the write data, which runs behind the job selection
  assign header_desc = entry_desc[header_ptr];
  assign header_id   = entry_id[header_ptr];
  assign header_crc  = entry_crc[header_ptr];
  assign header_seq  = watermark + 32'(QUEUE_W'(header_ptr - read_ptr_q));

  assign pop = valid_q[read_ptr_q] && complete_q[read_ptr_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q       <= '0;
      issued_q      <= '0;
      complete_q    <= '0;
      error_q       <= '0;
      write_ptr_q   <= '0;
      read_ptr_q    <= '0;
      queue_count_q <= '0;
      write_fatal   <= 1'b0;
      count_retry   <= 1'b0;
      for (int entry = 0; entry < QUEUE; entry++) begin
        retries_q[entry] <= 2'd0;
      end
    end else begin
      count_retry <= 1'b0;

      if (queue_push) begin
        valid_q[write_ptr_q]    <= 1'b1;
        issued_q[write_ptr_q]   <= 1'b0;
        complete_q[write_ptr_q] <= 1'b0;
        error_q[write_ptr_q]    <= 1'b0;
        retries_q[write_ptr_q]  <= 2'd0;
        write_ptr_q             <= write_ptr_q + QUEUE_W'(1);
      end

      if (job_take) begin
        issued_q[job_ptr] <= 1'b1;
        error_q[job_ptr]  <= 1'b0;
      end

      // Responses arrive in issue order and the last burst closes the attempt
      // The last attempt's first error is final at once, so the ingress
      // closes without waiting for the rest of the record's bursts.
      if (resp_valid) begin
        if (!resp_ok) begin
          error_q[resp_ptr] <= 1'b1;
        end
        if (!resp_ok && (retries_q[resp_ptr] == 2'(RETRY_LIMIT))) begin
          write_fatal <= 1'b1;
        end
        if (resp_last) begin
          if (resp_ok && !error_q[resp_ptr]) begin
            complete_q[resp_ptr] <= 1'b1;
          end else if (retries_q[resp_ptr] == 2'(RETRY_LIMIT)) begin
            issued_q[resp_ptr] <= 1'b1;
          end else begin
            retries_q[resp_ptr] <= retries_q[resp_ptr] + 2'd1;
            issued_q[resp_ptr]  <= 1'b0;
            count_retry         <= 1'b1;
          end
        end
      end

      if (pop) begin
        valid_q[read_ptr_q] <= 1'b0;
        read_ptr_q          <= read_ptr_q + QUEUE_W'(1);
      end

      if (queue_push && !pop) begin
        queue_count_q <= queue_count_q + (QUEUE_W + 1)'(1);
      end else if (pop && !queue_push) begin
        queue_count_q <= queue_count_q - (QUEUE_W + 1)'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Durable watermark
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark         <= 32'd0;
      seq_durable_valid <= 4'b0000;
      seq_durable_slot  <= 5'd0;
    end else begin
      seq_durable_valid <= 4'b0000;
      if (head_load) begin
        watermark <= head_load_seq;
      end
      if (pop) begin
        watermark                                  <= watermark + 32'd1;
        seq_durable_valid[entry_slice[read_ptr_q]] <= 1'b1;
        seq_durable_slot                           <= entry_slot[read_ptr_q];
      end
    end
  end

endmodule
