// ============================================================================
// tme_cdc_event.sv : toggle crossing for event pulses
// ============================================================================

module tme_cdc_event (
  // source side
  input  logic source_clk,
  input  logic source_clear,
  input  logic source_slot,
  input  logic source_pulse,

  // destination side
  input  logic destination_clk,
  input  logic destination_rst_n,
  input  logic destination_enable,
  output logic destination_pulse
);

  logic pending;
  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  // ==========================================================================
  // Source side
  // ==========================================================================

  // The toggle moves only in a slot (one source cycle in four), so every level
  // is held for longer than a destination period. Pulses in between merge.
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      pending <= 1'b0;
      toggle  <= 1'b0;
    end else if (source_slot) begin
      pending <= 1'b0;
      toggle  <= toggle ^ (pending | source_pulse);
    end else begin
      pending <= pending | source_pulse;
    end
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  tme_sync u_toggle_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign destination_pulse = destination_enable && (toggle_sync != toggle_seen);

endmodule
