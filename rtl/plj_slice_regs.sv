// =============================================================================
// plj_slice_regs.sv : slice status and counter registers
// =============================================================================

module plj_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,

  input  logic        reg_valid,
  input  logic [7:0]  reg_addr,
  output logic [31:0] reg_rdata,

  input  logic [5:0]  valid_count,
  input  logic        reject_event,
  input  logic        dropped_event,
  input  logic        journaled_event,
  input  logic        grant_event,
  input  logic        presented_event
);

  // ===========================================================================
  // Counters
  // ===========================================================================

  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];

  assign event_pulse = {presented_event, grant_event, journaled_event, dropped_event, reject_event};

  // The gates also open during reset, so that a stopped clock cannot leave
  // a counter unreset
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;

    plj_clock_gate u_gate (
      .clk     (clk),
      .enable  ((event_pulse[index] & (counter[index] != 32'hFFFF_FFFF)) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // ===========================================================================
  // Read
  // ===========================================================================

  always_comb begin
    reg_rdata = '0;
    if (reg_valid) begin
      case (reg_addr)
        8'h00:   reg_rdata = {30'd0, slice_id};
        8'h01:   reg_rdata = {26'd0, valid_count};
        8'h02:   reg_rdata = counter[0];
        8'h03:   reg_rdata = counter[1];
        8'h04:   reg_rdata = counter[2];
        8'h05:   reg_rdata = counter[3];
        8'h06:   reg_rdata = counter[4];
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule
