// ============================================================================
// tme_compress.sv : dictionary coder and row packer of unique lines
// ============================================================================

module tme_compress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_page_first,
  output logic [3:0]   in_free,
  input  logic         flush_valid,

  output logic         res_valid,
  output logic [12:0]  res_offset,
  output logic [6:0]   res_length,
  // kept apart from line_raw_q, which has the same next state
  (* keep *)
  output logic         res_raw,
  output logic         page_valid,
  output logic [12:0]  page_bytes,

  output logic         wr_valid,
  output logic [511:0] wr_row,
  output logic         wr_last,
  input  logic [6:0]   wr_free
);

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic         pop;
  logic         head_valid;
  logic         head_flush;
  logic         head_first;
  logic         head_last;
  logic [255:0] head_data;

  tme_compress_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_beat  (in_valid),
    .push_flush (flush_valid),
    .push_first (in_page_first),
    .push_last  (in_last),
    .push_data  (in_data),
    .free       (in_free),
    .pop        (pop),
    .head_valid (head_valid),
    .head_flush (head_flush),
    .head_first (head_first),
    .head_last  (head_last),
    .head_data  (head_data)
  );

  // ==========================================================================
  // Match stages
  // ==========================================================================

  logic [15:0]  match_type;
  logic [31:0]  match_index;
  logic [6:0]   match_nibbles;
  logic [255:0] resolve_data;
  logic         resolve_flush;
  logic         resolve_last;
  logic         resolve_valid;
  logic         resolve_move;
  logic [255:0] s1_data;

  tme_compress_match u_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_words    (head_data),
    .head_first    (head_first),
    .head_flush    (head_flush),
    .head_last     (head_last),
    .pop           (pop),
    .advance       (resolve_move),
    .resolve_words (resolve_data),
    .resolve_flush (resolve_flush),
    .resolve_last  (resolve_last),
    .code_type     (match_type),
    .code_index    (match_index),
    .beat_nibbles  (match_nibbles),
    .code_words    (s1_data)
  );

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic s1_valid;
  logic s1_flush;
  logic s1_last;
  logic s2_valid;
  logic s2_flush;
  logic s2_last;
  logic take;
  logic s1_move;

  assign s1_move      = s1_valid & (~s2_valid | take);
  assign resolve_move = resolve_valid & (~s1_valid | s1_move);
  assign pop          = head_valid & (~resolve_valid | resolve_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
    end else begin
      resolve_valid <= pop | (resolve_valid & ~resolve_move);
      s1_valid      <= resolve_move | (s1_valid & ~s1_move);
      s2_valid      <= s1_move | (s2_valid & ~take);
    end
  end

  // ==========================================================================
  // Code register
  // ==========================================================================

  logic         s1_clk;
  logic [15:0]  s1_type;
  logic [31:0]  s1_index;
  logic [6:0]   s1_nibbles;

  tme_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (resolve_move | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_flush   <= 1'b0;
      s1_last    <= 1'b0;
      s1_data    <= '0;
      s1_type    <= '0;
      s1_index   <= '0;
      s1_nibbles <= '0;
    end else begin
      s1_flush   <= resolve_flush;
      s1_last    <= resolve_last;
      s1_data    <= resolve_data;
      s1_type    <= match_type;
      s1_index   <= match_index;
      s1_nibbles <= match_nibbles;
    end
  end

  // ==========================================================================
  // Pack stage
  // ==========================================================================

  logic [271:0] packed_bits;

  tme_compress_pack u_pack (
    .words       (s1_data),
    .code_type   (s1_type),
    .code_index  (s1_index),
    .packed_bits (packed_bits)
  );

  // ==========================================================================
  // Raw decision
  // ==========================================================================

  // A line is decided when beat 0 waits in the piece register and beat 1 in
  // the code register. Beat 1 then enters the piece register already raw.
  logic [6:0] s2_nibbles;
  logic       s2_beat0;
  logic       s2_beat1;
  logic       s2_end;
  logic       partner;
  logic [7:0] line_nibbles;
  logic       line_raw;
  logic [6:0] line_bytes;

  assign s2_beat0     = s2_valid & ~s2_flush & ~s2_last;
  assign s2_beat1     = s2_valid & ~s2_flush & s2_last;
  assign s2_end       = s2_valid & s2_flush;
  assign partner      = s1_valid & ~s1_flush & s1_last;
  assign line_nibbles = {1'b0, s2_nibbles} + {1'b0, s1_nibbles};
  assign line_raw     = line_nibbles > 8'd128;
  assign line_bytes   = line_raw ? 7'd64 : 7'((9'(line_nibbles) + 9'd1) >> 1);

  // ==========================================================================
  // Piece register
  // ==========================================================================

  logic         s2_clk;
  logic         s2_raw_clk;
  logic [271:0] s2_code;
  logic [255:0] s2_raw;

  tme_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_move | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  tme_clock_gate u_s2_raw_gate (
    .clk         (clk),
    .enable      ((s1_move & ~s1_flush & ~s1_last) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s2_raw_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_flush   <= 1'b0;
      s2_last    <= 1'b0;
      s2_nibbles <= '0;
      s2_code    <= '0;
    end else begin
      s2_flush   <= s1_flush;
      s2_last    <= s1_last;
      s2_nibbles <= s1_nibbles;
      if (s2_beat0 & partner & line_raw)
        s2_code <= {16'd0, s1_data};
      else
        s2_code <= packed_bits;
    end
  end

  always_ff @(posedge s2_raw_clk) begin
    if (!rst_n)
      s2_raw <= '0;
    else
      s2_raw <= s1_data;
  end

  // ==========================================================================
  // Row control
  // ==========================================================================

  // The row register holds a finished row until it is known whether the page
  // goes on, because only then is the row's last flag known. Bytes beyond the
  // row end wait in the spill register.
  logic         full;
  logic [13:0]  page_nibbles;
  (* keep *)
  logic         line_raw_q;
  logic         line_odd_q;
  logic [6:0]   fill;
  logic         fill_zero;
  logic         room;
  logic         ready;
  logic         append;
  logic         finish;
  logic         write;

  assign fill      = page_nibbles[6:0];
  assign fill_zero = fill == 7'd0;
  assign room      = wr_free != 7'd0;
  assign ready     = s2_beat1 | (s2_beat0 & partner);
  assign append    = ready & (~full | room);
  assign finish    = s2_end & (full ? (fill_zero & room) : (fill_zero | room));
  assign take      = append | finish;
  assign write     = full ? (room & (~fill_zero | append | finish)) : (finish & ~fill_zero);

  // ==========================================================================
  // Row append
  // ==========================================================================

  logic [271:0] piece;
  logic [6:0]   piece_nibbles;
  logic [511:0] rotated;
  logic         row_wraps;
  logic [511:0] row_mask;
  logic [271:0] spill_mask;
  logic         row_clear;
  logic [511:0] row_base;
  logic [511:0] row_next;
  logic [271:0] spill_next;
  logic [511:0] row_q;
  logic [271:0] spill_q;

  always_comb begin
    if (s2_beat0) begin
      piece         = line_raw ? {16'd0, s2_raw} : s2_code;
      piece_nibbles = line_raw ? 7'd64 : s2_nibbles;
    end else begin
      piece         = s2_code;
      piece_nibbles = line_raw_q ? 7'd64 : s2_nibbles + {6'd0, line_odd_q};
    end
  end

  always_comb begin
    logic [511:0] ring;

    ring = {240'd0, piece};
    for (int k = 0; k < 7; k++)
      if (fill[k])
        ring = (ring << (4 << k)) | (ring >> (512 - (4 << k)));
    rotated = ring;

    for (int n = 0; n < 128; n++)
      row_mask[4*n +: 4] = {4{ready && (7'(n) >= fill)}};

    for (int n = 0; n < 68; n++)
      spill_mask[4*n +: 4] = {4{rst_n && (7'(n) < fill)}};
  end

  // The mask uses ready rather than append to keep wr_free off the data
  // path. The row register loads without append only when ready is low.
  // Both registers take their reset value through these paths.
  assign row_clear  = finish | ~rst_n;
  assign row_wraps  = ({1'b0, fill} + {1'b0, piece_nibbles}) > 8'd127;
  assign row_base   = full ? {240'd0, spill_q} : row_q;
  assign row_next   = row_clear ? '0 : (row_base | (rotated & row_mask));
  assign spill_next = rotated[271:0] & spill_mask;

  logic row_clk;
  logic spill_clk;

  tme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (append | write | finish | ~rst_n),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  tme_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (append | ~rst_n),
    .test_enable (scan_en),
    .gclk        (spill_clk)
  );

  always_ff @(posedge row_clk)
    row_q <= row_next;

  always_ff @(posedge spill_clk)
    spill_q <= spill_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full         <= 1'b0;
      page_nibbles <= '0;
      line_raw_q   <= 1'b0;
      line_odd_q   <= 1'b0;
    end else begin
      if (finish) begin
        full         <= 1'b0;
        page_nibbles <= '0;
      end else if (append) begin
        full         <= row_wraps;
        page_nibbles <= page_nibbles + {7'd0, piece_nibbles};
      end else if (write) begin
        full         <= 1'b0;
      end

      if (append & s2_beat0) begin
        line_raw_q <= line_raw;
        line_odd_q <= line_nibbles[0];
      end
    end
  end

  assign wr_valid = write;
  assign wr_row   = row_q;
  assign wr_last  = write & finish;

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_offset <= '0;
      res_length <= '0;
      res_raw    <= 1'b0;
      page_valid <= 1'b0;
      page_bytes <= '0;
    end else begin
      res_valid  <= append & s2_beat0;
      page_valid <= finish;
      if (append & s2_beat0) begin
        res_offset <= page_nibbles[13:1];
        res_length <= line_bytes;
        res_raw    <= line_raw;
      end
      if (finish)
        page_bytes <= page_nibbles[13:1];
    end
  end

endmodule
