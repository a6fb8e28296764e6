// ============================================================================
// tme_slice_pkg.sv : slice sizes, bucket row format and codes
// ============================================================================

package tme_slice_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // verify entries per slice, 24 to 48 accepted
  parameter int VERIFY_ENTRIES = 24;

  parameter int SLOTS          = 64;
  parameter int SLOT_WIDTH     = 6;
  parameter int BUCKET_WIDTH   = 8;
  parameter int LINE_WIDTH     = 8;
  parameter int BEAT_WIDTH     = 256;
  parameter int WAYS           = 4;
  parameter int CAND_FIFO      = 4;
  parameter int CAND_REQUESTS  = 2;

  // cycles from retire_valid at the port to the first store beat, fixed by
  // the input register, the staging read and the store register
  /* verilator lint_off UNUSEDPARAM */
  parameter int RETIRE_LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  // ==========================================================================
  // Bucket row
  // ==========================================================================

  parameter int WAY_WIDTH      = 64;
  parameter int ROW_WIDTH      = WAYS * WAY_WIDTH;

  parameter int TAG_LSB        = 0;
  parameter int TAG_WIDTH      = 22;
  parameter int POINTER_LSB    = 22;
  parameter int POINTER_WIDTH  = 24;
  parameter int COUNT_LSB      = 46;
  parameter int COUNT_WIDTH    = 16;
  parameter int RANK_LSB       = 62;
  parameter int RANK_WIDTH     = 2;

  // a hit at this count leaves the way unchanged
  parameter int MAX_COUNT      = 65535;

  // ==========================================================================
  // Store kinds
  // ==========================================================================

  parameter logic [1:0] KIND_DUPLICATE = 2'd1;
  parameter logic [1:0] KIND_UNIQUE    = 2'd2;

  // ==========================================================================
  // Bucket operations from the verify entries
  // ==========================================================================

  typedef enum logic [1:0] {
    OP_UPDATE,
    OP_REPLACE,
    OP_UNIQUE
  } op_kind_t;

endpackage
