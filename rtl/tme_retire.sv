// ============================================================================
// tme_retire.sv : page-order retire, descriptors and headers
// ============================================================================

module tme_retire
  import tme_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // order from the dispatch
  input  logic                                   order_push,
  input  logic                                   order_zero,
  input  logic [SLICE_BITS-1:0]                  order_slice,
  output logic                                   order_ready,
  input  logic                                   page_push,
  input  logic [PAGE_BASE_BITS-1:0]              page_push_base,
  input  logic                                   page_close,
  input  logic                                   page_close_framing,
  output logic                                   page_ready,
  input  logic [SLICES-1:0]                      beat0_slice,
  output logic                                   retire_idle,

  // slices
  input  logic [SLICES-1:0]                      slice_result_valid,
  input  logic [SLICES-1:0][LINE_ID_BITS-1:0]    slice_result_line,
  output logic [SLICES-1:0]                      slice_retire_valid,
  input  logic [SLICES-1:0]                      slice_store_valid,
  input  logic [SLICES-1:0]                      slice_store_first,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]       slice_store_data,
  input  logic [SLICES-1:0][1:0]                 slice_store_kind,
  input  logic [SLICES-1:0]                      slice_store_inserted,
  input  logic [SLICES-1:0]                      slice_store_collision,
  input  logic [SLICES-1:0][POINTER_BITS-1:0]    slice_store_pointer,
  input  logic [SLICES-1:0][SLOT_BITS-1:0]       slice_store_slot,

  // compressor
  output logic                                   comp_in_valid,
  output logic [BEAT_BITS-1:0]                   comp_in_data,
  output logic                                   comp_in_last,
  output logic                                   comp_in_page_first,
  output logic                                   comp_flush_valid,
  input  logic [3:0]                             comp_in_free,
  input  logic                                   comp_res_valid,
  input  logic [OFFSET_BITS-1:0]                 comp_res_offset,
  input  logic [CODE_LENGTH_BITS-1:0]            comp_res_length,
  input  logic                                   comp_res_raw,
  input  logic                                   comp_page_valid,
  input  logic [OFFSET_BITS-1:0]                 comp_page_bytes,

  // store port
  output logic                                   line_write_valid,
  output logic [BEAT_BITS-1:0]                   line_write_data,
  output logic [POINTER_BITS-1:0]                line_write_pointer,
  output logic                                   line_write_beat,
  output logic [SLICE_BITS-1:0]                  line_write_slice,
  output logic [SLOT_BITS-1:0]                   line_write_slot,
  input  logic [3:0]                             line_write_free,
  output logic                                   row_base_push,
  output logic [PAGE_BASE_BITS-1:0]              row_base,
  output logic                                   desc_valid,
  output logic [PAGE_BASE_BITS-1:0]              desc_base,
  output logic [3:0]                             desc_index,
  output logic [BEAT_BITS-1:0]                   desc_data,
  input  logic                                   desc_ready,
  output logic                                   header_valid,
  output logic [PAGE_BASE_BITS-1:0]              header_base,
  output logic [HEADER_FIELDS-1:0]               header_data,
  input  logic                                   header_ready
);

  localparam int QUEUE_INDEX_BITS = $clog2(LINE_QUEUE);

  // ==========================================================================
  // Result capture
  // ==========================================================================

  logic [SLICES-1:0]                   result_valid;
  logic [SLICES-1:0][LINE_ID_BITS-1:0] result_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= slice_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_line <= slice_result_line;
  end

  // ==========================================================================
  // Order queue
  // ==========================================================================

  logic [LINE_IDS-1:0]       entry_zero;
  logic [LINE_IDS-1:0]       entry_resolved;
  // Mapped to flip-flops entry by entry. As a memory, synthesis would join
  // its 256 fixed reads into one wide port and number the bits anew.
  (* mem2reg *)
  logic [SLICE_BITS-1:0]     entry_slice [LINE_IDS];
  logic [LINE_ID_BITS-1:0]   order_tail;
  logic [LINE_ID_BITS-1:0]   order_head;
  logic [LINE_ID_BITS-2:0]   behind_half;
  logic [LINE_ID_BITS:0]     order_count;
  logic                      pop;

  assign order_ready = !order_count[LINE_ID_BITS];
  assign behind_half = order_head[LINE_ID_BITS-1:1] + (LINE_ID_BITS - 1)'(order_head[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail  <= '0;
      order_head  <= '0;
      order_count <= '0;
    end else begin
      order_tail  <= order_tail + {7'd0, order_push};
      order_head  <= order_head + {7'd0, pop};
      order_count <= order_count + {8'd0, order_push} - {8'd0, pop};
    end
  end

  // a zero line is resolved when it is queued
  logic [LINE_IDS-1:0] tail_select;
  logic [LINE_IDS-1:0] result_select;

  always_comb begin
    tail_select             = '0;
    tail_select[order_tail] = order_push;
    result_select           = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (result_valid[k]) begin
        result_select[result_line[k]] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < LINE_IDS; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (tail_select[i]) begin
        entry_zero[i]     <= order_zero;
        entry_slice[i]    <= order_slice;
        entry_resolved[i] <= order_zero;
      end else if (result_select[i]) begin
        entry_resolved[i] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  // The head entry is registered for the next cycle. A pop selects the entry
  // behind the head, so the mux address never waits for the decision. The
  // head and the entry behind it always sit in opposite halves (even and odd
  // ids), so each half needs one read.
  typedef struct packed {
    logic                  resolved;
    logic                  zero;
    logic [SLICE_BITS-1:0] slice;
  } order_entry_t;

  order_entry_t          entry_even [LINE_IDS/2];
  order_entry_t          entry_odd  [LINE_IDS/2];
  order_entry_t          read_even;
  order_entry_t          read_odd;
  order_entry_t          read_head;
  order_entry_t          read_behind;
  logic                  head_valid;
  logic                  head_resolved;
  logic                  head_zero;
  logic [SLICE_BITS-1:0] head_slice;

  for (genvar i = 0; i < LINE_IDS / 2; i++) begin : g_half
    assign entry_even[i] = '{resolved: entry_resolved[2*i],
                             zero:     entry_zero[2*i],
                             slice:    entry_slice[2*i]};
    assign entry_odd[i]  = '{resolved: entry_resolved[2*i+1],
                             zero:     entry_zero[2*i+1],
                             slice:    entry_slice[2*i+1]};
  end

  assign read_even   = entry_even[behind_half];
  assign read_odd    = entry_odd[order_head[LINE_ID_BITS-1:1]];
  assign read_head   = order_head[0] ? read_odd : read_even;
  assign read_behind = order_head[0] ? read_even : read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= (order_count > 9'd1);
    end else begin
      head_valid <= (order_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_resolved <= read_behind.resolved;
      head_zero     <= read_behind.zero;
      head_slice    <= read_behind.slice;
    end else begin
      head_resolved <= read_head.resolved;
      head_zero     <= read_head.zero;
      head_slice    <= read_head.slice;
    end
  end

  // ==========================================================================
  // Retire decision
  // ==========================================================================

  logic [LINE_INDEX_BITS-1:0] pop_index;
  logic                       pop_page_end;
  logic [3:0]                 comp_reserved;
  logic [3:0]                 write_reserved;
  logic [4:0]                 desc_reserved;
  logic [4:0]                 comp_room;
  logic [4:0]                 write_room;
  logic [5:0]                 desc_room;
  logic [4:0]                 line_queue_count;
  logic                       retired_last;
  logic                       zero_pop;
  logic                       slice_pop;

  assign pop_page_end = &pop_index;
  assign comp_room    = {1'b0, comp_in_free} - {1'b0, comp_reserved};
  assign write_room   = {1'b0, line_write_free} - {1'b0, write_reserved};
  assign desc_room    = 6'(LINE_QUEUE) - {1'b0, line_queue_count} - {1'b0, desc_reserved};

  // Every slice line may turn out unique and inserted, so room for both
  // beats is held in the compressor and in the write queue until the beats
  // arrive. A page end also holds a place for the flush.
  assign zero_pop  = head_valid & head_zero & (desc_room != '0) &
                     (!pop_page_end | (comp_room != '0));

  assign slice_pop = head_valid & !head_zero & head_resolved & !retired_last &
                     !beat0_slice[head_slice] & (desc_room != '0) &
                     (write_room >= 5'd2) &
                     (comp_room >= (pop_page_end ? 5'd3 : 5'd2));

  assign pop = zero_pop | slice_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_index          <= '0;
      retired_last       <= 1'b0;
      slice_retire_valid <= '0;
    end else begin
      pop_index    <= pop_index + {5'd0, pop};
      retired_last <= slice_pop;
      for (int k = 0; k < SLICES; k++) begin
        slice_retire_valid[k] <= slice_pop & (head_slice == SLICE_BITS'(k));
      end
    end
  end

  // ==========================================================================
  // Store delay line
  // ==========================================================================

  logic [STORE_DELAY-1:0]  stage_valid;
  logic [STORE_DELAY-1:0]  stage_zero;
  logic [SLICE_BITS-1:0]   stage_slice [STORE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STORE_DELAY-2:0], pop};
    end
  end

  always_ff @(posedge clk) begin
    stage_zero     <= {stage_zero[STORE_DELAY-2:0], head_zero};
    stage_slice[0] <= head_slice;
    for (int s = 1; s < STORE_DELAY; s++) begin
      stage_slice[s] <= stage_slice[s-1];
    end
  end

  // ==========================================================================
  // Store bus capture
  // ==========================================================================

  typedef struct packed {
    logic [BEAT_BITS-1:0]    data;
    logic [1:0]              kind;
    logic                    inserted;
    logic                    collision;
    logic [POINTER_BITS-1:0] pointer;
    logic [SLOT_BITS-1:0]    slot;
  } store_beat_t;

  store_beat_t [SLICES-1:0] slice_beat;
  store_beat_t [SLICES-1:0] capture;
  store_beat_t [SLICES-1:0] chain;
  store_beat_t              store;
  logic [SLICES-1:0]        capture_valid;
  logic [SLICES-1:0]        capture_first;
  logic                     store_valid;
  logic                     store_first;

  // Each slice's beat is captured beside its pins. An idle slice drives
  // zeros, and its capture loads them once after its last beat and in
  // reset, so the captures join one OR chain and a single bus runs the
  // strip.
  for (genvar k = 0; k < SLICES; k++) begin : g_capture
    logic capture_gclk;

    assign slice_beat[k] = '{data:      slice_store_data[k],
                             kind:      slice_store_kind[k],
                             inserted:  slice_store_inserted[k],
                             collision: slice_store_collision[k],
                             pointer:   slice_store_pointer[k],
                             slot:      slice_store_slot[k]};

    tme_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (slice_store_valid[k] | capture_valid[k] | !rst_n),
      .test_enable (scan_en),
      .gclk        (capture_gclk)
    );

    always_ff @(posedge capture_gclk) begin
      capture[k] <= slice_beat[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_first <= '0;
    end else begin
      capture_valid <= slice_store_valid;
      capture_first <= slice_store_first;
    end
  end

  assign chain[0] = capture[0];

  for (genvar k = 1; k < SLICES; k++) begin : g_join
    tme_bus_join #(
      .WIDTH ($bits(store_beat_t))
    ) u_join (
      .bus_in  (chain[k-1]),
      .beat    (capture[k]),
      .bus_out (chain[k])
    );
  end

  assign store       = chain[SLICES-1];
  assign store_valid = |capture_valid;
  assign store_first = |capture_first;

  // ==========================================================================
  // Store beats
  // ==========================================================================

  logic                       emerge;
  logic                       emerge_zero;
  logic                       beat0;
  logic                       beat1;
  logic                       beat0_unique;
  logic [LINE_INDEX_BITS-1:0] emerge_index;
  logic                       emerge_page_end;
  logic                       page_has_unique;
  logic                       later_unique;
  logic                       later_inserted;
  logic                       later_flush;
  logic [SLICE_BITS-1:0]      later_slice;
  logic [SLOT_BITS-1:0]       later_slot;
  logic [POINTER_BITS-1:0]    later_pointer;
  logic [2:0]                 page_write_pointer;
  logic [2:0]                 emerge_page;
  logic [2:0]                 build_page;
  // Mapped to flip-flops entry by entry. As a memory, synthesis would take
  // emerge_page and build_page into its read ports and copy them.
  (* mem2reg *)
  logic [PAGE_BASE_BITS-1:0]  page_base_entry [PAGE_QUEUE];
  logic [PAGE_QUEUE-1:0]      page_framing_entry;

  assign emerge          = stage_valid[STORE_DELAY-1];
  assign emerge_zero     = stage_zero[STORE_DELAY-1];
  assign emerge_page_end = &emerge_index;
  assign beat0           = emerge & !emerge_zero;
  assign beat1           = store_valid & !store_first;
  assign beat0_unique    = beat0 & (store.kind == KIND_CODED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emerge_index    <= '0;
      page_has_unique <= 1'b0;
      later_flush     <= 1'b0;
      emerge_page     <= '0;
    end else begin
      later_flush <= beat0 & emerge_page_end;
      if (emerge) begin
        emerge_index <= emerge_index + 1'b1;
      end
      if (emerge && emerge_page_end) begin
        page_has_unique <= 1'b0;
        emerge_page     <= emerge_page + 1'b1;
      end else if (beat0_unique) begin
        page_has_unique <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat0) begin
      later_unique   <= (store.kind == KIND_CODED);
      later_inserted <= store.inserted;
      later_slice    <= stage_slice[STORE_DELAY-1];
      later_slot     <= store.slot;
      later_pointer  <= store.pointer;
    end
  end

  // compressor
  assign comp_in_valid      = beat0_unique | (beat1 & later_unique);
  assign comp_in_data       = store.data;
  assign comp_in_last       = beat1;
  assign comp_in_page_first = beat0_unique & !page_has_unique;
  assign comp_flush_valid   = (emerge & emerge_zero & emerge_page_end) | later_flush;

  // record rows of this page start with its first unique line
  assign row_base_push = comp_in_page_first;
  assign row_base      = page_base_entry[emerge_page];

  // shared-store write
  assign line_write_valid   = (beat0 & store.inserted) | (beat1 & later_inserted);
  assign line_write_data    = store.data;
  assign line_write_pointer = beat1 ? later_pointer : store.pointer;
  assign line_write_beat    = beat1;
  assign line_write_slice   = later_slice;
  assign line_write_slot    = later_slot;

  // ==========================================================================
  // Reservations
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_reserved  <= '0;
      write_reserved <= '0;
      desc_reserved  <= '0;
    end else begin
      comp_reserved  <= comp_reserved
                        + (slice_pop ? 4'd2 : 4'd0)
                        + {3'd0, pop & pop_page_end}
                        - {3'd0, beat0} - {3'd0, beat1} - {3'd0, comp_flush_valid};
      write_reserved <= write_reserved + (slice_pop ? 4'd2 : 4'd0)
                        - {3'd0, beat0} - {3'd0, beat1};
      desc_reserved  <= desc_reserved + {4'd0, pop} - {4'd0, emerge};
    end
  end

  assign retire_idle = (order_count == '0) & (stage_valid == '0) & !store_valid;

  // ==========================================================================
  // Page queue
  // ==========================================================================

  logic [3:0] page_count;

  assign page_ready = !page_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_write_pointer <= '0;
    end else begin
      page_write_pointer <= page_write_pointer + {2'd0, page_push};
    end
  end

  always_ff @(posedge clk) begin
    if (page_push) begin
      page_base_entry[page_write_pointer] <= page_push_base;
    end
    if (page_close) begin
      page_framing_entry[page_write_pointer - 1'b1] <= page_close_framing;
    end
  end

  // ==========================================================================
  // Line and result queues
  // ==========================================================================

  typedef struct packed {
    logic [1:0]              kind;
    logic                    inserted;
    logic                    collision;
    logic [POINTER_BITS-1:0] pointer;
  } line_desc_t;

  typedef struct packed {
    logic [OFFSET_BITS-1:0]      offset;
    logic [CODE_LENGTH_BITS-1:0] length;
    logic                        raw;
  } code_result_t;

  line_desc_t   line_queue [LINE_QUEUE];
  line_desc_t   line_new;
  line_desc_t   line_head;
  logic [QUEUE_INDEX_BITS-1:0] line_write_index;
  logic [QUEUE_INDEX_BITS-1:0] line_read_index;
  code_result_t result_queue [RESULT_QUEUE];
  code_result_t result_head;
  logic [QUEUE_INDEX_BITS-1:0] result_write_index;
  logic [QUEUE_INDEX_BITS-1:0] result_read_index;
  logic [4:0]                  result_count;
  logic         build;
  logic         build_unique;

  always_comb begin
    line_new = '0;
    if (!emerge_zero) begin
      line_new.kind      = store.kind;
      line_new.inserted  = store.inserted;
      line_new.collision = store.collision;
      line_new.pointer   = store.pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_index   <= '0;
      line_read_index    <= '0;
      line_queue_count   <= '0;
      result_write_index <= '0;
      result_read_index  <= '0;
      result_count       <= '0;
    end else begin
      line_write_index   <= line_write_index + QUEUE_INDEX_BITS'(emerge);
      line_read_index    <= line_read_index + QUEUE_INDEX_BITS'(build);
      line_queue_count   <= line_queue_count + {4'd0, emerge} - {4'd0, build};
      result_write_index <= result_write_index + QUEUE_INDEX_BITS'(comp_res_valid);
      result_read_index  <= result_read_index + QUEUE_INDEX_BITS'(build & build_unique);
      result_count       <= result_count + {4'd0, comp_res_valid}
                            - {4'd0, build & build_unique};
    end
  end

  always_ff @(posedge clk) begin
    if (emerge) begin
      line_queue[line_write_index] <= line_new;
    end
    if (comp_res_valid) begin
      result_queue[result_write_index] <= '{offset: comp_res_offset,
                                            length: comp_res_length,
                                            raw:    comp_res_raw};
    end
  end

  assign line_head    = line_queue[line_read_index];
  assign result_head  = result_queue[result_read_index];
  assign build_unique = (line_head.kind == KIND_CODED);

  // ==========================================================================
  // Descriptor build
  // ==========================================================================

  logic [LINE_INDEX_BITS-1:0]   build_index;
  logic                         build_page_end;
  logic [DESCRIPTOR_FIELDS-1:0] descriptor;
  logic [DESCRIPTOR_FIELDS-1:0] desc_slot [4];
  logic                         header_pending;

  assign build_page_end = &build_index;

  assign build = (line_queue_count != '0) & (!build_unique | (result_count != '0)) &
                 !desc_valid & !(build_page_end & header_pending);

  always_comb begin
    descriptor        = '0;
    descriptor[1:0]   = line_head.kind;
    descriptor[2]     = line_head.inserted;
    descriptor[3]     = line_head.collision;
    descriptor[27:4]  = line_head.pointer;
    if (build_unique) begin
      descriptor[1:0]   = result_head.raw ? KIND_RAW : KIND_CODED;
      descriptor[40:28] = result_head.offset;
      descriptor[47:41] = result_head.length;
    end
  end

  // a page queue entry is freed when its page finishes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_count <= '0;
    end else begin
      page_count <= page_count + {3'd0, page_push} - {3'd0, build & build_page_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_index <= '0;
      build_page  <= '0;
      desc_valid  <= 1'b0;
    end else begin
      if (build) begin
        build_index <= build_index + 1'b1;
      end
      if (build && build_page_end) begin
        build_page <= build_page + 1'b1;
      end
      if (build && build_index[1:0] == 2'd3) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      desc_slot[build_index[1:0]] <= descriptor;
    end
    if (build && build_index[1:0] == 2'd3) begin
      desc_base  <= page_base_entry[build_page];
      desc_index <= build_index[5:2];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_desc_data
    assign desc_data[64*s +: 64] = {{(64 - DESCRIPTOR_FIELDS){1'b0}}, desc_slot[s]};
  end

  // ==========================================================================
  // Page counts and header
  // ==========================================================================

  logic [6:0]  zero_lines;
  logic [6:0]  duplicate_lines;
  logic [6:0]  coded_lines;
  logic [6:0]  raw_lines;
  logic [6:0]  inserted_lines;
  logic [6:0]  collision_lines;
  logic [6:0]  zero_next;
  logic [6:0]  duplicate_next;
  logic [6:0]  coded_next;
  logic [6:0]  raw_next;
  logic [6:0]  inserted_next;
  logic [6:0]  collision_next;
  logic [31:0] page_number;

  assign zero_next      = zero_lines + {6'd0, descriptor[1:0] == KIND_ZERO};
  assign duplicate_next = duplicate_lines + {6'd0, descriptor[1:0] == KIND_DUPLICATE};
  assign coded_next     = coded_lines + {6'd0, descriptor[1:0] == KIND_CODED};
  assign raw_next       = raw_lines + {6'd0, descriptor[1:0] == KIND_RAW};
  assign inserted_next  = inserted_lines + {6'd0, descriptor[2]};
  assign collision_next = collision_lines + {6'd0, descriptor[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_lines      <= '0;
      duplicate_lines <= '0;
      coded_lines     <= '0;
      raw_lines       <= '0;
      inserted_lines  <= '0;
      collision_lines <= '0;
    end else if (build) begin
      zero_lines      <= build_page_end ? '0 : zero_next;
      duplicate_lines <= build_page_end ? '0 : duplicate_next;
      coded_lines     <= build_page_end ? '0 : coded_next;
      raw_lines       <= build_page_end ? '0 : raw_next;
      inserted_lines  <= build_page_end ? '0 : inserted_next;
      collision_lines <= build_page_end ? '0 : collision_next;
    end
  end

  // header fields wait here for the page byte count
  logic [6:0]               header_zero;
  logic [6:0]               header_duplicate;
  logic [6:0]               header_coded;
  logic [6:0]               header_raw;
  logic [6:0]               header_inserted;
  logic [6:0]               header_collision;
  logic [31:0]              header_page;
  logic                     header_framing;
  logic [OFFSET_BITS-1:0]   page_bytes_queue [PAGE_BYTES_QUEUE];
  logic                     page_bytes_write;
  logic                     page_bytes_read;
  logic [1:0]               page_bytes_count;
  logic [OFFSET_BITS-1:0]   page_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      page_number    <= '0;
    end else begin
      if (build && build_page_end) begin
        header_pending <= 1'b1;
        page_number    <= page_number + 1'b1;
      end else if (header_valid && header_ready) begin
        header_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build && build_page_end) begin
      header_zero      <= zero_next;
      header_duplicate <= duplicate_next;
      header_coded     <= coded_next;
      header_raw       <= raw_next;
      header_inserted  <= inserted_next;
      header_collision <= collision_next;
      header_page      <= page_number;
      header_framing   <= page_framing_entry[build_page];
      header_base      <= page_base_entry[build_page];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_bytes_write <= 1'b0;
      page_bytes_read  <= 1'b0;
      page_bytes_count <= '0;
    end else begin
      page_bytes_write <= page_bytes_write ^ comp_page_valid;
      page_bytes_read  <= page_bytes_read ^ (header_valid & header_ready);
      page_bytes_count <= page_bytes_count + {1'b0, comp_page_valid}
                          - {1'b0, header_valid & header_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (comp_page_valid) begin
      page_bytes_queue[page_bytes_write] <= comp_page_bytes;
    end
  end

  assign page_bytes = page_bytes_queue[page_bytes_read];

  // the page's last descriptor beat goes to the store port ahead of its header
  assign header_valid = header_pending & (page_bytes_count != '0) & !desc_valid;

  assign header_data = {7'd0, header_framing,
                        header_page,
                        1'b0, header_collision,
                        1'b0, header_inserted,
                        1'b0, header_raw,
                        1'b0, header_coded,
                        1'b0, header_duplicate,
                        1'b0, header_zero,
                        3'd0, page_bytes};

endmodule
