// ============================================================================
// tme_compress_match.sv : page dictionary, word match and literal insertion
// ============================================================================

module tme_compress_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // compare stage, at the FIFO head
  input  logic [255:0] head_words,
  input  logic         head_first,
  input  logic         head_flush,
  input  logic         head_last,
  input  logic         pop,

  // resolve stage
  input  logic         advance,
  output logic [255:0] resolve_words,
  output logic         resolve_flush,
  output logic         resolve_last,
  output logic [15:0]  code_type,
  output logic [31:0]  code_index,
  output logic [6:0]   beat_nibbles,

  // write stage, the beat that left the resolve stage a cycle earlier
  input  logic [255:0] code_words
);

  // ==========================================================================
  // Code types
  // ==========================================================================

  localparam logic [1:0] TYPE_ZERO    = 2'b00;
  localparam logic [1:0] TYPE_FULL    = 2'b01;
  localparam logic [1:0] TYPE_PARTIAL = 2'b10;
  localparam logic [1:0] TYPE_LITERAL = 2'b11;

  function automatic logic [3:0] lowest_index(input logic [15:0] hits);
    logic [7:0] half;
    logic [3:0] quarter;

    lowest_index[3] = hits[7:0] == 8'd0;
    half            = lowest_index[3] ? hits[15:8] : hits[7:0];
    lowest_index[2] = half[3:0] == 4'd0;
    quarter         = lowest_index[2] ? half[7:4] : half[3:0];
    lowest_index[1] = quarter[1:0] == 2'd0;
    lowest_index[0] = lowest_index[1] ? (quarter[3] & ~quarter[2]) : ~quarter[0];
  endfunction

  // Two codes of bit-pair lengths 1, 3, 7 or 17 always fill whole nibbles
  function automatic logic [4:0] duo_nibbles(input logic [1:0] first, input logic [1:0] second);
    logic [5:0] pairs;

    pairs = 6'd0;
    for (int k = 0; k < 2; k++)
      unique case (k == 0 ? first : second)
        TYPE_ZERO:    pairs = pairs + 6'd1;
        TYPE_FULL:    pairs = pairs + 6'd3;
        TYPE_PARTIAL: pairs = pairs + 6'd7;
        default:      pairs = pairs + 6'd17;
      endcase
    duo_nibbles = pairs[5:1];
  endfunction

  function automatic logic [8:0] merge(input logic [8:0] left, input logic [8:0] right);
    merge = '0;
    for (int i = 0; i < 9; i++)
      for (int j = 0; j <= i; j++)
        merge[i] = merge[i] | (left[j] & right[i-j]);
  endfunction

  // ==========================================================================
  // Dictionary state
  // ==========================================================================

  logic [31:0] entry [16];
  logic [15:0] entry_valid;
  logic [3:0]  pointer;

  // ==========================================================================
  // Write stage lanes
  // ==========================================================================

  // Entries e and e + 8 share lane e mod 8. A beat writes at most 8
  // consecutive entries, so a lane carries at most one literal a beat.
  logic [7:0]  pending_select [8];
  logic [15:0] pending_write;
  logic [31:0] lane_word  [8];
  logic [31:0] entry_view [16];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_word[l] = '0;
      for (int w = 0; w < 8; w++)
        lane_word[l] = lane_word[l] | ({32{pending_select[l][w]}} & code_words[32*w +: 32]);
    end

    for (int e = 0; e < 16; e++)
      entry_view[e] = pending_write[e] ? lane_word[e % 8] : entry[e];
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  logic [15:0] compare_entry_upper [8];
  logic [15:0] compare_entry_full  [8];
  logic [7:0]  compare_prior_upper [8];
  logic [7:0]  compare_prior_full  [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;

      word = head_words[32*w +: 32];

      for (int e = 0; e < 16; e++) begin
        compare_entry_upper[w][e] = entry_valid[e] && (word[31:8] == entry_view[e][31:8]);
        compare_entry_full[w][e]  = compare_entry_upper[w][e] && (word[7:0] == entry_view[e][7:0]);
      end

      for (int j = 0; j < 8; j++) begin
        compare_prior_upper[w][j] = word[31:8] == resolve_words[32*j+8 +: 24];
        compare_prior_full[w][j]  = compare_prior_upper[w][j] && (word[7:0] == resolve_words[32*j +: 8]);
      end
    end
  end

  // ==========================================================================
  // Resolve stage registers
  // ==========================================================================

  // The compares miss the writes of the prior beat when it leaves the
  // resolve stage in the cycle of the pop. Those writes are registered here
  // with the compares and laid over them in the resolve stage.
  logic        resolve_first;
  logic [7:0]  resolve_nonzero;
  logic [15:0] entry_upper [8];
  logic [15:0] entry_full  [8];
  logic [7:0]  prior_upper [8];
  logic [7:0]  prior_full  [8];
  logic [7:0]  prior_literal;
  logic [15:0] prior_written;
  logic [15:0] survivor;
  logic [7:0]  prior_lane [8];

  logic [7:0]  literal;
  logic [15:0] write;
  logic [7:0]  lane_select [8];
  logic        update;
  logic        resolve_clk;

  assign update = advance & ~resolve_flush;

  tme_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gclk        (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    if (!rst_n) begin
      resolve_words   <= '0;
      resolve_first   <= 1'b0;
      resolve_flush   <= 1'b0;
      resolve_last    <= 1'b0;
      resolve_nonzero <= '0;
      prior_literal   <= '0;
      prior_written   <= '0;
      survivor        <= '0;
      for (int w = 0; w < 8; w++) begin
        entry_upper[w] <= '0;
        entry_full[w]  <= '0;
        prior_upper[w] <= '0;
        prior_full[w]  <= '0;
        prior_lane[w]  <= '0;
      end
    end else begin
      resolve_words <= head_words;
      resolve_first <= head_first;
      resolve_flush <= head_flush;
      resolve_last  <= head_last;
      for (int w = 0; w < 8; w++)
        resolve_nonzero[w] <= head_words[32*w +: 32] != 32'd0;

      prior_literal <= update ? literal : 8'd0;
      prior_written <= update ? write : 16'd0;
      survivor      <= update ? (~write & {16{~resolve_first}}) : 16'hFFFF;
      for (int w = 0; w < 8; w++) begin
        entry_upper[w] <= compare_entry_upper[w];
        entry_full[w]  <= compare_entry_full[w];
        prior_upper[w] <= compare_prior_upper[w];
        prior_full[w]  <= compare_prior_full[w];
        prior_lane[w]  <= update ? lane_select[w] : 8'd0;
      end
    end
  end

  // ==========================================================================
  // Resolve stage codes
  // ==========================================================================

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic        any_upper;
      logic        any_full;
      logic [15:0] hit_upper;
      logic [15:0] hit_full;
      logic [1:0]  kind;

      any_upper = ((prior_literal & prior_upper[w]) != 8'd0) || ((survivor & entry_upper[w]) != 16'd0);
      any_full  = ((prior_literal & prior_full[w])  != 8'd0) || ((survivor & entry_full[w])  != 16'd0);

      for (int e = 0; e < 16; e++) begin
        hit_upper[e] = (prior_written[e] && ((prior_lane[e % 8] & prior_upper[w]) != 8'd0)) ||
                       (survivor[e] && entry_upper[w][e]);
        hit_full[e]  = (prior_written[e] && ((prior_lane[e % 8] & prior_full[w]) != 8'd0)) ||
                       (survivor[e] && entry_full[w][e]);
      end

      if (!resolve_nonzero[w])
        kind = TYPE_ZERO;
      else if (!resolve_first && any_full)
        kind = TYPE_FULL;
      else if (!resolve_first && any_upper)
        kind = TYPE_PARTIAL;
      else
        kind = TYPE_LITERAL;

      code_type[2*w +: 2]  = kind;
      code_index[4*w +: 4] = (kind == TYPE_FULL) ? lowest_index(hit_full) : lowest_index(hit_upper);
      literal[w]           = (kind == TYPE_LITERAL);
    end
  end

  // ==========================================================================
  // Beat length
  // ==========================================================================

  logic [4:0] duo_length [4];
  logic [5:0] half_length [2];

  always_comb begin
    for (int k = 0; k < 4; k++)
      duo_length[k] = duo_nibbles(code_type[4*k +: 2], code_type[4*k+2 +: 2]);
    for (int k = 0; k < 2; k++)
      half_length[k] = {1'b0, duo_length[2*k]} + {1'b0, duo_length[2*k+1]};
  end

  assign beat_nibbles = {1'b0, half_length[0]} + {1'b0, half_length[1]};

  // ==========================================================================
  // Literal insertion
  // ==========================================================================

  // Literal w goes to entry base + (literals ahead of it). The counts are
  // kept one-hot and merged as a prefix tree, so each lane only picks the
  // count that matches its own distance from base, which is known early.
  logic [15:0] live;
  logic [3:0]  base;
  logic [8:0]  total;
  logic [3:0]  next_pointer;

  assign live = resolve_first ? 16'd0 : entry_valid;
  assign base = resolve_first ? 4'd0  : pointer;

  always_comb begin
    logic [8:0] single [8];
    logic [8:0] prefix [8];
    logic [8:0] duo01;
    logic [8:0] duo45;
    logic [8:0] quad47;

    for (int w = 0; w < 8; w++)
      single[w] = {7'd0, literal[w], ~literal[w]};

    duo01     = merge(single[0], single[1]);
    duo45     = merge(single[4], single[5]);
    quad47    = merge(duo45, merge(single[6], single[7]));
    prefix[0] = 9'd1;
    prefix[1] = single[0];
    prefix[2] = duo01;
    prefix[3] = merge(duo01, single[2]);
    prefix[4] = merge(duo01, merge(single[2], single[3]));
    prefix[5] = merge(prefix[4], single[4]);
    prefix[6] = merge(prefix[4], duo45);
    prefix[7] = merge(prefix[4], merge(duo45, single[6]));
    total     = merge(prefix[4], quad47);

    next_pointer = '0;
    for (int k = 0; k < 9; k++)
      next_pointer = next_pointer | ({4{total[k]}} & (base + 4'(k)));

    for (int l = 0; l < 8; l++) begin
      logic [2:0] rank;
      logic [7:0] place;

      rank  = 3'(l) - base[2:0];
      place = 8'(1 << rank);
      for (int w = 0; w < 8; w++)
        lane_select[l][w] = literal[w] && ((prefix[w][7:0] & place) != 8'd0);
    end

    for (int e = 0; e < 16; e++) begin
      logic [3:0] distance;

      distance = 4'(e) - base;
      write[e] = 1'b0;
      for (int k = 1; k < 9; k++)
        write[e] = write[e] | (total[k] && (distance < 4'(k)));
    end
  end

  // ==========================================================================
  // Dictionary registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      pointer       <= '0;
      pending_write <= '0;
      for (int l = 0; l < 8; l++)
        pending_select[l] <= '0;
    end else begin
      pending_write <= update ? write : 16'd0;
      if (update) begin
        entry_valid <= live | write;
        pointer     <= next_pointer;
        for (int l = 0; l < 8; l++)
          pending_select[l] <= lane_select[l];
      end
    end
  end

  // No lane select is set in reset, so the gated entries load zero then.
  logic [15:0] entry_clk;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [31:0] stored;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_write[e] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e])
      stored <= lane_word[e % 8];

    assign entry[e] = stored;
  end

endmodule
