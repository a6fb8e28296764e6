// ============================================================================
// tme_reset_sync.sv : reset synchronizer, immediate assert, two-edge release
// ============================================================================

module tme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1_d;
  logic stage1_qn;
  logic stage1;
  logic stage2_qn;

  // scan_mode holds the reset inactive so both stages shift and capture
  assign clear_n = rst_n_in | scan_mode;

  // scan multiplexer ahead of the first stage
  assign stage1_d = scan_en ? scan_in : 1'b1;

  // RESETN clears Q, so QN reads 1 while the reset is asserted
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage1_d),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign stage1 = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_n_out = ~stage2_qn;

endmodule
