// ============================================================================
// tme_store_port.sv : AXI4 master for candidate reads and record writes
// ============================================================================

module tme_store_port
  import tme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [STORE_BASE_BITS-1:0]          store_base,

  // AXI4 master
  output logic [ADDR_BITS-1:0]                m_axi_awaddr,
  output logic                                m_axi_awvalid,
  input  logic                                m_axi_awready,
  output logic [BEAT_BITS-1:0]                m_axi_wdata,
  output logic                                m_axi_wvalid,
  input  logic                                m_axi_wready,
  input  logic [1:0]                          m_axi_bresp,
  input  logic                                m_axi_bvalid,
  // kept apart from core_alive of the register block, which has the same
  // next state
  (* keep *)
  output logic                                m_axi_bready,
  output logic [7:0]                          m_axi_arid,
  output logic [ADDR_BITS-1:0]                m_axi_araddr,
  output logic                                m_axi_arvalid,
  input  logic                                m_axi_arready,
  input  logic [7:0]                          m_axi_rid,
  input  logic [BEAT_BITS-1:0]                m_axi_rdata,
  input  logic [1:0]                          m_axi_rresp,
  input  logic                                m_axi_rvalid,
  output logic                                m_axi_rready,

  // candidate reads
  input  logic [SLICES-1:0]                   slice_cand_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   slice_cand_entry,
  input  logic [SLICES-1:0][POINTER_BITS-1:0] slice_cand_pointer,
  output logic [SLICES-1:0]                   slice_cand_credit,
  output logic [SLICES-1:0]                   slice_cand_rvalid,
  output logic [ENTRY_BITS-1:0]               cand_rentry,
  output logic [BEAT_BITS-1:0]                cand_rdata,
  output logic                                cand_rerror,
  input  logic [SLICES-1:0]                   slice_cand_rcredit,
  input  logic [SLICES-1:0]                   slice_axi_error,

  // write acknowledge
  output logic [SLICES-1:0]                   slice_retire_ack_valid,
  output logic [SLOT_BITS-1:0]                retire_ack_slot,

  // shared-store lines from the retire
  input  logic                                line_write_valid,
  input  logic [BEAT_BITS-1:0]                line_write_data,
  input  logic [POINTER_BITS-1:0]             line_write_pointer,
  input  logic                                line_write_beat,
  input  logic [SLICE_BITS-1:0]               line_write_slice,
  input  logic [SLOT_BITS-1:0]                line_write_slot,
  output logic [3:0]                          line_write_free,

  // record writes from the retire
  input  logic                                row_base_push,
  input  logic [PAGE_BASE_BITS-1:0]           row_base,
  input  logic                                desc_valid,
  input  logic [PAGE_BASE_BITS-1:0]           desc_base,
  input  logic [3:0]                          desc_index,
  input  logic [BEAT_BITS-1:0]                desc_data,
  output logic                                desc_ready,
  input  logic                                header_valid,
  input  logic [PAGE_BASE_BITS-1:0]           header_base,
  input  logic [HEADER_FIELDS-1:0]            header_data,
  output logic                                header_ready,

  // record rows from the page buffer
  input  logic                                row_valid,
  input  logic [BEAT_BITS-1:0]                row_data,
  input  logic                                row_beat,
  input  logic [5:0]                          row_index,
  input  logic                                row_page_last,
  output logic                                row_ready,

  // status
  output logic                                axi_error,
  output logic [31:0]                         page_count,
  output logic                                store_idle
);

  localparam int WRITE_TAGS     = 256;  // writes waiting for BRESP
  localparam int ACK_TAGS       = 64;   // shared-store lines waiting for BRESP
  localparam int TAG_INDEX_BITS = $clog2(WRITE_TAGS);
  localparam int ACK_INDEX_BITS = $clog2(ACK_TAGS);

  // ==========================================================================
  // Candidate request queues
  // ==========================================================================

  typedef struct packed {
    logic [ENTRY_BITS-1:0]   entry;
    logic [POINTER_BITS-1:0] pointer;
  } request_t;

  localparam int REQUEST_BITS = $bits(request_t);

  request_t                request_entry [SLICES][REQUEST_QUEUE];
  logic [1:0]              request_count [SLICES];
  logic [SLICES-1:0]       request_queued;
  logic [REQUEST_BITS-1:0] request_offer [SLICES];
  logic [SLICES-1:0]       ar_win;

  // an empty queue passes a new request straight to the arbiter
  for (genvar k = 0; k < SLICES; k++) begin : g_request
    logic     write_pointer;
    logic     read_pointer;
    logic     push;
    logic     pull;
    request_t incoming;

    assign incoming          = '{entry: slice_cand_entry[k], pointer: slice_cand_pointer[k]};
    assign request_queued[k] = (request_count[k] != '0);
    assign request_offer[k]  = request_queued[k]   ? request_entry[k][read_pointer] :
                               slice_cand_valid[k] ? incoming                       : '0;
    assign push = slice_cand_valid[k] & (request_queued[k] | !ar_win[k]);
    assign pull = ar_win[k] & request_queued[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer    <= 1'b0;
        read_pointer     <= 1'b0;
        request_count[k] <= '0;
      end else begin
        write_pointer    <= write_pointer ^ push;
        read_pointer     <= read_pointer ^ pull;
        request_count[k] <= request_count[k] + {1'b0, push} - {1'b0, pull};
      end
    end

    // Every new request is written, also one that the arbiter takes at once.
    // That entry stays free, because the write pointer does not move, and the
    // write enable needs no grant.
    always_ff @(posedge clk) begin
      if (slice_cand_valid[k]) begin
        request_entry[k][write_pointer] <= incoming;
      end
    end
  end

  // ==========================================================================
  // Read address channel
  // ==========================================================================

  // The requests from the slices cross the strip, and the latency leaves no
  // cycle for a register on the way, so cand_valid must reach the output
  // registers through few gates. The round-robin order is held in registered
  // masks (ar_ahead[k] marks the slices served before slice k), and the
  // queued requests, ar_next_valid and ar_load are settled early. A new
  // request then only clears the slices behind it and gates the last AND-OR.
  logic [SLICES-1:0]       ar_ahead [SLICES];
  logic [SLICES-1:0]       ar_open;
  logic [SLICES-1:0]       ar_open_load;
  logic [SLICES-1:0]       ar_open_hold;
  logic [SLICES-1:0]       ar_clear;
  logic [SLICES-1:0]       ar_win_load;
  logic [SLICES-1:0]       ar_win_hold;
  logic [SLICES-1:0]       ar_grant;
  logic                    ar_take;
  logic                    ar_load;
  logic                    ar_next_valid;
  logic                    ar_next_load;
  logic [7:0]              ar_next_id;
  logic [POINTER_BITS-1:0] ar_next_pointer;
  logic [SLICE_BITS-1:0]   take_slice;
  logic [SLICE_BITS-1:0]   take_slice_load;
  logic [SLICE_BITS-1:0]   take_slice_hold;
  request_t                take_load;
  request_t                take_hold;

  // Each request makes two reads, beat 0 and then beat 1. arready steers only
  // the load of the output register; a granted request waits in the next
  // register while the output register is busy.
  assign ar_load = !m_axi_arvalid | (m_axi_arready & m_axi_araddr[0]);

  // order after a grant to slice g, from g + 1 round to g
  function automatic logic [SLICES-1:0] ahead_after(int k, int j);
    for (int g = 0; g < SLICES; g++) begin
      ahead_after[g] = (j + SLICES - 1 - g) % SLICES < (k + SLICES - 1 - g) % SLICES;
    end
  endfunction

  // round robin, slice 0 first after reset
  for (genvar k = 0; k < SLICES; k++) begin : g_order
    for (genvar j = 0; j < SLICES; j++) begin : g_ahead
      if (j == k) begin : g_self
        assign ar_ahead[k][j] = 1'b0;
      end else begin : g_other
        logic ahead;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            ahead <= (j < k);
          end else if (ar_take) begin
            ahead <= |(ar_grant & ahead_after(k, j));
          end
        end

        assign ar_ahead[k][j] = ahead;
      end
    end
  end

  // early terms
  for (genvar k = 0; k < SLICES; k++) begin : g_open
    assign ar_open[k]      = !ar_next_valid & !(|(ar_ahead[k] & request_queued));
    assign ar_open_load[k] = ar_open[k] & ar_load;
    assign ar_open_hold[k] = ar_open[k] & !ar_load;
  end

  // late terms
  for (genvar k = 0; k < SLICES; k++) begin : g_win
    assign ar_clear[k]    = !(|(ar_ahead[k] & slice_cand_valid));
    assign ar_win[k]      = ar_open[k] & ar_clear[k];
    assign ar_win_load[k] = ar_open_load[k] & ar_clear[k];
    assign ar_win_hold[k] = ar_open_hold[k] & ar_clear[k];
    assign ar_grant[k]    = ar_win[k] & (request_queued[k] | slice_cand_valid[k]);
  end

  assign ar_take      = !ar_next_valid & ((|request_queued) | (|slice_cand_valid));
  assign ar_next_load = !ar_load & ar_take;

  // one-hot select of the winning offer, zero when no slice wins
  always_comb begin
    logic [REQUEST_BITS-1:0] offer_load;
    logic [REQUEST_BITS-1:0] offer_hold;

    offer_load      = '0;
    offer_hold      = '0;
    take_slice      = '0;
    take_slice_load = '0;
    take_slice_hold = '0;
    for (int k = 0; k < SLICES; k++) begin
      offer_load      = offer_load | ({REQUEST_BITS{ar_win_load[k]}} & request_offer[k]);
      offer_hold      = offer_hold | ({REQUEST_BITS{ar_win_hold[k]}} & request_offer[k]);
      take_slice      = take_slice | ({SLICE_BITS{ar_grant[k]}} & SLICE_BITS'(k));
      take_slice_load = take_slice_load | ({SLICE_BITS{ar_grant[k] & ar_load}} & SLICE_BITS'(k));
      take_slice_hold = take_slice_hold | ({SLICE_BITS{ar_grant[k] & !ar_load}} & SLICE_BITS'(k));
    end
    take_load = request_t'(offer_load);
    take_hold = request_t'(offer_hold);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cand_credit <= '0;
    end else begin
      slice_cand_credit <= ar_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      ar_next_valid <= 1'b0;
    end else begin
      m_axi_arvalid <= ar_load ? ar_next_valid | ar_take : m_axi_arvalid;
      ar_next_valid <= !ar_load & (ar_next_valid | ar_take);
    end
  end

  // The taken request is zero unless ar_load is high and ar_next_valid low,
  // so it is ORed into the output register as the last gate.
  always_ff @(posedge clk) begin
    m_axi_arid   <= {take_slice_load, take_load.entry}
                    | ({8{ar_load & ar_next_valid}} & ar_next_id)
                    | ({8{!ar_load}} & m_axi_arid);
    m_axi_araddr <= {{STORE_BASE_BITS{1'b0}}, take_load.pointer, 1'b0}
                    | ({ADDR_BITS{ar_load & ar_next_valid}} & {store_base, ar_next_pointer, 1'b0})
                    | ({ADDR_BITS{ar_load & !ar_next_valid}} & {store_base, {(POINTER_BITS + 1){1'b0}}})
                    | ({ADDR_BITS{!ar_load}} & {m_axi_araddr[ADDR_BITS-1:1], m_axi_araddr[0] | m_axi_arready});
    if (ar_next_load) begin
      ar_next_id      <= {take_slice_hold, take_hold.entry};
      ar_next_pointer <= take_hold.pointer;
    end
  end

  // ==========================================================================
  // Read data channel
  // ==========================================================================

  logic                  r_valid;
  logic [7:0]            r_id;
  logic [BEAT_BITS-1:0]  r_data;
  logic [1:0]            r_resp;
  logic [SLICES-1:0]     rcredit_return;
  logic [2:0]            r_credit      [SLICES];
  logic [2:0]            r_credit_next [SLICES];
  logic                  r_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid        <= 1'b0;
      rcredit_return <= '0;
    end else begin
      r_valid        <= m_axi_rvalid & m_axi_rready;
      rcredit_return <= slice_cand_rcredit;
    end
  end

  always_ff @(posedge clk) begin
    r_id   <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_rdata
    assign slice_cand_rvalid[k] = r_valid & (r_id[7:6] == SLICE_BITS'(k));
    assign r_credit_next[k]     = r_credit[k] - {2'd0, slice_cand_rvalid[k]}
                                  + {2'd0, rcredit_return[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r_credit[k] <= 3'(CAND_CREDITS);
      end else begin
        r_credit[k] <= r_credit_next[k];
      end
    end
  end

  assign cand_rentry = r_id[ENTRY_BITS-1:0];
  assign cand_rdata  = r_data;
  assign cand_rerror = (r_resp != 2'b00);

  // a beat taken while rready is high lands in the capture register one
  // cycle later, so every slice keeps one spare credit
  always_comb begin
    r_open = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      r_open = r_open & (r_credit_next[k] >= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= r_open;
    end
  end

  // ==========================================================================
  // Shared-store line queue
  // ==========================================================================

  typedef struct packed {
    logic [POINTER_BITS-1:0] pointer;
    logic                    beat;
    logic [SLICE_BITS-1:0]   slice;
    logic [SLOT_BITS-1:0]    slot;
  } line_tag_t;

  logic [BEAT_BITS-1:0] line_data  [LINE_WRITE_QUEUE];
  line_tag_t            line_tag   [LINE_WRITE_QUEUE];
  logic [2:0]           line_write_index;
  logic [2:0]           line_read_index;
  logic [3:0]           line_count;
  line_tag_t            line_head;
  logic                 line_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_index <= '0;
      line_read_index  <= '0;
      line_count       <= '0;
    end else begin
      line_write_index <= line_write_index + {2'd0, line_write_valid};
      line_read_index  <= line_read_index + {2'd0, line_pop};
      line_count       <= line_count + {3'd0, line_write_valid} - {3'd0, line_pop};
    end
  end

  for (genvar e = 0; e < LINE_WRITE_QUEUE; e++) begin : g_line
    logic line_gclk;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      ((line_write_valid && line_write_index == 3'(e)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (line_gclk)
    );

    logic [BEAT_BITS-1:0] stored_data;
    line_tag_t            stored_tag;

    always_ff @(posedge line_gclk) begin
      stored_data <= line_write_data;
      stored_tag  <= '{pointer: line_write_pointer,
                       beat:    line_write_beat,
                       slice:   line_write_slice,
                       slot:    line_write_slot};
    end

    assign line_data[e] = stored_data;
    assign line_tag[e]  = stored_tag;
  end

  assign line_head       = line_tag[line_read_index];
  assign line_write_free = 4'(LINE_WRITE_QUEUE) - line_count;

  // ==========================================================================
  // Row base queue
  // ==========================================================================

  logic [PAGE_BASE_BITS-1:0] row_base_entry [ROW_BASE_QUEUE];
  logic [1:0]                row_base_write;
  logic [1:0]                row_base_read;
  logic                      row_page_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_base_write <= '0;
      row_base_read  <= '0;
    end else begin
      row_base_write <= row_base_write + {1'b0, row_base_push};
      row_base_read  <= row_base_read + {1'b0, row_page_done};
    end
  end

  always_ff @(posedge clk) begin
    if (row_base_push) begin
      row_base_entry[row_base_write] <= row_base;
    end
  end

  // ==========================================================================
  // Write tags
  // ==========================================================================

  logic [WRITE_TAGS-1:0] tag_ack;
  logic [WRITE_TAGS-1:0] tag_header;
  logic [TAG_INDEX_BITS-1:0] tag_write_index;
  logic [TAG_INDEX_BITS-1:0] tag_read_index;
  logic [TAG_INDEX_BITS:0]   tag_count;
  logic [TAG_INDEX_BITS:0]   tag_count_next;
  logic [SLICE_BITS+SLOT_BITS-1:0] ack_entry [ACK_TAGS];
  logic [ACK_INDEX_BITS-1:0] ack_write_index;
  logic [ACK_INDEX_BITS-1:0] ack_read_index;
  logic [ACK_INDEX_BITS:0]   ack_count;
  logic                  b_valid;
  logic [1:0]            b_resp;
  logic                  b_ack;
  logic                  write_push;
  logic                  push_ack;
  logic                  push_header;

  assign b_ack          = b_valid & tag_ack[tag_read_index];
  assign tag_count_next = tag_count + (TAG_INDEX_BITS + 1)'(write_push)
                          - (TAG_INDEX_BITS + 1)'(b_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_index <= '0;
      tag_read_index  <= '0;
      tag_count       <= '0;
      ack_write_index <= '0;
      ack_read_index  <= '0;
      ack_count       <= '0;
    end else begin
      tag_write_index <= tag_write_index + TAG_INDEX_BITS'(write_push);
      tag_read_index  <= tag_read_index + TAG_INDEX_BITS'(b_valid);
      tag_count       <= tag_count_next;
      ack_write_index <= ack_write_index + ACK_INDEX_BITS'(push_ack);
      ack_read_index  <= ack_read_index + ACK_INDEX_BITS'(b_ack);
      ack_count       <= ack_count + (ACK_INDEX_BITS + 1)'(push_ack)
                         - (ACK_INDEX_BITS + 1)'(b_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      tag_ack[tag_write_index]    <= push_ack;
      tag_header[tag_write_index] <= push_header;
    end
    if (push_ack) begin
      ack_entry[ack_write_index] <= {line_head.slice, line_head.slot};
    end
  end

  // ==========================================================================
  // Write response channel
  // ==========================================================================

  logic [SLICES-1:0] slice_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid      <= 1'b0;
      m_axi_bready <= 1'b0;
      slice_error  <= '0;
    end else begin
      b_valid      <= m_axi_bvalid & m_axi_bready;
      m_axi_bready <= 1'b1;
      slice_error  <= slice_axi_error;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_retire_ack_valid <= '0;
      page_count             <= '0;
      axi_error              <= 1'b0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_retire_ack_valid[k] <= b_ack &
                                     (ack_entry[ack_read_index][SLOT_BITS +: SLICE_BITS] == SLICE_BITS'(k));
      end
      if (b_valid && tag_header[tag_read_index]) begin
        page_count <= page_count + 1'b1;
      end
      axi_error <= (b_valid & (b_resp != 2'b00)) | (|slice_error);
    end
  end

  always_ff @(posedge clk) begin
    if (b_ack) begin
      retire_ack_slot <= ack_entry[ack_read_index][SLOT_BITS-1:0];
    end
  end

  // ==========================================================================
  // Header hold
  // ==========================================================================

  // A header leaves only after every earlier write has its response: first
  // the shared-store beats queued ahead of it and the rows of its page must
  // issue, then the writes outstanding at that point must all answer. Headers
  // wait for their responses in a queue, so that later pages keep the write
  // channel busy for that time.
  localparam int HEADER_QUEUE      = 2;
  localparam int HEADER_INDEX_BITS = $clog2(HEADER_QUEUE);

  logic [PAGE_BASE_BITS-1:0]    header_base_q  [HEADER_QUEUE];
  logic [HEADER_FIELDS-1:0]     header_data_q  [HEADER_QUEUE];
  logic [TAG_INDEX_BITS:0]      drain_count    [HEADER_QUEUE];
  logic [HEADER_INDEX_BITS-1:0] header_write_index;
  logic [HEADER_INDEX_BITS-1:0] header_read_index;
  logic [HEADER_INDEX_BITS:0]   header_fill;
  logic                         header_held;
  logic                         header_rows;
  logic [3:0]                   header_line_wait;
  logic [2:0]                   row_pages_done;
  logic                         header_accept;
  logic                         header_issued;
  logic                         header_go;
  logic                         header_settle;

  // the newest header settles while older ones drain
  assign header_ready  = !header_held & (header_fill != (HEADER_INDEX_BITS + 1)'(HEADER_QUEUE));
  assign header_accept = header_valid & header_ready;
  assign header_settle = header_held & (header_line_wait == '0) &
                         (!header_rows | (row_pages_done != '0));
  assign header_go     = (header_fill != '0) & !(header_held & (header_fill == 1)) &
                         (drain_count[header_read_index] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_held        <= 1'b0;
      header_line_wait   <= '0;
      header_write_index <= '0;
      header_read_index  <= '0;
      header_fill        <= '0;
      row_pages_done     <= '0;
    end else begin
      if (header_accept) begin
        header_held      <= 1'b1;
        header_line_wait <= line_count - {3'd0, line_pop};
      end else if (header_settle) begin
        header_held <= 1'b0;
      end else if (line_pop && header_line_wait != '0) begin
        header_line_wait <= header_line_wait - 1'b1;
      end

      header_write_index <= header_write_index + HEADER_INDEX_BITS'(header_accept);
      header_read_index  <= header_read_index + HEADER_INDEX_BITS'(header_issued);
      header_fill        <= header_fill + (HEADER_INDEX_BITS + 1)'(header_accept)
                            - (HEADER_INDEX_BITS + 1)'(header_issued);

      row_pages_done <= row_pages_done + {2'd0, row_page_done}
                        - {2'd0, header_settle & header_rows};
    end
  end

  // Every response counts down each waiting header. The settling header's
  // count is loaded when it settles, which already takes this cycle's
  // response.
  for (genvar h = 0; h < HEADER_QUEUE; h++) begin : g_header
    logic settling;

    assign settling = header_settle & (header_write_index == HEADER_INDEX_BITS'(h + 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_count[h] <= '0;
      end else if (settling) begin
        drain_count[h] <= tag_count_next;
      end else if (b_valid && drain_count[h] != '0) begin
        drain_count[h] <= drain_count[h] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      header_base_q[header_write_index] <= header_base;
      header_data_q[header_write_index] <= header_data;
      header_rows                       <= (header_data[OFFSET_BITS-1:0] != '0);
    end
  end

  // ==========================================================================
  // Write arbitration
  // ==========================================================================

  logic                 aw_next_valid;
  logic [ADDR_BITS-1:0] aw_next_addr;
  logic                 w_next_valid;
  logic [BEAT_BITS-1:0] w_next_data;
  logic                 write_open;
  logic                 line_ready;
  logic                 pick_line;
  logic                 pick_desc;
  logic                 pick_row;
  logic [ADDR_BITS-1:0] push_addr;
  logic [BEAT_BITS-1:0] push_data;

  assign write_open = !aw_next_valid & !w_next_valid & !tag_count[TAG_INDEX_BITS];
  assign line_ready = (line_count != '0) & (!line_head.beat | !ack_count[ACK_INDEX_BITS]);

  // header, then shared-store lines, descriptors and rows
  assign header_issued = write_open & header_go;
  assign pick_line     = write_open & !header_go & line_ready;
  assign pick_desc     = write_open & !header_go & !line_ready & desc_valid;
  assign pick_row      = write_open & !header_go & !line_ready & !desc_valid & row_valid;

  assign write_push    = header_issued | pick_line | pick_desc | pick_row;
  assign push_ack      = pick_line & line_head.beat;
  assign push_header   = header_issued;
  assign line_pop      = pick_line;
  assign desc_ready    = pick_desc;
  assign row_ready     = pick_row;
  assign row_page_done = pick_row & row_page_last & row_beat;

  always_comb begin
    push_addr = '0;
    push_data = '0;
    if (header_issued) begin
      push_addr = {header_base_q[header_read_index], HEADER_BEAT};
      push_data = {{(BEAT_BITS - HEADER_FIELDS){1'b0}}, header_data_q[header_read_index]};
    end
    if (pick_line) begin
      push_addr = {store_base, line_head.pointer, line_head.beat};
      push_data = line_data[line_read_index];
    end
    if (pick_desc) begin
      push_addr = {desc_base, DESCRIPTOR_BEAT + {4'd0, desc_index}};
      push_data = desc_data;
    end
    if (pick_row) begin
      push_addr = {row_base_entry[row_base_read], DATA_BEAT + {1'b0, row_index, row_beat}};
      push_data = row_data;
    end
  end

  // ==========================================================================
  // Write address and data channels
  // ==========================================================================

  // Each channel has an output register and a next register. The ready input
  // only steers their loads, and a push needs both next registers empty.
  logic aw_load;
  logic w_load;

  assign aw_load = !m_axi_awvalid | m_axi_awready;
  assign w_load  = !m_axi_wvalid | m_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      aw_next_valid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
      w_next_valid  <= 1'b0;
    end else begin
      if (aw_load) begin
        m_axi_awvalid <= aw_next_valid | write_push;
        aw_next_valid <= 1'b0;
      end else if (write_push) begin
        aw_next_valid <= 1'b1;
      end
      if (w_load) begin
        m_axi_wvalid <= w_next_valid | write_push;
        w_next_valid <= 1'b0;
      end else if (write_push) begin
        w_next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      m_axi_awaddr <= aw_next_valid ? aw_next_addr : push_addr;
    end else if (write_push) begin
      aw_next_addr <= push_addr;
    end
    if (w_load) begin
      m_axi_wdata <= w_next_valid ? w_next_data : push_data;
    end else if (write_push) begin
      w_next_data <= push_data;
    end
  end

  assign store_idle = (line_count == '0) & (tag_count == '0) & !aw_next_valid & !w_next_valid &
                      !m_axi_awvalid & !m_axi_wvalid;

endmodule
