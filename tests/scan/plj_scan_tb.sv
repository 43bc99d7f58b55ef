// =============================================================================
// plj_scan_tb.sv : scan shift flush through every chain
// =============================================================================

`timescale 1ns/1ps

module plj_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 50.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ===========================================================================
  // Device in shift mode
  // ===========================================================================

`ifdef SCAN_TOP
  plj_top dut (
    .clk             (scan_clk),
    .dma_clk         (scan_clk),
    .ring_clk        (scan_clk),
    .rst_n           (1'b1),
    .dma_rst_n       (1'b1),
    .ring_rst_n      (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .raid_in_valid   ('0),
    .raid_in_data    ('0),
    .raid_rp_ready   ('0),
    .cpl_valid       (1'b0),
    .cpl_token       ('0),
    .nv_awready      (1'b0),
    .nv_wready       (1'b0),
    .nv_bvalid       (1'b0),
    .nv_bid          ('0),
    .nv_bresp        ('0),
    .nv_arready      (1'b0),
    .nv_rvalid       (1'b0),
    .nv_rid          ('0),
    .nv_rdata        ('0),
    .nv_rresp        ('0),
    .nv_rlast        (1'b0),
    .dma_in_data     ('0),
    .dma_in_side     ('0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0)
  );
`else
  plj_slice dut (
    .clk               (scan_clk),
    .ring_clk          (scan_clk),
    .rst_n             (1'b1),
    .ring_rst_n        (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .slice_id          ('0),
    .raid_in_valid     (1'b0),
    .raid_in_data      ('0),
    .raid_rp_ready     (1'b0),
    .seq_open          (1'b0),
    .seq_ack_valid     (1'b0),
    .seq_ack_index     ('0),
    .seq_ack_gen       (1'b0),
    .seq_ack_epoch     ('0),
    .seq_rd_valid      (1'b0),
    .seq_rd_slot       ('0),
    .seq_data_ready    (1'b0),
    .seq_durable_valid (1'b0),
    .seq_durable_slot  ('0),
    .cpl_free_valid    (1'b0),
    .cpl_free_slot     ('0),
    .cpl_free_index    ('0),
    .cpl_free_gen      (1'b0),
    .cpl_free_epoch    ('0),
    .cpl_marker_done   (1'b0),
    .cpl_marker_index  ('0),
    .rp_in_valid       (1'b0),
    .rp_in_data        ('0),
    .rp_in_last        (1'b0),
    .rp_in_end_valid   (1'b0),
    .rp_in_keep        (1'b0),
    .ring_in_valid     (1'b0),
    .ring_in_data      ('0)
  );
`endif

  // ===========================================================================
  // Shift pattern
  // ===========================================================================

  // Five phases of equal length, each longer than the longest chain: zeros,
  // a walking one (one cycle later on each chain), alternating bits, a
  // pseudo-random sequence seeded per chain, and zeros to drain the chains.
  int lengths [CHAINS];
  int longest;
  int phase;
  int cycles;
  logic [CHAINS-1:0] applied [];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic build_pattern();
    logic [15:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    applied = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle / phase)
          1:       applied[cycle][chain] = (cycle == phase + chain);
          2:       applied[cycle][chain] = (cycle + chain) % 2;
          3: begin
            applied[cycle][chain] = state[chain][0];
            state[chain] = lfsr_step(state[chain]);
          end
          default: applied[cycle][chain] = 1'b0;
        endcase
      end
    end
  endtask

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // scan_out is sampled on each falling edge, before the next bit is applied:
  // the bit applied on cycle n must appear on cycle n + length.
  int checked    [CHAINS];
  int errors     [CHAINS];
  int one_arrival[CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("scan: no length given for chain %0d", chain);
        $fatal(1, "scan: missing chain length");
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      checked[chain]     = 0;
      errors[chain]      = 0;
      one_arrival[chain] = -1;
    end
    phase  = longest + CHAINS + 16;
    cycles = 5 * phase;
    build_pattern();
    $display("scan: %0d chains, longest %0d, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - lengths[chain];
        if (cycle >= phase && one_arrival[chain] < 0 && scan_out[chain] === 1'b1) begin
          one_arrival[chain] = cycle - (phase + chain);
        end
        if (source < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== applied[source][chain]) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("scan: chain %0d cycle %0d expected %b got %b", chain, cycle,
                     applied[source][chain], scan_out[chain]);
          end
        end
      end
      scan_in = applied[cycle];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d walking one after %0d cycles, %0d bits checked, %0d errors",
               chain, lengths[chain], one_arrival[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || one_arrival[chain] != lengths[chain]) failures++;
    end
    if (failures == 0) begin
      $display("scan: PASS, %0d chains shifted", CHAINS);
      $finish;
    end
    $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    $error("scan: chain failures");
    $finish;
  end

endmodule
