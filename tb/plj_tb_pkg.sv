// =============================================================================
// plj_tb_pkg.sv : testbench controls shared by the agents
// =============================================================================

package plj_tb_pkg;

  import plj_ref_pkg::*;

  // ===========================================================================
  // NV error injection
  // ===========================================================================

  class plj_error_rule;
    bit          write;
    logic [31:0] addr;
    int          count;
    logic [1:0]  resp;

    function new(bit is_write, logic [31:0] address, int times, logic [1:0] response);
      write = is_write;
      addr  = address;
      count = times;
      resp  = response;
    endfunction
  endclass

  // ===========================================================================
  // Agent controls
  // ===========================================================================

  class plj_bench_ctl;

    // RAID engine
    plj_entry      send_q[SLICES][$];
    bit            sending[SLICES];
    int            in_gap_pct;
    int            rp_ready_pct;

    // NV buffer
    int            aw_ready_pct;
    int            w_ready_pct;
    int            ar_ready_pct;
    int            b_delay;
    int            r_delay;
    bit            hold_tail_b;
    bit            hold_b;
    bit            pairing;
    logic [31:0]   pair_first;
    logic [31:0]   pair_second;
    logic [31:0]   lose_low;
    logic [31:0]   lose_high;
    int            nv_pending;
    int            tail_writes_seen;
    plj_error_rule rules[$];

    // DMA source
    int            dma_idle_pct;

    // Event trace
    bit            trace;

    function new();
      foreach (sending[s]) sending[s] = 0;
      in_gap_pct       = 10;
      rp_ready_pct     = 80;
      aw_ready_pct     = 80;
      w_ready_pct      = 85;
      ar_ready_pct     = 80;
      b_delay          = 3;
      r_delay          = 4;
      hold_tail_b      = 0;
      hold_b           = 0;
      pairing          = 0;
      pair_first       = '0;
      pair_second      = '0;
      lose_low         = '0;
      lose_high        = '0;
      nv_pending       = 0;
      tail_writes_seen = 0;
      dma_idle_pct     = 20;
      trace            = 0;
    endfunction

    function void add_error(bit is_write, logic [31:0] address, int times, logic [1:0] response);
      plj_error_rule rule;
      rule = new(is_write, address, times, response);
      rules.push_back(rule);
    endfunction

    function logic [1:0] take_error(bit is_write, logic [31:0] address);
      foreach (rules[i]) begin
        if (rules[i].write == is_write && rules[i].addr == address) begin
          logic [1:0] resp;
          resp = rules[i].resp;
          rules[i].count--;
          if (rules[i].count <= 0) rules.delete(i);
          return resp;
        end
      end
      return RESP_OKAY;
    endfunction

    // The response of the burst at first waits until the burst at second is queued behind it, and
    // the two then follow on consecutive cycles.
    function void pair_responses(logic [31:0] first, logic [31:0] second);
      pairing     = 1;
      pair_first  = first;
      pair_second = second;
    endfunction

    // Bursts that start in [lose_low, lose_high) never land and never get a response.
    function void lose_writes(logic [31:0] low, logic [31:0] high);
      lose_low  = low;
      lose_high = high;
    endfunction

    function bit lost(logic [31:0] address);
      return address >= lose_low && address < lose_high;
    endfunction

    function void clear_engines();
      foreach (send_q[s]) send_q[s].delete();
    endfunction

    // Register expectations, read back over the ring
    int          check_node[$];
    logic [7:0]  check_addr[$];
    logic [31:0] check_value[$];
    bit          check_minimum[$];

    function void add_check(int node, logic [7:0] addr, logic [31:0] value, bit minimum);
      check_node.push_back(node);
      check_addr.push_back(addr);
      check_value.push_back(value);
      check_minimum.push_back(minimum);
    endfunction

    function void build_checks(plj_ref ref_model, logic [31:0] status, int uncorrectable_min,
                               int corrected_min);
      logic [9:0] head;
      head = 10'(ref_model.head_alloc());
      check_node.delete();
      check_addr.delete();
      check_value.delete();
      check_minimum.delete();
      add_check(0, 8'h00, TOP_ID, 1'b0);
      add_check(0, 8'h02, status, 1'b0);
      add_check(0, 8'h05, {6'h0, head, 6'h0, head}, 1'b0);
      add_check(0, 8'h06, ref_model.head_seq, 1'b0);
      add_check(0, 8'h07, ref_model.session, 1'b0);
      if (ref_model.retries_exact) add_check(0, 8'h08, 32'(ref_model.write_retries), 1'b0);
      add_check(0, 8'h09, 32'(ref_model.replay_list_count), 1'b0);
      add_check(0, 8'h0A, 32'(ref_model.corrupt_count), 1'b0);
      add_check(0, 8'h0B, ref_model.last_corrupt_seq, 1'b0);
      add_check(0, 8'h03, 32'(uncorrectable_min), 1'b1);
      add_check(0, 8'h04, 32'(corrected_min), 1'b1);
      add_check(0, 8'h3F, 32'h0, 1'b0);
      for (int s = 0; s < SLICES; s++) begin
        add_check(s + 1, 8'h00, 32'(s), 1'b0);
        add_check(s + 1, 8'h01, 32'h0, 1'b0);
        add_check(s + 1, 8'h02, 32'(ref_model.rejects[s]), 1'b0);
        add_check(s + 1, 8'h03, 32'(ref_model.drops[s]), 1'b0);
        add_check(s + 1, 8'h04, 32'(ref_model.journaled_count[s]), 1'b0);
        add_check(s + 1, 8'h05, 32'(ref_model.grants[s]), 1'b0);
        add_check(s + 1, 8'h06, 32'(ref_model.presented[s]), 1'b0);
      end
    endfunction

    function bit engines_idle();
      foreach (send_q[s]) begin
        if (send_q[s].size() != 0 || sending[s]) return 0;
      end
      return 1;
    endfunction
  endclass

  // ===========================================================================
  // Shared handles
  // ===========================================================================

  plj_ref       model;
  plj_bench_ctl ctl;

endpackage
