// ============================================================================
// tme_crc32c.sv : CRC-32C state advance over one 256-bit beat
// ============================================================================

module tme_crc32c
  import tme_pkg::*;
(
  input  logic [31:0]          state,
  input  logic [BEAT_BITS-1:0] data,
  output logic [31:0]          next_state
);

  localparam logic [31:0][287:0] TAPS = crc32c_taps();

  // every output bit is one flat XOR, so synthesis can balance each tree
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      next_state[j] = ^({state, data} & TAPS[j]);
    end
  end

endmodule
