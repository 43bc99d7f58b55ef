// =============================================================================
// plj_tb_nv.sv : AXI4 NV buffer slave model
// =============================================================================

module plj_tb_nv (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         nv_awvalid,
  output logic         nv_awready,
  input  logic [3:0]   nv_awid,
  input  logic [31:0]  nv_awaddr,
  input  logic [7:0]   nv_awlen,
  input  logic [2:0]   nv_awsize,
  input  logic [1:0]   nv_awburst,
  input  logic [3:0]   nv_awcache,
  input  logic [2:0]   nv_awprot,
  input  logic         nv_wvalid,
  output logic         nv_wready,
  input  logic [127:0] nv_wdata,
  input  logic [15:0]  nv_wstrb,
  input  logic         nv_wlast,
  output logic         nv_bvalid,
  input  logic         nv_bready,
  output logic [3:0]   nv_bid,
  output logic [1:0]   nv_bresp,

  input  logic         nv_arvalid,
  output logic         nv_arready,
  input  logic [3:0]   nv_arid,
  input  logic [31:0]  nv_araddr,
  input  logic [7:0]   nv_arlen,
  input  logic [2:0]   nv_arsize,
  input  logic [1:0]   nv_arburst,
  input  logic [3:0]   nv_arcache,
  input  logic [2:0]   nv_arprot,
  output logic         nv_rvalid,
  input  logic         nv_rready,
  output logic [3:0]   nv_rid,
  output logic [127:0] nv_rdata,
  output logic [1:0]   nv_rresp,
  output logic         nv_rlast
);

  import plj_ref_pkg::*;
  import plj_tb_pkg::*;

  // ===========================================================================
  // Queues
  // ===========================================================================

  logic [31:0]  aw_addr_q[$];
  int           aw_beats_q[$];
  logic [1:0]   aw_resp_q[$];

  logic [127:0] w_data_q[$];
  bit           w_last_q[$];
  int           w_cycle_q[$];

  bit           burst_open   = 0;
  logic [31:0]  burst_addr   = '0;
  int           burst_beats  = 0;
  int           burst_beat   = 0;
  logic [1:0]   burst_resp   = RESP_OKAY;
  logic [127:0] burst_first  = '0;
  bit           burst_lost   = 0;

  logic [31:0]  b_addr_q[$];
  int           b_beats_q[$];
  logic [1:0]   b_resp_q[$];
  logic [127:0] b_first_q[$];
  int           b_due_q[$];
  bit           b_hold_q[$];

  bit           pair_open    = 0;

  logic [127:0] r_data_q[$];
  logic [1:0]   r_resp_q[$];
  bit           r_last_q[$];
  int           r_due_q[$];

  initial begin
    nv_awready = 1'b0;
    nv_wready  = 1'b0;
    nv_bvalid  = 1'b0;
    nv_bresp   = RESP_OKAY;
    nv_arready = 1'b0;
    nv_rvalid  = 1'b0;
    nv_rdata   = '0;
    nv_rresp   = RESP_OKAY;
    nv_rlast   = 1'b0;
  end

  assign nv_bid = 4'h0;
  assign nv_rid = 4'h0;

  // ===========================================================================
  // Burst rules
  // ===========================================================================

  function automatic void check_burst(string channel, logic [3:0] id, logic [31:0] addr,
                                      logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                                      logic [3:0] cache, logic [2:0] prot);
    int beats;
    beats = int'(len) + 1;
    if (id != 4'h0) model.fail($sformatf("%s id %0h, expected 0", channel, id));
    if (size != 3'b100) model.fail($sformatf("%s size %0d, expected 16 bytes", channel, size));
    if (burst != 2'b01) model.fail($sformatf("%s burst type %0d, expected INCR", channel, burst));
    if (cache != 4'b0000) model.fail($sformatf("%s cache %04b, expected 0000", channel, cache));
    if (prot != 3'b000) model.fail($sformatf("%s prot %03b, expected 000", channel, prot));
    if (addr[3:0] != 4'h0) model.fail($sformatf("%s address %08h not beat aligned", channel, addr));
    if (int'(addr[11:0]) + 16 * beats > 4096) begin
      model.fail($sformatf("%s burst %08h of %0d beats crosses 4 KiB", channel, addr, beats));
    end
  endfunction

  // ===========================================================================
  // Paired responses
  // ===========================================================================

  // The first response of a pair is held until the second burst is queued right behind it. Any other
  // burst between them defeats the pairing, which the test must avoid.
  function automatic bit pair_waits();
    if (!ctl.pairing || pair_open || b_addr_q[0] != ctl.pair_first) return 0;
    if (b_addr_q.size() == 1) return 1;
    if (b_addr_q[1] != ctl.pair_second) begin
      model.fail($sformatf("burst %08h queued between the paired responses of %08h and %08h", b_addr_q[1],
                           ctl.pair_first, ctl.pair_second));
      ctl.pairing = 0;
    end
    return 0;
  endfunction

  // ===========================================================================
  // Channels
  // ===========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_addr_q.delete();
      aw_beats_q.delete();
      aw_resp_q.delete();
      w_data_q.delete();
      w_last_q.delete();
      w_cycle_q.delete();
      b_addr_q.delete();
      b_beats_q.delete();
      b_resp_q.delete();
      b_first_q.delete();
      b_due_q.delete();
      b_hold_q.delete();
      r_data_q.delete();
      r_resp_q.delete();
      r_last_q.delete();
      r_due_q.delete();
      burst_open  <= 0;
      pair_open   = 0;
      nv_awready  <= 0;
      nv_wready   <= 0;
      nv_bvalid   <= 0;
      nv_bresp    <= RESP_OKAY;
      nv_arready  <= 0;
      nv_rvalid   <= 0;
      nv_rdata    <= '0;
      nv_rresp    <= RESP_OKAY;
      nv_rlast    <= 0;
      if (ctl != null) ctl.nv_pending = 0;
    end else if (model != null) begin

      // Write address
      if (nv_awvalid && nv_awready) begin
        check_burst("AW", nv_awid, nv_awaddr, nv_awlen, nv_awsize, nv_awburst, nv_awcache, nv_awprot);
        aw_addr_q.push_back(nv_awaddr);
        aw_beats_q.push_back(int'(nv_awlen) + 1);
        aw_resp_q.push_back(ctl.take_error(1, nv_awaddr));
      end

      // Write data, taken even ahead of its address
      if (nv_wvalid && nv_wready) begin
        if (nv_wstrb != 16'hFFFF) model.fail($sformatf("W strobes %04h, expected all ones", nv_wstrb));
        w_data_q.push_back(nv_wdata);
        w_last_q.push_back(nv_wlast);
        w_cycle_q.push_back(model.cycle);
      end

      // Beats to bursts, in W order
      while (w_data_q.size() != 0 && (burst_open || aw_addr_q.size() != 0)) begin
        logic [127:0] data;
        bit           last;
        int           w_cycle;
        if (!burst_open) begin
          burst_open  = 1;
          burst_addr  = aw_addr_q.pop_front();
          burst_beats = aw_beats_q.pop_front();
          burst_resp  = aw_resp_q.pop_front();
          burst_beat  = 0;
          burst_lost  = ctl.lost(burst_addr);
          model.on_w_burst(burst_addr, burst_beats);
        end
        data    = w_data_q.pop_front();
        last    = w_last_q.pop_front();
        w_cycle = w_cycle_q.pop_front();
        if (burst_beat == 0) burst_first = data;
        model.on_w_beat(burst_addr + 32'(16 * burst_beat), data, burst_resp != RESP_OKAY || burst_lost,
                        w_cycle);
        if (last != (burst_beat == burst_beats - 1)) begin
          model.fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %08h", last, burst_beat,
                               burst_beats, burst_addr));
        end
        burst_beat++;
        if (burst_beat == burst_beats) begin
          burst_open = 0;
          b_addr_q.push_back(burst_addr);
          b_beats_q.push_back(burst_beats);
          b_resp_q.push_back(burst_resp);
          b_first_q.push_back(burst_first);
          b_due_q.push_back(model.cycle + ctl.b_delay);
          b_hold_q.push_back(burst_lost);
          if (burst_addr == NV_TAIL_ADDR) ctl.tail_writes_seen++;
        end
      end

      // Write response, in issue order
      if (nv_bvalid && nv_bready) begin
        model.on_b(b_addr_q[0], b_beats_q[0], b_resp_q[0], b_first_q[0]);
        void'(b_addr_q.pop_front());
        void'(b_beats_q.pop_front());
        void'(b_resp_q.pop_front());
        void'(b_first_q.pop_front());
        void'(b_due_q.pop_front());
        void'(b_hold_q.pop_front());
      end
      if (!(nv_bvalid && !nv_bready)) begin
        if (pair_open && b_addr_q.size() != 0 && b_addr_q[0] == ctl.pair_second) begin
          nv_bvalid <= 1;
          nv_bresp  <= b_resp_q[0];
          pair_open   = 0;
          ctl.pairing = 0;
        end else if (b_addr_q.size() != 0 && b_due_q[0] <= model.cycle && !b_hold_q[0] && !ctl.hold_b &&
                     !(ctl.hold_tail_b && b_addr_q[0] == NV_TAIL_ADDR) && !pair_waits()) begin
          nv_bvalid <= 1;
          nv_bresp  <= b_resp_q[0];
          if (ctl.pairing && b_addr_q[0] == ctl.pair_first) pair_open = 1;
        end else begin
          nv_bvalid <= 0;
          nv_bresp  <= RESP_OKAY;
        end
      end

      // Read address
      if (nv_arvalid && nv_arready) begin
        logic [1:0] resp;
        check_burst("AR", nv_arid, nv_araddr, nv_arlen, nv_arsize, nv_arburst, nv_arcache, nv_arprot);
        resp = ctl.take_error(0, nv_araddr);
        for (int k = 0; k <= int'(nv_arlen); k++) begin
          r_data_q.push_back(resp == RESP_OKAY ? model.nv_read(nv_araddr + 32'(16 * k)) : '0);
          r_resp_q.push_back(resp);
          r_last_q.push_back(k == int'(nv_arlen));
          r_due_q.push_back(model.cycle + ctl.r_delay);
        end
      end

      // Read data
      if (nv_rvalid && nv_rready) begin
        void'(r_data_q.pop_front());
        void'(r_resp_q.pop_front());
        void'(r_last_q.pop_front());
        void'(r_due_q.pop_front());
      end
      if (!(nv_rvalid && !nv_rready)) begin
        if (r_data_q.size() != 0 && r_due_q[0] <= model.cycle) begin
          nv_rvalid <= 1;
          nv_rdata  <= r_data_q[0];
          nv_rresp  <= r_resp_q[0];
          nv_rlast  <= r_last_q[0];
        end else begin
          nv_rvalid <= 0;
          nv_rdata  <= '0;
          nv_rresp  <= RESP_OKAY;
          nv_rlast  <= 0;
        end
      end

      nv_awready <= rng_pct(ctl.aw_ready_pct);
      nv_wready  <= rng_pct(ctl.w_ready_pct);
      nv_arready <= rng_pct(ctl.ar_ready_pct);
      ctl.nv_pending = aw_addr_q.size() + w_data_q.size() + b_addr_q.size() + r_data_q.size() +
                       (burst_open ? 1 : 0);
    end
  end

endmodule
