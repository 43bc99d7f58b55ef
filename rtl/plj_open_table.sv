// =============================================================================
// plj_open_table.sv : open entries, overlap wait matrix, grant pick
// =============================================================================

module plj_open_table #(
  parameter int ENTRIES = plj_pkg::OPEN_ENTRIES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // New entry into compare
  input  logic                      new_valid,
  input  logic                      new_replay,
  input  logic [29:0]               new_stripe,
  input  logic [7:0]                new_first,
  input  logic [7:0]                new_last,
  input  logic [3:0]                new_children,
  input  logic [15:0]               new_id,
  output logic                      accept_ok,
  output logic                      alloc_valid,
  output logic [plj_pkg::SLOT_W-1:0] alloc_slot,

  // Sequencer answers
  input  logic                      ack_valid,
  input  logic [plj_pkg::SLOT_W-1:0] ack_slot,
  input  logic [8:0]                ack_index,
  input  logic                      ack_gen,
  input  logic [3:0]                ack_epoch,
  input  logic                      durable_valid,
  input  logic [plj_pkg::SLOT_W-1:0] durable_slot,
  output logic                      durable_accept,

  // Completion tokens
  input  logic                      free_valid,
  input  logic [plj_pkg::SLOT_W-1:0] free_slot,
  input  logic [8:0]                free_index,
  input  logic                      free_gen,
  input  logic [3:0]                free_epoch,
  input  logic                      marker_done,
  input  logic [8:0]                marker_index,
  output logic                      retire_valid,
  output logic [8:0]                retire_index,
  output logic                      token_dropped,

  // Grant of a journaled update
  input  logic                      grant_enable,
  output logic                      grant_valid,
  output logic [plj_pkg::SLOT_W-1:0] grant_slot,
  output logic [15:0]               grant_id,
  output logic [8:0]                grant_index,
  output logic                      grant_gen,
  output logic [3:0]                grant_epoch,

  // Presentation of a replayed record
  input  logic                      present_enable,
  output logic                      present_valid,
  output logic [plj_pkg::SLOT_W-1:0] present_slot,
  output logic [8:0]                present_index,
  output logic                      present_gen,
  output logic [3:0]                present_epoch,

  output logic [5:0]                valid_count
);

  localparam int SLOT_W = plj_pkg::SLOT_W;

  // ===========================================================================
  // Slot state
  // ===========================================================================

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] acked_q;
  logic [ENTRIES-1:0] durable_q;
  logic [ENTRIES-1:0] granted_q;
  logic [ENTRIES-1:0] retiring_q;
  logic [ENTRIES-1:0] replay_q;
  logic [ENTRIES-1:0] wait_q [ENTRIES];

  logic [29:0] entry_stripe   [ENTRIES];
  logic [7:0]  entry_first    [ENTRIES];
  logic [7:0]  entry_last     [ENTRIES];
  logic [15:0] entry_id       [ENTRIES];
  logic [3:0]  entry_count    [ENTRIES];
  logic [8:0]  entry_index    [ENTRIES];
  logic        entry_gen      [ENTRIES];
  logic [3:0]  entry_epoch    [ENTRIES];

  function automatic logic [ENTRIES-1:0] decode(input logic [SLOT_W-1:0] slot);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = (slot == SLOT_W'(i));
    end
    return result;
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [SLOT_W-1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result = result | (onehot[i] ? SLOT_W'(i) : '0);
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] result;
    logic               taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = request[i] & ~taken;
      taken = taken | request[i];
    end
    return result;
  endfunction

  // ===========================================================================
  // Token check and retire
  // ===========================================================================

  logic [ENTRIES-1:0] free_decode;
  logic               selected_granted;
  logic               selected_last;
  logic [8:0]         selected_index;
  logic               selected_gen;
  logic [3:0]         selected_epoch;
  logic               tag_match;
  logic               retire_fire;
  logic [ENTRIES-1:0] retire_vector;
  logic [ENTRIES-1:0] count_down;

  assign free_decode = decode(free_slot);

  always_comb begin
    selected_granted = 1'b0;
    selected_last    = 1'b0;
    selected_index   = '0;
    selected_gen     = 1'b0;
    selected_epoch   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected_granted = selected_granted | (free_decode[i] & granted_q[i]);
      selected_last    = selected_last    | (free_decode[i] & (entry_count[i] == 4'd1));
      selected_index   = selected_index   | (free_decode[i] ? entry_index[i] : 9'd0);
      selected_gen     = selected_gen     | (free_decode[i] & entry_gen[i]);
      selected_epoch   = selected_epoch   | (free_decode[i] ? entry_epoch[i] : 4'd0);
    end
  end

  assign tag_match     = free_valid & selected_granted & (selected_index == free_index) & (selected_gen == free_gen) & (selected_epoch == free_epoch);
  assign retire_fire   = tag_match & selected_last;
  assign retire_vector = free_decode & {ENTRIES{retire_fire}};
  assign count_down    = free_decode & {ENTRIES{tag_match & ~selected_last}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid  <= 1'b0;
      retire_index  <= '0;
      token_dropped <= 1'b0;
    end else begin
      retire_valid  <= retire_fire;
      retire_index  <= free_index;
      token_dropped <= free_valid & ~tag_match;
    end
  end

  // ===========================================================================
  // Marker free
  // ===========================================================================

  // A retiring slot frees when the marker of its index entry is durable. Until
  // then it still takes part in the overlap compare and keeps its column.
  logic [ENTRIES-1:0] free_vector;
  logic               free_any;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_vector[i] = marker_done & retiring_q[i] & (entry_index[i] == marker_index);
    end
  end

  assign free_any = |free_vector;

  // ===========================================================================
  // Compare stage
  // ===========================================================================

  logic        compare_valid;
  logic        allocate_valid;
  logic        stage_replay;
  logic [29:0] stage_stripe;
  logic [7:0]  stage_first;
  logic [7:0]  stage_last;
  logic [3:0]  stage_children;
  logic [15:0] stage_id;
  logic        stage_clk;

  logic [ENTRIES-1:0] overlap;
  logic [ENTRIES-1:0] match_q;

  // The stage fields stay put until the entry is written, because only one
  // descriptor is in the compare and allocate stages at a time.
  plj_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (new_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_replay   <= new_replay;
    stage_stripe   <= new_stripe;
    stage_first    <= new_first;
    stage_last     <= new_last;
    stage_children <= new_children;
    stage_id       <= new_id;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      overlap[i] = valid_q[i] & (entry_stripe[i] == stage_stripe) & (stage_first <= entry_last[i]) & (entry_first[i] <= stage_last);
    end
  end

  // ===========================================================================
  // Allocate stage
  // ===========================================================================

  logic [ENTRIES-1:0] free_slots;
  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] alloc_write;
  logic               alloc_fire;
  logic [ENTRIES-1:0] row_data;

  assign free_slots   = ~valid_q;
  assign alloc_onehot = first_one(free_slots);
  assign alloc_fire   = allocate_valid & (|free_slots);
  assign alloc_write  = alloc_onehot & {ENTRIES{alloc_fire}};
  assign alloc_valid  = alloc_fire;
  assign alloc_slot   = encode(alloc_onehot);
  assign accept_ok    = ~compare_valid & ~allocate_valid & (|free_slots);

  // A free on the write edge clears its column, so it also leaves the new row
  assign row_data = match_q & ~free_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      allocate_valid <= 1'b0;
    end else begin
      compare_valid <= new_valid;
      if (compare_valid) begin
        allocate_valid <= 1'b1;
      end else if (allocate_valid) begin
        allocate_valid <= ~alloc_fire;
      end
    end
  end

  logic match_clk;

  plj_clock_gate u_match_gate (
    .clk     (clk),
    .enable  (compare_valid | allocate_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
    end else if (compare_valid) begin
      match_q <= overlap & ~free_vector;
    end else begin
      match_q <= row_data;
    end
  end

  // ===========================================================================
  // Entry fields
  // ===========================================================================

  logic [ENTRIES-1:0] ack_write;
  logic [ENTRIES-1:0] durable_write;

  assign ack_write     = decode(ack_slot) & {ENTRIES{ack_valid}} & valid_q & ~acked_q;
  assign durable_write = decode(durable_slot) & {ENTRIES{durable_valid}} & acked_q & ~durable_q & ~replay_q;
  assign durable_accept = |durable_write;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic desc_clk;
    logic tag_clk;

    plj_clock_gate u_desc_gate (
      .clk     (clk),
      .enable  (alloc_write[slot]),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    plj_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (ack_write[slot]),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    logic [29:0] stripe_q;
    logic [7:0]  first_q;
    logic [7:0]  last_q;
    logic [15:0] id_q;
    logic [8:0]  index_q;
    logic        gen_q;
    logic [3:0]  epoch_q;
    logic [3:0]  count_q;

    always_ff @(posedge desc_clk) begin
      stripe_q <= stage_stripe;
      first_q  <= stage_first;
      last_q   <= stage_last;
      id_q     <= stage_id;
    end

    always_ff @(posedge tag_clk) begin
      index_q <= ack_index;
      gen_q   <= ack_gen;
      epoch_q <= ack_epoch;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (alloc_write[slot]) begin
        count_q <= stage_children;
      end else if (count_down[slot]) begin
        count_q <= count_q - 4'd1;
      end
    end

    assign entry_stripe[slot] = stripe_q;
    assign entry_first[slot]  = first_q;
    assign entry_last[slot]   = last_q;
    assign entry_id[slot]     = id_q;
    assign entry_index[slot]  = index_q;
    assign entry_gen[slot]    = gen_q;
    assign entry_epoch[slot]  = epoch_q;
    assign entry_count[slot]  = count_q;
  end

  // ===========================================================================
  // Wait matrix
  // ===========================================================================

  // Row r holds the older overlapping entries that entry r waits for. The
  // diagonal is never stored.
  // A marker free clears its column in every row, so each row's gate opens
  // for its own allocation and for every marker done. The gates also open
  // during reset: a simulation that starts with the reset already low sees
  // no reset edge, and a stopped clock would leave the cells unreset.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    logic row_clk;

    plj_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (alloc_write[row] | marker_done | ~rst_n),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (row == column) begin : g_diagonal
        assign wait_q[row][column] = 1'b0;
      end else begin : g_cell
        logic cell_q;

        always_ff @(posedge row_clk or negedge rst_n) begin
          if (!rst_n) begin
            cell_q <= 1'b0;
          end else if (alloc_write[row]) begin
            cell_q <= row_data[column];
          end else begin
            cell_q <= cell_q & ~free_vector[column];
          end
        end

        assign wait_q[row][column] = cell_q;
      end
    end
  end

  // ===========================================================================
  // Grant and presentation pick
  // ===========================================================================

  logic [ENTRIES-1:0] row_empty;
  logic [ENTRIES-1:0] ready_to_go;
  logic [ENTRIES-1:0] ready_present;
  logic               present_any;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] grant_pick;
  logic [ENTRIES-1:0] present_pick;
  logic [ENTRIES-1:0] pick_q;
  logic               pick_valid_q;
  logic               pick_present_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      row_empty[i] = ~(|wait_q[i]);
    end
  end

  assign ready_to_go   = durable_q & ~granted_q & ~retiring_q & row_empty;
  assign ready_present = ready_to_go & replay_q & {ENTRIES{present_enable & ~present_valid}};
  assign present_any   = |ready_present;

  // One pick a cycle serves both ports, presentation first
  assign pick         = first_one(present_any ? ready_present : (ready_to_go & ~replay_q & {ENTRIES{grant_enable}}));
  assign grant_pick   = pick & {ENTRIES{~present_any}};
  assign present_pick = pick & {ENTRIES{present_any}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q         <= '0;
      pick_valid_q   <= 1'b0;
      pick_present_q <= 1'b0;
    end else begin
      pick_q         <= pick;
      pick_valid_q   <= |pick;
      pick_present_q <= present_any;
    end
  end

  assign grant_valid   = pick_valid_q & ~pick_present_q;
  assign present_valid = pick_valid_q & pick_present_q;

  always_comb begin
    grant_id    = '0;
    grant_index = '0;
    grant_gen   = 1'b0;
    grant_epoch = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      grant_id    = grant_id    | (pick_q[i] ? entry_id[i] : 16'd0);
      grant_index = grant_index | (pick_q[i] ? entry_index[i] : 9'd0);
      grant_gen   = grant_gen   | (pick_q[i] & entry_gen[i]);
      grant_epoch = grant_epoch | (pick_q[i] ? entry_epoch[i] : 4'd0);
    end
  end

  assign grant_slot    = encode(pick_q);
  assign present_slot  = grant_slot;
  assign present_index = grant_index;
  assign present_gen   = grant_gen;
  assign present_epoch = grant_epoch;

  // ===========================================================================
  // Slot state updates
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= '0;
      acked_q    <= '0;
      durable_q  <= '0;
      granted_q  <= '0;
      retiring_q <= '0;
      replay_q   <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_write[i]) begin
          valid_q[i]    <= 1'b1;
          acked_q[i]    <= 1'b0;
          durable_q[i]  <= 1'b0;
          granted_q[i]  <= 1'b0;
          retiring_q[i] <= 1'b0;
          replay_q[i]   <= stage_replay;
        end else if (free_vector[i]) begin
          valid_q[i]    <= 1'b0;
          acked_q[i]    <= 1'b0;
          durable_q[i]  <= 1'b0;
          granted_q[i]  <= 1'b0;
          retiring_q[i] <= 1'b0;
          replay_q[i]   <= 1'b0;
        end else begin
          if (ack_write[i]) begin
            acked_q[i] <= 1'b1;
          end
          if ((ack_write[i] & replay_q[i]) | durable_write[i]) begin
            durable_q[i] <= 1'b1;
          end
          if (grant_pick[i] | present_pick[i]) begin
            granted_q[i] <= 1'b1;
          end
          if (retire_vector[i]) begin
            granted_q[i]  <= 1'b0;
            retiring_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_count <= '0;
    end else if (alloc_fire & ~free_any) begin
      valid_count <= valid_count + 6'd1;
    end else if (~alloc_fire & free_any) begin
      valid_count <= valid_count - 6'd1;
    end
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================

  // A retiring slot never matches a token
  assert property (@(posedge clk) disable iff (!rst_n) tag_match |-> ((free_decode & retiring_q) == '0));

  // A retiring slot is valid and no longer granted
  assert property (@(posedge clk) disable iff (!rst_n) ((retiring_q & ~valid_q) == '0) && ((retiring_q & granted_q) == '0));

  // A marker frees at most one slot, because live index entries are unique
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(free_vector));

  for (genvar row = 0; row < ENTRIES; row++) begin : g_check
    // A wait bit points only at a valid entry, from a valid entry
    assert property (@(posedge clk) disable iff (!rst_n) (wait_q[row] != '0) |-> valid_q[row] && ((wait_q[row] & ~valid_q) == '0));

    // A wait bit is set only by the row write, and only toward entries valid before it
    assert property (@(posedge clk) disable iff (!rst_n) ((wait_q[row] & ~$past(wait_q[row])) != '0) |-> $past(alloc_write[row]) && ((wait_q[row] & ~$past(valid_q)) == '0));

    // No entry waits on its own slot
    assert property (@(posedge clk) disable iff (!rst_n) alloc_write[row] |-> !row_data[row]);
  end

endmodule
