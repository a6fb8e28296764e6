// ============================================================================
// tme_compress_match.sv : page dictionary, word match and literal insertion
// ============================================================================

module tme_compress_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] words,
  input  logic         page_first,
  input  logic         update,

  output logic [15:0]  code_type,
  output logic [31:0]  code_index,
  output logic [6:0]   beat_nibbles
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

  // ==========================================================================
  // Dictionary state
  // ==========================================================================

  logic [31:0] entry [16];
  logic [15:0] entry_valid;
  logic [3:0]  pointer;

  // A page's first beat sees an empty dictionary, so the clear costs no cycle.
  // The clear gates the hit summaries, not each compare, to keep its fanout low.
  logic [15:0] live;
  logic [3:0]  base;

  assign live = page_first ? 16'd0 : entry_valid;
  assign base = page_first ? 4'd0  : pointer;

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [15:0] upper_hit [8];
  logic [15:0] full_hit  [8];
  logic [7:0]  literal;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;
      logic [1:0]  kind;

      word = words[32*w +: 32];

      for (int e = 0; e < 16; e++) begin
        upper_hit[w][e] = entry_valid[e] && (word[31:8] == entry[e][31:8]);
        full_hit[w][e]  = upper_hit[w][e] && (word[7:0] == entry[e][7:0]);
      end

      if (word == 32'd0)
        kind = TYPE_ZERO;
      else if (!page_first && full_hit[w] != 16'd0)
        kind = TYPE_FULL;
      else if (!page_first && upper_hit[w] != 16'd0)
        kind = TYPE_PARTIAL;
      else
        kind = TYPE_LITERAL;

      code_type[2*w +: 2]  = kind;
      code_index[4*w +: 4] = (kind == TYPE_FULL) ? lowest_index(full_hit[w])
                                                 : lowest_index(upper_hit[w]);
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
  // kept one-hot and merged as a prefix tree, so each entry only picks the
  // count that matches its own distance from base, which is known early.
  // No select is active in reset, so the gated entries load zero then.
  logic [7:0]  ahead      [8];
  logic [8:0]  total;
  logic [3:0]  literal_count;
  logic [7:0]  select     [16];
  logic [15:0] write;
  logic [31:0] write_word [16];

  function automatic logic [8:0] merge(input logic [8:0] left, input logic [8:0] right);
    merge = '0;
    for (int i = 0; i < 9; i++)
      for (int j = 0; j <= i; j++)
        merge[i] = merge[i] | (left[j] & right[i-j]);
  endfunction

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

    for (int w = 0; w < 8; w++)
      ahead[w] = prefix[w][7:0];

    literal_count = '0;
    for (int k = 0; k < 9; k++)
      literal_count = literal_count | ({4{total[k]}} & 4'(k));

    for (int e = 0; e < 16; e++) begin
      logic [3:0] distance;
      logic [7:0] place;

      distance      = 4'(e) - base;
      place         = (distance < 4'd8) ? 8'(1 << distance[2:0]) : 8'd0;
      write_word[e] = '0;
      for (int w = 0; w < 8; w++) begin
        select[e][w]  = rst_n && literal[w] && ((ahead[w] & place) != 8'd0);
        write_word[e] = write_word[e] | ({32{select[e][w]}} & words[32*w +: 32]);
      end
      write[e] = select[e] != 8'd0;
    end
  end

  // ==========================================================================
  // Dictionary registers
  // ==========================================================================

  logic [15:0] entry_clk;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      ((update & write[e]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk[e])
      stored <= write_word[e];

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      pointer     <= '0;
    end else if (update) begin
      entry_valid <= live | write;
      pointer     <= base + literal_count;
    end
  end

endmodule
