// =============================================================================
// plj_ref_pkg.sv : journal reference model and scoreboard
// =============================================================================

package plj_ref_pkg;

  // ===========================================================================
  // Sizes and NV map
  // ===========================================================================

  localparam int          SLICES           = 4;
  localparam int          OPEN_ENTRIES     = plj_pkg::OPEN_ENTRIES;
  localparam int          INDEX_ENTRIES    = 512;
  localparam int          MAX_BEATS        = 256;
  localparam int          RETRY_LIMIT      = 3;
  localparam int          MARKER_SLOTS     = 1024;
  localparam logic [31:0] NV_TAIL_ADDR     = 32'h0000_0000;
  localparam logic [31:0] NV_MARKER_BASE   = 32'h0000_4000;
  localparam logic [31:0] NV_RING_BASE     = 32'h0010_0000;
  localparam logic [31:0] NV_RING_BYTES    = 32'h0040_0000;
  localparam logic [31:0] MAX_RECORD_BYTES = 32'd4128;
  localparam logic [31:0] MARKER_MAGIC     = 32'h5245_5449;
  localparam logic [31:0] TOP_ID           = 32'h504C_4A31;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // A private generator keeps every simulator on the same sequence.
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(input int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) rng_state = 32'h1234_5678;
  endfunction

  function automatic int unsigned rng32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rng_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(rng32() % (high - low + 1));
  endfunction

  function automatic bit rng_pct(input int percent);
    return int'(rng32() % 100) < percent;
  endfunction

  function automatic logic [127:0] rng128();
    return {rng32(), rng32(), rng32(), rng32()};
  endfunction

  // ===========================================================================
  // CRC-32C and journal formats
  // ===========================================================================

  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [127:0] data,
                                            input int bytes);
    logic [31:0] c;
    c = crc;
    for (int b = 0; b < bytes; b++) begin
      c = c ^ {24'h0, data[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? ((c >> 1) ^ 32'h82F6_3B78) : (c >> 1);
      end
    end
    return c;
  endfunction

  function automatic logic [31:0] crc12(input logic [127:0] beat);
    return crc_bytes(32'hFFFF_FFFF, beat, 12) ^ 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] header_crc(input logic [127:0] beat0, input logic [127:0] beat1);
    logic [31:0] c;
    c = crc_bytes(32'hFFFF_FFFF, beat0, 16);
    c = crc_bytes(c, beat1, 12);
    return c ^ 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] next_addr(input logic [31:0] addr, input int len);
    logic [31:0] next;
    next = addr + 32'((2 + len) * 16);
    if (NV_RING_BASE + NV_RING_BYTES - next < MAX_RECORD_BYTES) next = NV_RING_BASE;
    return next;
  endfunction

  function automatic logic [31:0] marker_addr(input logic [31:0] seq);
    return NV_MARKER_BASE + 32'((seq % MARKER_SLOTS) * 16);
  endfunction

  function automatic logic [127:0] tail_beat(input logic [31:0] addr, input logic [31:0] seq,
                                             input logic [31:0] session);
    logic [127:0] beat;
    beat = {32'h0, session, seq, addr};
    beat[127:96] = crc12(beat);
    return beat;
  endfunction

  function automatic logic [127:0] marker_beat(input logic [31:0] seq, input logic [31:0] session);
    logic [127:0] beat;
    beat = {32'h0, session, seq, MARKER_MAGIC};
    beat[127:96] = crc12(beat);
    return beat;
  endfunction

  function automatic bit desc_ok(input logic [127:0] desc, input int slice);
    if (int'(desc[1:0]) != slice) return 0;
    if (desc[39:36] == 4'd0) return 0;
    if (int'(desc[47:40]) + int'(desc[55:48]) > 255) return 0;
    return 1;
  endfunction

  function automatic logic [127:0] make_desc(input logic [31:0] stripe, input int chunk,
                                             input int children, input int offset, input int len_m1,
                                             input logic [15:0] id);
    logic [127:0] desc;
    desc          = '0;
    desc[31:0]    = stripe;
    desc[35:32]   = 4'(chunk);
    desc[39:36]   = 4'(children);
    desc[47:40]   = 8'(offset);
    desc[55:48]   = 8'(len_m1);
    desc[79:64]   = id;
    return desc;
  endfunction

  // ===========================================================================
  // One update, journal record and open entry
  // ===========================================================================

  class plj_entry;
    int           serial;
    int           slice;
    int           epoch_cycle;
    bit           replay;
    logic [127:0] desc;
    logic [15:0]  id;
    logic [31:0]  stripe;
    int           chunk;
    int           children;
    int           offset;
    int           len;
    bit           desc_valid;
    logic [127:0] old_beat[$];
    logic [127:0] new_beat[$];
    logic [127:0] delta[$];
    logic [31:0]  data_crc;

    // ingress
    bit           accepted;
    int           accept_cycle;
    bit           ingress_done;

    // journal record
    bit           journaled;
    logic [31:0]  seq;
    logic [31:0]  session;
    logic [31:0]  nv_addr;
    int           alloc;
    bit           beat_ok[MAX_BEATS + 2];
    int           ok_count;
    int           write_errors;
    int           attempts;
    int           failed_attempt;
    bit           written;
    bit           durable;
    int           first_w_cycle;
    logic [127:0] last_beat0;

    // grant and retirement
    bit           granted;
    bit           rejected;
    int           grant_cycle;
    logic [31:0]  tag;
    int           tokens_sent;
    bit           hold_last;
    bit           corrupted;
    bit           retired;
    int           retire_cycle;
    bit           marker_written;
    bit           marker_durable;
    int           marker_cycle;

    function new();
      serial         = 0;
      slice          = 0;
      epoch_cycle    = 0;
      replay         = 0;
      desc           = '0;
      id             = '0;
      stripe         = '0;
      chunk          = 0;
      children       = 0;
      offset         = 0;
      len            = 0;
      desc_valid     = 0;
      data_crc       = '0;
      accepted       = 0;
      accept_cycle   = 0;
      ingress_done   = 0;
      journaled      = 0;
      seq            = '0;
      session        = '0;
      nv_addr        = '0;
      alloc          = -1;
      ok_count       = 0;
      write_errors   = 0;
      attempts       = 0;
      failed_attempt = 0;
      written        = 0;
      durable        = 0;
      first_w_cycle  = -1;
      last_beat0     = '0;
      granted        = 0;
      rejected       = 0;
      grant_cycle    = 0;
      tag            = '0;
      tokens_sent    = 0;
      hold_last      = 0;
      corrupted      = 0;
      retired        = 0;
      retire_cycle   = 0;
      marker_written = 0;
      marker_durable = 0;
      marker_cycle   = 0;
      foreach (beat_ok[i]) beat_ok[i] = 0;
    endfunction

    function string name();
      return $sformatf("slice %0d id %0h stripe %0d [%0d+%0d] seq %0d", slice, id, stripe, offset,
                       len, seq);
    endfunction

    function bit overlaps(plj_entry other);
      if (other.stripe != stripe) return 0;
      if (other.offset + other.len - 1 < offset) return 0;
      if (offset + len - 1 < other.offset) return 0;
      return 1;
    endfunction

    function bit done();
      if (!desc_valid) return rejected;
      return retired && marker_durable;
    endfunction
  endclass

  // A write burst waiting for its response, with the attempt it belongs to
  class plj_burst;
    logic [31:0] addr;
    int          kind;
    plj_entry    entry;
    int          attempt;

    function new(logic [31:0] address, int burst_kind);
      addr    = address;
      kind    = burst_kind;
      entry   = null;
      attempt = 0;
    endfunction
  endclass

  class plj_token;
    int          due;
    logic [31:0] value;
    plj_entry    entry;

    function new(int due_cycle, logic [31:0] token, plj_entry owner);
      due   = due_cycle;
      value = token;
      entry = owner;
    endfunction
  endclass

  // ===========================================================================
  // Reference model
  // ===========================================================================

  class plj_ref;

    // Run state
    int           cycle;
    int           errors;
    int           max_errors;
    int           serial_count;
    logic [15:0]  next_id;
    int           power_cycle;
    bit           in_reset;

    // Journal state of the current power cycle
    logic [31:0]  session;
    logic [31:0]  head_addr;
    logic [31:0]  head_seq;
    logic [31:0]  durable_next;
    logic [31:0]  first_new_seq;
    int           first_new_alloc;
    int           alloc_count;
    bit           replay_started;
    bit           replay_tail_written;
    bit           replay_tail_durable;
    bit           fatal;
    int           fatal_cycle;
    int           tail_fail_run;
    int           marker_fail_run;
    logic [31:0]  tail_written_seq;
    logic [31:0]  tail_durable_seq;
    logic [31:0]  tail_durable_addr;
    int           released_alloc;

    // NV contents
    logic [127:0] nv_mem[logic [27:0]];
    logic [31:0]  addr_of_seq[logic [31:0]];
    bit           resolved_seq[logic [31:0]];

    // Entries
    plj_entry     by_id[logic [15:0]];
    plj_entry     by_seq[logic [31:0]];
    plj_entry     live[SLICES][$];
    plj_entry     replay_wait[SLICES][$];
    plj_entry     must_replay[$];
    plj_entry     open_records[$];
    plj_entry     presenting[SLICES];
    int           present_beat[SLICES];
    plj_token     tokens[$];

    // Data image per stripe, chunk and beat
    logic [127:0] image[string];

    // Expected counters of the current power cycle
    int           rejects[SLICES];
    int           drops[SLICES];
    int           journaled_count[SLICES];
    int           grants[SLICES];
    int           presented[SLICES];
    int           replay_list_count;
    int           corrupt_count;
    logic [31:0]  last_corrupt_seq;
    int           write_retries;
    int           marker_errors;
    bit           retries_exact;

    // Walk result of the last replay
    logic [31:0]  walk_tail_addr;
    logic [31:0]  walk_tail_seq;
    logic [31:0]  walk_old_session;
    logic [31:0]  walk_end_addr;
    logic [31:0]  walk_end_seq;
    int           walk_skipped;
    logic [31:0]  last_replayed_seq;

    // Knobs and open rejects
    bit           hold_replay;
    int           invalid_open;

    // Throughput record
    int           first_w_of_seq[logic [31:0]];

    function new();
      cycle             = 0;
      errors            = 0;
      max_errors        = 20;
      serial_count      = 0;
      next_id           = 16'h0001;
      power_cycle       = 0;
      in_reset          = 1;
      session           = '0;
      head_addr         = NV_RING_BASE;
      head_seq          = '0;
      durable_next      = '0;
      first_new_seq     = '0;
      first_new_alloc   = 0;
      alloc_count       = 0;
      replay_started    = 0;
      replay_tail_written = 0;
      replay_tail_durable = 0;
      fatal             = 0;
      fatal_cycle       = 0;
      tail_fail_run     = 0;
      marker_fail_run   = 0;
      tail_written_seq  = '0;
      tail_durable_seq  = '0;
      tail_durable_addr = NV_RING_BASE;
      released_alloc    = 0;
      replay_list_count = 0;
      corrupt_count     = 0;
      last_corrupt_seq  = '0;
      write_retries     = 0;
      marker_errors     = 0;
      retries_exact     = 1;
      walk_tail_addr    = NV_RING_BASE;
      walk_tail_seq     = '0;
      walk_old_session  = '0;
      walk_end_addr     = NV_RING_BASE;
      walk_end_seq      = '0;
      walk_skipped      = 0;
      last_replayed_seq = '0;
      hold_replay       = 0;
      invalid_open      = 0;
      pend_active       = 0;
      foreach (presenting[s]) presenting[s] = null;
      foreach (present_beat[s]) present_beat[s] = 0;
      clear_counters();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (errors >= max_errors) begin
        $fatal(1, "BENCH FAIL: too many errors");
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    function void clear_counters();
      foreach (rejects[s]) rejects[s] = 0;
      foreach (drops[s]) drops[s] = 0;
      foreach (journaled_count[s]) journaled_count[s] = 0;
      foreach (grants[s]) grants[s] = 0;
      foreach (presented[s]) presented[s] = 0;
      replay_list_count = 0;
      corrupt_count     = 0;
      last_corrupt_seq  = '0;
      write_retries     = 0;
    endfunction

    // -------------------------------------------------------------------------
    // NV memory
    // -------------------------------------------------------------------------

    function logic [127:0] nv_read(logic [31:0] addr);
      logic [27:0] key;
      key = addr[31:4];
      if (nv_mem.exists(key)) return nv_mem[key];
      return '0;
    endfunction

    function void nv_write(logic [31:0] addr, logic [127:0] data);
      nv_mem[addr[31:4]] = data;
    endfunction

    // -------------------------------------------------------------------------
    // Update generation (engine side)
    // -------------------------------------------------------------------------

    function string image_key(logic [31:0] stripe, int chunk, int beat);
      return $sformatf("%0h.%0d.%0d", stripe, chunk, beat);
    endfunction

    function logic [127:0] image_get(logic [31:0] stripe, int chunk, int beat);
      string key;
      key = image_key(stripe, chunk, beat);
      if (!image.exists(key)) begin
        image[key] = {stripe, 8'(chunk), 8'(beat), 16'h5A5A, ~stripe, 32'hC0DE_0000 + 32'(beat)};
      end
      return image[key];
    endfunction

    // Old data is the image after every earlier update to the chunk, accepted or not yet granted.
    function plj_entry new_update(int slice, logic [31:0] stripe, int chunk, int children,
                                  int offset, int len_m1);
      plj_entry entry;
      entry          = new();
      serial_count++;
      entry.serial   = serial_count;
      entry.slice    = slice;
      entry.id       = next_id;
      next_id        = next_id + 16'd1;
      if (next_id == 16'h0000) next_id = 16'h0001;
      entry.stripe   = stripe;
      entry.chunk    = chunk;
      entry.children = children;
      entry.offset   = offset;
      entry.len      = len_m1 + 1;
      entry.desc     = make_desc(stripe, chunk, children, offset, len_m1, entry.id);
      entry.desc[63:56] = 8'(rng32());
      entry.desc[127:80] = {rng32(), 16'(rng32())};
      entry.desc_valid = desc_ok(entry.desc, slice);
      entry.data_crc = 32'hFFFF_FFFF;
      for (int k = 0; k < entry.len; k++) begin
        logic [127:0] old_data;
        logic [127:0] new_data;
        if (entry.desc_valid) begin
          old_data = image_get(stripe, chunk, offset + k);
        end else begin
          old_data = rng128();
        end
        new_data = rng128();
        entry.old_beat.push_back(old_data);
        entry.new_beat.push_back(new_data);
        entry.delta.push_back(old_data ^ new_data);
        entry.data_crc = crc_bytes(entry.data_crc, old_data ^ new_data, 16);
        if (entry.desc_valid) image[image_key(stripe, chunk, offset + k)] = new_data;
      end
      entry.data_crc = entry.data_crc ^ 32'hFFFF_FFFF;
      by_id[entry.id] = entry;
      return entry;
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void reset_assert();
      in_reset = 1;
      power_cycle++;
      must_replay.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < live[s].size(); i++) begin
          plj_entry entry;
          entry = live[s][i];
          if (entry.granted && !entry.retired) must_replay.push_back(entry);
        end
        live[s].delete();
        replay_wait[s].delete();
        presenting[s] = null;
        present_beat[s] = 0;
      end
      open_records.delete();
      tokens.delete();
      by_id.delete();
      burst_q.delete();
      pend_bursts.delete();
      replay_started      = 0;
      replay_tail_written = 0;
      replay_tail_durable = 0;
      invalid_open        = 0;
      pend_active         = 0;
      fatal               = 0;
      tail_fail_run       = 0;
      marker_fail_run     = 0;
      alloc_count         = 0;
      released_alloc      = 0;
      clear_counters();
    endfunction

    function void reset_release();
      in_reset = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Replay prediction from the NV contents
    // -------------------------------------------------------------------------

    function bit header_valid(logic [31:0] addr, output logic [127:0] beat0,
                              output logic [127:0] beat1);
      beat0 = nv_read(addr);
      beat1 = nv_read(addr + 16);
      return header_crc(beat0, beat1) == beat1[127:96];
    endfunction

    function void plan_replay();
      logic [127:0] tail;
      logic [31:0]  ptr;
      logic [31:0]  expect_seq;
      logic [31:0]  last_session;
      logic [31:0]  new_session;
      int           steps;

      tail = nv_read(NV_TAIL_ADDR);
      if (crc12(tail) == tail[127:96]) begin
        walk_tail_addr   = tail[31:0];
        walk_tail_seq    = tail[63:32];
        walk_old_session = tail[95:64];
      end else begin
        walk_tail_addr   = NV_RING_BASE;
        walk_tail_seq    = '0;
        walk_old_session = '0;
      end
      new_session      = walk_old_session + 1;
      session          = new_session;
      replay_started   = 1;
      tail_written_seq = walk_tail_seq;
      walk_skipped     = 0;

      ptr          = walk_tail_addr;
      expect_seq   = walk_tail_seq;
      last_session = '0;
      steps        = 0;
      while (steps < 4096) begin
        logic [127:0] beat0;
        logic [127:0] beat1;
        logic [127:0] marker;
        logic [31:0]  crc;
        int           len;
        bit           keep;
        steps++;
        if (!header_valid(ptr, beat0, beat1)) break;
        if (beat0[95:64] != expect_seq) break;
        if (beat0[127:96] < last_session) break;
        if (beat0[127:96] >= new_session) break;
        if (!desc_ok({72'h0, beat0[55:0]}, int'(beat0[1:0]))) break;
        len = int'(beat0[55:48]) + 1;
        addr_of_seq[expect_seq] = ptr;

        marker = nv_read(marker_addr(expect_seq));
        if (marker == marker_beat(expect_seq, beat0[127:96])) begin
          resolved_seq[expect_seq] = 1;
          walk_skipped++;
        end else begin
          crc = 32'hFFFF_FFFF;
          for (int k = 0; k < len; k++) crc = crc_bytes(crc, nv_read(ptr + 32'(32 + 16 * k)), 16);
          crc  = crc ^ 32'hFFFF_FFFF;
          keep = (crc == beat1[63:32]);
          if (keep) begin
            plj_entry entry;
            entry             = new();
            serial_count++;
            entry.serial      = serial_count;
            entry.replay      = 1;
            entry.epoch_cycle = power_cycle;
            entry.slice       = int'(beat0[1:0]);
            entry.desc        = {48'h0, beat1[79:64], 8'h0, beat0[55:0]};
            entry.id          = beat1[79:64];
            entry.stripe      = beat0[31:0];
            entry.chunk       = int'(beat0[35:32]);
            entry.children    = int'(beat0[39:36]);
            entry.offset      = int'(beat0[47:40]);
            entry.len         = len;
            entry.desc_valid  = 1;
            entry.accepted    = 1;
            entry.ingress_done = 1;
            entry.journaled   = 1;
            entry.written     = 1;
            entry.durable     = 1;
            entry.seq         = expect_seq;
            entry.session     = beat0[127:96];
            entry.nv_addr     = ptr;
            entry.data_crc    = crc;
            entry.alloc       = alloc_count;
            entry.hold_last   = hold_replay;
            alloc_count++;
            for (int k = 0; k < len; k++) entry.delta.push_back(nv_read(ptr + 32'(32 + 16 * k)));
            by_seq[expect_seq] = entry;
            live[entry.slice].push_back(entry);
            replay_wait[entry.slice].push_back(entry);
            replay_list_count++;
            last_replayed_seq = expect_seq;
          end else begin
            logic [31:0] scan_addr;
            logic [31:0] scan_seq;
            bit          found;
            scan_addr = next_addr(ptr, len);
            scan_seq  = expect_seq + 1;
            found     = 0;
            for (int n = 0; n < 1024; n++) begin
              logic [127:0] head0;
              logic [127:0] head1;
              if (!header_valid(scan_addr, head0, head1)) break;
              if (head0[95:64] != scan_seq) break;
              if (head1[31:0] > expect_seq) begin
                found = 1;
                break;
              end
              scan_addr = next_addr(scan_addr, int'(head0[55:48]) + 1);
              scan_seq  = scan_seq + 1;
            end
            if (!found) break;
            corrupt_count++;
            last_corrupt_seq = expect_seq;
            resolved_seq[expect_seq] = 1;
            note($sformatf("replay plan: record %0d corrupt, skipped", expect_seq));
          end
        end
        ptr          = next_addr(ptr, len);
        expect_seq   = expect_seq + 1;
        last_session = beat0[127:96];
      end

      walk_end_addr   = ptr;
      walk_end_seq    = expect_seq;

      // Records past the end of the journal are overwritten from here on.
      begin
        logic [31:0] stale[$];
        foreach (by_seq[key]) begin
          if (key - expect_seq < 32'h8000_0000) stale.push_back(key);
        end
        foreach (stale[i]) begin
          by_seq.delete(stale[i]);
          if (resolved_seq.exists(stale[i])) resolved_seq.delete(stale[i]);
          if (addr_of_seq.exists(stale[i])) addr_of_seq.delete(stale[i]);
        end
      end
      pend_active     = 0;
      head_addr       = ptr;
      head_seq        = expect_seq;
      durable_next    = expect_seq;
      first_new_seq   = expect_seq;
      first_new_alloc = alloc_count;
      note($sformatf("replay plan: tail %0h seq %0d session %0d, %0d to replay, %0d retired, end %0h seq %0d",
                     walk_tail_addr, walk_tail_seq, new_session, replay_list_count, walk_skipped,
                     walk_end_addr, walk_end_seq));

      // Every granted record that had not retired must come back exactly.
      foreach (must_replay[i]) begin
        plj_entry old_entry;
        plj_entry new_entry;
        old_entry = must_replay[i];
        new_entry = by_seq.exists(old_entry.seq) ? by_seq[old_entry.seq] : null;
        if (old_entry.corrupted) continue;
        if (new_entry == null || !new_entry.replay || new_entry.session != old_entry.session ||
            new_entry.id != old_entry.id) begin
          fail($sformatf("granted record not in the replay: %s", old_entry.name()));
        end else begin
          foreach (old_entry.delta[k]) begin
            if (new_entry.delta[k] !== old_entry.delta[k]) begin
              fail($sformatf("granted record changed in NV: %s beat %0d", old_entry.name(), k));
              break;
            end
          end
        end
      end
      must_replay.delete();
    endfunction


    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------

    // The ingress closes within three cycles of the final write error.
    localparam int FATAL_CLOSE = 3;

    function void on_accept(plj_entry entry);
      if (in_reset) fail($sformatf("descriptor accepted in reset: %s", entry.name()));
      if (!replay_tail_durable) fail($sformatf("descriptor accepted before replay: %s", entry.name()));
      if (fatal && cycle > fatal_cycle + FATAL_CLOSE) begin
        fail($sformatf("descriptor accepted after a fatal NV error: %s", entry.name()));
      end
      entry.accepted     = 1;
      entry.accept_cycle = cycle;
      entry.epoch_cycle  = power_cycle;
      if (entry.desc_valid) live[entry.slice].push_back(entry);
      else invalid_open++;
    endfunction

    function void on_ingress_done(plj_entry entry);
      entry.ingress_done = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Grant tags and order
    // -------------------------------------------------------------------------

    function bit holds_slot(plj_entry entry);
      return entry.granted && !entry.retired;
    endfunction

    function void check_tag(plj_entry entry, logic [31:0] tag, string what);
      int slot;
      slot = int'(tag[6:2]);
      if (int'(tag[1:0]) != entry.slice) begin
        fail($sformatf("%s tag %08h: slice field, %s", what, tag, entry.name()));
      end
      if (slot >= OPEN_ENTRIES) fail($sformatf("%s tag %08h: slot out of range", what, tag));
      if (int'(tag[15:7]) != entry.alloc % INDEX_ENTRIES ||
          int'(tag[16]) != (entry.alloc / INDEX_ENTRIES) % 2) begin
        fail($sformatf("%s tag %08h: index/generation, expected allocation %0d, %s", what, tag,
                       entry.alloc, entry.name()));
      end
      if (tag[20:17] != session[3:0]) begin
        fail($sformatf("%s tag %08h: epoch, expected %0h", what, tag, session[3:0]));
      end
      if (tag[31:21] != '0) fail($sformatf("%s tag %08h: upper bits not zero", what, tag));
      for (int i = 0; i < live[entry.slice].size(); i++) begin
        plj_entry other;
        other = live[entry.slice][i];
        if (other != entry && holds_slot(other) && int'(other.tag[6:2]) == slot) begin
          fail($sformatf("%s tag %08h: slot %0d still held by %s", what, tag, slot, other.name()));
        end
      end
    endfunction

    // An overlapping entry may go only after every older overlapping one retired with its marker durable.
    function void check_order(plj_entry entry, string what);
      for (int i = 0; i < live[entry.slice].size(); i++) begin
        plj_entry older;
        older = live[entry.slice][i];
        if (older == entry) break;
        if (older.overlaps(entry) && !(older.retired && older.marker_durable)) begin
          fail($sformatf("%s of %s before older overlapping %s retired (retired %0d, marker %0d)",
                         what, entry.name(), older.name(), older.retired, older.marker_durable));
        end
      end
    endfunction

    function void on_grant(int slice, bit reject, logic [15:0] id, logic [31:0] tag);
      plj_entry entry;
      if (in_reset) begin
        fail($sformatf("grant in reset on slice %0d", slice));
        return;
      end
      if (!by_id.exists(id)) begin
        fail($sformatf("grant for unknown id %0h on slice %0d", id, slice));
        return;
      end
      entry = by_id[id];
      if (entry.slice != slice) fail($sformatf("grant on slice %0d for %s", slice, entry.name()));
      if (!entry.accepted || entry.epoch_cycle != power_cycle) begin
        fail($sformatf("grant for an update not accepted in this power cycle: %s", entry.name()));
        return;
      end
      if (entry.granted || entry.rejected) begin
        fail($sformatf("second grant for %s", entry.name()));
        return;
      end

      if (reject) begin
        if (entry.desc_valid) fail($sformatf("valid descriptor rejected: %s", entry.name()));
        if (tag != '0) fail($sformatf("reject with tag %08h: %s", tag, entry.name()));
        entry.rejected = 1;
        invalid_open--;
        rejects[slice]++;
        by_id.delete(id);
        return;
      end

      if (!entry.desc_valid) begin
        fail($sformatf("invalid descriptor granted: %s", entry.name()));
        return;
      end
      if (fatal && cycle > fatal_cycle + FATAL_CLOSE) begin
        fail($sformatf("grant after a fatal NV error: %s", entry.name()));
      end
      if (!entry.journaled || !entry.durable) begin
        fail($sformatf("grant before the record is durable: %s (journaled %0d)", entry.name(),
                       entry.journaled));
      end
      check_order(entry, "grant");
      check_tag(entry, tag, "grant");
      entry.granted     = 1;
      entry.grant_cycle = cycle;
      entry.tag         = tag;
      grants[slice]++;
      schedule_tokens(entry);
    endfunction

    // -------------------------------------------------------------------------
    // Tokens
    // -------------------------------------------------------------------------

    int token_min = 4;
    int token_max = 40;
    localparam int HELD = 32'h3FFF_FFFF;

    function void schedule_tokens(plj_entry entry);
      for (int k = 0; k < entry.children; k++) begin
        plj_token token;
        int       due;
        due = cycle + rng_range(token_min, token_max);
        if (entry.hold_last && k == entry.children - 1) due = HELD;
        token = new(due, entry.tag, entry);
        tokens.push_back(token);
      end
    endfunction

    function void release_held(plj_entry entry, int delay);
      foreach (tokens[i]) begin
        if (tokens[i].entry == entry && tokens[i].due == HELD) tokens[i].due = cycle + delay;
      end
      entry.hold_last = 0;
    endfunction

    function void raw_token(logic [31:0] value, int delay);
      plj_token token;
      token = new(cycle + delay, value, null);
      tokens.push_back(token);
    endfunction

    // Random choice among due tokens, so tokens of different entries interleave.
    function plj_token pick_token();
      int due_list[$];
      int pick;
      plj_token token;
      foreach (tokens[i]) begin
        if (tokens[i].due <= cycle) due_list.push_back(i);
      end
      if (due_list.size() == 0) return null;
      pick  = due_list[rng_range(0, due_list.size() - 1)];
      token = tokens[pick];
      tokens.delete(pick);
      return token;
    endfunction

    function void token_sent(plj_token token);
      plj_entry entry;
      entry = token.entry;
      if (entry == null) return;
      entry.tokens_sent++;
      if (entry.tokens_sent == entry.children) begin
        entry.retired      = 1;
        entry.retire_cycle = cycle;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Replay presentation
    // -------------------------------------------------------------------------

    function void on_rp_beat(int slice, logic [127:0] data, bit last);
      plj_entry entry;
      int       beat;
      if (in_reset) begin
        fail($sformatf("replay beat in reset on slice %0d", slice));
        return;
      end
      entry = presenting[slice];
      if (entry == null && present_beat[slice] == 0) begin
        int found;
        found = -1;
        for (int i = 0; i < replay_wait[slice].size(); i++) begin
          if (replay_wait[slice][i].id == data[79:64] &&
              replay_wait[slice][i].desc[55:0] == data[55:0]) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("unexpected replay presentation on slice %0d: %032h", slice, data));
          present_beat[slice] = last ? 0 : -1;
          return;
        end
        entry = replay_wait[slice][found];
        replay_wait[slice].delete(found);
        if (data[63:56] != '0 || data[95:80] != '0) begin
          fail($sformatf("replay beat 0 reserved bits not zero: %032h", data));
        end
        if (!replay_tail_durable) begin
          fail($sformatf("replay presented before the new session is durable: %s", entry.name()));
        end
        check_order(entry, "replay presentation");
        check_tag(entry, data[127:96], "replay");
        entry.tag         = data[127:96];
        entry.granted     = 1;
        entry.grant_cycle = cycle;
        presenting[slice] = entry;
        present_beat[slice] = 1;
        if (last) fail($sformatf("replay last on beat 0: %s", entry.name()));
        return;
      end
      if (present_beat[slice] < 0) begin
        if (last) present_beat[slice] = 0;
        return;
      end

      beat = present_beat[slice] - 1;
      if (data !== entry.delta[beat]) begin
        fail($sformatf("replay delta beat %0d of %s: %032h, expected %032h", beat, entry.name(), data,
                       entry.delta[beat]));
      end
      if (last != (beat == entry.len - 1)) begin
        fail($sformatf("replay last flag %0d on beat %0d of %s", last, beat, entry.name()));
      end
      present_beat[slice]++;
      if (beat == entry.len - 1) begin
        presenting[slice]   = null;
        present_beat[slice] = 0;
        presented[slice]++;
        schedule_tokens(entry);
      end
    endfunction

    // -------------------------------------------------------------------------
    // NV writes, in W order
    // -------------------------------------------------------------------------

    localparam int KIND_TAIL   = 0;
    localparam int KIND_MARKER = 1;
    localparam int KIND_RING   = 2;
    localparam int KIND_BAD    = 3;

    int           w_kind;
    logic [31:0]  w_rec_addr;
    plj_entry     w_entry;
    bit           pend_active;
    logic [31:0]  pend_addr;
    logic [31:0]  pend_seq;
    logic [127:0] pend_beat0;
    int           pend_cycle;
    plj_burst     burst_q[$];
    plj_burst     pend_bursts[$];

    function int region(logic [31:0] addr, int beats);
      if (addr == NV_TAIL_ADDR && beats == 1) return KIND_TAIL;
      if (addr >= NV_MARKER_BASE && addr < NV_MARKER_BASE + 32'(MARKER_SLOTS * 16) && beats == 1) begin
        return KIND_MARKER;
      end
      if (addr >= NV_RING_BASE && addr + 32'(16 * beats) <= NV_RING_BASE + NV_RING_BYTES) return KIND_RING;
      return KIND_BAD;
    endfunction

    function plj_entry record_at(logic [31:0] addr);
      foreach (open_records[i]) begin
        plj_entry entry;
        entry = open_records[i];
        if (addr >= entry.nv_addr && addr < entry.nv_addr + 32'(16 * (2 + entry.len))) return entry;
      end
      return null;
    endfunction

    function int alloc_of_seq(logic [31:0] seq);
      int best;
      if (seq >= first_new_seq) return first_new_alloc + int'(seq - first_new_seq);
      best = first_new_alloc;
      for (logic [31:0] s = seq; s != first_new_seq; s++) begin
        if (by_seq.exists(s) && by_seq[s].replay && by_seq[s].epoch_cycle == power_cycle) begin
          best = by_seq[s].alloc;
          break;
        end
      end
      return best;
    endfunction

    function bit seq_resolved(logic [31:0] seq);
      if (resolved_seq.exists(seq)) return 1;
      if (by_seq.exists(seq) && by_seq[seq].epoch_cycle == power_cycle && by_seq[seq].marker_durable) begin
        return 1;
      end
      return 0;
    endfunction

    function void on_w_burst(logic [31:0] addr, int beats);
      plj_burst burst;
      w_kind  = region(addr, beats);
      w_entry = null;
      burst   = new(addr, w_kind);
      burst_q.push_back(burst);
      if (w_kind == KIND_BAD) begin
        fail($sformatf("write burst at %08h, %0d beats, outside the NV map", addr, beats));
        return;
      end
      if (w_kind != KIND_RING) return;
      if (addr == head_addr && !pend_active) begin
        pend_active = 1;
        pend_addr   = addr;
        pend_seq    = head_seq;
        w_rec_addr  = addr;
        pend_bursts.delete();
        pend_bursts.push_back(burst);
        return;
      end
      if (pend_active && addr == pend_addr + 16) begin
        w_rec_addr = pend_addr;
        pend_bursts.push_back(burst);
        return;
      end
      w_entry = record_at(addr);
      if (w_entry == null) begin
        fail($sformatf("write burst at %08h, %0d beats, outside any open record (head %08h)", addr,
                       beats, head_addr));
        w_kind = KIND_BAD;
        return;
      end
      w_rec_addr = w_entry.nv_addr;
      if (addr == w_entry.nv_addr) w_entry.attempts++;
      burst.entry   = w_entry;
      burst.attempt = w_entry.attempts;
      if (addr + 32'(16 * beats) > w_entry.nv_addr + 32'(16 * (2 + w_entry.len))) begin
        fail($sformatf("write burst at %08h, %0d beats, runs past %s", addr, beats, w_entry.name()));
      end
    endfunction

    function void check_beat1(plj_entry entry, logic [127:0] beat0, logic [127:0] data);
      logic [31:0] watermark;
      watermark = data[31:0];
      if (watermark > entry.seq || watermark > durable_next) begin
        fail($sformatf("watermark %0d of record %0d covers records not durable (durable up to %0d)",
                       watermark, entry.seq, durable_next));
      end
      if (data[63:32] != entry.data_crc) begin
        fail($sformatf("data CRC %08h of %s, expected %08h", data[63:32], entry.name(), entry.data_crc));
      end
      if (data[79:64] != entry.id || data[95:80] != '0) begin
        fail($sformatf("beat 1 id field %08h of %s", data[95:64], entry.name()));
      end
      if (data[127:96] != header_crc(beat0, data)) begin
        fail($sformatf("header CRC %08h of %s, expected %08h", data[127:96], entry.name(),
                       header_crc(beat0, data)));
      end
    endfunction

    function void check_beat0(logic [127:0] data, logic [31:0] seq, string what);
      if (data[63:56] != '0) fail($sformatf("%s: beat 0 bits 63:56 not zero: %032h", what, data));
      if (data[95:64] != seq) fail($sformatf("%s: seq %0d, expected %0d", what, data[95:64], seq));
      if (data[127:96] != session) begin
        fail($sformatf("%s: session %0d, expected %0d", what, data[127:96], session));
      end
      if (!desc_ok({72'h0, data[55:0]}, int'(data[1:0]))) begin
        fail($sformatf("%s: descriptor fails the ingress checks: %032h", what, data));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Tail record choice
    // -------------------------------------------------------------------------

    // The entry of this power cycle that holds an index entry for seq, if any
    function plj_entry index_entry(logic [31:0] seq);
      plj_entry entry;
      if (!by_seq.exists(seq)) return null;
      entry = by_seq[seq];
      if (entry.epoch_cycle != power_cycle || entry.alloc < 0) return null;
      if (!entry.replay && !entry.journaled) return null;
      return entry;
    endfunction

    // The tail record names the entry at the index tail, or the newest retired entry once the tail
    // has reached the head. The walker may take the tail while it still moves, so any entry whose
    // predecessors have all retired can be named, and only the idle journal's tail is exact.
    function void check_tail_choice(logic [31:0] tail_seq);
      if (index_entry(tail_seq) == null) begin
        fail($sformatf("tail record names seq %0d, which holds no index entry", tail_seq));
      end
    endfunction

    // First index allocation that a durable tail record leaves in use
    function int alloc_after_tail(logic [31:0] seq);
      plj_entry named;
      named = index_entry(seq);
      if (named != null && named.marker_durable) return named.alloc + 1;
      return alloc_of_seq(seq);
    endfunction

    // The tail record that an idle journal ends with
    function logic [31:0] final_tail_seq();
      if (head_seq != first_new_seq) return head_seq - 1;
      if (first_new_alloc != 0) return last_replayed_seq;
      return walk_tail_seq;
    endfunction

    function void on_w_beat(logic [31:0] addr, logic [127:0] data, bit error, int w_cycle);
      int index;
      if (!error) nv_write(addr, data);
      if (w_kind == KIND_BAD) return;

      if (w_kind == KIND_TAIL) begin
        logic [31:0] tail_addr;
        logic [31:0] tail_seq;
        tail_addr = data[31:0];
        tail_seq  = data[63:32];
        if (data[127:96] != crc12(data)) fail($sformatf("tail record CRC: %032h", data));
        if (data[95:64] != session) begin
          fail($sformatf("tail record session %0d, expected %0d", data[95:64], session));
        end
        if (!replay_tail_written) begin
          if (tail_seq != walk_tail_seq || tail_addr != walk_tail_addr) begin
            fail($sformatf("replay tail record %08h/%0d, expected %08h/%0d", tail_addr, tail_seq,
                           walk_tail_addr, walk_tail_seq));
          end
          replay_tail_written = 1;
        end
        if (tail_seq - tail_written_seq > 32'h8000_0000 || tail_seq - tail_written_seq > head_seq - tail_written_seq) begin
          fail($sformatf("tail seq %0d moves back or past the head (was %0d, head %0d)", tail_seq,
                         tail_written_seq, head_seq));
        end else begin
          for (logic [31:0] s = tail_written_seq; s != tail_seq; s++) begin
            if (!seq_resolved(s)) begin
              fail($sformatf("tail record passes record %0d, whose marker is not durable", s));
              break;
            end
          end
        end
        if (tail_seq != tail_written_seq) check_tail_choice(tail_seq);
        if (addr_of_seq.exists(tail_seq)) begin
          if (tail_addr != addr_of_seq[tail_seq]) begin
            fail($sformatf("tail address %08h for seq %0d, expected %08h", tail_addr, tail_seq,
                           addr_of_seq[tail_seq]));
          end
        end else if (tail_seq == walk_tail_seq) begin
          if (tail_addr != walk_tail_addr) begin
            fail($sformatf("tail address %08h for the replay's tail seq %0d, expected %08h", tail_addr,
                           tail_seq, walk_tail_addr));
          end
        end
        tail_written_seq = tail_seq;
        return;
      end

      if (w_kind == KIND_MARKER) begin
        logic [31:0] seq;
        plj_entry    entry;
        seq = data[63:32];
        if (data != marker_beat(seq, data[95:64])) fail($sformatf("marker format: %032h", data));
        if (addr != marker_addr(seq)) fail($sformatf("marker for seq %0d at %08h", seq, addr));
        entry = by_seq.exists(seq) ? by_seq[seq] : null;
        if (entry == null || entry.epoch_cycle != power_cycle || entry.session != data[95:64]) begin
          fail($sformatf("marker for seq %0d session %0d matches no record of this power cycle", seq,
                         data[95:64]));
          return;
        end
        if (!entry.retired) fail($sformatf("marker written before retirement: %s", entry.name()));
        if (entry.marker_durable) fail($sformatf("marker written again: %s", entry.name()));
        entry.marker_written = 1;
        return;
      end

      // Journal ring
      index = int'((addr - w_rec_addr) >> 4);
      if (w_entry == null) begin
        if (index == 0) begin
          check_beat0(data, pend_seq, $sformatf("record at %08h", addr));
          pend_beat0 = data;
          pend_cycle = w_cycle;
          head_addr  = next_addr(addr, int'(data[55:48]) + 1);
          head_seq   = head_seq + 1;
          if (!first_w_of_seq.exists(pend_seq)) first_w_of_seq[pend_seq] = w_cycle;
          return;
        end
        if (index == 1) begin
          plj_entry entry;
          entry = by_id.exists(data[79:64]) ? by_id[data[79:64]] : null;
          pend_active = 0;
          if (entry == null || !entry.desc_valid || entry.journaled || !entry.ingress_done ||
              entry.epoch_cycle != power_cycle) begin
            fail($sformatf("record %0d at %08h has id %0h, which names no complete update", pend_seq,
                           pend_addr, data[79:64]));
            w_kind = KIND_BAD;
            return;
          end
          if (entry.desc[55:0] != pend_beat0[55:0]) begin
            fail($sformatf("record %0d descriptor %014h, expected %014h from %s", pend_seq,
                           pend_beat0[55:0], entry.desc[55:0], entry.name()));
          end
          entry.journaled = 1;
          entry.seq       = pend_seq;
          entry.session   = session;
          entry.nv_addr   = pend_addr;
          entry.alloc     = first_new_alloc + int'(pend_seq - first_new_seq);
          entry.first_w_cycle = pend_cycle;
          entry.last_beat0 = pend_beat0;
          entry.attempts   = 1;
          foreach (pend_bursts[i]) begin
            pend_bursts[i].entry   = entry;
            pend_bursts[i].attempt = 1;
          end
          pend_bursts.delete();
          if (entry.alloc - released_alloc >= INDEX_ENTRIES) begin
            fail($sformatf("record %0d took index allocation %0d before the tail record released it (released %0d)",
                           pend_seq, entry.alloc, released_alloc));
          end
          by_seq[pend_seq]      = entry;
          addr_of_seq[pend_seq] = pend_addr;
          open_records.push_back(entry);
          journaled_count[entry.slice]++;
          w_entry = entry;
          check_beat1(entry, pend_beat0, data);
          return;
        end
        fail($sformatf("record at %08h written without its header", w_rec_addr));
        return;
      end

      if (index == 0) begin
        check_beat0(data, w_entry.seq, w_entry.name());
        if (data[55:0] != w_entry.desc[55:0]) fail($sformatf("rewrite changed the descriptor of %s", w_entry.name()));
        w_entry.last_beat0 = data;
      end else if (index == 1) begin
        check_beat1(w_entry, w_entry.last_beat0, data);
      end else if (data !== w_entry.delta[index - 2]) begin
        fail($sformatf("delta beat %0d of %s: %032h, expected %032h", index - 2, w_entry.name(), data,
                       w_entry.delta[index - 2]));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Write responses
    // -------------------------------------------------------------------------

    function void advance_durable();
      while (by_seq.exists(durable_next) && by_seq[durable_next].epoch_cycle == power_cycle &&
             by_seq[durable_next].journaled && !by_seq[durable_next].replay &&
             by_seq[durable_next].written) begin
        plj_entry entry;
        entry         = by_seq[durable_next];
        entry.durable = 1;
        foreach (open_records[i]) begin
          if (open_records[i] == entry) begin
            open_records.delete(i);
            break;
          end
        end
        durable_next = durable_next + 1;
      end
    endfunction

    function void set_fatal(string what);
      if (!fatal) begin
        note($sformatf("%s failed %0d attempts: fatal", what, RETRY_LIMIT + 1));
        fatal       = 1;
        fatal_cycle = cycle;
      end
    endfunction

    function void on_b(logic [31:0] addr, int beats, logic [1:0] resp, logic [127:0] first_data);
      int       kind;
      bit       okay;
      plj_burst burst;
      kind  = region(addr, beats);
      okay  = (resp == RESP_OKAY);
      burst = null;
      if (burst_q.size() != 0) burst = burst_q.pop_front();
      if (burst == null || burst.addr != addr) begin
        fail($sformatf("write response for %08h out of burst order", addr));
        burst = null;
      end
      // A tail record or marker write that fails RETRY_LIMIT rewrites in a
      // row makes the error final, as a journal record does.
      if (kind == KIND_TAIL) begin
        if (okay) begin
          tail_durable_seq  = first_data[63:32];
          tail_durable_addr = first_data[31:0];
          released_alloc    = alloc_after_tail(tail_durable_seq);
          if (replay_tail_written) replay_tail_durable = 1;
          tail_fail_run = 0;
        end else if (tail_fail_run < RETRY_LIMIT) begin
          tail_fail_run++;
          write_retries++;
        end else begin
          set_fatal("tail record");
        end
        return;
      end
      if (kind == KIND_MARKER) begin
        logic [31:0] seq;
        seq = first_data[63:32];
        if (okay) begin
          if (by_seq.exists(seq) && by_seq[seq].epoch_cycle == power_cycle) begin
            by_seq[seq].marker_durable = 1;
            by_seq[seq].marker_cycle   = cycle;
          end
          marker_fail_run = 0;
        end else if (marker_fail_run < RETRY_LIMIT) begin
          marker_fail_run++;
          write_retries++;
        end else begin
          set_fatal("retire marker");
        end
        return;
      end
      if (kind == KIND_RING) begin
        plj_entry entry;
        int       first;
        entry = (burst != null) ? burst.entry : null;
        if (entry == null) return;
        first = int'((addr - entry.nv_addr) >> 4);
        if (okay) begin
          for (int k = first; k < first + beats; k++) begin
            if (!entry.beat_ok[k]) entry.ok_count++;
            entry.beat_ok[k] = 1;
          end
          if (entry.ok_count == entry.len + 2) entry.written = 1;
          advance_durable();
        end else begin
          for (int k = first; k < first + beats; k++) begin
            if (entry.beat_ok[k]) entry.ok_count--;
            entry.beat_ok[k] = 0;
          end
          entry.written = 0;

          // The error is final at the first error response of the last allowed attempt.
          if (burst.attempt > entry.failed_attempt) begin
            entry.failed_attempt = burst.attempt;
            entry.write_errors++;
            if (entry.write_errors > RETRY_LIMIT) begin
              if (!fatal) begin
                note($sformatf("record %0d failed %0d attempts: fatal", entry.seq, entry.write_errors));
                fatal       = 1;
                fatal_cycle = cycle;
              end
            end else begin
              write_retries++;
            end
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Quiescence and registers
    // -------------------------------------------------------------------------

    function bit all_done();
      if (tokens.size() != 0) return 0;
      if (invalid_open != 0) return 0;
      if (open_records.size() != 0) return 0;
      for (int s = 0; s < SLICES; s++) begin
        if (replay_wait[s].size() != 0 || presenting[s] != null) return 0;
        for (int i = 0; i < live[s].size(); i++) begin
          if (!live[s][i].done()) return 0;
        end
      end
      if (tail_durable_seq != final_tail_seq() || tail_written_seq != final_tail_seq()) return 0;
      return 1;
    endfunction

    function void drop_done();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = live[s].size() - 1; i >= 0; i--) begin
          if (live[s][i].done()) live[s].delete(i);
        end
      end
    endfunction

    function void describe_pending();
      int shown;
      shown = 0;
      note($sformatf("pending: %0d tokens, %0d open records, head %0d, tail written %0d durable %0d (final %0d), durable up to %0d",
                     tokens.size(), open_records.size(), head_seq, tail_written_seq, tail_durable_seq,
                     final_tail_seq(), durable_next));
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < replay_wait[s].size(); i++) begin
          if (shown < 12) note($sformatf("  not presented: %s", replay_wait[s][i].name()));
          shown++;
        end
        for (int i = 0; i < live[s].size(); i++) begin
          plj_entry entry;
          entry = live[s][i];
          if (!entry.done() && shown < 12) begin
            note($sformatf("  open: %s accepted %0d in %0d journaled %0d durable %0d granted %0d tokens %0d/%0d marker %0d/%0d",
                           entry.name(), entry.accepted, entry.ingress_done, entry.journaled, entry.durable, entry.granted,
                           entry.tokens_sent, entry.children, entry.marker_written,
                           entry.marker_durable));
          end
          if (!entry.done()) shown++;
        end
      end
    endfunction

    function int head_alloc();
      return first_new_alloc + int'(head_seq - first_new_seq);
    endfunction

  endclass

endpackage
