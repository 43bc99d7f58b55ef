// =============================================================================
// plj_pkg.sv : shared sizes, journal layout and CRC-32C
// =============================================================================

package plj_pkg;

  // Sizes
  localparam int SLICES        = 4;
  localparam int OPEN_ENTRIES  = 22;
  localparam int SLOT_W        = 5;
  localparam int INDEX_ENTRIES = 512;
  localparam int INDEX_W       = 9;
  localparam int BEAT_W        = 128;
  localparam int MAX_BEATS     = 256;
  localparam int RETRY_LIMIT   = 3;

  // NV address map
  localparam logic [31:0] NV_TAIL_ADDR     = 32'h0000_0000;
  localparam logic [31:0] NV_MARKER_BASE   = 32'h0000_4000;
  localparam logic [31:0] NV_RING_BASE     = 32'h0010_0000;
  localparam logic [31:0] NV_RING_BYTES    = 32'h0040_0000;
  localparam logic [31:0] MAX_RECORD_BYTES = 32'd4128;
  localparam logic [31:0] MARKER_MAGIC     = 32'h5245_5449;
  localparam logic [31:0] RING_ID          = 32'h504C_4A31;

  // Descriptor fields
  localparam int DESC_STRIPE_LO   = 0;
  localparam int DESC_CHUNK_LO    = 32;
  localparam int DESC_CHILDREN_LO = 36;
  localparam int DESC_OFFSET_LO   = 40;
  localparam int DESC_LEN_LO      = 48;
  localparam int DESC_ID_LO       = 64;

  // Tag fields
  localparam int TAG_SLICE_LO = 0;
  localparam int TAG_SLOT_LO  = 2;
  localparam int TAG_INDEX_LO = 7;
  localparam int TAG_GEN_BIT  = 16;
  localparam int TAG_EPOCH_LO = 17;

  // CRC-32C, reflected, bit 0 of byte 0 first
  localparam logic [31:0] CRC32C_POLY = 32'h82F6_3B78;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32c_128(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 128; i++) begin
      c = (c >> 1) ^ (((c[0] ^ data[i]) == 1'b1) ? CRC32C_POLY : 32'h0);
    end
    return c;
  endfunction

  function automatic logic [31:0] crc32c_96(input logic [31:0] crc, input logic [95:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 96; i++) begin
      c = (c >> 1) ^ (((c[0] ^ data[i]) == 1'b1) ? CRC32C_POLY : 32'h0);
    end
    return c;
  endfunction

  // Next record address in the journal ring
  function automatic logic [31:0] nv_next(input logic [31:0] addr, input logic [7:0] len_m1);
    logic [31:0] next;
    next = addr + ((32'(len_m1) + 32'd3) << 4);
    if ((NV_RING_BASE + NV_RING_BYTES - next) < MAX_RECORD_BYTES) begin
      next = NV_RING_BASE;
    end
    return next;
  endfunction

endpackage
