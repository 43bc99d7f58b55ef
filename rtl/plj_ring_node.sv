// =============================================================================
// plj_ring_node.sv : register ring node with core crossing
// =============================================================================

module plj_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // The crossing is a four-phase request and acknowledge. Neither side's reset
  // reaches the other side's handshake: a core reset leaves the acknowledge and
  // the answer as they are, and a ring reset leaves the held access and the
  // synchronized core state, so each side's data is stable while the other
  // side may sample it.

  // ===========================================================================
  // Ring side
  // ===========================================================================

  // Ring edges with the core seen in reset: the request is withdrawn at the
  // third, and the error answer waits until the seventh, so that a serve that
  // starts as the core leaves reset shows in the acknowledge first.
  localparam logic [2:0] WITHDRAW_AT = 3'd3;
  localparam logic [2:0] FAIL_AT     = 3'd7;

  logic        held_valid;
  logic        request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic [2:0]  down_count;
  logic        ack_ring;
  logic        core_up;
  logic        core_ack;
  logic [31:0] core_data;
  logic        for_node;
  logic        withdrawn;
  logic        respond;
  logic        fail;

  // The node index is a strap, taken into ring_clk so that the request
  // compare starts at a register and not at the pins
  logic [2:0] node_id_q;

  always_ff @(posedge ring_clk) begin
    node_id_q <= node_id;
  end

  plj_sync #(.WIDTH(2)) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({core_ack, rst_n}),
    .q     ({ack_ring, core_up})
  );

  assign for_node  = ring_in_valid & ~ring_in_data[47] & (ring_in_data[45:43] == node_id_q);
  assign withdrawn = (down_count >= WITHDRAW_AT);
  assign respond   = held_valid & (request | withdrawn) & ack_ring & ~ring_in_valid;
  assign fail      = held_valid & (down_count == FAIL_AT) & ~request & ~ack_ring & ~ring_in_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held_valid     <= 1'b0;
      request        <= 1'b0;
      down_count     <= 3'd0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= 1'b0;

      if (for_node & ~held_valid) begin
        held_valid <= 1'b1;
      end else if (for_node) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= {1'b1, ring_in_data[46], node_id_q, 1'b1, 2'b00, ring_in_data[39:32], 32'd0};
      end else if (ring_in_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= ring_in_data;
      end else if (respond) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= {1'b1, held_write, node_id_q, 1'b0, 2'b00, held_addr, core_data};
      end else if (fail) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= {1'b1, held_write, node_id_q, 1'b1, 2'b00, held_addr, 32'd0};
      end

      if (respond | fail | ~held_valid | core_up) begin
        down_count <= 3'd0;
      end else if (down_count != FAIL_AT) begin
        down_count <= down_count + 3'd1;
      end

      if (respond | fail) begin
        held_valid <= 1'b0;
        request    <= 1'b0;
      end else if (withdrawn) begin
        request <= 1'b0;
      end else if (held_valid & ~ack_ring & core_up) begin
        request <= 1'b1;
      end
    end
  end

  // Loaded only while no access is held, so a ring reset leaves the access
  // under a core that may still be serving it
  always_ff @(posedge ring_clk) begin
    if (for_node & ~held_valid) begin
      held_write <= ring_in_data[46];
      held_addr  <= ring_in_data[39:32];
      held_data  <= ring_in_data[31:0];
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic request_core;

  plj_sync #(.WIDTH(1)) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  // The access itself waits for the core to be out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= request_core & ~core_ack & ~reg_valid;
    end
  end

  // The answer and its acknowledge follow the request alone
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      core_ack  <= 1'b1;
      core_data <= held_write ? held_data : reg_rdata;
    end else if (~request_core) begin
      core_ack <= 1'b0;
    end
  end

  // Held stable by the ring side while the request is up
  assign reg_write = held_write;
  assign reg_addr  = held_addr;
  assign reg_wdata = held_data;

endmodule
