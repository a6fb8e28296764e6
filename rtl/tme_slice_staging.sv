// ============================================================================
// tme_slice_staging.sv : staging macros, candidate FIFO and byte compare
// ============================================================================

module tme_slice_staging
  import tme_slice_pkg::*;
#(
  parameter int ENTRY_WIDTH = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // line beats
  input  logic                    line_valid,
  input  logic                    line_first,
  input  logic [BEAT_WIDTH-1:0]   line_data,
  input  logic [SLOT_WIDTH-1:0]   alloc_slot,

  // retire reads
  input  logic                    retire_request,
  input  logic [SLOT_WIDTH-1:0]   retire_slot,
  input  logic [SLOT_WIDTH-1:0]   retire_slot_last,
  output logic                    store_first,
  output logic                    store_second,
  output logic [BEAT_WIDTH-1:0]   store_data,

  // candidate read beats
  input  logic                    beat_valid,
  input  logic [ENTRY_WIDTH-1:0]  beat_entry,
  input  logic [SLOT_WIDTH-1:0]   beat_slot,
  input  logic                    beat_half,
  input  logic                    beat_error,
  input  logic [BEAT_WIDTH-1:0]   beat_data,
  output logic                    beat_pop,

  // local compare jobs
  input  logic                    job_valid,
  input  logic [ENTRY_WIDTH-1:0]  job_entry,
  input  logic [SLOT_WIDTH-1:0]   job_slot,
  input  logic [SLOT_WIDTH-1:0]   job_owner,
  output logic                    job_take,

  // compare results
  output logic                    compare_valid,
  output logic [ENTRY_WIDTH-1:0]  compare_entry,
  output logic [SLOT_WIDTH-1:0]   compare_slot,
  output logic                    compare_equal,
  output logic                    compare_last
);

  localparam int BYTES = BEAT_WIDTH / 8;

  // ==========================================================================
  // Staging macros
  // ==========================================================================

  logic                  low_enable;
  logic                  low_write;
  logic [SLOT_WIDTH-1:0] low_address;
  logic [BEAT_WIDTH-1:0] low_rdata;
  logic                  high_enable;
  logic                  high_write;
  logic [SLOT_WIDTH-1:0] high_address;
  logic [BEAT_WIDTH-1:0] high_rdata;

  tme_sram_64x256 u_stage_low (
    .clk   (clk),
    .ce    (low_enable),
    .we    (low_write),
    .addr  (low_address),
    .wdata (line_data),
    .rdata (low_rdata)
  );

  tme_sram_64x256 u_stage_high (
    .clk   (clk),
    .ce    (high_enable),
    .we    (high_write),
    .addr  (high_address),
    .wdata (line_data),
    .rdata (high_rdata)
  );

  // ==========================================================================
  // Macro schedule
  // ==========================================================================

  // Line writes and retire reads never meet on one macro, because the top
  // spaces them. Compare reads take the cycles they leave.
  logic                  line_low;
  logic                  line_high;
  logic [SLOT_WIDTH-1:0] line_slot_last;
  logic                  retire_high;
  logic                  low_free;
  logic                  high_free;

  logic                  compare_read;
  logic                  compare_read_half;
  logic [SLOT_WIDTH-1:0] compare_read_slot;

  assign line_low  = line_valid && line_first;
  assign line_high = line_valid && !line_first;
  assign low_free  = !line_low && !retire_request;
  assign high_free = !line_high && !retire_high;

  always_ff @(posedge clk) begin
    if (line_low) begin
      line_slot_last <= alloc_slot;
    end
  end

  always_comb begin
    low_write = line_low;
    if (line_low) begin
      low_address = alloc_slot;
      low_enable  = 1'b1;
    end else if (retire_request) begin
      low_address = retire_slot;
      low_enable  = 1'b1;
    end else begin
      low_address = compare_read_slot;
      low_enable  = compare_read && !compare_read_half;
    end
  end

  always_comb begin
    high_write = line_high;
    if (line_high) begin
      high_address = line_slot_last;
      high_enable  = 1'b1;
    end else if (retire_high) begin
      high_address = retire_slot_last;
      high_enable  = 1'b1;
    end else begin
      high_address = compare_read_slot;
      high_enable  = compare_read && compare_read_half;
    end
  end

  // ==========================================================================
  // Retire data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_high  <= 1'b0;
      store_second <= 1'b0;
    end else begin
      retire_high  <= retire_request;
      store_second <= retire_high;
    end
  end

  assign store_first = retire_high;
  assign store_data  = retire_high ? low_rdata : high_rdata;

  // ==========================================================================
  // Candidate FIFO
  // ==========================================================================

  logic [BEAT_WIDTH-1:0]        fifo_data  [CAND_FIFO];
  logic [ENTRY_WIDTH-1:0]       fifo_entry [CAND_FIFO];
  logic [SLOT_WIDTH-1:0]        fifo_slot  [CAND_FIFO];
  logic [CAND_FIFO-1:0]         fifo_half;
  logic [CAND_FIFO-1:0]         fifo_error;
  logic [$clog2(CAND_FIFO):0]   fifo_write;
  logic [$clog2(CAND_FIFO):0]   fifo_read;
  logic [$clog2(CAND_FIFO)-1:0] head;
  logic                         head_valid;
  logic                         head_free;
  logic [CAND_FIFO-1:0]         fifo_load;

  always_comb begin
    for (int i = 0; i < CAND_FIFO; i++) begin
      fifo_load[i] = beat_valid && (fifo_write[$clog2(CAND_FIFO)-1:0] == $clog2(CAND_FIFO)'(i));
    end
  end

  for (genvar index = 0; index < CAND_FIFO; index++) begin : g_fifo
    logic                   fifo_clk;
    logic [BEAT_WIDTH-1:0]  data_q;
    logic [ENTRY_WIDTH-1:0] entry_q;
    logic [SLOT_WIDTH-1:0]  slot_q;
    logic                   half_q;
    logic                   error_q;

    tme_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (fifo_load[index] || !rst_n),
      .test_enable (scan_en),
      .gclk        (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      data_q  <= beat_data;
      entry_q <= beat_entry;
      slot_q  <= beat_slot;
      half_q  <= beat_half;
      error_q <= beat_error;
    end

    assign fifo_data[index]  = data_q;
    assign fifo_entry[index] = entry_q;
    assign fifo_slot[index]  = slot_q;
    assign fifo_half[index]  = half_q;
    assign fifo_error[index] = error_q;
  end

  assign head       = fifo_read[$clog2(CAND_FIFO)-1:0];
  assign head_valid = (fifo_write != fifo_read);
  assign head_free  = fifo_half[head] ? high_free : low_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (beat_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Compare reads
  // ==========================================================================

  // A local job reads its own half, then the owner's half of the same beat.
  // compare_a holds the first read, so no other compare read may come
  // between the two.
  logic                   job_active;
  logic                   job_half;
  logic                   job_locked;
  logic [ENTRY_WIDTH-1:0] job_entry_q;
  logic [SLOT_WIDTH-1:0]  job_slot_q;
  logic [SLOT_WIDTH-1:0]  job_owner_q;
  logic                   job_macro_free;

  logic issue_owner;
  logic issue_own;
  logic issue_remote;

  assign job_macro_free = job_half ? high_free : low_free;

  assign issue_owner  = job_locked && job_macro_free;
  assign issue_remote = !job_locked && head_valid && head_free;
  assign issue_own    = !job_locked && !issue_remote && job_active && job_macro_free;
  assign beat_pop     = issue_remote;
  assign job_take     = !job_active && job_valid;

  assign compare_read      = issue_owner || issue_own || issue_remote;
  assign compare_read_half = issue_remote ? fifo_half[head] : job_half;

  always_comb begin
    if (issue_remote) begin
      compare_read_slot = fifo_slot[head];
    end else if (job_locked) begin
      compare_read_slot = job_owner_q;
    end else begin
      compare_read_slot = job_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_half   <= 1'b0;
      job_locked <= 1'b0;
    end else begin
      if (job_take) begin
        job_active <= 1'b1;
        job_half   <= 1'b0;
      end else if (issue_owner) begin
        job_active <= !job_half;
        job_half   <= 1'b1;
      end

      if (issue_own) begin
        job_locked <= 1'b1;
      end else if (issue_owner) begin
        job_locked <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_entry_q <= job_entry;
      job_slot_q  <= job_slot;
      job_owner_q <= job_owner;
    end
  end

  // ==========================================================================
  // Byte compare
  // ==========================================================================

  logic                   read_valid;
  logic                   read_capture;
  logic                   read_half;
  logic                   read_last;
  logic                   read_error;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [SLOT_WIDTH-1:0]  read_slot;
  logic [BEAT_WIDTH-1:0]  read_data;
  logic [BEAT_WIDTH-1:0]  compare_a;
  logic                   compare_a_load;
  logic                   compare_a_clk;
  logic [BYTES-1:0]       byte_equal;
  logic                   byte_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_valid   <= issue_owner || issue_remote;
      read_capture <= issue_own;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_read) begin
      read_half <= compare_read_half;
    end
    if (issue_owner || issue_remote) begin
      read_entry <= issue_remote ? fifo_entry[head] : job_entry_q;
      read_slot  <= issue_remote ? fifo_slot[head]  : job_slot_q;
      read_last  <= compare_read_half;
      read_error <= issue_remote && fifo_error[head];
    end
  end

  assign read_data      = read_half ? high_rdata : low_rdata;
  assign compare_a_load = issue_remote || read_capture;

  tme_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_a_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (compare_a_clk)
  );

  always_ff @(posedge compare_a_clk) begin
    compare_a <= issue_remote ? fifo_data[head] : read_data;
  end

  // byte results, reduced in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int b = 0; b < BYTES; b++) begin
        byte_equal[b] <= (read_data[8*b +: 8] == compare_a[8*b +: 8]);
      end
      compare_entry <= read_entry;
      compare_slot  <= read_slot;
      compare_last  <= read_last;
      byte_error    <= read_error;
    end
  end

  assign compare_equal = (&byte_equal) && !byte_error;

endmodule
