// =============================================================================
// plj_ingress.sv : engine ingress, descriptor checks, reject
// =============================================================================

module plj_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,
  input  logic         open,

  input  logic         raid_in_valid,
  output logic         raid_in_ready,
  input  logic [127:0] raid_in_data,

  input  logic         table_accept_ok,
  input  logic         buffer_free,

  // Accepted descriptor
  output logic         desc_valid,
  output logic         desc_in_port,
  output logic [29:0]  desc_stripe,
  output logic [7:0]   desc_first,
  output logic [7:0]   desc_last,
  output logic [3:0]   desc_children,
  output logic [15:0]  desc_id,
  output logic [79:0]  desc_header,

  // Data beats of an accepted update
  output logic         beat_valid,
  output logic         beat_new,
  output logic         beat_last,
  output logic [127:0] beat_data,

  output logic         reject_valid,
  output logic [15:0]  reject_id
);

  // ===========================================================================
  // Port register
  // ===========================================================================

  logic         port_valid;
  logic         port_desc;
  logic [127:0] port_data;
  logic         accept;
  logic         expect_desc;
  logic         length_pending;
  logic [9:0]   accept_left;

  assign accept      = raid_in_valid & raid_in_ready;
  assign expect_desc = ~length_pending & (accept_left == '0);

  // Every accepted beat is consumed on the next edge, and the register is
  // read only in the cycle after an accept, so it loads only on an accept,
  // behind a gate.
  logic data_clk;

  plj_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= raid_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_desc  <= 1'b0;
    end else begin
      port_valid <= accept;
      port_desc  <= accept & expect_desc;
    end
  end

  // ===========================================================================
  // Descriptor checks
  // ===========================================================================

  logic [7:0] offset;
  logic [7:0] len_m1;
  logic [3:0] children;
  logic [8:0] range_end;
  logic       desc_good;

  assign offset    = port_data[plj_pkg::DESC_OFFSET_LO +: 8];
  assign len_m1    = port_data[plj_pkg::DESC_LEN_LO +: 8];
  assign children  = port_data[plj_pkg::DESC_CHILDREN_LO +: 4];
  assign range_end = {1'b0, offset} + {1'b0, len_m1};
  assign desc_good = (port_data[1:0] == slice_id) & (children != 4'd0) & ~range_end[8];

  assign desc_in_port  = port_valid & port_desc;
  assign desc_valid    = desc_in_port & desc_good;
  assign desc_stripe   = port_data[31:2];
  assign desc_first    = offset;
  assign desc_last     = range_end[7:0];
  assign desc_children = children;
  assign desc_id       = port_data[plj_pkg::DESC_ID_LO +: 16];
  assign desc_header   = {port_data[79:64], 8'd0, port_data[55:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
      reject_id    <= '0;
    end else begin
      reject_valid <= desc_in_port & ~desc_good;
      reject_id    <= port_data[plj_pkg::DESC_ID_LO +: 16];
    end
  end

  // ===========================================================================
  // Data beats
  // ===========================================================================

  logic [9:0] consume_left;
  logic       update_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_left <= '0;
      update_good  <= 1'b0;
    end else if (desc_in_port) begin
      consume_left <= {1'b0, len_m1, 1'b0} + 10'd2;
      update_good  <= desc_good;
    end else if (port_valid) begin
      consume_left <= consume_left - 10'd1;
    end
  end

  assign beat_valid = port_valid & ~port_desc & update_good;
  assign beat_new   = consume_left[0];
  assign beat_last  = (consume_left == 10'd1);
  assign beat_data  = port_data;

  // ===========================================================================
  // Ready
  // ===========================================================================

  // The next state is worked out for both values of accept and then selected,
  // so the engine's valid reaches the ready register through a few gates.
  // The length is known one edge after its descriptor is taken, so the beat
  // count is loaded then, less any beat taken on that edge.
  logic       idle_pending;
  logic [9:0] idle_left;
  logic       taken_pending;
  logic [9:0] taken_left;
  logic       idle_expect;
  logic       taken_expect;
  logic       desc_room;
  logic       idle_ready;
  logic       taken_ready;

  always_comb begin
    idle_pending  = length_pending;
    idle_left     = accept_left;
    taken_pending = length_pending;
    taken_left    = accept_left - 10'd1;
    if (desc_in_port) begin
      idle_pending  = 1'b0;
      idle_left     = {1'b0, len_m1, 1'b0} + 10'd2;
      taken_pending = 1'b0;
      taken_left    = {1'b0, len_m1, 1'b0} + 10'd1;
    end else if (expect_desc) begin
      taken_pending = 1'b1;
      taken_left    = '0;
    end
  end

  assign idle_expect  = ~idle_pending & (idle_left == '0);
  assign taken_expect = ~taken_pending & (taken_left == '0);

  // A descriptor is taken only when it can enter compare at once with a slot
  // and a buffer free, so its data beats never wait.
  assign desc_room   = table_accept_ok & buffer_free & ~desc_in_port;
  assign idle_ready  = open & (~idle_expect | desc_room);
  assign taken_ready = open & (~taken_expect | (desc_room & ~expect_desc));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_pending <= 1'b0;
      accept_left    <= '0;
      raid_in_ready  <= 1'b0;
    end else if (accept) begin
      length_pending <= taken_pending;
      accept_left    <= taken_left;
      raid_in_ready  <= taken_ready;
    end else begin
      length_pending <= idle_pending;
      accept_left    <= idle_left;
      raid_in_ready  <= idle_ready;
    end
  end

endmodule
