// ============================================================================
// tme_compress_pack.sv : packs eight word codes of one beat
// ============================================================================

module tme_compress_pack (
  input  logic [255:0] words,
  input  logic [15:0]  code_type,
  input  logic [31:0]  code_index,
  output logic [271:0] packed_bits
);

  // ==========================================================================
  // Word codes
  // ==========================================================================

  // Every code length is an odd number of bit pairs, so each pair of codes
  // ends on a nibble and the merges above the first level shift by nibbles.
  logic [33:0] code  [8];
  logic [4:0]  pairs [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;
      logic [3:0]  index;

      word  = words[32*w +: 32];
      index = code_index[4*w +: 4];

      unique case (code_type[2*w +: 2])
        2'b00: begin
          code[w]  = 34'd0;
          pairs[w] = 5'd1;
        end
        2'b01: begin
          code[w]  = {28'd0, index, 2'b01};
          pairs[w] = 5'd3;
        end
        2'b10: begin
          code[w]  = {20'd0, word[7:0], index, 2'b10};
          pairs[w] = 5'd7;
        end
        default: begin
          code[w]  = {word, 2'b11};
          pairs[w] = 5'd17;
        end
      endcase
    end
  end

  // ==========================================================================
  // Merge tree
  // ==========================================================================

  logic [67:0]  duo          [4];
  logic [4:0]   duo_nibbles  [4];
  logic [135:0] quad         [2];
  logic [5:0]   quad_nibbles [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [67:0] upper;

      upper          = {34'd0, code[2*k+1]};
      duo[k]         = {34'd0, code[2*k]} | (upper << {pairs[2*k], 1'b0});
      duo_nibbles[k] = 5'((6'(pairs[2*k]) + 6'(pairs[2*k+1])) >> 1);
    end

    for (int k = 0; k < 2; k++) begin
      logic [135:0] upper;

      upper           = {68'd0, duo[2*k+1]};
      quad[k]         = {68'd0, duo[2*k]} | (upper << {duo_nibbles[2*k], 2'b00});
      quad_nibbles[k] = 6'(duo_nibbles[2*k]) + 6'(duo_nibbles[2*k+1]);
    end
  end

  assign packed_bits = {136'd0, quad[0]} | ({136'd0, quad[1]} << {quad_nibbles[0], 2'b00});

endmodule
