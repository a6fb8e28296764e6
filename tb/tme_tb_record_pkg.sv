// ============================================================================
// tme_tb_record_pkg.sv : page record checker
// ============================================================================
`timescale 1ns/1ps

package tme_tb_record_pkg;

  import tme_tb_pkg::*;
  import tme_tb_coder_pkg::*;

  // ==========================================================================
  // Record layout in 32-byte beats
  // ==========================================================================
  localparam int BEAT_HEADER = 0;
  localparam int BEAT_DESC   = 2;
  localparam int BEAT_DATA   = 32;

  // ==========================================================================
  // Checker
  // ==========================================================================
  class record_checker;

    static function automatic bit record_beat_legal(input int beat);
      return beat == BEAT_HEADER || (beat >= BEAT_DESC && beat < BEAT_DESC + 16) ||
             (beat >= BEAT_DATA && beat < BEAT_DATA + 128);
    endfunction

    // a line in the shared store, both beats committed and nothing in flight
    static function automatic bit store_line(input logic [23:0] pointer, output logic [511:0] line);
      line = '0;
      if (!committed(store_beat(pointer, 0)) || !committed(store_beat(pointer, 1)))
        return 0;
      line = {memory[store_beat(pointer, 1)], memory[store_beat(pointer, 0)]};
      return 1;
    endfunction

    // A header is presented only when its record and every shared-store line
    // that its descriptors name have their write responses. Writes of later
    // pages may still be outstanding.
    static function automatic void header_presented(input int page, input logic [255:0] written);
      logic [255:0] beat_value;
      logic [63:0]  desc;
      for (int b = 1; b < 256; b++)
        if (written[b] && !committed(record_beat(page, b)))
          fail($sformatf("header of page %0d presented before the response to its record beat %0d", page, b));
      for (int j = 0; j < 16; j++) begin
        if (!committed(record_beat(page, BEAT_DESC + j))) begin
          fail($sformatf("header of page %0d presented before the response to descriptor beat %0d", page, j));
          return;
        end
        beat_value = memory[record_beat(page, BEAT_DESC + j)];
        for (int k = 0; k < 4; k++) begin
          desc = beat_value[64 * k +: 64];
          if ((desc[1:0] == 2'd1 || desc[2]) &&
              (!committed(store_beat(desc[27:4], 0)) || !committed(store_beat(desc[27:4], 1))))
            fail($sformatf("header of page %0d presented before the response to the shared-store line %h of line %0d",
                           page, desc[27:4], 4 * j + k));
        end
      end
    endfunction

    // whole record, when its header arrives
    static function automatic void check_record(input int page, input logic [255:0] header,
                                                input logic [255:0] written);
      logic [63:0]  desc [64];
      logic [7:0]   area [4096];
      logic [255:0] beat_value;
      logic [255:0] expected_written;
      logic [511:0] line;
      logic [511:0] stored;
      logic [511:0] bytes;
      logic [511:0] window;
      logic [511:0] decoded;
      dict_t        code_dict;
      dict_t        read_dict;
      int           length;
      bit           raw;
      int           position;
      int           rows;
      int           data_bytes;
      int           counts [8];
      int           key;
      int           copy;
      logic [1:0]   kind;
      bit           inserted;
      bit           collision;
      logic [23:0]  pointer;
      int           offset;
      int           size;
      string        where;
      string        why;
      longint unsigned content;

      where = $sformatf("page %0d (record %0d of epoch %0d)", page, page_number[page], page_epoch[page]);

      // order and state
      if (page_state[page] != PAGE_ACCEPTED) begin
        fail($sformatf("header of %s arrived in state %0d, before its last beat was accepted", where, page_state[page]));
        return;
      end
      if (page_number[page] != epoch_records)
        fail($sformatf("header of %s arrived while record %0d was due", where, epoch_records));

      // descriptors
      for (int j = 0; j < 16; j++) begin
        if (!committed(record_beat(page, BEAT_DESC + j))) begin
          fail($sformatf("%s: descriptor beat %0d not written and acknowledged before the header", where, j));
          return;
        end
        beat_value = memory[record_beat(page, BEAT_DESC + j)];
        for (int k = 0; k < 4; k++)
          desc[4 * j + k] = beat_value[64 * k +: 64];
      end

      // data area
      data_bytes = header[15:0];
      if (data_bytes > 4096) begin
        fail($sformatf("%s: data_bytes %0d", where, data_bytes));
        return;
      end
      rows = (data_bytes + 63) / 64;
      for (int b = 0; b < 4096; b++)
        area[b] = 8'd0;
      for (int r = 0; r < 2 * rows; r++) begin
        if (!committed(record_beat(page, BEAT_DATA + r))) begin
          fail($sformatf("%s: data beat %0d not written and acknowledged before the header", where, r));
          return;
        end
        beat_value = memory[record_beat(page, BEAT_DATA + r)];
        for (int k = 0; k < 32; k++)
          area[32 * r + k] = beat_value[8 * k +: 8];
      end

      expected_written = '0;
      expected_written[BEAT_HEADER] = 1'b1;
      for (int j = 0; j < 16; j++)
        expected_written[BEAT_DESC + j] = 1'b1;
      for (int r = 0; r < 2 * rows; r++)
        expected_written[BEAT_DATA + r] = 1'b1;
      if (written != expected_written)
        fail($sformatf("%s: beats written %h, expected %h", where, written, expected_written));

      // lines in page order
      code_dict = coder::dict_empty();
      read_dict = coder::dict_empty();
      position  = 0;
      for (int c = 0; c < 8; c++)
        counts[c] = 0;

      for (int i = 0; i < 64; i++) begin
        line      = page_data(page, i);
        kind      = desc[i][1:0];
        inserted  = desc[i][2];
        collision = desc[i][3];
        pointer   = desc[i][27:4];
        offset    = desc[i][40:28];
        size      = desc[i][47:41];
        key       = 64 * page + i;
        content   = reference::hash(line);

        if (page_light[page] && kind == 2'd1 && desc[i][63:28] == 36'd0 && desc[i][3:2] == 2'b00 &&
            pointer_line.exists(pointer) && line_pool[pointer_line[pointer]] == line) begin
          counts[1]++;
          duplicates_seen++;
          continue;
        end

        if (desc[i][63:48] != 16'd0)
          fail($sformatf("%s line %0d: descriptor bits [63:48] are %h", where, i, desc[i][63:48]));

        if (line == '0) begin
          if (desc[i] != 64'd0)
            fail($sformatf("%s line %0d: zero line has descriptor %h", where, i, desc[i]));
          counts[0]++;
          continue;
        end

        case (kind)
          2'd0: fail($sformatf("%s line %0d: non-zero line described as zero", where, i));

          2'd1: begin
            counts[1]++;
            duplicates_seen++;
            if (inserted || collision || offset != 0 || size != 0)
              fail($sformatf("%s line %0d: duplicate descriptor %h has stray fields", where, i, desc[i]));
            if (!pointer_line.exists(pointer))
              fail($sformatf("%s line %0d: duplicate of pointer %h, which holds no line of this epoch", where, i, pointer));
            if (!store_line(pointer, stored))
              fail($sformatf("%s line %0d: duplicate of pointer %h, not written and acknowledged", where, i, pointer));
            else if (stored != line)
              fail($sformatf("%s line %0d: duplicate of pointer %h, whose line differs", where, i, pointer));
            if (expect_single_copy && copy_pointer.exists(content) && copy_pointer[content] != pointer)
              fail($sformatf("%s line %0d: duplicate of pointer %h, the line's copy is at %h", where, i, pointer, copy_pointer[content]));
          end

          default: begin
            counts[kind]++;
            coder::code_line(line, code_dict, bytes, length, raw);
            if (kind != (raw ? 2'd3 : 2'd2) || offset != position || size != length)
              fail($sformatf("%s line %0d: kind %0d offset %0d length %0d, expected kind %0d offset %0d length %0d",
                             where, i, kind, offset, size, raw ? 3 : 2, position, length));
            for (int k = 0; k < 64; k++)
              window[8 * k +: 8] = (offset + k < 4096) ? area[offset + k] : 8'd0;
            why = coder::decode_line(window, size, kind == 2'd3, read_dict, decoded);
            if (why != "")
              fail($sformatf("%s line %0d: stored code does not decode: %s", where, i, why));
            else if (decoded != line)
              fail($sformatf("%s line %0d: stored code decodes to another line", where, i));
            for (int k = 0; k < length; k++)
              if (area[position + k] != bytes[8 * k +: 8])
                fail($sformatf("%s line %0d: data byte %0d is %h, expected %h", where, i, position + k,
                               area[position + k], bytes[8 * k +: 8]));
            position += length;

            if (collision)
              counts[7]++;
            if (expect_no_collision && collision)
              fail($sformatf("%s line %0d: collision reported", where, i));

            if (inserted) begin
              counts[6]++;
              inserts_seen++;
              if (!pointer_allowed.exists(pointer) || pointer_allowed[pointer] == 0)
                fail($sformatf("%s line %0d: inserted at pointer %h, not granted or already taken", where, i, pointer));
              else
                pointer_allowed[pointer]--;
              if (!store_line(pointer, stored))
                fail($sformatf("%s line %0d: inserted at pointer %h, not written and acknowledged", where, i, pointer));
              else if (stored != line)
                fail($sformatf("%s line %0d: shared store at pointer %h differs from the line", where, i, pointer));
              if (expect_single_copy && copy_pointer.exists(content))
                fail($sformatf("%s line %0d: inserted again at %h, its copy is at %h", where, i, pointer, copy_pointer[content]));
              pointer_line[pointer] = page_line[key];
              copy_pointer[content] = pointer;
            end else if (pointer != 0) begin
              fail($sformatf("%s line %0d: unique line not inserted has pointer %h", where, i, pointer));
            end
          end
        endcase

        // directed outcome
        if (expect_outcome.exists(key)) begin
          case (expect_outcome[key])
            OUTCOME_DUPLICATE: if (kind != 2'd1)
              fail($sformatf("%s line %0d: expected a duplicate, got kind %0d", where, i, kind));
            OUTCOME_UNIQUE: if (kind < 2'd2)
              fail($sformatf("%s line %0d: expected a unique line, got kind %0d", where, i, kind));
            OUTCOME_INSERTED: if (kind < 2'd2 || !inserted)
              fail($sformatf("%s line %0d: expected an inserted line, got %h", where, i, desc[i]));
            OUTCOME_COLLISION: if (kind < 2'd2 || !collision)
              fail($sformatf("%s line %0d: expected a collision, got %h", where, i, desc[i]));
            OUTCOME_PLAIN: if (kind < 2'd2 || inserted || collision)
              fail($sformatf("%s line %0d: expected unique and not inserted, got %h", where, i, desc[i]));
            default: ;
          endcase
        end

        // Copies in flight together may finish their updates out of order,
        // so only copies well clear of the count limit have a fixed outcome.
        if (saturate_run) begin
          copy = 64 * page_number[page] + i;
          if (copy == 0 && (kind < 2'd2 || !inserted))
            fail($sformatf("%s line %0d: first copy not inserted", where, i));
          if (copy > 0 && copy < count_limit - 1 - 300 && kind != 2'd1)
            fail($sformatf("%s line %0d: copy %0d is not a duplicate", where, i, copy));
          if (copy > 0 && kind != 2'd1 && (kind < 2'd2 || inserted || collision))
            fail($sformatf("%s line %0d: copy %0d is %h, expected a duplicate or unique and not inserted",
                           where, i, copy, desc[i]));
          if (copy > count_limit - 1 + 300 && kind == 2'd1)
            fail($sformatf("%s line %0d: copy %0d past the count limit is a duplicate", where, i, copy));
        end
      end

      // padding of the last row
      for (int b = position; b < 64 * rows; b++)
        if (area[b] != 8'd0)
          fail($sformatf("%s: padding byte %0d is %h", where, b, area[b]));

      // header
      if (data_bytes != position)
        fail($sformatf("%s: header data_bytes %0d, lines take %0d", where, data_bytes, position));
      if (header[23:16] != counts[0] || header[31:24] != counts[1] || header[39:32] != counts[2] ||
          header[47:40] != counts[3] || header[55:48] != counts[6] || header[63:56] != counts[7])
        fail($sformatf("%s: header counts zero %0d dup %0d coded %0d raw %0d inserted %0d collision %0d, descriptors give %0d %0d %0d %0d %0d %0d",
                       where, header[23:16], header[31:24], header[39:32], header[47:40], header[55:48], header[63:56],
                       counts[0], counts[1], counts[2], counts[3], counts[6], counts[7]));
      if (header[95:64] != page_number[page])
        fail($sformatf("%s: header page_number %0d", where, header[95:64]));
      if (header[103:96] != {7'd0, page_tlast[page] != TLAST_NORMAL})
        fail($sformatf("%s: header flags %h", where, header[103:96]));
      if (header[255:104] != '0)
        fail($sformatf("%s: header bytes 13 to 31 are not zero", where));

      // reference model record
      if (page_vector[page] >= 0) begin
        if (header != vector_record[145 * page_vector[page]])
          fail($sformatf("%s: header %h, model %h", where, header, vector_record[145 * page_vector[page]]));
        for (int j = 0; j < 16; j++)
          if (memory[record_beat(page, BEAT_DESC + j)] != vector_record[145 * page_vector[page] + 1 + j])
            fail($sformatf("%s: descriptor beat %0d %h, model %h", where, j,
                           memory[record_beat(page, BEAT_DESC + j)], vector_record[145 * page_vector[page] + 1 + j]));
        for (int r = 0; r < 128; r++) begin
          beat_value = (r < 2 * rows) ? memory[record_beat(page, BEAT_DATA + r)] : '0;
          if (beat_value != vector_record[145 * page_vector[page] + 17 + r])
            fail($sformatf("%s: data beat %0d %h, model %h", where, r, beat_value,
                           vector_record[145 * page_vector[page] + 17 + r]));
        end
      end

      // release the record's beats
      for (int b = 0; b < 256; b++)
        if (memory.exists(record_beat(page, b)))
          memory.delete(record_beat(page, b));
      page_state[page] = PAGE_CHECKED;
      pages_waiting--;
      epoch_records++;
      records_checked++;
      last_record_cycle = core_cycle;
    endfunction

  endclass

endpackage
