// ============================================================================
// tme_tb_coder_pkg.sv : reference line coder and decoder
// ============================================================================
`timescale 1ns/1ps

package tme_tb_coder_pkg;

  // ==========================================================================
  // Dictionary and coder
  // ==========================================================================
  typedef struct packed {
    logic [15:0][31:0] word;
    logic [15:0]       valid;
    logic [3:0]        next;
  } dict_t;

  localparam int CODE_BITS = 544;

  class coder;

    static function automatic dict_t dict_empty();
      dict_t dict;
      dict = '0;
      return dict;
    endfunction

    // literal words of a group go in at the replacement pointer, in word order
    static function automatic void dict_add(inout dict_t dict, input logic [31:0] value);
      dict.word[dict.next]  = value;
      dict.valid[dict.next] = 1'b1;
      dict.next             = dict.next + 4'd1;
    endfunction

    // encoder: returns the code length in bits
    static function automatic int encode_line(input logic [511:0] line, inout dict_t dict,
                                              output logic [CODE_BITS-1:0] code);
      dict_t      earlier;
      int         pos;
      logic [7:0] literal;
      logic [31:0] value;
      int         full;
      int         part;

      code = '0;
      pos  = 0;
      for (int group = 0; group < 2; group++) begin
        earlier  = dict;
        literal = '0;
        for (int w = 0; w < 8; w++) begin
          value = line[32*(8*group+w) +: 32];
          full  = -1;
          part  = -1;
          for (int e = 15; e >= 0; e--) begin
            if (earlier.valid[e] && earlier.word[e] == value)
              full = e;
            if (earlier.valid[e] && earlier.word[e][31:8] == value[31:8])
              part = e;
          end
          if (value == 32'd0) begin
            code[pos +: 2] = 2'b00;
            pos += 2;
          end else if (full >= 0) begin
            code[pos +: 6] = {full[3:0], 2'b01};
            pos += 6;
          end else if (part >= 0) begin
            code[pos +: 14] = {value[7:0], part[3:0], 2'b10};
            pos += 14;
          end else begin
            code[pos +: 34] = {value, 2'b11};
            pos += 34;
            literal[w] = 1'b1;
          end
        end
        for (int w = 0; w < 8; w++)
          if (literal[w])
            dict_add(dict, line[32*(8*group+w) +: 32]);
      end
      return pos;
    endfunction

    // stored form of one unique line: bytes, length, raw flag
    static function automatic void code_line(input logic [511:0] line, inout dict_t dict,
                                             output logic [511:0] bytes, output int length, output bit raw);
      logic [CODE_BITS-1:0] code;
      int                   bits;

      bits   = encode_line(line, dict, code);
      length = (bits + 7) / 8;
      raw    = length > 64;
      if (raw) begin
        bytes  = line;
        length = 64;
      end else begin
        bytes = code[511:0];
      end
    endfunction

    // decoder: window holds the stored bytes from the line's offset on
    static function automatic string decode_line(input logic [511:0] window, input int length, input bit raw,
                                                 inout dict_t dict, output logic [511:0] line);
      logic [CODE_BITS-1:0] code;
      dict_t                earlier;
      int                   pos;
      logic [7:0]           literal;
      logic [1:0]           kind;
      logic [3:0]           index;
      logic [31:0]          value;

      line = '0;
      if (raw) begin
        line = window;
        void'(encode_line(line, dict, code));
        return "";
      end

      pos = 0;
      for (int group = 0; group < 2; group++) begin
        earlier  = dict;
        literal = '0;
        for (int w = 0; w < 8; w++) begin
          if (pos + 2 > 8 * length)
            return $sformatf("code runs past its %0d bytes at word %0d", length, 8 * group + w);
          kind = window[pos +: 2];
          pos += 2;
          case (kind)
            2'b00: value = 32'd0;
            2'b01: begin
              index = window[pos +: 4];
              pos  += 4;
              if (!earlier.valid[index])
                return $sformatf("word %0d refers to empty entry %0d", 8 * group + w, index);
              value = earlier.word[index];
            end
            2'b10: begin
              index = window[pos +: 4];
              pos  += 4;
              if (!earlier.valid[index])
                return $sformatf("word %0d refers to empty entry %0d", 8 * group + w, index);
              value = {earlier.word[index][31:8], window[pos +: 8]};
              pos  += 8;
            end
            default: begin
              value = window[pos +: 32];
              pos  += 32;
              literal[w] = 1'b1;
            end
          endcase
          if (pos > 8 * length)
            return $sformatf("code runs past its %0d bytes at word %0d", length, 8 * group + w);
          line[32*(8*group+w) +: 32] = value;
        end
        for (int w = 0; w < 8; w++)
          if (literal[w])
            dict_add(dict, line[32*(8*group+w) +: 32]);
      end

      if ((pos + 7) / 8 != length)
        return $sformatf("code of %0d bits stored in %0d bytes", pos, length);
      for (int b = pos; b < 8 * length; b++)
        if (window[b])
          return $sformatf("padding bit %0d is set", b);
      return "";
    endfunction

  endclass

endpackage
