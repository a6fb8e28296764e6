// ============================================================================
// tme_cdc_handshake.sv : four-phase request and acknowledge crossing
// ============================================================================

module tme_cdc_handshake #(
  parameter int COMMAND_WIDTH = 35,
  parameter int ANSWER_WIDTH  = 33
) (
  // source side
  input  logic                     source_clk,
  input  logic                     source_rst_n,
  input  logic                     source_start,
  input  logic                     source_cancel,
  input  logic [COMMAND_WIDTH-1:0] source_command,
  output logic                     source_idle,
  output logic                     source_done,
  output logic [ANSWER_WIDTH-1:0]  source_answer,

  // destination side
  input  logic                     destination_clk,
  input  logic                     destination_rst_n,
  output logic                     destination_start,
  output logic [COMMAND_WIDTH-1:0] destination_command,
  input  logic                     destination_answer_valid,
  input  logic [ANSWER_WIDTH-1:0]  destination_answer
);

  logic request;
  logic request_sync;
  logic request_low;
  logic acknowledge;
  logic acknowledge_sync;

  // ==========================================================================
  // Source side
  // ==========================================================================

  // request level, dropped by a source reset
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_start) begin
      request <= 1'b1;
    end else if (source_done || source_cancel) begin
      request <= 1'b0;
    end
  end

  tme_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign source_idle = !request && !acknowledge_sync;
  assign source_done = request && acknowledge_sync;

  // held by the destination while acknowledge is high
  assign source_answer = destination_answer;

  // ==========================================================================
  // Destination side
  // ==========================================================================

  // The synchronizer resets to 1 and a start needs a low level first, so a
  // request left over from before a destination reset is never taken.
  tme_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      request_low <= 1'b0;
    end else begin
      request_low <= !request_sync;
    end
  end

  assign destination_start = request_low && request_sync;

  // held by the source while request is high
  assign destination_command = source_command;

  // acknowledge level
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else if (destination_answer_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
