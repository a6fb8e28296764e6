// ============================================================================
// tme_pkg.sv : shared constants and CRC-32C tap tables
// ============================================================================

package tme_pkg;

  // ==========================================================================
  // Engine geometry
  // ==========================================================================

  localparam int SLICES          = 4;
  localparam int SLICE_BITS      = 2;
  localparam int BEAT_BITS       = 256;
  localparam int LINE_ID_BITS    = 8;
  localparam int LINE_IDS        = 256;
  localparam int LINE_INDEX_BITS = 6;     // line within a page
  localparam int BEAT_INDEX_BITS = 7;     // beat within a page
  localparam int FP_BITS         = 32;
  localparam int BUCKET_BITS     = 8;
  localparam int TAG_BITS        = 22;
  localparam int POINTER_BITS    = 24;
  localparam int LENGTH_BITS     = 8;
  localparam int SLOT_BITS       = 6;
  localparam int ENTRY_BITS      = 6;
  localparam int CAND_CREDITS    = 4;
  localparam int PAGE_BASE_BITS  = 27;    // record base, byte address bits [39:13]
  localparam int ADDR_BITS       = 35;    // beat address, byte address bits [39:5]
  localparam int STORE_BASE_BITS = 10;    // shared store, byte address bits [39:30]

  // ==========================================================================
  // Retire timing
  // ==========================================================================

  // retire_valid at the slice port to store_valid at the slice port
  localparam int RETIRE_LATENCY = 3;

  // retire decision to beat 0 in the store capture register
  localparam int STORE_DELAY    = RETIRE_LATENCY + 2;

  // ==========================================================================
  // Page record
  // ==========================================================================

  localparam logic [1:0] KIND_ZERO      = 2'd0;
  localparam logic [1:0] KIND_DUPLICATE = 2'd1;
  localparam logic [1:0] KIND_CODED     = 2'd2;
  localparam logic [1:0] KIND_RAW       = 2'd3;

  // offsets in 32-byte beats from the record base
  localparam logic [7:0] HEADER_BEAT     = 8'd0;
  localparam logic [7:0] DESCRIPTOR_BEAT = 8'd2;
  localparam logic [7:0] DATA_BEAT       = 8'd32;

  localparam int OFFSET_BITS       = 13;
  localparam int CODE_LENGTH_BITS  = 7;
  localparam int DESCRIPTOR_FIELDS = 48;  // bits [47:0] of a descriptor, the rest is 0
  localparam int HEADER_FIELDS     = 104; // bytes 0 to 12 of a header, the rest is 0

  // ==========================================================================
  // Queue depths
  // ==========================================================================

  localparam int INPUT_BEATS      = 4;    // ingest beat FIFO
  localparam int PAGE_QUEUE       = 8;    // pages between dispatch and descriptor build
  localparam int LINE_QUEUE       = 8;    // lines waiting for their descriptor
  localparam int RESULT_QUEUE     = 8;    // compressor results waiting
  localparam int PAGE_BYTES_QUEUE = 2;
  localparam int ROW_BASE_QUEUE   = 4;
  localparam int REQUEST_QUEUE    = 2;    // candidate requests per slice
  localparam int LINE_WRITE_QUEUE = 8;    // shared-store beats

  // ==========================================================================
  // CRC-32C
  // ==========================================================================

  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFFFFFF;

  // Row j holds the taps of next-state bit j for one 256-bit beat. Columns
  // 0 to 255 are data bits in stream order (byte 0 first, LSB first) and
  // columns 256 to 287 are state bits.
  function automatic logic [31:0][287:0] crc32c_taps();
    logic [31:0][287:0] taps;
    logic [287:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      taps[j] = 288'd1 << (256 + j);
    end
    for (int i = 0; i < 256; i++) begin
      feedback    = taps[0];
      feedback[i] = ~feedback[i];
      for (int j = 0; j < 31; j++) begin
        taps[j] = taps[j + 1];
      end
      taps[31] = '0;
      for (int j = 0; j < 32; j++) begin
        if (CRC32C_POLY[j]) begin
          taps[j] = taps[j] ^ feedback;
        end
      end
    end
    return taps;
  endfunction

endpackage
