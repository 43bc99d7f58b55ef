// =============================================================================
// plj_replay_out.sv : replayed record entry and presentation
// =============================================================================

module plj_replay_out (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 slice_id,

  // Replay beats from the walker
  input  logic                       rp_in_valid,
  output logic                       rp_in_ready,
  input  logic [127:0]               rp_in_data,
  input  logic                       rp_in_last,
  input  logic                       rp_in_end_valid,
  input  logic                       rp_in_keep,

  input  logic                       table_accept_ok,
  input  logic                       buffer_free,

  // Buffer fill
  output logic                       alloc_valid,
  output logic [79:0]                alloc_header,
  output logic                       fill_valid,
  output logic                       fill_last,
  output logic [127:0]               fill_data,
  output logic                       drop,

  // Open table entry
  output logic                       entry_valid,
  output logic [29:0]                entry_stripe,
  output logic [7:0]                 entry_first,
  output logic [7:0]                 entry_last,
  output logic [3:0]                 entry_children,
  output logic [15:0]                entry_id,

  // Presentation
  input  logic                       present_idle,
  output logic                       present_enable,
  input  logic                       present_valid,
  input  logic [plj_pkg::SLOT_W-1:0] present_slot,
  input  logic [8:0]                 present_index,
  input  logic                       present_gen,
  input  logic [3:0]                 present_epoch,
  output logic                       present_start,
  output logic [plj_pkg::SLOT_W-1:0] present_start_slot,
  output logic [31:0]                present_tag
);

  // ===========================================================================
  // Port register
  // ===========================================================================

  logic         port_valid;
  logic         port_head;
  logic         port_last;
  logic [127:0] port_data;
  logic         accept;
  logic         expect_head;
  logic         wait_end;
  logic         end_valid;
  logic         end_keep;

  assign accept = rp_in_valid & rp_in_ready;

  // The data register is read only in the cycle after an accept, so it loads
  // only on an accept, behind a gate.
  logic data_clk;

  plj_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= rp_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_head  <= 1'b0;
      port_last  <= 1'b0;
      end_valid  <= 1'b0;
      end_keep   <= 1'b0;
    end else begin
      port_valid <= accept;
      port_head  <= accept & expect_head;
      port_last  <= rp_in_last;
      end_valid  <= rp_in_end_valid;
      end_keep   <= rp_in_keep;
    end
  end

  // ===========================================================================
  // Buffer fill
  // ===========================================================================

  assign alloc_valid  = port_valid & port_head;
  assign alloc_header = port_data[79:0];
  assign fill_valid   = port_valid & ~port_head;
  assign fill_last    = port_last;
  assign fill_data    = port_data;

  // ===========================================================================
  // Open table entry
  // ===========================================================================

  logic [29:0] head_stripe;
  logic [7:0]  head_first;
  logic [7:0]  head_last;
  logic [3:0]  head_children;
  logic [15:0] head_id;
  logic        entry_pending;
  logic [7:0]  range_end;

  assign range_end = port_data[plj_pkg::DESC_OFFSET_LO +: 8] + port_data[plj_pkg::DESC_LEN_LO +: 8];

  logic head_clk;

  plj_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (alloc_valid),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_stripe   <= port_data[31:2];
    head_first    <= port_data[plj_pkg::DESC_OFFSET_LO +: 8];
    head_last     <= range_end;
    head_children <= port_data[plj_pkg::DESC_CHILDREN_LO +: 4];
    head_id       <= port_data[plj_pkg::DESC_ID_LO +: 16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
    end else if (end_valid & end_keep) begin
      entry_pending <= ~table_accept_ok;
    end else if (table_accept_ok) begin
      entry_pending <= 1'b0;
    end
  end

  assign entry_valid    = ((end_valid & end_keep) | entry_pending) & table_accept_ok;
  assign entry_stripe   = head_stripe;
  assign entry_first    = head_first;
  assign entry_last     = head_last;
  assign entry_children = head_children;
  assign entry_id       = head_id;
  assign drop           = end_valid & ~end_keep;

  // ===========================================================================
  // Ready
  // ===========================================================================

  // Beat 0 is taken only with a slot and a buffer free and the compare stages
  // idle. After the last beat the port stays closed until the end pulse.
  logic head_ok;
  logic taken_expect;
  logic taken_wait;
  logic idle_expect;
  logic idle_wait;

  assign head_ok      = table_accept_ok & buffer_free & ~alloc_valid & ~end_valid & ~entry_pending;
  assign idle_expect  = expect_head | end_valid;
  assign idle_wait    = wait_end & ~end_valid;
  assign taken_expect = end_valid;
  assign taken_wait   = rp_in_last & ~end_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_head <= 1'b1;
      wait_end    <= 1'b0;
      rp_in_ready <= 1'b0;
    end else if (accept) begin
      expect_head <= taken_expect;
      wait_end    <= taken_wait;
      rp_in_ready <= ~taken_wait & (~taken_expect | (head_ok & ~expect_head));
    end else begin
      expect_head <= idle_expect;
      wait_end    <= idle_wait;
      rp_in_ready <= ~idle_wait & (~idle_expect | head_ok);
    end
  end

  // ===========================================================================
  // Presentation
  // ===========================================================================

  assign present_enable     = present_idle;
  assign present_start      = present_valid;
  assign present_start_slot = present_slot;
  assign present_tag        = {11'd0, present_epoch, present_gen, present_index, present_slot, slice_id};

endmodule
