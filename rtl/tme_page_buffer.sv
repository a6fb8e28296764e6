// ============================================================================
// tme_page_buffer.sv : circular row store between compressor and store port
// ============================================================================

module tme_page_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [511:0] wr_row,
  input  logic         wr_last,
  output logic [6:0]   wr_free,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_beat,
  output logic [5:0]   out_row,
  output logic         out_page_last,
  input  logic         out_ready
);

  // ==========================================================================
  // Row accounting
  // ==========================================================================

  logic [5:0]  write_row;
  logic [63:0] page_last;
  logic [6:0]  read_beat;
  logic        in_flight;
  logic [5:0]  page_row;
  logic        capture;
  logic        row_done;

  assign row_done = capture & read_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      wr_free   <= 7'd64;
      page_last <= '0;
    end else begin
      if (wr_valid) begin
        write_row            <= write_row + 6'd1;
        page_last[write_row] <= wr_last;
      end
      wr_free <= wr_free - {6'd0, wr_valid} + {6'd0, row_done};
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Reads go out one a cycle without waiting for out_ready. The beat in flight
  // is always read_beat. When the output register cannot take it, the read
  // issued behind it is dropped too and both are read again.
  logic       held_one;
  logic       held_two;
  logic       issue;
  logic [6:0] issue_beat;

  assign held_one   = wr_free != 7'd64;
  assign held_two   = wr_free < 7'd63;
  assign issue      = ~wr_valid & (in_flight ? (~read_beat[0] | held_two) : held_one);
  assign issue_beat = read_beat + {6'd0, in_flight};
  assign capture    = in_flight & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      read_beat <= '0;
      page_row  <= '0;
    end else begin
      in_flight <= issue & (~in_flight | capture);
      if (capture)
        read_beat <= read_beat + 7'd1;
      if (row_done)
        page_row <= page_last[read_beat[6:1]] ? 6'd0 : page_row + 6'd1;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [255:0] low_rdata;
  logic [255:0] high_rdata;

  tme_sram_64x256 u_low (
    .clk   (clk),
    .ce    (wr_valid | (issue & ~issue_beat[0])),
    .we    (wr_valid),
    .addr  (wr_valid ? write_row : issue_beat[6:1]),
    .wdata (wr_row[255:0]),
    .rdata (low_rdata)
  );

  tme_sram_64x256 u_high (
    .clk   (clk),
    .ce    (wr_valid | (issue & issue_beat[0])),
    .we    (wr_valid),
    .addr  (wr_valid ? write_row : issue_beat[6:1]),
    .wdata (wr_row[511:256]),
    .rdata (high_rdata)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic out_clk;

  tme_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // The data flops take their reset value through the select terms
  logic take_low;
  logic take_high;

  assign take_low  = rst_n & ~read_beat[0];
  assign take_high = rst_n & read_beat[0];

  always_ff @(posedge out_clk) begin
    out_data <= ({256{take_low}} & low_rdata) | ({256{take_high}} & high_rdata);
    if (!rst_n) begin
      out_beat      <= 1'b0;
      out_row       <= '0;
      out_page_last <= 1'b0;
    end else begin
      out_beat      <= read_beat[0];
      out_row       <= page_row;
      out_page_last <= page_last[read_beat[6:1]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= capture | (out_valid & ~out_ready);
  end

endmodule
