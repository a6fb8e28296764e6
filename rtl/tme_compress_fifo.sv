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

  // ==========================================================================
  // Storage
  // ==========================================================================

  localparam int DEPTH = 8;

  typedef struct packed {
    logic         flush;
    logic         first;
    logic         last;
    logic [255:0] data;
  } item_t;

  item_t          entry      [DEPTH];
  item_t          entry_next [DEPTH];
  logic [DEPTH:0] occupied;
  (* keep *)
  logic [3:0]     count;
  logic [3:0]     count_next;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] gated_clk;

  assign head_valid = occupied[0];
  assign head_flush = entry[0].flush;
  assign head_first = entry[0].first;
  assign head_last  = entry[0].last;
  assign head_data  = entry[0].data;

  // ==========================================================================
  // Push order
  // ==========================================================================

  // A flush with the first beat of a page ends the previous page, so it goes
  // ahead of the beat. With any other beat it follows the beat.
  logic       flush_ahead;
  logic       item0_flush;
  logic       item1_flush;
  logic [1:0] pushes;
  logic [3:0] slot0;
  logic [3:0] slot1;

  assign flush_ahead = push_flush & (push_first | ~push_beat);
  assign item0_flush = flush_ahead;
  assign item1_flush = ~flush_ahead;
  assign pushes      = {1'b0, push_beat} + {1'b0, push_flush};
  assign slot0       = count - {3'b0, pop};
  assign slot1       = slot0 + 4'd1;
  assign count_next  = slot0 + {2'b0, pushes};

  // ==========================================================================
  // Shift and load
  // ==========================================================================

  // Every entry loads the masked input while rst_n is low, so the data flops
  // are reset without a gate of their own.
  logic [255:0] incoming;

  assign incoming = push_data & {256{rst_n}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic take0;
      logic take1;
      logic fill_in;

      take0   = (pushes != 2'd0) && (slot0 == 4'(i));
      take1   = (pushes == 2'd2) && (slot1 == 4'(i));
      fill_in = take0 || take1 || !rst_n || (i == DEPTH - 1);

      if (fill_in) begin
        entry_next[i].data  = incoming;
        entry_next[i].flush = rst_n && (take0 ? item0_flush : item1_flush);
        entry_next[i].first = rst_n && push_first;
        entry_next[i].last  = rst_n && push_last;
      end else begin
        entry_next[i] = entry[i+1];
      end

      load[i] = take0 | take1 | (pop & occupied[i+1]);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    item_t stored;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clk[i])
    );

    always_ff @(posedge gated_clk[i])
      stored <= entry_next[i];

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      free  <= 4'(DEPTH);
    end else begin
      count <= count_next;
      free  <= 4'(DEPTH) - count_next;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      occupied[i] = count > 4'(i);
    occupied[DEPTH] = 1'b0;
  end

endmodule
