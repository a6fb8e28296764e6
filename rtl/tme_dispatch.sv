// ============================================================================
// tme_dispatch.sv : line bus, slot credits, extent grants and purge
// ============================================================================

module tme_dispatch
  import tme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // line from the ingest
  input  logic                      line_valid,
  input  logic                      line_zero,
  input  logic [FP_BITS-1:0]        line_fingerprint,
  input  logic                      line_page_first,
  input  logic                      line_page_last,
  input  logic [PAGE_BASE_BITS-1:0] line_page_base,
  input  logic                      line_page_framing,
  input  logic [BEAT_BITS-1:0]      line_data,
  output logic                      line_send_beat0,
  output logic                      line_send_beat1,
  output logic                      line_drop,

  // line bus to the slices
  output logic [SLICES-1:0]         slice_line_valid,
  // kept apart from phase, which has the same next state
  (* keep *)
  output logic                      slice_line_first,
  output logic [BEAT_BITS-1:0]      slice_line_data,
  output logic [LINE_ID_BITS-1:0]   slice_line_id,
  output logic [BUCKET_BITS-1:0]    slice_line_bucket,
  output logic [TAG_BITS-1:0]       slice_line_tag,
  input  logic [SLICES-1:0]         slice_line_credit,

  // extents and purge to the slices
  output logic [SLICES-1:0]         slice_pointer_valid,
  output logic [POINTER_BITS-1:0]   slice_pointer_base,
  output logic [LENGTH_BITS-1:0]    slice_pointer_length,
  output logic                      slice_pointer_purge,
  input  logic [SLICES-1:0]         slice_result_extent_free,
  input  logic [SLICES-1:0]         slice_result_swept,

  // order to the retire
  output logic                      order_push,
  output logic                      order_zero,
  output logic [SLICE_BITS-1:0]     order_slice,
  input  logic                      order_ready,
  output logic                      page_push,
  output logic [PAGE_BASE_BITS-1:0] page_push_base,
  output logic                      page_close,
  output logic                      page_close_framing,
  input  logic                      page_ready,
  output logic [SLICES-1:0]         beat0_slice,
  input  logic                      retire_idle,
  input  logic                      store_idle,

  // free list
  input  logic                      ext_valid,
  input  logic [POINTER_BITS-1:0]   ext_base,
  input  logic [LENGTH_BITS-1:0]    ext_length,
  output logic                      ext_ready,

  // register crossing
  input  logic                      purge_valid,
  input  logic [POINTER_BITS-1:0]   purge_base,
  input  logic [LENGTH_BITS-1:0]    purge_length,
  output logic                      purge_busy,
  output logic                      purge_done,
  output logic                      core_ready
);

  // ==========================================================================
  // Slice inputs
  // ==========================================================================

  logic [SLICES-1:0] credit_return;
  logic [SLICES-1:0] extent_free;
  logic [SLICES-1:0] swept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      extent_free   <= '0;
      swept         <= '0;
    end else begin
      credit_return <= slice_line_credit;
      extent_free   <= slice_result_extent_free;
      swept         <= slice_result_swept;
    end
  end

  // ==========================================================================
  // Sweep and purge sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_SWEEP,
    STATE_IDLE,
    STATE_DRAIN,
    STATE_PURGE,
    STATE_WAIT
  } state_t;

  state_t                  state;
  logic [SLICES-1:0]       swept_seen;
  logic [POINTER_BITS-1:0] purge_base_q;
  logic [LENGTH_BITS-1:0]  purge_length_q;
  (* keep *)
  logic                    phase;
  logic                    all_swept;
  logic                    drained;

  assign all_swept = &(swept_seen | swept);
  assign drained   = retire_idle & store_idle & !phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_SWEEP;
      swept_seen <= '0;
      purge_done <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      purge_done <= 1'b0;
      swept_seen <= swept_seen | swept;
      unique case (state)
        STATE_SWEEP: begin
          if (all_swept) begin
            state      <= STATE_IDLE;
            core_ready <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (purge_valid) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state <= STATE_PURGE;
          end
        end
        STATE_PURGE: begin
          state      <= STATE_WAIT;
          swept_seen <= '0;
        end
        STATE_WAIT: begin
          if (all_swept) begin
            state      <= STATE_IDLE;
            purge_done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_SWEEP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && purge_valid) begin
      purge_base_q   <= purge_base;
      purge_length_q <= purge_length;
    end
  end

  assign purge_busy = (state == STATE_DRAIN) | (state == STATE_PURGE) | (state == STATE_WAIT);

  // ==========================================================================
  // Slot credits
  // ==========================================================================

  logic [SLICE_BITS-1:0] line_slice;
  logic [SLICES-1:0]     credit_ok;
  logic [6:0]            credit [SLICES];

  assign line_slice = line_fingerprint[SLICE_BITS-1:0];

  for (genvar k = 0; k < SLICES; k++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[k] <= '0;
      end else begin
        credit[k] <= credit[k] + {6'd0, credit_return[k]} - {6'd0, beat0_slice[k]};
      end
    end

    assign credit_ok[k] = (credit[k] != '0);
  end

  // ==========================================================================
  // Line decision
  // ==========================================================================

  // Beat 1 always follows beat 0 in the next cycle. A new line needs an id,
  // and a first line of a page also needs a place in the page queue.
  logic line_open;
  logic line_take;

  assign line_open = (state == STATE_IDLE) & line_valid & !phase & order_ready &
                     (page_ready | !line_page_first);

  assign line_drop       = line_open & line_zero;
  assign line_send_beat0 = line_open & !line_zero & credit_ok[line_slice];
  assign line_send_beat1 = phase;
  assign line_take       = line_drop | line_send_beat0;

  for (genvar k = 0; k < SLICES; k++) begin : g_beat0
    assign beat0_slice[k] = line_send_beat0 & (line_slice == SLICE_BITS'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= line_send_beat0;
    end
  end

  // ==========================================================================
  // Line bus register
  // ==========================================================================

  logic [LINE_ID_BITS-1:0] line_id;
  logic                    bus_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_id <= '0;
    end else if (line_take) begin
      line_id <= line_id + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_line_valid <= '0;
      slice_line_first <= 1'b0;
    end else begin
      slice_line_valid <= beat0_slice | ({SLICES{phase}} & slice_line_valid);
      slice_line_first <= line_send_beat0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_send_beat0) begin
      slice_line_id     <= line_id;
      slice_line_bucket <= line_fingerprint[SLICE_BITS +: BUCKET_BITS];
      slice_line_tag    <= line_fingerprint[FP_BITS-1 -: TAG_BITS];
    end
  end

  tme_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (line_send_beat0 | line_send_beat1 | !rst_n),
    .test_enable (scan_en),
    .gclk        (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    slice_line_data <= line_data;
  end

  // ==========================================================================
  // Order and page queue
  // ==========================================================================

  assign order_push         = line_take;
  assign order_zero         = line_zero;
  assign order_slice        = line_slice;
  assign page_push          = line_take & line_page_first;
  assign page_push_base     = line_page_base;
  assign page_close         = line_take & line_page_last;
  assign page_close_framing = line_page_framing;

  // ==========================================================================
  // Extent grants
  // ==========================================================================

  logic [1:0]            held [SLICES];
  logic [SLICES-1:0]     wants;
  logic [SLICES-1:0]     grant;
  logic [SLICE_BITS-1:0] grant_last;
  logic                  grant_open;
  logic                  grant_any;

  for (genvar k = 0; k < SLICES; k++) begin : g_held
    assign wants[k] = !held[k][1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[k] <= '0;
      end else begin
        held[k] <= held[k] + {1'b0, grant[k]} - {1'b0, extent_free[k]};
      end
    end
  end

  // grants stop while the pointer bus carries a purge
  assign grant_open = ext_valid & ((state == STATE_IDLE) | (state == STATE_DRAIN));

  // round robin, starting after the last slice granted
  always_comb begin
    grant = '0;
    for (int offset = 1; offset <= SLICES; offset++) begin
      if (grant == '0 && wants[SLICE_BITS'(grant_last + offset)]) begin
        grant[SLICE_BITS'(grant_last + offset)] = grant_open;
      end
    end
  end

  assign grant_any = |grant;
  assign ext_ready = grant_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last <= SLICE_BITS'(SLICES - 1);
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (grant[k]) begin
          grant_last <= SLICE_BITS'(k);
        end
      end
    end
  end

  // ==========================================================================
  // Pointer bus register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_pointer_valid <= '0;
      slice_pointer_purge <= 1'b0;
    end else begin
      slice_pointer_valid <= grant | {SLICES{state == STATE_PURGE}};
      slice_pointer_purge <= (state == STATE_PURGE);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PURGE) begin
      slice_pointer_base   <= purge_base_q;
      slice_pointer_length <= purge_length_q;
    end else if (grant_any) begin
      slice_pointer_base   <= ext_base;
      slice_pointer_length <= ext_length;
    end
  end

endmodule
