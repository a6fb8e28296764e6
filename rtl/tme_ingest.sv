// ============================================================================
// tme_ingest.sv : AXI4-Stream slave, fingerprint and zero check
// ============================================================================

module tme_ingest
  import tme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      core_ready,

  // AXI4-Stream slave
  input  logic [BEAT_BITS-1:0]      s_axis_tdata,
  input  logic                      s_axis_tvalid,
  input  logic                      s_axis_tlast,
  input  logic [PAGE_BASE_BITS-1:0] s_axis_tuser,
  output logic                      s_axis_tready,

  // line to the dispatch
  output logic                      line_valid,
  output logic                      line_zero,
  output logic [FP_BITS-1:0]        line_fingerprint,
  output logic                      line_page_first,
  output logic                      line_page_last,
  output logic [PAGE_BASE_BITS-1:0] line_page_base,
  output logic                      line_page_framing,
  output logic [BEAT_BITS-1:0]      line_data,
  input  logic                      line_send_beat0,
  input  logic                      line_send_beat1,
  input  logic                      line_drop,

  output logic                      framing_error
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                      input_valid;
  logic [BEAT_BITS-1:0]      input_data;
  logic                      input_last;
  logic [PAGE_BASE_BITS-1:0] input_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= s_axis_tdata;
    input_last <= s_axis_tlast;
    input_user <= s_axis_tuser;
  end

  // ==========================================================================
  // Beat count and framing check
  // ==========================================================================

  logic [BEAT_INDEX_BITS-1:0] beat_index;
  logic                       beat_second;
  logic                       page_start_beat;
  logic                       page_end_beat;
  logic                       beat_framing;
  logic                       page_framing;
  logic [PAGE_BASE_BITS-1:0]  page_base;

  assign beat_second     = beat_index[0];
  assign page_start_beat = (beat_index == '0);
  assign page_end_beat   = &beat_index;
  assign beat_framing    = input_last ^ page_end_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index    <= '0;
      page_framing  <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= input_valid & beat_framing;
      if (input_valid) begin
        beat_index   <= beat_index + 1'b1;
        page_framing <= page_start_beat ? beat_framing : (page_framing | beat_framing);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && page_start_beat) begin
      page_base <= input_user;
    end
  end

  // ==========================================================================
  // Fingerprint and zero check
  // ==========================================================================

  logic [31:0] partial_crc;
  logic        partial_zero;
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        beat_zero;

  // beat 1 continues from the state left by beat 0 of the same line
  assign crc_state = beat_second ? partial_crc : CRC32C_INIT;
  assign beat_zero = ~|input_data;

  tme_crc32c u_crc (
    .state      (crc_state),
    .data       (input_data),
    .next_state (crc_next)
  );

  always_ff @(posedge clk) begin
    if (input_valid && !beat_second) begin
      partial_crc  <= crc_next;
      partial_zero <= beat_zero;
    end
  end

  // ==========================================================================
  // Line queue
  // ==========================================================================

  typedef struct packed {
    logic                      zero;
    logic [FP_BITS-1:0]        fingerprint;
    logic                      page_first;
    logic                      page_last;
    logic [PAGE_BASE_BITS-1:0] page_base;
    logic                      page_framing;
  } line_info_t;

  line_info_t line_entry [2];
  line_info_t line_new;
  line_info_t line_head;
  logic       line_write;
  logic       line_pop;
  logic       line_write_pointer;
  logic       line_read_pointer;
  logic [1:0] line_count;

  assign line_new.zero         = partial_zero & beat_zero;
  assign line_new.fingerprint  = ~crc_next;
  assign line_new.page_first   = (beat_index[6:1] == '0);
  assign line_new.page_last    = (&beat_index[6:1]);
  assign line_new.page_base    = page_base;
  assign line_new.page_framing = page_framing | beat_framing;

  assign line_write = input_valid & beat_second;
  assign line_pop   = line_send_beat1 | line_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_pointer <= 1'b0;
      line_read_pointer  <= 1'b0;
      line_count         <= '0;
    end else begin
      line_write_pointer <= line_write_pointer ^ line_write;
      line_read_pointer  <= line_read_pointer ^ line_pop;
      line_count         <= line_count + {1'b0, line_write} - {1'b0, line_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (line_write) begin
      line_entry[line_write_pointer] <= line_new;
    end
  end

  assign line_head         = line_entry[line_read_pointer];
  assign line_valid        = (line_count != '0);
  assign line_zero         = line_head.zero;
  assign line_fingerprint  = line_head.fingerprint;
  assign line_page_first   = line_head.page_first;
  assign line_page_last    = line_head.page_last;
  assign line_page_base    = line_head.page_base;
  assign line_page_framing = line_head.page_framing;

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  logic [BEAT_BITS-1:0] beat_entry [INPUT_BEATS];
  logic [1:0]           beat_write_pointer;
  logic [1:0]           beat_read_pointer;
  logic [2:0]           beat_count;
  logic [2:0]           beat_count_next;
  logic [1:0]           beat_pops;

  assign beat_pops = line_drop ? 2'd2 : {1'b0, line_send_beat0 | line_send_beat1};

  assign beat_count_next = beat_count + {2'b0, input_valid} - {1'b0, beat_pops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_pointer <= '0;
      beat_read_pointer  <= '0;
      beat_count         <= '0;
    end else begin
      beat_write_pointer <= beat_write_pointer + {1'b0, input_valid};
      beat_read_pointer  <= beat_read_pointer + beat_pops;
      beat_count         <= beat_count_next;
    end
  end

  for (genvar k = 0; k < INPUT_BEATS; k++) begin : g_beat
    logic beat_gclk;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      ((input_valid && beat_write_pointer == 2'(k)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (beat_gclk)
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge beat_gclk) begin
      stored <= input_data;
    end

    assign beat_entry[k] = stored;
  end

  assign line_data = beat_entry[beat_read_pointer];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // A beat can still arrive in each of the next two cycles after the ready
  // register falls, so ready stays high only with room for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= core_ready &&
                       ({1'b0, beat_count_next} + {3'b0, s_axis_tready} < 4'(INPUT_BEATS));
    end
  end

endmodule
