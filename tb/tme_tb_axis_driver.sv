// ============================================================================
// tme_tb_axis_driver.sv : AXI4-Stream page source
// ============================================================================
`timescale 1ns/1ps

module tme_tb_axis_driver (
  input  logic         clk,
  input  logic         armed,
  input  logic         in_reset,
  input  logic         reset_at_edge,
  output logic [255:0] tdata  = '0,
  output logic         tvalid = 1'b0,
  output logic         tlast  = 1'b0,
  output logic [26:0]  tuser  = '0,
  input  logic         tready
);

  import tme_tb_pkg::*;

  int page          = -1;
  int beat          = 0;
  int gap           = 0;
  bit presenting    = 1'b0;
  bit reset_handled = 1'b0;

  function automatic int line_gap(input int which);
    if (page_gap[which] >= 0)
      return page_gap[which];
    return stim_range(axis_gap_min, axis_gap_max);
  endfunction

  function automatic logic beat_tlast(input int which, input int index);
    case (page_tlast[which])
      TLAST_MISSING: return 1'b0;
      TLAST_EARLY:   return index == 5 || index == 127;
      default:       return index == 127;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One cycle, decided at the falling edge
  // --------------------------------------------------------------------------
  // The beat driven here is sampled at the next rising edge, and tready seen
  // here is the value at that edge, so a handshake is known one half cycle
  // ahead.
  always @(negedge clk) begin
    logic [511:0] line;

    if (reset_at_edge && tready)
      fail("s_axis_tready high during core reset");

    if (!armed) begin
      tvalid = 1'b0;
    end else if (in_reset) begin
      // the page in progress and the queued pages are lost
      if (!reset_handled) begin
        if (page >= 0)
          scoreboard::page_lost(page);
        while (send_queue.size() > 0)
          scoreboard::page_lost(send_queue.pop_front());
        reset_handled = 1'b1;
      end
      page       = -1;
      presenting = 1'b0;
      tvalid     = 1'b0;
      tlast      = 1'b0;
    end else begin
      reset_handled = 1'b0;

      // next beat, after the idle cycles before its line
      if (!presenting) begin
        if (page < 0 && send_queue.size() > 0) begin
          page = send_queue.pop_front();
          beat = 0;
          gap  = line_gap(page);
        end
        if (page >= 0) begin
          if (gap > 0)
            gap--;
          else
            presenting = 1'b1;
        end
      end

      // tuser carries noise on every beat but the first
      if (presenting) begin
        line   = page_data(page, beat / 2);
        tvalid = 1'b1;
        tdata  = beat[0] ? line[511:256] : line[255:0];
        tlast  = beat_tlast(page, beat);
        tuser  = (beat == 0) ? page[26:0] : 27'($urandom());
      end else begin
        tvalid = 1'b0;
        tlast  = 1'b0;
        tdata  = {8{$urandom()}};
      end

      if (presenting && tready) begin
        scoreboard::beat_accepted(page, beat);
        presenting = 1'b0;
        beat++;
        if (beat == 128)
          page = -1;
        else if (!beat[0])
          gap = line_gap(page);
      end
    end
  end

endmodule
