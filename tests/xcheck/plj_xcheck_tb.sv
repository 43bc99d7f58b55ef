// =============================================================================
// plj_xcheck_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module plj_xcheck_tb;

  localparam int IDLE_CYCLES    = 300;
  localparam int SETTLE_CYCLES  = 400;
  localparam int WAIT_CYCLES    = 20000;
  localparam int RING_WAIT      = 400;
  localparam int REPORT_LIMIT   = 20;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk        = 1'b0;
  logic dma_clk    = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic dma_rst_n  = 1'b1;
  logic ring_rst_n = 1'b1;

  always #4.25  clk      = ~clk;
  always #3.759 dma_clk  = ~dma_clk;
  always #25.0  ring_clk = ~ring_clk;

  // ===========================================================================
  // Design ports
  // ===========================================================================

  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic [19:0]  scan_out;

  logic [3:0]   raid_in_valid = '0;
  logic [3:0]   raid_in_ready;
  logic [511:0] raid_in_data  = '0;
  logic [3:0]   raid_gnt_valid;
  logic [3:0]   raid_gnt_reject;
  logic [63:0]  raid_gnt_id;
  logic [127:0] raid_gnt_tag;
  logic [3:0]   raid_rp_valid;
  logic [3:0]   raid_rp_ready = '1;
  logic [511:0] raid_rp_data;
  logic [3:0]   raid_rp_last;

  logic         cpl_valid     = 1'b0;
  logic [31:0]  cpl_token     = '0;

  logic         nv_awvalid;
  logic         nv_awready;
  logic [3:0]   nv_awid;
  logic [31:0]  nv_awaddr;
  logic [7:0]   nv_awlen;
  logic [2:0]   nv_awsize;
  logic [1:0]   nv_awburst;
  logic [3:0]   nv_awcache;
  logic [2:0]   nv_awprot;
  logic         nv_wvalid;
  logic         nv_wready;
  logic [127:0] nv_wdata;
  logic [15:0]  nv_wstrb;
  logic         nv_wlast;
  logic         nv_bvalid;
  logic         nv_bready;
  logic [3:0]   nv_bid;
  logic [1:0]   nv_bresp;
  logic         nv_arvalid;
  logic         nv_arready;
  logic [3:0]   nv_arid;
  logic [31:0]  nv_araddr;
  logic [7:0]   nv_arlen;
  logic [2:0]   nv_arsize;
  logic [1:0]   nv_arburst;
  logic [3:0]   nv_arcache;
  logic [2:0]   nv_arprot;
  logic         nv_rvalid;
  logic         nv_rready;
  logic [3:0]   nv_rid;
  logic [127:0] nv_rdata;
  logic [1:0]   nv_rresp;
  logic         nv_rlast;

  logic [255:0] dma_in_data   = '0;
  logic [31:0]  dma_in_side   = '0;
  logic [255:0] dma_out_data;
  logic [31:0]  dma_out_side;

  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  plj_top u_dut (.*);

  plj_xcheck_nv u_nv (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (nv_awvalid),
    .awready (nv_awready),
    .wvalid  (nv_wvalid),
    .wready  (nv_wready),
    .wlast   (nv_wlast),
    .bvalid  (nv_bvalid),
    .bready  (nv_bready),
    .bid     (nv_bid),
    .bresp   (nv_bresp),
    .arvalid (nv_arvalid),
    .arready (nv_arready),
    .arlen   (nv_arlen),
    .rvalid  (nv_rvalid),
    .rready  (nv_rready),
    .rid     (nv_rid),
    .rdata   (nv_rdata),
    .rresp   (nv_rresp),
    .rlast   (nv_rlast)
  );

  // The pass-through bus carries a count, so its inputs are never unknown
  always @(negedge dma_clk) begin
    dma_in_data <= {8{dma_in_data[31:0] + 32'd1}};
    dma_in_side <= dma_in_side + 32'd3;
  end

  // ===========================================================================
  // Unknown checks
  // ===========================================================================

  int unsigned unknowns;
  int unsigned core_samples;
  int unsigned ring_samples;
  int unsigned write_bursts;
  int unsigned write_beats;
  int unsigned read_bursts;
  bit          core_checking = 1'b0;
  bit          ring_checking = 1'b0;

  function automatic void note(string name, bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xcheck: unknown %s at %t", name, $realtime);
      end
    end
  endfunction

  // Sampled mid-cycle, once the registers have settled
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      note("scan_out",        $isunknown(scan_out));
      note("raid_in_ready",   $isunknown(raid_in_ready));
      note("raid_gnt_valid",  $isunknown(raid_gnt_valid));
      note("raid_gnt_reject", $isunknown(raid_gnt_reject));
      note("raid_rp_valid",   $isunknown(raid_rp_valid));
      note("raid_rp_last",    $isunknown(raid_rp_last));
      for (int slice = 0; slice < 4; slice++) begin
        if (raid_gnt_valid[slice] === 1'b1) begin
          note($sformatf("raid_gnt_id[%0d]", slice),  $isunknown(raid_gnt_id[16*slice +: 16]));
          note($sformatf("raid_gnt_tag[%0d]", slice), $isunknown(raid_gnt_tag[32*slice +: 32]));
        end
        if (raid_rp_valid[slice] === 1'b1) begin
          note($sformatf("raid_rp_data[%0d]", slice), $isunknown(raid_rp_data[128*slice +: 128]));
        end
      end

      note("nv_awvalid", $isunknown(nv_awvalid));
      if (nv_awvalid === 1'b1) begin
        note("nv_aw address and burst",
             $isunknown({nv_awid, nv_awaddr, nv_awlen, nv_awsize, nv_awburst, nv_awcache, nv_awprot}));
      end
      note("nv_wvalid", $isunknown(nv_wvalid));
      note("nv_wlast",  $isunknown(nv_wlast));
      if (nv_wvalid === 1'b1) begin
        note("nv_wdata", $isunknown(nv_wdata));
        note("nv_wstrb", $isunknown(nv_wstrb));
      end
      note("nv_bready",  $isunknown(nv_bready));
      note("nv_arvalid", $isunknown(nv_arvalid));
      if (nv_arvalid === 1'b1) begin
        note("nv_ar address and burst",
             $isunknown({nv_arid, nv_araddr, nv_arlen, nv_arsize, nv_arburst, nv_arcache, nv_arprot}));
      end
      note("nv_rready",  $isunknown(nv_rready));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      note("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        note("ring_out_data", $isunknown(ring_out_data));
      end
    end
  end

  // Activity, to show the update reached the NV port
  always @(posedge clk) begin
    if (core_checking) begin
      write_bursts += (nv_awvalid === 1'b1 && nv_awready === 1'b1);
      write_beats  += (nv_wvalid === 1'b1 && nv_wready === 1'b1);
      read_bursts  += (nv_arvalid === 1'b1 && nv_arready === 1'b1);
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic stop(string reason);
    $error("xcheck: %s", reason);
    $finish;
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [47:0] answer);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, write, 3'd0, 1'b0, 2'b00, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_WAIT) stop("no ring response");
    end
    answer = ring_out_data;
  endtask

  task automatic send_beat(input logic [127:0] beat);
    int waited;
    @(negedge clk);
    raid_in_valid[0]      = 1'b1;
    raid_in_data[127:0]   = beat;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES) stop("ingress beat not accepted");
    end while (raid_in_ready[0] !== 1'b1);
    @(negedge clk);
    raid_in_valid[0]      = 1'b0;
    raid_in_data[127:0]   = '0;
  endtask

  task automatic wait_core(input string what, ref logic [3:0] signal);
    int waited = 0;
    while (signal[0] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_CYCLES) stop({"no ", what});
    end
  endtask

  logic [47:0]  answer;
  logic [127:0] descriptor;
  logic [31:0]  tag;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Resets, asserted after time zero so every register sees the edge
    #1;
    rst_n      = 1'b0;
    dma_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge dma_clk);
    dma_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Ring access: start the replay
    ring_access(1'b1, 8'h01, 32'd1, answer);
    if (answer[47] !== 1'b1 || answer[42] !== 1'b0) stop($sformatf("ring answer %h", answer));
    $display("xcheck: ring answer %h", answer);

    // One short update: one beat at offset 0 for slice 0, one child
    wait_core("open ingress", raid_in_ready);
    descriptor = '0;
    descriptor[39:36] = 4'd1;
    descriptor[79:64] = 16'h5A17;
    send_beat(descriptor);
    send_beat(128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    send_beat(128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0);

    wait_core("grant", raid_gnt_valid);
    if (raid_gnt_reject[0] !== 1'b0) stop("update rejected");
    tag = raid_gnt_tag[31:0];
    $display("xcheck: grant tag %h", tag);

    // Completion token, then the marker and tail writes
    @(negedge clk);
    cpl_valid = 1'b1;
    cpl_token = tag;
    @(negedge clk);
    cpl_valid = 1'b0;
    cpl_token = '0;
    repeat (SETTLE_CYCLES) @(posedge clk);

    if (unknowns != 0) begin
      $error("xcheck: FAIL, %0d unknown samples", unknowns);
    end else begin
      $display("xcheck: PASS, %0d core and %0d ring samples, %0d write bursts of %0d beats, %0d read bursts",
               core_samples, ring_samples, write_bursts, write_beats, read_bursts);
    end
    $finish;
  end

  // Checks start at the first edge after each reset is released
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    wait (ring_rst_n === 1'b0);
    wait (ring_rst_n === 1'b1);
    @(posedge ring_clk);
    ring_checking = 1'b1;
  end

endmodule
