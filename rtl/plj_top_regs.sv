// =============================================================================
// plj_top_regs.sv : top register file on ring node 0
// =============================================================================

module plj_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ring node access
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [1:0]  reg_wdata,
  output logic [31:0] reg_rdata,

  // Control
  output logic        start_replay,
  output logic        inject_valid,
  output logic [1:0]  inject_bits,
  input  logic [1:0]  inject_pending,

  // Status
  input  logic        ingress_open,
  input  logic        replay_busy,
  input  logic        write_fatal,
  input  logic        read_error,
  input  logic        need_replay,
  input  logic [9:0]  head,
  input  logic [9:0]  tail,
  input  logic [31:0] next_seq,
  input  logic [31:0] session,
  input  logic [31:0] corrupt_seq,

  // Counter events
  input  logic        count_uncorrectable,
  input  logic        count_corrected,
  input  logic        count_retry,
  input  logic        count_replayed,
  input  logic        count_corrupt
);

  import plj_pkg::*;

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_UNCORRECTABLE = 8'h03;
  localparam logic [7:0] ADDR_CORRECTED     = 8'h04;
  localparam logic [7:0] ADDR_POINTERS      = 8'h05;
  localparam logic [7:0] ADDR_NEXT_SEQ      = 8'h06;
  localparam logic [7:0] ADDR_SESSION       = 8'h07;
  localparam logic [7:0] ADDR_RETRIES       = 8'h08;
  localparam logic [7:0] ADDR_REPLAYED      = 8'h09;
  localparam logic [7:0] ADDR_CORRUPT       = 8'h0A;
  localparam logic [7:0] ADDR_CORRUPT_SEQ   = 8'h0B;
  localparam logic [7:0] ADDR_INJECT        = 8'h0C;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [4:0]  events;
  logic [31:0] count_q [5];

  assign events = {count_corrupt, count_replayed, count_retry, count_corrected, count_uncorrectable};

  // The gates also open during reset. A simulation that starts with the
  // reset already low sees no reset edge, and a stopped clock would then
  // leave a counter at its starting value.
  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    logic counter_clk;

    plj_clock_gate u_gate (
      .clk     (clk),
      .enable  ((events[counter] && (count_q[counter] != 32'hFFFF_FFFF)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[counter] <= 32'd0;
      end else begin
        count_q[counter] <= count_q[counter] + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_replay <= 1'b0;
      inject_valid <= 1'b0;
      inject_bits  <= 2'b00;
    end else begin
      start_replay <= reg_valid && reg_write && (reg_addr == ADDR_CONTROL) && reg_wdata[0];
      inject_valid <= reg_valid && reg_write && (reg_addr == ADDR_INJECT);
      inject_bits  <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  always_comb begin
    case (reg_addr)
      ADDR_ID:            reg_rdata = RING_ID;
      ADDR_STATUS:        reg_rdata = {27'd0, need_replay, read_error, write_fatal, replay_busy, ingress_open};
      ADDR_UNCORRECTABLE: reg_rdata = count_q[0];
      ADDR_CORRECTED:     reg_rdata = count_q[1];
      ADDR_POINTERS:      reg_rdata = {6'd0, tail, 6'd0, head};
      ADDR_NEXT_SEQ:      reg_rdata = next_seq;
      ADDR_SESSION:       reg_rdata = session;
      ADDR_RETRIES:       reg_rdata = count_q[2];
      ADDR_REPLAYED:      reg_rdata = count_q[3];
      ADDR_CORRUPT:       reg_rdata = count_q[4];
      ADDR_CORRUPT_SEQ:   reg_rdata = corrupt_seq;
      ADDR_INJECT:        reg_rdata = {30'd0, inject_pending};
      default:            reg_rdata = 32'd0;
    endcase
  end

endmodule
