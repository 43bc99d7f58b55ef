// =============================================================================
// plj_tb.sv : self-checking top-level testbench of plj_top
// =============================================================================

`timescale 1ns/1ps

module plj_tb;

  import plj_ref_pkg::*;
  import plj_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  clk_period  = 8.5;
  real  dma_period  = 7.518;
  real  ring_period = 50.0;

  logic clk        = 1'b0;
  logic dma_clk    = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic dma_rst_n  = 1'b1;
  logic ring_rst_n = 1'b1;

  // Holds clk low, for a reset applied with the clock stopped
  bit   clk_stopped = 1'b0;

  // ===========================================================================
  // Design ports
  // ===========================================================================

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  logic [3:0]   raid_in_valid;
  logic [3:0]   raid_in_ready;
  logic [511:0] raid_in_data;
  logic [3:0]   raid_gnt_valid;
  logic [3:0]   raid_gnt_reject;
  logic [63:0]  raid_gnt_id;
  logic [127:0] raid_gnt_tag;
  logic [3:0]   raid_rp_valid;
  logic [3:0]   raid_rp_ready;
  logic [511:0] raid_rp_data;
  logic [3:0]   raid_rp_last;

  logic         cpl_valid = 1'b0;
  logic [31:0]  cpl_token = '0;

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

  logic [255:0] dma_in_data;
  logic [31:0]  dma_in_side;
  logic [255:0] dma_out_data;
  logic [31:0]  dma_out_side;

  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  // ===========================================================================
  // Design
  // ===========================================================================

  plj_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dma_clk         (dma_clk),
    .dma_rst_n       (dma_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .raid_in_valid   (raid_in_valid),
    .raid_in_ready   (raid_in_ready),
    .raid_in_data    (raid_in_data),
    .raid_gnt_valid  (raid_gnt_valid),
    .raid_gnt_reject (raid_gnt_reject),
    .raid_gnt_id     (raid_gnt_id),
    .raid_gnt_tag    (raid_gnt_tag),
    .raid_rp_valid   (raid_rp_valid),
    .raid_rp_ready   (raid_rp_ready),
    .raid_rp_data    (raid_rp_data),
    .raid_rp_last    (raid_rp_last),
    .cpl_valid       (cpl_valid),
    .cpl_token       (cpl_token),
    .nv_awvalid      (nv_awvalid),
    .nv_awready      (nv_awready),
    .nv_awid         (nv_awid),
    .nv_awaddr       (nv_awaddr),
    .nv_awlen        (nv_awlen),
    .nv_awsize       (nv_awsize),
    .nv_awburst      (nv_awburst),
    .nv_awcache      (nv_awcache),
    .nv_awprot       (nv_awprot),
    .nv_wvalid       (nv_wvalid),
    .nv_wready       (nv_wready),
    .nv_wdata        (nv_wdata),
    .nv_wstrb        (nv_wstrb),
    .nv_wlast        (nv_wlast),
    .nv_bvalid       (nv_bvalid),
    .nv_bready       (nv_bready),
    .nv_bid          (nv_bid),
    .nv_bresp        (nv_bresp),
    .nv_arvalid      (nv_arvalid),
    .nv_arready      (nv_arready),
    .nv_arid         (nv_arid),
    .nv_araddr       (nv_araddr),
    .nv_arlen        (nv_arlen),
    .nv_arsize       (nv_arsize),
    .nv_arburst      (nv_arburst),
    .nv_arcache      (nv_arcache),
    .nv_arprot       (nv_arprot),
    .nv_rvalid       (nv_rvalid),
    .nv_rready       (nv_rready),
    .nv_rid          (nv_rid),
    .nv_rdata        (nv_rdata),
    .nv_rresp        (nv_rresp),
    .nv_rlast        (nv_rlast),
    .dma_in_data     (dma_in_data),
    .dma_in_side     (dma_in_side),
    .dma_out_data    (dma_out_data),
    .dma_out_side    (dma_out_side),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ===========================================================================
  // Agents
  // ===========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_engine
    plj_tb_engine #(.SLICE(s)) u_engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (raid_in_valid[s]),
      .in_ready   (raid_in_ready[s]),
      .in_data    (raid_in_data[128*s +: 128]),
      .gnt_valid  (raid_gnt_valid[s]),
      .gnt_reject (raid_gnt_reject[s]),
      .gnt_id     (raid_gnt_id[16*s +: 16]),
      .gnt_tag    (raid_gnt_tag[32*s +: 32]),
      .rp_valid   (raid_rp_valid[s]),
      .rp_ready   (raid_rp_ready[s]),
      .rp_data    (raid_rp_data[128*s +: 128]),
      .rp_last    (raid_rp_last[s])
    );
  end

  // The NV buffer's port is reset by the core reset, as the integration requires.
  plj_tb_nv u_nv (
    .clk        (clk),
    .rst_n      (rst_n),
    .nv_awvalid (nv_awvalid),
    .nv_awready (nv_awready),
    .nv_awid    (nv_awid),
    .nv_awaddr  (nv_awaddr),
    .nv_awlen   (nv_awlen),
    .nv_awsize  (nv_awsize),
    .nv_awburst (nv_awburst),
    .nv_awcache (nv_awcache),
    .nv_awprot  (nv_awprot),
    .nv_wvalid  (nv_wvalid),
    .nv_wready  (nv_wready),
    .nv_wdata   (nv_wdata),
    .nv_wstrb   (nv_wstrb),
    .nv_wlast   (nv_wlast),
    .nv_bvalid  (nv_bvalid),
    .nv_bready  (nv_bready),
    .nv_bid     (nv_bid),
    .nv_bresp   (nv_bresp),
    .nv_arvalid (nv_arvalid),
    .nv_arready (nv_arready),
    .nv_arid    (nv_arid),
    .nv_araddr  (nv_araddr),
    .nv_arlen   (nv_arlen),
    .nv_arsize  (nv_arsize),
    .nv_arburst (nv_arburst),
    .nv_arcache (nv_arcache),
    .nv_arprot  (nv_arprot),
    .nv_rvalid  (nv_rvalid),
    .nv_rready  (nv_rready),
    .nv_rid     (nv_rid),
    .nv_rdata   (nv_rdata),
    .nv_rresp   (nv_rresp),
    .nv_rlast   (nv_rlast)
  );

  plj_tb_dma u_dma (
    .dma_clk   (dma_clk),
    .dma_rst_n (dma_rst_n),
    .in_data   (dma_in_data),
    .in_side   (dma_in_side),
    .out_data  (dma_out_data),
    .out_side  (dma_out_side)
  );

  // ===========================================================================
  // Completion tokens
  // ===========================================================================

  always @(negedge clk) begin
    if (model != null) model.cycle++;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_token <= '0;
    end else if (model != null) begin
      plj_token token;
      token = model.pick_token();
      if (token != null) begin
        cpl_valid <= 1'b1;
        cpl_token <= token.value;
        model.token_sent(token);
      end else begin
        cpl_valid <= 1'b0;
        cpl_token <= '0;
      end
    end
  end

  // ===========================================================================
  // Reset and X monitors
  // ===========================================================================

  // Between grants the id port carries zero, or the id of a replayed record
  // in the cycle after the record is picked for presentation.
  function automatic bit idle_id_ok(input int slice, input logic [15:0] id);
    if (id === 16'h0) return 1'b1;
    if ($isunknown(id)) return 1'b0;
    foreach (model.live[slice][i]) begin
      if (model.live[slice][i].replay && model.live[slice][i].id == id) return 1'b1;
    end
    return 1'b0;
  endfunction

  int core_reset_edges = 0;
  bit core_booted      = 1'b0;
  int ring_reset_edges = 0;

  always @(posedge clk) begin
    if (model != null) begin
      if (!rst_n) begin
        core_reset_edges++;
        if (core_reset_edges >= 2) core_booted = 1'b1;
        if (core_reset_edges >= 2 &&
            (raid_in_ready != '0 || raid_gnt_valid != '0 || raid_rp_valid != '0 || nv_awvalid ||
             nv_wvalid || nv_bready || nv_arvalid || nv_rready)) begin
          model.fail($sformatf("handshake output in reset: in_ready %b gnt %b rp %b aw %b w %b b %b ar %b r %b",
                               raid_in_ready, raid_gnt_valid, raid_rp_valid, nv_awvalid, nv_wvalid,
                               nv_bready, nv_arvalid, nv_rready));
        end
      end else begin
        core_reset_edges = 0;
        if (core_booted && !model.replay_started &&
            ({raid_in_ready, raid_gnt_valid, raid_rp_valid, nv_awvalid, nv_wvalid, nv_arvalid} !== '0)) begin
          model.fail($sformatf("output active before the replay: in_ready %b gnt %b rp %b aw %b w %b ar %b",
                               raid_in_ready, raid_gnt_valid, raid_rp_valid, nv_awvalid, nv_wvalid, nv_arvalid));
        end
        if (core_booted) begin
          if ($isunknown({raid_in_ready, raid_gnt_valid, raid_rp_valid, nv_awvalid, nv_wvalid,
                          nv_bready, nv_arvalid, nv_rready})) begin
            model.fail("unknown value on a handshake output");
          end
          for (int s = 0; s < SLICES; s++) begin
            if (raid_gnt_valid[s] && $isunknown({raid_gnt_reject[s], raid_gnt_id[16*s +: 16],
                                                 raid_gnt_tag[32*s +: 32]})) begin
              model.fail($sformatf("unknown grant fields on slice %0d", s));
            end
            if (!raid_gnt_valid[s] && !idle_id_ok(s, raid_gnt_id[16*s +: 16])) begin
              model.fail($sformatf("grant id %h between grants on slice %0d", raid_gnt_id[16*s +: 16], s));
            end
            if (raid_rp_valid[s] && $isunknown({raid_rp_last[s], raid_rp_data[128*s +: 128]})) begin
              model.fail($sformatf("unknown replay beat on slice %0d", s));
            end
          end
          if (nv_awvalid && $isunknown({nv_awid, nv_awaddr, nv_awlen, nv_awsize, nv_awburst,
                                        nv_awcache, nv_awprot})) begin
            model.fail("unknown AW fields");
          end
          if (nv_wvalid && $isunknown({nv_wdata, nv_wstrb, nv_wlast})) model.fail("unknown W beat");
          if (nv_arvalid && $isunknown({nv_arid, nv_araddr, nv_arlen, nv_arsize, nv_arburst,
                                        nv_arcache, nv_arprot})) begin
            model.fail("unknown AR fields");
          end
        end
      end
    end
  end

  bit ring_waiting = 1'b0;

  always @(posedge ring_clk) begin
    if (model != null) begin
      if (!ring_rst_n) begin
        ring_reset_edges++;
        if (ring_reset_edges >= 2 && ring_out_valid !== 1'b0) model.fail("ring output valid in ring reset");
      end else begin
        ring_reset_edges = 0;
        if (core_booted && $isunknown(ring_out_valid)) model.fail("unknown ring output valid");
        if (core_booted && ring_out_valid === 1'b1 && !ring_waiting) begin
          model.fail($sformatf("ring packet %012h with none outstanding", ring_out_data));
        end
      end
    end
  end

  // ===========================================================================
  // Run control
  // ===========================================================================

  string test_name    = "workload";
  int    seed         = 1;
  real   watchdog_ns  = 2.0e6;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    if (u_dma.checked < 100) model.fail($sformatf("pass-through checked on %0d edges only", u_dma.checked));
    if (model.errors != 0) begin
      $display("BENCH FAIL: %0d errors in %s", model.errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic logic [31:0] stripe_of(input int slice, input int number);
    return 32'(4 * number + slice);
  endfunction

  function automatic plj_entry send(input int slice, input logic [31:0] stripe, input int chunk,
                                    input int children, input int offset, input int len_m1);
    plj_entry entry;
    entry = model.new_update(slice, stripe, chunk, children, offset, len_m1);
    ctl.send_q[slice].push_back(entry);
    return entry;
  endfunction

  function automatic plj_entry send_held(input int slice, input logic [31:0] stripe, input int chunk,
                                         input int children, input int offset, input int len_m1);
    plj_entry entry;
    entry = send(slice, stripe, chunk, children, offset, len_m1);
    entry.hold_last = 1;
    return entry;
  endfunction

  task automatic wait_granted(input plj_entry entry, input int limit);
    int waited;
    waited = 0;
    while (!(entry.granted || entry.rejected) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(entry.granted || entry.rejected)) begin
      model.fail($sformatf("no grant within %0d cycles: %s (accepted %0d, complete %0d, journaled %0d, durable %0d)",
                           limit, entry.name(), entry.accepted, entry.ingress_done, entry.journaled, entry.durable));
      model.describe_pending();
    end
  endtask

  task automatic wait_journaled(input plj_entry entry, input int limit);
    int waited;
    waited = 0;
    while (!entry.journaled && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!entry.journaled) model.fail($sformatf("not journaled within %0d cycles: %s", limit, entry.name()));
  endtask

  task automatic wait_done(input plj_entry entry, input int limit);
    int waited;
    waited = 0;
    while (!entry.done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!entry.done()) begin
      model.fail($sformatf("not retired within %0d cycles: %s", limit, entry.name()));
      model.describe_pending();
    end
  endtask

  task automatic quiesce(input int limit);
    int waited;
    waited = 0;
    while (!(ctl.engines_idle() && model.all_done() && ctl.nv_pending == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(ctl.engines_idle() && model.all_done() && ctl.nv_pending == 0)) begin
      model.fail($sformatf("not idle within %0d cycles (engines idle %0d, NV pending %0d)", limit,
                           ctl.engines_idle(), ctl.nv_pending));
      model.describe_pending();
    end
    model.drop_done();
  endtask

  // ===========================================================================
  // Register ring host
  // ===========================================================================

  // One process drives the ring and checks each answer, so every access shares this code.
  logic [47:0] ring_request  = '0;
  int          ring_limit    = 0;
  bit          ring_expect_error = 1'b0;
  bit          ring_check    = 1'b0;
  bit          ring_pending  = 1'b0;
  bit          ring_finished = 1'b0;
  logic [47:0] ring_answer   = '0;
  bit          ring_answered = 1'b0;
  realtime     ring_sent_at   = 0.0;
  realtime     ring_answer_at = 0.0;

  function automatic logic [47:0] ring_packet(input bit write, input int node, input logic [7:0] addr,
                                              input logic [31:0] data);
    return {1'b0, write, 3'(node), 1'b0, 2'b00, addr, data};
  endfunction

  function automatic void check_answer(input logic [47:0] request, input logic [47:0] answer,
                                       input bit answered, input bit expect_error);
    string what;
    what = $sformatf("ring %s of node %0d register %02h", request[46] ? "write" : "read", request[45:43],
                     request[39:32]);
    if (!answered) begin
      model.fail($sformatf("%s: no answer", what));
      return;
    end
    if (answer[47] !== 1'b1 || answer[46] !== request[46] || answer[45:43] !== request[45:43] ||
        answer[41:40] !== 2'b00 || answer[39:32] !== request[39:32]) begin
      model.fail($sformatf("%s: answer %012h", what, answer));
    end
    if (answer[42] !== expect_error) begin
      model.fail($sformatf("%s: answer %012h, error bit expected %b", what, answer, expect_error));
    end
    if (expect_error && answer[31:0] !== '0) model.fail($sformatf("%s: error answer with data %012h", what, answer));
    if (!expect_error && request[46] && answer[31:0] !== request[31:0]) begin
      model.fail($sformatf("%s: answer %012h does not echo the data", what, answer));
    end
  endfunction

  always begin
    @(posedge ring_clk);
    if (ring_pending && !ring_finished) begin
      ring_answered = 1'b0;
      ring_answer   = '0;
      if (ring_limit > 0) ring_waiting = 1'b1;
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_request;
      ring_sent_at   = $realtime;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
      for (int i = 0; i < ring_limit && !ring_answered; i++) begin
        @(posedge ring_clk);
        if (ring_out_valid === 1'b1) begin
          ring_answer    = ring_out_data;
          ring_answered  = 1'b1;
          ring_answer_at = $realtime;
        end
      end
      if (ring_limit > 0) begin
        @(posedge ring_clk);
        ring_waiting = 1'b0;
      end
      if (ring_check) check_answer(ring_request, ring_answer, ring_answered, ring_expect_error);
      ring_finished = 1'b1;
    end
  end

  task automatic ring_send(input logic [47:0] packet, input int limit, output logic [47:0] answer,
                           output bit answered);
    ring_request  = packet;
    ring_limit    = limit;
    ring_check    = 1'b0;
    ring_finished = 1'b0;
    ring_pending  = 1'b1;
    while (!ring_finished) @(posedge clk);
    ring_pending = 1'b0;
    answer       = ring_answer;
    answered     = ring_answered;
  endtask

  task automatic ring_access(input bit write, input int node, input logic [7:0] addr,
                             input logic [31:0] data, input bit expect_error, output logic [31:0] value);
    ring_request      = ring_packet(write, node, addr, data);
    ring_limit        = 400;
    ring_check        = 1'b1;
    ring_expect_error = expect_error;
    ring_finished     = 1'b0;
    ring_pending      = 1'b1;
    while (!ring_finished) @(posedge clk);
    ring_pending = 1'b0;
    value        = ring_answer[31:0];
  endtask

  task automatic ring_read(input int node, input logic [7:0] addr, output logic [31:0] value);
    ring_access(1'b0, node, addr, 32'h0, 1'b0, value);
  endtask

  task automatic ring_write(input int node, input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, node, addr, data, 1'b0, value);
  endtask

  task automatic expect_reg(input int node, input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(node, addr, value);
    if (value !== expected) begin
      model.fail($sformatf("node %0d register %02h reads %08h, expected %08h", node, addr, value, expected));
    end
  endtask

  // ===========================================================================
  // Register expectations
  // ===========================================================================

  int index_uncorrectable_min = 0;
  int index_corrected_min     = 0;
  bit read_error_expected     = 1'b0;

  function automatic logic [31:0] expected_status();
    logic [31:0] status;
    status    = '0;
    status[0] = !model.fatal && !read_error_expected;
    status[2] = model.fatal;
    status[3] = read_error_expected;
    return status;
  endfunction

  task automatic check_registers();
    logic [31:0] value;
    ctl.build_checks(model, expected_status(), index_uncorrectable_min, index_corrected_min);
    for (int i = 0; i < ctl.check_node.size(); i++) begin
      ring_read(ctl.check_node[i], ctl.check_addr[i], value);
      if (!ctl.check_minimum[i] && value !== ctl.check_value[i]) begin
        model.fail($sformatf("node %0d register %02h reads %08h, expected %08h", ctl.check_node[i], ctl.check_addr[i],
                             value, ctl.check_value[i]));
      end
      if (ctl.check_minimum[i] && ctl.check_value[i] == 0 && value !== 32'h0) begin
        model.fail($sformatf("node %0d register %02h reads %08h, expected 0", ctl.check_node[i], ctl.check_addr[i], value));
      end
      if (ctl.check_minimum[i] && ctl.check_value[i] != 0 && ($isunknown(value) || value < ctl.check_value[i])) begin
        model.fail($sformatf("node %0d register %02h reads %08h, expected at least %0d", ctl.check_node[i],
                             ctl.check_addr[i], value, ctl.check_value[i]));
      end
    end
  endtask

  // ===========================================================================
  // Power and replay
  // ===========================================================================

  task automatic reset_core_assert();
    rst_n = 1'b0;
    model.reset_assert();
    ctl.clear_engines();
    index_uncorrectable_min = 0;
    index_corrected_min     = 0;
    read_error_expected     = 1'b0;
  endtask

  task automatic reset_core_release();
    @(negedge clk);
    rst_n = 1'b1;
    model.reset_release();
  endtask

  // A power loss lands away from the clock edge, as a real one would.
  task automatic power_loss(input int hold);
    @(posedge clk);
    #(clk_period * 0.35);
    reset_core_assert();
    cycles(hold);
    reset_core_release();
  endtask

  task automatic start_replay(input bit expect_open);
    logic [31:0] value;
    int          polls;

    // The ring side sees the core leave reset through its own synchronizer.
    repeat (4) @(posedge ring_clk);
    expect_reg(0, 8'h02, 32'h0000_0010);
    model.plan_replay();
    ring_write(0, 8'h01, 32'h1);
    polls = 0;
    value = '0;
    while (polls < 400) begin
      ring_read(0, 8'h02, value);
      polls++;
      if (value[0] === 1'b1 || value[3] === 1'b1) break;
    end
    if (expect_open) begin
      if (value !== 32'h0000_0001) model.fail($sformatf("status %08h after replay, expected open", value));
    end else begin
      if (value[0] !== 1'b0 || value[3] !== 1'b1) begin
        model.fail($sformatf("status %08h after a failed replay, expected the read error", value));
      end
      read_error_expected = 1'b1;
    end
  endtask

  task automatic power_up();
    #1;
    rst_n      = 1'b0;
    dma_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    model.reset_assert();
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge dma_clk);
    dma_rst_n = 1'b1;
    reset_core_release();
    cycles(8);
    start_replay(1'b1);
  endtask

  task automatic set_fast_nv();
    ctl.aw_ready_pct = 100;
    ctl.w_ready_pct  = 100;
    ctl.ar_ready_pct = 100;
    ctl.rp_ready_pct = 100;
    ctl.in_gap_pct   = 0;
    ctl.b_delay      = 2;
    ctl.r_delay      = 2;
  endtask

  task automatic wait_rules_used(input int limit);
    int waited;
    waited = 0;
    while (ctl.rules.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ctl.rules.size() != 0) begin
      model.fail($sformatf("an injected NV error at %08h was never reached", ctl.rules[0].addr));
      ctl.rules.delete();
    end
  endtask

  // ===========================================================================
  // Retire marker latency
  // ===========================================================================

  localparam int MARKER_WAIT_LIMIT = 1000;

  int marker_aw_cycles[int][$];

  always @(posedge clk) begin
    if (model != null && rst_n && nv_awvalid === 1'b1 && nv_awready === 1'b1 &&
        nv_awaddr >= NV_MARKER_BASE && nv_awaddr < NV_MARKER_BASE + 32'(MARKER_SLOTS * 16)) begin
      marker_aw_cycles[int'((nv_awaddr - NV_MARKER_BASE) >> 4)].push_back(model.cycle);
    end
  end

  // Marker slots in AW order
  int marker_aw_slots[$];

  always @(posedge clk) begin
    if (model != null && rst_n && nv_awvalid === 1'b1 && nv_awready === 1'b1 &&
        nv_awaddr >= NV_MARKER_BASE && nv_awaddr < NV_MARKER_BASE + 32'(MARKER_SLOTS * 16)) begin
      marker_aw_slots.push_back(int'((nv_awaddr - NV_MARKER_BASE) >> 4));
    end
  end

  // Position of an entry's marker AW in marker_aw_slots at or after start, or -1
  function automatic int marker_aw_position(input plj_entry entry, input int start);
    for (int i = start; i < marker_aw_slots.size(); i++) begin
      if (marker_aw_slots[i] == int'(entry.seq % MARKER_SLOTS)) return i;
    end
    return -1;
  endfunction

  // Cycles from the last token of an entry to the first AW of its marker slot since, or -1
  function automatic int marker_wait(input plj_entry entry);
    int slot;
    int issued[$];
    slot = int'(entry.seq % MARKER_SLOTS);
    if (!entry.retired || !marker_aw_cycles.exists(slot)) return -1;
    issued = marker_aw_cycles[slot];
    foreach (issued[i]) begin
      if (issued[i] >= entry.retire_cycle) return issued[i] - entry.retire_cycle;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Sustained workload
  // ===========================================================================

  bit background_ring = 1'b0;

  task automatic ring_reader();
    logic [31:0] value;
    while (background_ring) begin
      ring_read(0, 8'h00, value);
      if (value !== TOP_ID) model.fail($sformatf("ID register reads %08h during traffic", value));
      ring_read(rng_range(1, 4), 8'h05, value);
      cycles(rng_range(200, 800));
    end
  endtask

  // The run has two parts. The first sends mixed updates with slow tokens. The second, the sustained
  // workload, sends 4 KiB updates with tokens 1 to 3 cycles after each grant. Its figure is the number
  // of clk cycles between the first W beat of its record 160 and that of its last record, divided by
  // the records in between. Slots whose markers fall behind can fill every open table by record 160,
  // so the span starts there to give the sustained rate and not that of the first records alone. The
  // same span, from sustained_start_ns to sustained_end_ns, gives the activity for the power figure.
  localparam int WORKLOAD_SETTLE = 160;

  task automatic test_workload();
    int          per_slice;
    int          first_seq;
    int          last_seq;
    int          late;
    int          longest;
    int          records;
    real         total_wait;
    real         figure;
    logic [31:0] sustained_seq;
    realtime     span_start;
    realtime     span_end;

    // Mixed updates with slow tokens
    per_slice = 11;
    set_fast_nv();
    ctl.b_delay     = 4;
    model.token_min = 30;
    model.token_max = 600;
    power_up();

    for (int n = 0; n < per_slice; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        void'(send(s, stripe_of(s, n % 6), n % 3, rng_range(1, 4), 0, 255));
      end
    end
    background_ring = 1'b1;
    fork
      ring_reader();
    join_none
    quiesce(60000);
    background_ring = 1'b0;
    cycles(400);
    check_registers();

    // Sustained 4 KiB updates until the open tables are full of retiring slots
    sustained_seq = model.first_new_seq + 32'(per_slice * SLICES);
    per_slice     = 80;
    first_seq     = int'(sustained_seq) + WORKLOAD_SETTLE;
    last_seq      = int'(sustained_seq) + per_slice * SLICES - 1;
    span_start    = 0;
    span_end      = 0;
    set_fast_nv();
    model.token_min = 1;
    model.token_max = 3;

    // Times of the first W beats of the span's first and last records, for the power figure
    fork
      begin
        while (!model.first_w_of_seq.exists(32'(first_seq))) @(posedge clk);
        span_start = $realtime;
        while (!model.first_w_of_seq.exists(32'(last_seq))) @(posedge clk);
        span_end = $realtime;
      end
    join_none

    for (int n = 0; n < per_slice; n++) begin
      for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, n), 0, 1, 0, 255));
    end
    background_ring = 1'b1;
    fork
      ring_reader();
    join_none
    quiesce(200000);
    background_ring = 1'b0;
    cycles(400);

    if (model.first_w_of_seq.exists(32'(first_seq)) && model.first_w_of_seq.exists(32'(last_seq)) &&
        span_end > span_start) begin
      figure = real'(model.first_w_of_seq[32'(last_seq)] - model.first_w_of_seq[32'(first_seq)]) /
               real'(last_seq - first_seq);
      $display("FIGURE update_cycles %0.1f", figure);
      $display("FIGURE sustained_start_ns %0.0f", span_start);
      $display("FIGURE sustained_end_ns %0.0f", span_end);
    end else begin
      model.fail("workload records missing, no figure");
    end

    // Retire marker latency over both parts
    records    = int'(sustained_seq - model.first_new_seq) + per_slice * SLICES;
    late       = 0;
    longest    = 0;
    total_wait = 0.0;
    for (int k = 0; k < records; k++) begin
      logic [31:0] seq;
      int          wait_cycles;
      seq         = model.first_new_seq + 32'(k);
      wait_cycles = model.by_seq.exists(seq) ? marker_wait(model.by_seq[seq]) : -1;
      if (wait_cycles < 0 || wait_cycles > MARKER_WAIT_LIMIT) late++;
      if (wait_cycles > longest) longest = wait_cycles;
      total_wait += real'(wait_cycles);
    end
    if (late != 0) begin
      model.fail($sformatf("%0d of %0d retire markers issued later than %0d cycles after the last token %s", late,
                           records, MARKER_WAIT_LIMIT,
                           $sformatf("(mean %0.0f, longest %0d)", total_wait / real'(records), longest)));
    end
    check_registers();
  endtask

  // ===========================================================================
  // Overlap
  // ===========================================================================

  // One hub entry in slot COLUMN and a one-beat spoke inside its range in every
  // other slot, so that each row of the wait matrix holds exactly that column.
  // Invalid descriptors wait behind the full table and enter as the hub frees,
  // so checks of descriptors fall among the spokes' grants.
  task automatic wait_matrix_round(input int column);
    plj_entry    fillers[$];
    plj_entry    spokes[$];
    plj_entry    hub;
    logic [31:0] stripe;
    int          waited;
    int          durable;
    bit          seen[OPEN_ENTRIES];

    for (int i = 0; i < column; i++) begin
      fillers.push_back(send_held(0, stripe_of(0, 4100 + 32 * column + i), 0, 1, 0, 0));
    end
    foreach (fillers[i]) wait_granted(fillers[i], 4000);
    stripe = stripe_of(0, 4000 + column);
    hub    = send_held(0, stripe, 0, 1, 0, OPEN_ENTRIES - 2);
    wait_granted(hub, 4000);
    if (int'(hub.tag[6:2]) != column) begin
      model.fail($sformatf("hub entry in slot %0d, expected %0d", hub.tag[6:2], column));
    end
    for (int k = 0; k < OPEN_ENTRIES - 1; k++) spokes.push_back(send(0, stripe, 0, 1, k, 0));
    foreach (fillers[i]) model.release_held(fillers[i], rng_range(0, 8));

    waited = 0;
    durable = 0;
    while (durable < spokes.size() && waited < 20000) begin
      @(posedge clk);
      waited++;
      durable = 0;
      foreach (spokes[i]) durable += spokes[i].durable;
    end
    if (durable < spokes.size()) model.fail($sformatf("%0d of %0d spokes durable", durable, spokes.size()));
    cycles(20);
    for (int n = 0; n < 12; n++) void'(send(0, stripe_of(1, 70 + n), 0, 1, 0, 0));

    model.release_held(hub, 0);
    foreach (spokes[i]) wait_done(spokes[i], 3000);
    foreach (spokes[i]) begin
      int slot;
      slot = int'(spokes[i].tag[6:2]);
      if (slot == column || seen[slot]) model.fail($sformatf("spoke in slot %0d twice or in the hub's slot", slot));
      seen[slot] = 1'b1;
    end
    quiesce(5000);
  endtask

  // Ids with even parity, so that an id with one bit flipped is never another's
  function automatic logic [15:0] spread_id(input int number);
    logic [14:0] value;
    value = 15'(number * 32'h4E37 + 32'h2B1D);
    if (value == '0) value = 15'h0011;
    return {^value, value};
  endfunction

  // Replayed records whose stripes differ from the first one's in exactly one
  // bit each must all be presented while the first is still open.
  task automatic replay_stripe_round(input int first_bit, input int last_bit);
    plj_entry    originals[$];
    plj_entry    replayed[$];
    logic [31:0] base;
    logic [31:0] stripe;
    logic [15:0] saved_id;
    int          waited;
    int          presented;

    base     = 32'h6A3C_9514;
    saved_id = model.next_id;
    for (int k = 0; k <= last_bit - first_bit + 1; k++) begin
      stripe = (k == 0) ? base : base ^ (32'h1 << (first_bit + k - 1));
      model.next_id = spread_id(first_bit * 64 + k);
      originals.push_back(send_held(0, stripe, 0, 1, 0, 0));
    end
    model.next_id = saved_id;
    foreach (originals[i]) wait_granted(originals[i], 5000);

    model.hold_replay = 1'b1;
    power_loss(8);
    start_replay(1'b1);
    model.hold_replay = 1'b0;
    foreach (originals[i]) replayed.push_back(model.by_seq[originals[i].seq]);

    waited    = 0;
    presented = 0;
    while (presented < replayed.size() && waited < 3000) begin
      @(posedge clk);
      waited++;
      presented = 0;
      foreach (replayed[i]) presented += (replayed[i].granted && model.presenting[0] != replayed[i]);
    end
    foreach (replayed[i]) begin
      if (!replayed[i].granted) begin
        model.fail($sformatf("replayed record not presented while one a stripe bit away is open: %s",
                             replayed[i].name()));
      end
    end
    foreach (replayed[i]) model.release_held(replayed[i], rng_range(0, 10));
    quiesce(5000);
  endtask

  // All slots of one slice at once. Each update must be granted with a tag of its own slot, and
  // every slot must free once its marker is durable.
  task automatic every_slot_round(input int slice);
    plj_entry held[$];
    bit       seen[OPEN_ENTRIES];
    int       slot;
    for (int k = 0; k < OPEN_ENTRIES; k++) held.push_back(send_held(slice, stripe_of(slice, 5000 + k), 0, 1, 0, 0));
    foreach (held[k]) wait_granted(held[k], 5000);
    foreach (held[k]) begin
      slot = int'(held[k].tag[6:2]);
      if (seen[slot]) model.fail($sformatf("slice %0d: slot %0d granted twice among open entries", slice, slot));
      seen[slot] = 1'b1;
    end
    expect_reg(slice + 1, 8'h01, 32'(OPEN_ENTRIES));

    foreach (held[k]) model.release_held(held[k], rng_range(0, 20));
    foreach (held[k]) wait_done(held[k], 5000);
    cycles(20);
    expect_reg(slice + 1, 8'h01, 32'h0);
  endtask

  task automatic test_overlap();
    plj_entry fillers[$];
    plj_entry first;
    plj_entry second;
    plj_entry third;
    plj_entry group[$];
    set_fast_nv();
    model.token_min = 2;
    model.token_max = 12;
    power_up();

    // Last token against the compare, allocate and stall cycles
    for (int free_slots = 0; free_slots <= 2; free_slots++) begin
      fillers.delete();
      for (int i = 0; i < OPEN_ENTRIES - 1 - free_slots; i++) begin
        fillers.push_back(send_held(0, stripe_of(0, 1000 + i), 0, 1, 0, 0));
      end
      foreach (fillers[i]) wait_granted(fillers[i], 4000);
      for (int delay = 0; delay < 12; delay++) begin
        logic [31:0] stripe;
        stripe = stripe_of(0, 2000 + 100 * free_slots + delay);
        first  = send_held(0, stripe, 0, 1, 0, 3);
        wait_granted(first, 2000);
        model.release_held(first, 0);
        cycles(delay);
        second = send(0, stripe, 1, 1, 2, 1);
        third  = send(0, stripe, 2, 1, 3, 0);
        wait_done(third, 3000);
        wait_done(second, 100);
        wait_done(first, 100);
      end
      foreach (fillers[i]) model.release_held(fillers[i], rng_range(0, 30));
      foreach (fillers[i]) wait_done(fillers[i], 3000);
      model.drop_done();
    end

    // Two data chunks of one stripe at equal offsets
    set_fast_nv();
    ctl.aw_ready_pct = 70;
    first  = send_held(1, stripe_of(1, 50), 0, 2, 16, 15);
    second = send(1, stripe_of(1, 50), 1, 2, 16, 15);
    wait_granted(first, 3000);
    cycles(300);
    if (second.granted) model.fail("overlapping chunk granted while the first was open");
    model.release_held(first, 0);
    wait_done(second, 3000);

    // Disjoint offsets do not wait
    first  = send_held(1, stripe_of(1, 51), 0, 1, 0, 15);
    second = send(1, stripe_of(1, 51), 1, 1, 16, 15);
    wait_granted(first, 3000);
    wait_granted(second, 3000);
    if (first.retired) model.fail("disjoint chunk waited for the first");
    model.release_held(first, 0);
    quiesce(5000);

    // Back-to-back writes to one stripe on every slice
    group.delete();
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        int offset;
        offset = rng_range(0, 3);
        group.push_back(send(s, stripe_of(s, 60), k % 4, rng_range(1, 3), offset, rng_range(4 - offset, 7)));
      end
    end
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 61), 0, 1, 0, 0));
    quiesce(20000);
    foreach (group[i]) begin
      for (int j = i + SLICES; j < group.size(); j += SLICES) begin
        if (group[j].grant_cycle <= group[i].grant_cycle) begin
          model.fail($sformatf("overlapping grants out of order: %s before %s", group[j].name(), group[i].name()));
        end
      end
    end
    check_registers();

    // Every cell of slice 0's wait matrix
    set_fast_nv();
    for (int column = 0; column < OPEN_ENTRIES; column++) wait_matrix_round(column);
    check_registers();

    // Replayed records one stripe bit apart, two rounds for the 30 compared bits
    replay_stripe_round(2, OPEN_ENTRIES);
    replay_stripe_round(OPEN_ENTRIES + 1, 31);
    check_registers();

    // Every slot of every slice
    for (int s = 0; s < SLICES; s++) every_slot_round(s);
    check_registers();
  endtask

  // ===========================================================================
  // NV error responses
  // ===========================================================================

  // Error responses to a one-beat record and, on the next cycle, to a retire marker or with tail set to
  // a tail record. For the marker the record is picked first. For the tail record every response is
  // held until the marker and then the record are queued, so that the marker's OKAY moves the index
  // tail and the tail record is written behind the record.
  task automatic paired_errors(input bit tail);
    plj_entry    oldest;
    plj_entry    record;
    logic [31:0] record_addr;
    logic [31:0] second_addr;
    logic [31:0] retries_start;
    logic [31:0] retries_end;
    int          waited;
    string       what;
    ring_read(0, 8'h08, retries_start);
    oldest = send_held(tail ? 2 : 0, stripe_of(tail ? 2 : 0, 12), 0, 1, 0, 0);
    wait_granted(oldest, 5000);
    second_addr = tail ? NV_TAIL_ADDR : marker_addr(oldest.seq);
    what        = tail ? "a tail record" : "a retire marker";

    // Marker written ahead of the record, its response held
    if (tail) begin
      ctl.hold_b = 1'b1;
      model.release_held(oldest, 0);
      waited = 0;
      while (!oldest.marker_written && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!oldest.marker_written) model.fail($sformatf("no marker written for %s", oldest.name()));
    end

    // Record with an error, paired with the second job's error
    record_addr = model.head_addr;
    record      = send(tail ? 3 : 1, stripe_of(tail ? 3 : 1, 12), 0, 1, 0, 0);
    ctl.add_error(1'b1, record_addr, 1, RESP_SLVERR);
    ctl.add_error(1'b1, second_addr, 1, RESP_SLVERR);
    ctl.pair_responses(record_addr, second_addr);
    wait_journaled(record, 2000);
    if (tail) begin
      waited = 0;
      while (!(record_addr inside {u_nv.b_addr_q}) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) model.fail($sformatf("record at %08h not written behind the marker", record_addr));
      ctl.hold_b = 1'b0;
    end else begin
      model.release_held(oldest, 0);
    end
    wait_rules_used(5000);
    quiesce(10000);
    if (ctl.pairing) begin
      model.fail($sformatf("paired responses of %08h and %08h never sent", record_addr, second_addr));
      ctl.pairing = 1'b0;
    end

    ring_read(0, 8'h08, retries_end);
    if (retries_end - retries_start != 32'd2) begin
      model.fail($sformatf("write_retries rose by %0d, not 2, over error responses to a record and %s on consecutive cycles",
                           retries_end - retries_start, what));
    end
    check_registers();
  endtask

  task automatic test_nv_errors();
    plj_entry first;
    plj_entry second;
    plj_entry held[$];
    int       waited;
    int       sent_late;
    int       late_start;
    logic [31:0] value;
    model.token_min = 4;
    model.token_max = 40;
    ctl.b_delay     = 3;
    power_up();

    // Error on a record's first burst, later records continue
    ctl.add_error(1'b1, model.head_addr, 1, RESP_SLVERR);
    first = send(1, stripe_of(1, 5), 0, 2, 0, 255);
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 6), 0, 1, 0, 63));
    wait_rules_used(20000);
    quiesce(40000);

    // Error on a retire marker, with an overlapping successor waiting on it
    first  = send_held(2, stripe_of(2, 7), 0, 1, 0, 7);
    second = send(2, stripe_of(2, 7), 1, 1, 4, 7);
    wait_granted(first, 5000);
    ctl.add_error(1'b1, marker_addr(first.seq), 1, RESP_SLVERR);
    model.release_held(first, 0);
    wait_rules_used(5000);
    quiesce(10000);

    // Error on a tail-record write
    ctl.add_error(1'b1, NV_TAIL_ADDR, 1, RESP_SLVERR);
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 8), 0, 1, 0, 3));
    wait_rules_used(10000);
    quiesce(10000);
    check_registers();

    // Power loss with granted records, then replay reads that fail once
    held.delete();
    held.push_back(send_held(0, stripe_of(0, 9), 0, 1, 0, 255));
    held.push_back(send_held(3, stripe_of(3, 9), 0, 2, 0, 31));
    foreach (held[i]) wait_granted(held[i], 10000);
    power_loss(10);
    ctl.add_error(1'b0, NV_TAIL_ADDR, 1, RESP_SLVERR);
    ctl.add_error(1'b0, held[1].nv_addr, 1, RESP_SLVERR);
    start_replay(1'b1);
    wait_rules_used(10000);
    quiesce(20000);
    check_registers();

    // A record that fails every rewrite closes the ingress. Six descriptors for the other slices
    // are timed from the start of the last attempt to straddle its first error response, which
    // follows the first burst, while those slices still have a free delta buffer.
    sent_late  = 0;
    late_start = -1;
    ctl.add_error(1'b1, model.head_addr, RETRY_LIMIT + 1, RESP_SLVERR);
    first = send(1, stripe_of(1, 10), 0, 1, 0, 255);
    waited = 0;
    while (!model.fatal && waited < 40000) begin
      if (first.attempts == RETRY_LIMIT + 1 && late_start < 0) begin
        late_start = waited + (4096 - int'(first.nv_addr[11:0])) / 16 + 20;
      end
      if (late_start >= 0 && waited >= late_start && sent_late < 6 && (waited - late_start) % 3 == 0) begin
        int slice;
        slice = sent_late % 3;
        if (slice != 0) slice++;
        void'(send(slice, stripe_of(slice, 200 + sent_late), 0, 1, 0, 0));
        sent_late++;
      end
      @(posedge clk);
      waited++;
    end
    if (!model.fatal) model.fail("record did not reach the retry limit");
    cycles(100);
    second = send(2, stripe_of(2, 10), 0, 1, 0, 3);
    cycles(400);
    if (second.accepted) model.fail("descriptor accepted after a fatal NV error");
    if (first.granted) model.fail("record granted after a fatal NV error");
    ring_read(0, 8'h02, value);
    if (value[2] !== 1'b1 || value[0] !== 1'b0) model.fail($sformatf("status %08h after a fatal NV error", value));
    ctl.rules.delete();
    power_loss(10);
    start_replay(1'b1);
    quiesce(20000);
    check_registers();

    // Replay reads that fail past the retry limit keep the ingress closed
    first = send_held(2, stripe_of(2, 11), 0, 1, 0, 15);
    wait_granted(first, 5000);
    power_loss(10);
    ctl.add_error(1'b0, NV_TAIL_ADDR, RETRY_LIMIT + 1, RESP_SLVERR);
    start_replay(1'b0);
    ctl.rules.delete();
    power_loss(10);
    start_replay(1'b1);
    quiesce(20000);
    check_registers();

    // Error responses on consecutive cycles, each counted as a rewrite
    paired_errors(1'b0);
    paired_errors(1'b1);
  endtask

  // ===========================================================================
  // Stale and damaged tokens
  // ===========================================================================

  task automatic test_tokens();
    plj_entry first;
    plj_entry second;
    plj_entry extra;
    plj_entry pre_reset;
    plj_entry replayed;
    logic [31:0] old_tag;
    logic [31:0] value;
    int       waited;
    model.token_min = 4;
    model.token_max = 20;
    power_up();

    first = send(2, stripe_of(2, 1), 0, 2, 0, 3);
    wait_done(first, 5000);
    second = send_held(2, stripe_of(2, 2), 0, 1, 0, 3);
    wait_granted(second, 5000);

    // Duplicate of a retired token, whose slot the next entry may hold
    model.raw_token(first.tag, 0);
    model.drops[2]++;
    cycles(30);

    // One index bit flipped onto an entry written earlier
    if (second.alloc % 2 == 0) begin
      extra = send(2, stripe_of(2, 3), 0, 1, 0, 0);
      wait_done(extra, 5000);
    end
    model.raw_token(second.tag ^ 32'h0000_0080, 0);
    model.drops[2]++;
    cycles(30);

    // Idle entry in both generations
    model.raw_token(first.tag ^ 32'h0001_0000, 0);
    model.drops[2]++;
    cycles(30);
    model.raw_token(first.tag, 3);
    model.drops[2]++;
    cycles(30);
    expect_reg(3, 8'h03, 32'(model.drops[2]));
    expect_reg(3, 8'h01, 32'h1);
    model.release_held(second, 0);
    wait_done(second, 3000);

    // Token from pre_reset a core reset, just replayed it and replayed the replay
    pre_reset = send_held(3, stripe_of(3, 3), 0, 1, 0, 0);
    wait_granted(pre_reset, 5000);
    old_tag = pre_reset.tag;
    model.hold_replay = 1'b1;
    power_loss(8);
    cycles(5);
    model.raw_token(old_tag, 0);
    model.drops[3]++;
    cycles(30);
    start_replay(1'b1);
    model.hold_replay = 1'b0;
    replayed = model.by_seq[pre_reset.seq];
    waited = 0;
    while (!replayed.granted && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!replayed.granted) model.fail("replayed record not presented");
    cycles(replayed.len + 4);
    model.raw_token(old_tag, 0);
    model.drops[3]++;
    cycles(40);
    if (replayed.marker_written) model.fail("pre-reset token retired a replayed entry");
    model.release_held(replayed, 0);
    wait_done(replayed, 3000);

    // Forced double-bit index error: a stale token that reads the damaged entry is dropped and
    // counted. The entry is then replayed, since retirement through a damaged entry is not specified.
    ring_write(0, 8'h0C, 32'h3);
    first = send_held(0, stripe_of(0, 9), 0, 1, 0, 3);
    wait_granted(first, 5000);
    model.raw_token(first.tag ^ 32'h0001_0000, 0);
    model.drops[0]++;
    cycles(40);
    expect_reg(1, 8'h03, 32'(model.drops[0]));
    expect_reg(1, 8'h01, 32'h1);
    ring_read(0, 8'h03, value);
    if (value === 32'h0 || $isunknown(value)) model.fail("uncorrectable index count did not rise");
    if (first.marker_written) model.fail("stale token retired the entry with the damaged index");

    // The last token still frees the slot through its own slot field, but no marker can be written
    // from the damaged entry: the error is fatal and the ingress closes.
    model.release_held(first, 0);
    cycles(200);
    expect_reg(1, 8'h01, 32'h0);
    ring_read(0, 8'h02, value);
    if (value[2] !== 1'b1 || value[0] !== 1'b0) begin
      model.fail($sformatf("status %08h after a marker for an uncorrectable index entry", value));
    end
    if (first.marker_written) model.fail("marker written from an uncorrectable index entry");
    model.fatal       = 1'b1;
    model.fatal_cycle = model.cycle;
    extra = send(0, stripe_of(0, 10), 0, 1, 0, 0);
    cycles(100);
    if (extra.accepted) model.fail("descriptor accepted after the marker's index error");
    power_loss(8);
    start_replay(1'b1);
    quiesce(5000);

    // Single-bit index error is corrected
    ring_write(0, 8'h0C, 32'h1);
    first = send(1, stripe_of(1, 9), 0, 2, 0, 3);
    wait_done(first, 5000);
    index_corrected_min = 1;
    quiesce(5000);
    check_registers();
  endtask

  // ===========================================================================
  // Core reset alone
  // ===========================================================================

  task automatic test_reset_core();
    plj_entry held[$];
    plj_entry early;
    plj_entry follower;
    int       waited;
    model.token_min = 4;
    model.token_max = 40;
    ctl.b_delay     = 3;
    power_up();

    // In the middle of a W burst
    for (int s = 0; s < SLICES; s++) held.push_back(send_held(s, stripe_of(s, 1), 0, 1, 0, 255));
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 2), 0, 2, 0, 255));
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 3), 0, 1, 0, 255));
    foreach (held[i]) wait_granted(held[i], 20000);
    waited = 0;
    while (!(u_nv.burst_open && u_nv.burst_beats > 100 && u_nv.burst_beat >= 100) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) model.fail("no long W burst to interrupt");
    #(clk_period * 0.4);
    reset_core_assert();
    cycles(12);
    reset_core_release();

    // Descriptor in the first cycle after release waits for the replay
    early = send(1, stripe_of(1, 9), 0, 1, 0, 3);
    cycles(40);
    if (early.accepted) model.fail("descriptor accepted before the replay");
    start_replay(1'b1);
    quiesce(40000);
    if (!early.done()) model.fail("descriptor sent after the reset was lost");
    check_registers();

    // With a B pending
    ctl.b_delay = 40;
    held.delete();
    for (int s = 0; s < SLICES; s++) held.push_back(send_held(s, stripe_of(s, 4), 0, 1, 0, 15));
    foreach (held[i]) wait_granted(held[i], 20000);
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 5), 0, 1, 0, 15));
    waited = 0;
    while (!(u_nv.b_addr_q.size() != 0 && u_nv.b_addr_q[0] >= NV_RING_BASE && !nv_bvalid) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) model.fail("no pending B to interrupt");
    #(clk_period * 0.6);
    reset_core_assert();
    cycles(6);
    reset_core_release();
    ctl.b_delay = 3;
    cycles(4);
    start_replay(1'b1);
    quiesce(20000);
    check_registers();

    // First records after a reset, the second descriptor swept across the durable notice of the first
    set_fast_nv();
    for (int delay = 0; delay < 12; delay++) begin
      power_loss(4);
      start_replay(1'b1);
      early = send(0, stripe_of(0, 20 + delay), 0, 1, 0, 0);
      waited = 0;
      while (!early.durable && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      cycles(delay);
      follower = send(0, stripe_of(0, 40 + delay), 0, 1, 0, 3);
      wait_journaled(follower, 1000);
      quiesce(3000);
    end
    check_registers();

    // Reset from the pin in test mode with the clock stopped, while slice 0 presents a replayed
    // record to an engine that is not ready and streams a new record's deltas to a slow NV port.
    // No clock edge falls inside this reset, so a register that misses its reset keeps its value
    // into the first cycles after release.
    follower = send_held(0, stripe_of(0, 59), 0, 1, 0, 255);
    wait_granted(follower, 5000);
    power_loss(8);
    ctl.rp_ready_pct = 0;
    start_replay(1'b1);
    waited = 0;
    while (!raid_rp_valid[0] && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!raid_rp_valid[0]) model.fail("replayed record not offered to slice 0's engine");
    ctl.w_ready_pct = 5;
    early = send(0, stripe_of(0, 60), 0, 1, 0, 255);
    waited = 0;
    while (!(u_nv.burst_open && u_nv.burst_beat >= 4 && nv_wvalid && !nv_wready) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) model.fail("no held delta stream to interrupt");
    @(negedge clk);
    clk_stopped = 1'b1;
    #(clk_period);
    test_mode = 1'b1;
    #(clk_period);
    reset_core_assert();
    #(clk_period * 2.0);
    rst_n = 1'b1;
    model.reset_release();
    #(clk_period);
    clk_stopped = 1'b0;

    // Leave test mode only once the reset synchronizers have released, or the core resets again.
    cycles(4);
    test_mode = 1'b0;
    set_fast_nv();
    cycles(40);
    start_replay(1'b1);
    for (int n = 0; n < 3; n++) begin
      for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 61 + n), 0, 1, 0, 8 + 100 * n));
    end
    quiesce(20000);
    check_registers();
  endtask

  // ===========================================================================
  // Two power losses
  // ===========================================================================

  function automatic void check_watermark(input plj_entry entry, input plj_entry bad, input bit covers);
    logic [127:0] beat1;
    beat1 = model.nv_read(entry.nv_addr + 32'd16);
    if ((beat1[31:0] > bad.seq) != covers) begin
      model.fail($sformatf("watermark %0d of record %0d, look-ahead case for record %0d not reached", beat1[31:0],
                           entry.seq, bad.seq));
    end
  endfunction

  function automatic void corrupt_delta(input plj_entry entry);
    logic [31:0] addr;
    addr = entry.nv_addr + 32'(32 + 16 * (entry.len - 1));
    model.nv_write(addr, model.nv_read(addr) ^ 128'h1);
    entry.corrupted = 1'b1;
  endfunction

  task automatic test_power_loss();
    plj_entry    list[$];
    plj_entry    bad_early;
    plj_entry    after_early;
    plj_entry    cover_early;
    plj_entry    bad_late;
    plj_entry    after_late;
    plj_entry    cover_late;
    logic [31:0] ring_end;
    logic [31:0] wrap_addr;
    logic [31:0] wrap_seq;
    model.token_min = 10;
    model.token_max = 200;
    power_up();

    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        plj_entry entry;
        if (rng_pct(50)) entry = send_held(s, stripe_of(s, k % 2), k, 2, 8 * k, 15);
        else entry = send(s, stripe_of(s, k % 2), k, 2, 8 * k, 15);
        list.push_back(entry);
      end
    end
    cycles(2500);
    power_loss(10);

    // First replay: presented records get one of their two tokens
    model.hold_replay = 1'b1;
    start_replay(1'b1);
    model.hold_replay = 1'b0;
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 5), 0, 1, 0, 31));
    cycles(1500);

    // Second loss during the replayed drive writes
    power_loss(10);
    start_replay(1'b1);
    quiesce(30000);
    check_registers();

    // Journal ring wrap
    // A tail record five full records short of the ring end makes the sixth record wrap. Held
    // write responses give two records a watermark that does not cover their predecessor, so the
    // look-ahead for the first corrupted record takes two header steps before the wrap, and the
    // one for the second corrupted record steps across it.
    power_loss(10);
    ring_end  = NV_RING_BASE + NV_RING_BYTES;
    wrap_addr = ring_end - 32'(5 * MAX_RECORD_BYTES);
    wrap_seq  = model.head_seq + 32'd1000;
    model.nv_write(NV_TAIL_ADDR, tail_beat(wrap_addr, wrap_seq, model.session));
    model.nv_write(wrap_addr, '0);
    model.nv_write(wrap_addr + 32'd16, '0);
    start_replay(1'b1);
    if (model.head_addr != wrap_addr || model.head_seq != wrap_seq) model.fail("replay ignored the preset tail record");

    set_fast_nv();
    ctl.b_delay = 2000;
    bad_early = send_held(0, stripe_of(0, 20), 0, 1, 0, 255);
    wait_journaled(bad_early, 3000);
    after_early = send_held(0, stripe_of(0, 21), 0, 1, 0, 255);
    wait_journaled(after_early, 3000);
    ctl.b_delay = 3;
    wait_granted(after_early, 5000);
    cover_early = send_held(1, stripe_of(1, 20), 0, 1, 0, 255);
    wait_granted(cover_early, 3000);

    ctl.b_delay = 2000;
    bad_late = send_held(2, stripe_of(2, 20), 0, 1, 0, 255);
    wait_journaled(bad_late, 3000);
    after_late = send_held(2, stripe_of(2, 21), 0, 1, 0, 0);
    wait_journaled(after_late, 3000);
    ctl.b_delay = 3;
    wait_granted(after_late, 5000);
    cover_late = send_held(3, stripe_of(3, 20), 0, 1, 0, 3);
    wait_granted(cover_late, 3000);

    if (after_late.nv_addr != ring_end - 32'(MAX_RECORD_BYTES) || cover_late.nv_addr != NV_RING_BASE) begin
      model.fail($sformatf("records at %08h and %08h, expected the last one before the ring end and the ring base",
                           after_late.nv_addr, cover_late.nv_addr));
    end
    check_watermark(after_early, bad_early, 1'b0);
    check_watermark(cover_early, bad_early, 1'b1);
    check_watermark(after_late, bad_late, 1'b0);
    check_watermark(cover_late, bad_late, 1'b1);
    corrupt_delta(bad_early);
    corrupt_delta(bad_late);

    // Replay across the wrap
    power_loss(10);
    start_replay(1'b1);
    if (model.corrupt_count != 2 || model.replay_list_count != 4) begin
      model.fail($sformatf("wrap replay plan has %0d corrupt and %0d replayed records, expected 2 and 4",
                           model.corrupt_count, model.replay_list_count));
    end
    quiesce(20000);
    check_registers();
    for (int s = 0; s < SLICES; s++) void'(send(s, stripe_of(s, 22), 0, 1, 0, 255));
    quiesce(20000);
    check_registers();
  endtask

  // ===========================================================================
  // Out-of-order retirement
  // ===========================================================================

  // Marker of an entry that the index allocation has wrapped past. The entry holds index entry 480
  // while one-beat updates on slices 1 to 3 wrap the allocations to low index entries, and its last
  // token arrives only then. Its marker, and the grant of the update over its beats, must not wait for
  // the stream to end.
  localparam int WRAP_HELD_INDEX = 480;

  task automatic retire_across_wrap();
    plj_entry held;
    plj_entry follower;
    int       fill;
    int       waited;
    int       durable_cycle;
    int       marker_cycles;
    set_fast_nv();
    model.token_min = 1;
    model.token_max = 4;

    fill = WRAP_HELD_INDEX - model.head_alloc();
    for (int n = 0; n < fill; n++) void'(send(n % SLICES, stripe_of(n % SLICES, 1000 + n / SLICES), 0, 1, 0, 0));
    quiesce(40000);

    held = send_held(0, 32'd20, 0, 1, 7, 0);
    wait_granted(held, 2000);
    if (held.alloc != WRAP_HELD_INDEX) begin
      model.fail($sformatf("held entry has index allocation %0d, expected %0d", held.alloc, WRAP_HELD_INDEX));
    end
    for (int n = 0; n < 420; n++) void'(send(1 + n % 3, stripe_of(1 + n % 3, 2000 + n / 3), 0, 1, 0, 0));
    waited = 0;
    while (model.head_alloc() < INDEX_ENTRIES + 16 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (model.head_alloc() < INDEX_ENTRIES + 16) model.fail("index allocations did not wrap");

    // Last token, then an update over the same beat
    model.release_held(held, 0);
    follower = send(0, 32'd20, 1, 1, 7, 0);
    waited        = 0;
    durable_cycle = -1;
    while (!(held.retired && marker_wait(held) >= 0 && follower.granted) && waited < 40000) begin
      @(posedge clk);
      waited++;
      if (follower.durable && durable_cycle < 0) durable_cycle = model.cycle;
    end
    marker_cycles = marker_wait(held);
    if (marker_cycles < 0) begin
      model.fail($sformatf("marker of index entry %0d (seq %0d) not issued within %0d cycles of its last token",
                           WRAP_HELD_INDEX, held.seq, waited));
    end else if (marker_cycles > MARKER_WAIT_LIMIT) begin
      model.fail($sformatf("marker of index entry %0d (seq %0d) issued %0d cycles after its last token, limit %0d",
                           WRAP_HELD_INDEX, held.seq, marker_cycles, MARKER_WAIT_LIMIT));
    end
    if (!follower.granted || durable_cycle < 0) begin
      model.fail($sformatf("update over the retired entry not granted within %0d cycles: %s", waited, follower.name()));
    end else if (follower.grant_cycle - durable_cycle > MARKER_WAIT_LIMIT) begin
      model.fail($sformatf("update over the retired entry granted %0d cycles after its record was durable, limit %0d",
                           follower.grant_cycle - durable_cycle, MARKER_WAIT_LIMIT));
    end
    quiesce(40000);
    check_registers();
  endtask

  // Markers of entries that retire together across the index wrap. Sixteen entries, in allocation
  // order, hold index entries 504 to 511 and 0 to 7. With every B response held, the three newest
  // retire first: two markers fill the queue and the third waits for a place. The other thirteen then
  // retire in random order and stay marker-pending until the responses return, so their markers must
  // follow from the index tail (504) upward through the wrap.
  localparam int WRAP_GROUP_FIRST = INDEX_ENTRIES - 8;
  localparam int WRAP_GROUP_SIZE  = 16;
  localparam int WRAP_GROUP_AHEAD = 3;

  task automatic markers_across_wrap();
    plj_entry group[$];
    plj_entry pending[$];
    int       order[$];
    int       fill;
    int       waited;
    int       held_from;
    int       released_at;
    int       position;
    int       previous;
    int       retired;
    set_fast_nv();
    model.token_min = 1;
    model.token_max = 4;

    fill = (WRAP_GROUP_FIRST - model.head_alloc() % INDEX_ENTRIES + INDEX_ENTRIES) % INDEX_ENTRIES;
    for (int n = 0; n < fill; n++) void'(send(n % SLICES, stripe_of(n % SLICES, 3000 + n / SLICES), 0, 1, 0, 0));
    quiesce(40000);

    for (int k = 0; k < WRAP_GROUP_SIZE; k++) begin
      group.push_back(send_held(k % SLICES, stripe_of(k % SLICES, 3200 + k / SLICES), 0, 1, 0, 0));
    end
    foreach (group[k]) wait_granted(group[k], 3000);
    group.sort(entry) with (entry.alloc);
    if (group[0].alloc % INDEX_ENTRIES != WRAP_GROUP_FIRST) begin
      model.fail($sformatf("first entry of the wrap group at index %0d, expected %0d", group[0].alloc % INDEX_ENTRIES,
                           WRAP_GROUP_FIRST));
    end

    // Newest three first, into the marker queue
    ctl.hold_b = 1'b1;
    held_from  = marker_aw_slots.size();
    for (int k = WRAP_GROUP_SIZE - 1; k >= WRAP_GROUP_SIZE - WRAP_GROUP_AHEAD; k--) model.release_held(group[k], 0);
    waited = 0;
    while (marker_aw_slots.size() - held_from < 2 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (marker_aw_slots.size() - held_from < 2) model.fail("marker queue not filled with B responses held");
    cycles(40);

    // The rest in random order, all pending together
    for (int k = 0; k < WRAP_GROUP_SIZE - WRAP_GROUP_AHEAD; k++) begin
      order.push_back(k);
      pending.push_back(group[k]);
    end
    order.shuffle();
    foreach (order[i]) begin
      model.release_held(group[order[i]], 0);
      cycles(rng_range(1, 6));
    end
    waited  = 0;
    retired = 0;
    while (retired < pending.size() && waited < 2000) begin
      @(posedge clk);
      waited++;
      retired = 0;
      foreach (pending[k]) retired += pending[k].retired;
    end
    if (retired < pending.size()) model.fail($sformatf("%0d of %0d wrap group entries retired", retired,
                                                       pending.size()));
    cycles(40);
    released_at = marker_aw_slots.size();
    foreach (pending[k]) begin
      if (marker_aw_position(pending[k], held_from) >= 0) begin
        model.fail($sformatf("marker of %s issued while B responses were held", pending[k].name()));
      end
    end
    ctl.hold_b = 1'b0;
    foreach (group[k]) wait_done(group[k], 5000);

    // Oldest first from the tail, across the wrap
    previous = -1;
    foreach (pending[k]) begin
      position = marker_aw_position(pending[k], released_at);
      if (position < 0) begin
        model.fail($sformatf("no marker AW for %s", pending[k].name()));
      end else if (position < previous) begin
        model.fail($sformatf("marker of index entry %0d issued before that of index entry %0d, %s",
                             pending[k].alloc % INDEX_ENTRIES, pending[k - 1].alloc % INDEX_ENTRIES,
                             "expected oldest first from the index tail"));
      end
      previous = position;
    end
    quiesce(20000);
    check_registers();
  endtask

  task automatic test_retire_order();
    plj_entry held[$];
    plj_entry oldest;
    int       order[$];
    logic [31:0] value;
    model.token_min = 4;
    model.token_max = 20;
    power_up();

    for (int i = 0; i < 17; i++) void'(send(i % SLICES, stripe_of(i % SLICES, i), 0, 1, 0, 0));
    quiesce(10000);

    for (int i = 0; i < 8; i++) held.push_back(send_held(i % SLICES, stripe_of(i % SLICES, 100 + i), 0, 2, 0, 1));
    foreach (held[i]) wait_granted(held[i], 10000);
    oldest = held[0];
    foreach (held[i]) begin
      if (held[i].alloc < oldest.alloc) oldest = held[i];
    end
    if (oldest.alloc != 17) model.fail($sformatf("oldest held entry has index %0d, expected 17", oldest.alloc));

    // Every entry but the oldest retires, in random order
    foreach (held[i]) begin
      if (held[i] != oldest) order.push_back(i);
    end
    order.shuffle();
    foreach (order[i]) begin
      model.release_held(held[order[i]], 0);
      cycles(rng_range(1, 12));
    end
    foreach (held[i]) begin
      if (held[i] != oldest) wait_done(held[i], 3000);
    end
    cycles(100);
    ring_read(0, 8'h05, value);
    if (value[25:16] !== 10'd17 || value[9:0] !== 10'd25) begin
      model.fail($sformatf("head/tail register %08h while entry 17 is open, expected tail 17 head 25", value));
    end

    model.release_held(oldest, 0);
    quiesce(5000);
    check_registers();
    retire_across_wrap();
    markers_across_wrap();
  endtask

  // ===========================================================================
  // DMA and ring resets alone
  // ===========================================================================

  bit background_traffic = 1'b0;

  task automatic traffic_source(input int count);
    for (int n = 0; n < count && background_traffic; n++) begin
      int slice;
      int len_m1;
      slice  = rng_range(0, SLICES - 1);
      len_m1 = rng_pct(20) ? 255 : rng_range(0, 31);
      void'(send(slice, stripe_of(slice, rng_range(0, 7)), rng_range(0, 3), rng_range(1, 3), 0, len_m1));
      cycles(rng_range(20, 200));
    end
    background_traffic = 1'b0;
  endtask

  task automatic test_resets_other();
    logic [47:0] answer;
    logic [47:0] expected;
    bit          answered;
    logic [31:0] value;
    model.token_min = 4;
    model.token_max = 60;
    ctl.dma_idle_pct = 0;
    power_up();
    background_traffic = 1'b1;
    fork
      traffic_source(60);
    join_none
    cycles(600);

    // Pass-through reset alone, with data in the first cycle after release
    @(negedge dma_clk);
    dma_rst_n = 1'b0;
    repeat (5) @(posedge dma_clk);
    @(negedge dma_clk);
    dma_rst_n = 1'b1;
    cycles(300);

    // Ring reset alone, then an access in the first ring cycle after release
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_send(ring_packet(1'b0, 2, 8'h00, 32'h0), 100, answer, answered);
    if (answered && answer !== {1'b1, 1'b0, 3'd2, 1'b0, 2'b00, 8'h00, 32'h1}) begin
      model.fail($sformatf("ring answer %012h to the first access after a ring reset", answer));
    end
    if (!answered) model.note("first ring access after the ring reset was dropped");
    expect_reg(0, 8'h00, TOP_ID);

    // Ring reset with a packet on the ring
    ring_waiting = 1'b1;
    ring_send(ring_packet(1'b0, 4, 8'h00, 32'h0), 0, answer, answered);
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (80) @(posedge ring_clk);
    ring_waiting = 1'b0;
    expect_reg(4, 8'h00, 32'h3);
    ring_read(0, 8'h07, value);
    if (value !== model.session) model.fail($sformatf("session %0d after ring reset", value));

    // Ring reset swept across the time slice 1 holds a packet for its core. Whatever the node
    // held is lost with the reset and must never come out after the release.
    for (int delay = 1; delay <= 6; delay++) begin
      ring_waiting = 1'b1;
      ring_send(ring_packet(1'b0, 2, 8'h01, 32'h0), 0, answer, answered);
      repeat (delay) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n   = 1'b0;
      ring_waiting = 1'b0;
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (20) @(posedge ring_clk);
      expect_reg(2, 8'h00, 32'h1);
    end

    // Ring reset alone, then a read of the id sampled at each of ring edges 3 to 6 after release
    if (!background_traffic) model.fail("traffic ended before the reads after a ring reset");
    expected = {1'b1, 1'b0, 3'd0, 1'b0, 2'b00, 8'h00, TOP_ID};
    for (int edge_count = 3; edge_count <= 6; edge_count++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (edge_count - 2) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_send(ring_packet(1'b0, 0, 8'h00, 32'h0), 100, answer, answered);
      if (!answered) begin
        model.fail($sformatf("read of the id sampled at ring edge %0d after a ring reset: no answer", edge_count));
      end else if (answer !== expected) begin
        model.fail($sformatf("read of the id sampled at ring edge %0d after a ring reset: answer %012h, expected %012h",
                             edge_count, answer, expected));
      end
    end

    while (background_traffic) cycles(100);
    quiesce(40000);
    check_registers();
  endtask

  // ===========================================================================
  // Ring accesses during traffic
  // ===========================================================================

  task automatic read_counter(input int node, input logic [7:0] addr);
    int low;
    int high;
    logic [31:0] value;
    low = 0;
    if (node > 0) begin
      case (addr)
        8'h02:   low = model.rejects[node - 1];
        8'h03:   low = model.drops[node - 1];
        8'h04:   low = model.journaled_count[node - 1];
        8'h05:   low = model.grants[node - 1];
        8'h06:   low = model.presented[node - 1];
        default: low = 0;
      endcase
    end
    ring_read(node, addr, value);
    if (node > 0) begin
      case (addr)
        8'h02:   high = model.rejects[node - 1];
        8'h03:   high = model.drops[node - 1];
        8'h04:   high = model.journaled_count[node - 1];
        8'h05:   high = model.grants[node - 1];
        8'h06:   high = model.presented[node - 1];
        default: high = 32;
      endcase
      if ($isunknown(value) || int'(value) + 1 < low || int'(value) > high + 1) begin
        model.fail($sformatf("node %0d register %02h reads %0d during traffic, expected %0d..%0d", node,
                             addr, value, low, high));
      end
    end
  endtask

  // A read answered around a core reset carries the register's value, or the error bit with data 0.
  function automatic bit reset_answer_ok(input logic [47:0] request, input logic [47:0] answer, input bit answered,
                                         input logic [31:0] expected);
    if (!answered) return 1'b0;
    if (answer[47] !== 1'b1 || answer[46] !== request[46] || answer[45:43] !== request[45:43] ||
        answer[41:40] !== 2'b00 || answer[39:32] !== request[39:32]) begin
      return 1'b0;
    end
    if (answer[42] === 1'b1) return answer[31:0] === 32'h0;
    return answer[42] === 1'b0 && answer[31:0] === expected;
  endfunction

  // The core reset is asserted alone at every step from the send of a read of register 0x00 to its
  // normal answer, held for three clk cycles and released. The core stays in the need-replay state
  // throughout, where constant registers still read normally.
  task automatic sweep_core_reset(input int node, input logic [31:0] expected, input real step_ns);
    logic [47:0] request;
    logic [47:0] answer;
    logic [47:0] first_bad;
    bit          answered;
    real         span_ns;
    real         first_bad_ns;
    int          steps;
    int          bad;
    request = ring_packet(1'b0, node, 8'h00, 32'h0);
    ring_send(request, 100, answer, answered);
    if (!reset_answer_ok(request, answer, answered, expected) || answer[42] !== 1'b0) begin
      model.fail($sformatf("ring read of node %0d register 00 before the sweep: answer %012h", node, answer));
    end
    span_ns = ring_answer_at - ring_sent_at;
    steps   = int'(span_ns / step_ns);
    bad     = 0;

    for (int step = 0; step <= steps; step++) begin
      fork
        ring_send(request, 100, answer, answered);
        begin
          wait (ring_in_valid === 1'b1);
          #(step * step_ns);
          reset_core_assert();
          repeat (3) @(posedge clk);
          reset_core_release();
        end
      join
      if (!reset_answer_ok(request, answer, answered, expected)) begin
        if (bad == 0) begin
          first_bad    = answer;
          first_bad_ns = step * step_ns;
        end
        bad++;
      end
      repeat (2) @(posedge ring_clk);
    end
    if (bad != 0) begin
      model.fail($sformatf("core reset in a read of node %0d register 00: %0d of %0d moments answered %s", node, bad,
                           steps + 1, $sformatf("neither %08h nor the error bit with data 0, first at +%0.1f ns with %012h",
                                                expected, first_bad_ns, first_bad)));
    end
  endtask

  // Status read sampled at the second ring edge after the core reset pin is released between clk
  // edges, so in the first cycle after the core has left reset
  task automatic read_after_core_reset();
    logic [47:0] request;
    logic [47:0] expected;
    logic [47:0] answer;
    bit          answered;
    request  = ring_packet(1'b0, 0, 8'h02, 32'h0);
    expected = {1'b1, request[46:32], 32'h0000_0010};
    @(posedge ring_clk);
    #(ring_period * 0.3);
    reset_core_assert();
    repeat (4) @(posedge ring_clk);
    reset_core_release();
    ring_send(request, 100, answer, answered);
    if (!answered) begin
      model.fail("status read sampled at the second ring edge after a core reset: no answer");
    end else if (answer !== expected) begin
      model.fail($sformatf("status read sampled at the second ring edge after a core reset: answer %012h, expected %012h",
                           answer, expected));
    end
  endtask

  task automatic test_ring_traffic();
    logic [31:0] value;
    model.token_min = 4;
    model.token_max = 60;
    power_up();
    background_traffic = 1'b1;
    fork
      traffic_source(50);
    join_none
    cycles(300);

    // Every register of every node
    expect_reg(0, 8'h00, TOP_ID);
    ring_read(0, 8'h02, value);
    if (value[0] !== 1'b1 || value[4:1] !== 4'h0) model.fail($sformatf("status %08h during traffic", value));
    for (int addr = 3; addr <= 12; addr++) begin
      ring_read(0, 8'(addr), value);
      if ($isunknown(value)) model.fail($sformatf("top register %02h unknown", addr));
    end
    expect_reg(0, 8'h07, model.session);
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s + 1, 8'h00, 32'(s));
      for (int addr = 1; addr <= 6; addr++) read_counter(s + 1, 8'(addr));
    end

    // Writes: a replay start outside NEED_REPLAY, the injection register, unknown addresses
    ring_write(0, 8'h01, 32'h1);
    ring_write(0, 8'h0C, 32'h0);
    for (int node = 0; node <= SLICES; node++) begin
      ring_write(node, 8'h2A, 32'hA5A5_5A5A);
      expect_reg(node, 8'h2A, 32'h0);
    end
    expect_reg(0, 8'h07, model.session);
    ring_read(0, 8'h02, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0) model.fail($sformatf("status %08h after a stray replay start", value));

    while (background_traffic) cycles(100);
    quiesce(40000);
    check_registers();

    // Ring access while the core is in reset
    @(posedge clk);
    reset_core_assert();
    cycles(10);
    for (int node = 0; node <= SLICES; node++) begin
      ring_access(1'b0, node, 8'h00, 32'h0, 1'b1, value);
    end
    ring_access(1'b1, 0, 8'h01, 32'h1, 1'b1, value);
    reset_core_release();
    cycles(8);
    start_replay(1'b1);
    quiesce(5000);
    check_registers();

    // Core reset during an access to each node
    // The reset starts once the node has taken the request and lasts until the answer is back,
    // so the node must answer with the error bit from its ring side.
    for (int node = 0; node <= SLICES; node++) begin
      fork
        ring_access(1'b0, node, 8'h00, 32'h0, 1'b1, value);
        begin
          @(posedge ring_clk iff ring_in_valid === 1'b1);
          repeat (node) @(posedge ring_clk);
          #(ring_period * 0.2);
          reset_core_assert();
        end
      join
      cycles(10);
      reset_core_release();
      cycles(8);
      start_replay(1'b1);
    end
    quiesce(5000);
    check_registers();

    // Core reset swept across a read of a constant register, finer on the top's node
    sweep_core_reset(0, TOP_ID, 2.5);
    for (int node = 2; node <= SLICES; node++) sweep_core_reset(node, 32'(node - 1), 7.5);

    // Read in the first cycle after a core reset
    read_after_core_reset();
    start_replay(1'b1);
    quiesce(5000);
    check_registers();
  endtask

  // ===========================================================================
  // Design review cases
  // ===========================================================================

  task automatic wait_presented(input plj_entry entry, input int limit);
    int waited;
    waited = 0;
    while (!(entry.granted && model.presenting[entry.slice] != entry) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!entry.granted) model.fail($sformatf("replayed record not presented: %s", entry.name()));
  endtask

  // Both buffers of a slice in use after its replayed records were presented
  // A slow B keeps the first record from becoming durable, so the second record is journaled in
  // time only if every presented record gave its buffer back.
  task automatic check_both_buffers(input int slice, input int number);
    plj_entry first;
    plj_entry second;
    ctl.b_delay = 600;
    first  = send(slice, stripe_of(slice, number), 0, 1, 0, 15);
    second = send(slice, stripe_of(slice, number + 1), 0, 1, 0, 15);
    wait_journaled(first, 400);
    wait_journaled(second, 400);
    if (first.durable) model.fail($sformatf("slice %0d: first record durable too early, buffers not checked", slice));
    ctl.b_delay = 3;
    quiesce(5000);
  endtask

  plj_entry fill_list[$];

  task automatic fill_index(input plj_entry oldest);
    fill_list.delete();
    for (int i = 0; i < INDEX_ENTRIES - 1; i++) begin
      fill_list.push_back(send(i % SLICES, stripe_of(i % SLICES, 300 + i / SLICES), 0, 1, 0, 0));
    end
    foreach (fill_list[i]) wait_done(fill_list[i], 20000);
  endtask

  task automatic test_review_cases();
    plj_entry    stale;
    plj_entry    reused;
    plj_entry    first;
    plj_entry    second;
    plj_entry    third;
    plj_entry    extra;
    plj_entry    again;
    plj_entry    replayed;
    logic [31:0] stripe;
    logic [31:0] old_tag;
    logic [31:0] addr;
    logic [127:0] before_beat[8];
    logic [127:0] lost_beat0;
    logic [127:0] lost_beat1;
    int          waited;
    int          tail_writes;
    model.token_min = 2;
    model.token_max = 12;
    ctl.b_delay     = 3;
    power_up();

    // 1: pending new data is the next update's old data
    stripe = stripe_of(1, 20);
    for (int b = 0; b < 8; b++) before_beat[b] = model.image_get(stripe, 0, b);
    first  = send_held(1, stripe, 0, 1, 0, 3);
    second = send_held(1, stripe, 0, 1, 2, 3);
    wait_granted(first, 5000);
    waited = 0;
    while (!second.durable && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!second.durable) model.fail("second overlapping record not durable");
    model.hold_replay = 1'b1;
    power_loss(8);
    start_replay(1'b1);
    model.hold_replay = 1'b0;
    first  = model.by_seq[first.seq];
    second = model.by_seq[second.seq];
    wait_presented(first, 3000);
    model.release_held(first, 0);
    wait_presented(second, 3000);
    for (int b = 0; b < 6; b++) begin
      logic [127:0] change;
      change = '0;
      if (b < 4) change = change ^ first.delta[b];
      if (b >= 2) change = change ^ second.delta[b - 2];
      if (change !== (before_beat[b] ^ model.image_get(stripe, 0, b))) begin
        model.fail($sformatf("replayed deltas give the wrong parity change on beat %0d", b));
      end
    end
    model.release_held(second, 0);
    quiesce(5000);
    check_both_buffers(1, 140);

    // 2: index full, the tail-record write held, then a power loss
    set_fast_nv();
    first = send_held(2, stripe_of(2, 30), 0, 1, 0, 0);
    wait_granted(first, 3000);
    fill_index(first);
    extra = send(3, stripe_of(3, 31), 0, 1, 0, 0);
    cycles(300);
    if (extra.journaled) model.fail("record journaled with the index full");
    ctl.hold_tail_b = 1'b1;
    tail_writes     = ctl.tail_writes_seen;
    model.release_held(first, 0);
    waited = 0;
    while (ctl.tail_writes_seen == tail_writes && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (ctl.tail_writes_seen == tail_writes) model.fail("tail record not written after the oldest retired");
    cycles(300);
    if (extra.journaled) model.fail("record journaled before the tail record was durable");
    power_loss(8);
    ctl.hold_tail_b = 1'b0;
    start_replay(1'b1);
    quiesce(5000);
    check_registers();

    // 2, again with the tail-record write failing once
    first = send_held(2, stripe_of(2, 32), 0, 1, 0, 0);
    wait_granted(first, 3000);
    fill_index(first);
    extra = send(3, stripe_of(3, 33), 0, 1, 0, 0);
    cycles(200);
    ctl.add_error(1'b1, NV_TAIL_ADDR, 1, RESP_SLVERR);
    model.release_held(first, 0);
    wait_rules_used(5000);
    quiesce(5000);
    if (!extra.done()) model.fail("record waiting on the full index was not journaled");
    check_registers();

    // 2, then a token of the other generation. The first filler of slice 1 retired; the entry that
    // takes its index entry again, 512 allocations on, lands in the same slot with the same epoch.
    stale = null;
    foreach (fill_list[i]) begin
      if (fill_list[i].slice == 1 && stale == null) stale = fill_list[i];
    end
    for (int n = 0; n < SLICES && model.head_alloc() < stale.alloc + INDEX_ENTRIES; n++) begin
      extra = send(0, stripe_of(0, 90 + n), 0, 1, 0, 0);
      wait_journaled(extra, 3000);
    end
    reused = send_held(1, stripe_of(1, 90), 0, 1, 0, 0);
    wait_granted(reused, 3000);
    if (reused.alloc != stale.alloc + INDEX_ENTRIES || reused.tag[6:2] != stale.tag[6:2] ||
        reused.tag[16] == stale.tag[16]) begin
      model.fail($sformatf("tag %08h does not reuse the slot and index of %08h in the other generation", reused.tag,
                           stale.tag));
    end
    model.raw_token(stale.tag, 0);
    model.drops[1]++;
    cycles(40);
    if (reused.marker_written) model.fail("token of the other generation retired the live entry");
    expect_reg(2, 8'h03, 32'(model.drops[1]));
    expect_reg(2, 8'h01, 32'h1);
    model.release_held(reused, 0);
    quiesce(5000);
    check_registers();

    // 3: a torn record must not let an older session's record through
    ctl.b_delay = 400;
    addr = model.head_addr;
    ctl.add_error(1'b1, addr, 3, RESP_SLVERR);
    first = send(0, stripe_of(0, 40), 0, 1, 0, 255);
    wait_journaled(first, 3000);
    second = send(1, stripe_of(1, 40), 0, 1, 0, 15);
    wait_journaled(second, 3000);
    cycles(second.len + 20);
    if (first.written) model.fail("torn record was written before the power loss");
    power_loss(8);
    ctl.rules.delete();
    ctl.b_delay = 3;
    start_replay(1'b1);
    if (model.head_addr != addr) model.fail("replay did not end at the torn record");
    again = send_held(0, stripe_of(0, 41), 0, 1, 0, 255);
    wait_granted(again, 5000);
    if (again.nv_addr != addr || again.seq != first.seq) begin
      model.fail($sformatf("new record at %08h seq %0d, expected the torn record's place %08h seq %0d",
                           again.nv_addr, again.seq, addr, first.seq));
    end
    power_loss(8);
    start_replay(1'b1);
    replayed = model.by_seq[again.seq];
    if (!replayed.replay || model.replay_list_count != 1) model.fail("second replay does not hold exactly the new record");
    quiesce(5000);
    check_registers();

    // 4: a retired predecessor with a slow marker stays retired
    first  = send_held(3, stripe_of(3, 50), 0, 1, 0, 7);
    second = send_held(3, stripe_of(3, 50), 1, 1, 4, 7);
    wait_granted(first, 5000);
    waited = 0;
    while (!second.durable && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    ctl.add_error(1'b1, marker_addr(first.seq), RETRY_LIMIT, RESP_SLVERR);
    ctl.b_delay = 12;
    model.release_held(first, 0);

    // A successor that arrives after the last token still waits for the marker
    waited = 0;
    while (!first.retired && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    third = send(3, stripe_of(3, 50), 2, 1, 0, 1);
    waited = 0;
    while (!first.marker_durable && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!third.durable) model.fail("late successor not durable before the marker, case 4 not reached");
    ctl.b_delay = 3;
    wait_done(third, 3000);
    wait_granted(second, 5000);
    power_loss(8);
    start_replay(1'b1);
    if (model.by_seq.exists(first.seq) && model.by_seq[first.seq].replay &&
        model.by_seq[first.seq].epoch_cycle == model.power_cycle) begin
      model.fail("retired predecessor replayed");
    end
    quiesce(5000);
    check_registers();

    // 5: a token from before the reset never matches a replayed entry
    first = send_held(0, stripe_of(0, 60), 0, 1, 0, 3);
    wait_granted(first, 5000);
    old_tag = first.tag;
    model.hold_replay = 1'b1;
    power_loss(8);
    ctl.b_delay = 60;
    start_replay(1'b1);
    ctl.b_delay = 3;
    model.hold_replay = 1'b0;
    replayed = model.by_seq[first.seq];
    wait_presented(replayed, 3000);
    if (replayed.tag[20:17] == old_tag[20:17]) model.fail("replayed entry kept the old epoch");
    model.raw_token(old_tag, 0);
    model.drops[0]++;
    cycles(40);
    if (replayed.marker_written) model.fail("pre-reset token retired the replayed entry");
    model.release_held(replayed, 0);
    quiesce(5000);
    check_both_buffers(0, 62);
    check_registers();

    // 6: a corrupted durable record is reported and skipped
    first  = send_held(1, stripe_of(1, 70), 0, 1, 0, 7);
    wait_granted(first, 5000);
    second = send_held(2, stripe_of(2, 70), 0, 1, 0, 7);
    wait_granted(second, 5000);
    third  = send_held(3, stripe_of(3, 70), 0, 1, 0, 7);
    wait_granted(third, 5000);
    addr = first.nv_addr + 32'(32 + 16 * 3);
    model.nv_write(addr, model.nv_read(addr) ^ 128'h1);
    first.corrupted = 1'b1;
    power_loss(8);
    start_replay(1'b1);
    if (model.corrupt_count != 1) model.fail("corrupted record not predicted by the model");
    expect_reg(0, 8'h0A, 32'h1);
    expect_reg(0, 8'h0B, first.seq);
    quiesce(5000);
    check_registers();

    // 7: a record discarded by one replay stays behind the next replay's tail. The first record
    // never lands and the second lands whole; after the power loss a new record takes the first
    // one's place and retires, and the next replay must end at the stale second record.
    addr = model.head_addr;
    ctl.lose_writes(addr, addr + 32'(16 * (2 + 16)));
    first = send(0, stripe_of(0, 80), 0, 1, 0, 15);
    wait_journaled(first, 3000);
    second = send(1, stripe_of(1, 80), 0, 1, 0, 7);
    wait_journaled(second, 3000);
    cycles(second.len + 40);
    if (second.seq != first.seq + 1) model.fail("records of case 7 not consecutive");
    if (model.header_valid(addr, lost_beat0, lost_beat1)) model.fail("lost record's header reached NV");
    if (!model.header_valid(second.nv_addr, lost_beat0, lost_beat1)) model.fail("second record's header missing in NV");
    power_loss(8);
    ctl.lose_writes('0, '0);
    start_replay(1'b1);
    if (model.head_addr != addr || model.head_seq != first.seq) model.fail("replay did not end at the lost record");
    third = send(2, stripe_of(2, 80), 0, 1, 0, 15);
    wait_done(third, 5000);
    if (third.nv_addr != addr || third.seq != first.seq) begin
      model.fail($sformatf("new record at %08h seq %0d, expected %08h seq %0d", third.nv_addr, third.seq, addr,
                           first.seq));
    end
    quiesce(5000);
    lost_beat0 = model.nv_read(NV_TAIL_ADDR);
    if (lost_beat0[31:0] !== addr || lost_beat0[63:32] !== third.seq) begin
      model.fail($sformatf("tail record %032h does not name the newest retired record", lost_beat0));
    end
    check_registers();
    power_loss(8);
    start_replay(1'b1);
    if (model.head_addr != second.nv_addr || model.head_seq != second.seq || model.replay_list_count != 0) begin
      model.fail("replay plan went past the stale record");
    end
    quiesce(5000);
    check_registers();
  endtask

  // ===========================================================================
  // Constrained random mix
  // ===========================================================================

  // One-shot write errors are not stacked on one address, so a random run
  // never turns a rewrite into a final error by chance.
  function automatic bit write_error_pending(logic [31:0] address);
    foreach (ctl.rules[i]) begin
      if (ctl.rules[i].write && ctl.rules[i].addr == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_random();
    plj_entry retired_list[$];
    ctl.in_gap_pct   = rng_range(0, 30);
    ctl.rp_ready_pct = rng_range(40, 100);
    ctl.aw_ready_pct = rng_range(40, 100);
    ctl.w_ready_pct  = rng_range(40, 100);
    ctl.ar_ready_pct = rng_range(40, 100);
    ctl.b_delay      = rng_range(1, 12);
    ctl.r_delay      = rng_range(1, 8);
    model.token_min  = rng_range(1, 20);
    model.token_max  = model.token_min + rng_range(10, 300);
    power_up();

    for (int round = 0; round < 3; round++) begin
      retired_list.delete();
      for (int n = 0; n < 50; n++) begin
        int slice;
        int kind;
        int len_m1;
        plj_entry entry;
        slice = rng_range(0, SLICES - 1);
        kind  = rng_range(0, 99);
        if (kind < 2) begin
          entry = send(slice, stripe_of((slice + 1) % SLICES, rng_range(0, 9)), 0, 1, 0, rng_range(0, 7));
        end else if (kind < 4) begin
          entry = send(slice, stripe_of(slice, rng_range(0, 9)), 0, 0, 0, rng_range(0, 7));
        end else if (kind < 6) begin
          entry = send(slice, stripe_of(slice, rng_range(0, 9)), 0, 1, 250, rng_range(6, 12));
        end else begin
          len_m1 = rng_pct(10) ? 255 : (rng_pct(30) ? rng_range(16, 127) : rng_range(0, 15));
          entry = send(slice, stripe_of(slice, rng_range(0, 9)), rng_range(0, 3), rng_range(1, 4),
                       rng_range(0, 255 - len_m1), len_m1);
        end
        retired_list.push_back(entry);
        if (rng_pct(3) && !write_error_pending(NV_TAIL_ADDR)) ctl.add_error(1'b1, NV_TAIL_ADDR, 1, RESP_SLVERR);
        if (rng_pct(3) && !write_error_pending(model.head_addr)) ctl.add_error(1'b1, model.head_addr, 1, RESP_SLVERR);
        cycles(rng_range(0, 80));
      end
      if (round == 1) begin
        cycles(rng_range(200, 3000));
        power_loss(rng_range(2, 20));
        ctl.rules.delete();
        start_replay(1'b1);
      end
      quiesce(80000);
      ctl.rules.delete();
      model.retries_exact = 1'b0;

      // Duplicates of retired tokens of this power cycle
      foreach (retired_list[i]) begin
        if (retired_list[i].granted && retired_list[i].done() && retired_list[i].epoch_cycle == model.power_cycle &&
            rng_pct(10)) begin
          model.raw_token(retired_list[i].tag, rng_range(0, 20));
          model.drops[retired_list[i].slice]++;
        end
      end
      quiesce(2000);
      cycles(30);
      check_registers();
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int hash;
    model = new();
    ctl   = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    ctl.trace = $test$plusargs("trace");
    hash = 0;
    for (int i = 0; i < test_name.len(); i++) hash = hash * 31 + int'(test_name[i]);
    rng_seed(32'(seed) ^ 32'(hash));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    fork
      forever begin
        #(clk_period / 2.0);
        if (clk || !clk_stopped) clk = ~clk;
      end
      begin
        #(1.3);
        forever begin
          #(dma_period / 2.0);
          dma_clk = ~dma_clk;
        end
      end
      begin
        #(7.0);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_ns);
        model.fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        model.describe_pending();
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    case (test_name)
      "workload":      test_workload();
      "overlap":       test_overlap();
      "nv_errors":     test_nv_errors();
      "tokens":        test_tokens();
      "reset_core":    test_reset_core();
      "power_loss":    test_power_loss();
      "retire_order":  test_retire_order();
      "resets_other":  test_resets_other();
      "ring_traffic":  test_ring_traffic();
      "review_cases":  test_review_cases();
      "random":        test_random();
      default:         model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
