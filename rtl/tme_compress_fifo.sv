// ============================================================================
// tme_compress_fifo.sv : compressor input FIFO, beats and flush markers
// ============================================================================

module tme_compress_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_beat,
  input  logic         push_flush,
  input  logic         push_first,
  input  logic         push_last,
  input  logic [255:0] push_data,
  // kept apart from count, whose bit 0 has the same next state
  (* keep *)
  output logic [3:0]   free,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_flush,
  output logic         head_first,
  output logic         head_last,
  output logic [255:0] head_data
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Push order
  // ==========================================================================

  // A flush with the first beat of a page ends the previous page, so it goes
  // ahead of the beat. With any other beat it follows the beat.
  logic             flush_ahead;
  logic [1:0]       pushes;
  logic [DEPTH-1:0] write_place;
  logic [DEPTH-1:0] write_second;
  logic [DEPTH-1:0] beat_place;
  logic [DEPTH-1:0] flush_place;

  assign flush_ahead  = push_flush & (push_first | ~push_beat);
  assign pushes       = {1'b0, push_beat} + {1'b0, push_flush};
  assign write_second = {write_place[DEPTH-2:0], write_place[DEPTH-1]};
  assign beat_place   = {DEPTH{push_beat}} & (flush_ahead ? write_second : write_place);
  assign flush_place  = {DEPTH{push_flush}} & ((push_beat & ~flush_ahead) ? write_second : write_place);

  // ==========================================================================
  // Places
  // ==========================================================================

  // Every place loads the masked input while rst_n is low, so the data flops
  // are reset without a gate of their own.
  logic [255:0]     incoming;
  logic [255:0]     data [DEPTH];
  logic [DEPTH-1:0] flush_flag;
  logic [DEPTH-1:0] first_flag;
  logic [DEPTH-1:0] last_flag;

  assign incoming = push_data & {256{rst_n}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic         gated_clk;
    logic [255:0] stored;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_place[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= incoming;

    assign data[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_flag <= '0;
      first_flag <= '0;
      last_flag  <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        if (beat_place[i] | flush_place[i]) begin
          flush_flag[i] <= flush_place[i];
          first_flag[i] <= push_first;
          last_flag[i]  <= push_last;
        end
    end
  end

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  // The read pointer is held once per head word and once for the flags, to
  // split its load of 2,048 select gates. The copies are kept apart because
  // they have the same next state.
  (* keep *)
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [DEPTH-1:0] flag_place;
  (* keep *)
  logic [DEPTH-1:0] word_place [8];

  assign count_next = count - {3'b0, pop} + {2'b0, pushes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      free        <= 4'(DEPTH);
      write_place <= DEPTH'(1);
      flag_place  <= DEPTH'(1);
      for (int w = 0; w < 8; w++)
        word_place[w] <= DEPTH'(1);
    end else begin
      count <= count_next;
      free  <= 4'(DEPTH) - count_next;

      if (pushes == 2'd1)
        write_place <= write_second;
      else if (pushes == 2'd2)
        write_place <= {write_place[DEPTH-3:0], write_place[DEPTH-1:DEPTH-2]};

      if (pop) begin
        flag_place <= {flag_place[DEPTH-2:0], flag_place[DEPTH-1]};
        for (int w = 0; w < 8; w++)
          word_place[w] <= {word_place[w][DEPTH-2:0], word_place[w][DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  always_comb begin
    head_data = '0;
    for (int w = 0; w < 8; w++)
      for (int i = 0; i < DEPTH; i++)
        head_data[32*w +: 32] = head_data[32*w +: 32] | ({32{word_place[w][i]}} & data[i][32*w +: 32]);
  end

  assign head_valid = count != 4'd0;
  assign head_flush = (flush_flag & flag_place) != '0;
  assign head_first = (first_flag & flag_place) != '0;
  assign head_last  = (last_flag  & flag_place) != '0;

endmodule
