// ============================================================================
// tme_top.sv : Cottontail-TME engine top level
// ============================================================================

module tme_top
  import tme_pkg::*;
(
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  // scan_in[18:17] are read only once the top's own chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  // AXI4-Stream slave
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [26:0]  s_axis_tuser,
  output logic         s_axis_tready,

  // AXI4 master
  output logic [39:5]  m_axi_awaddr,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [7:0]   m_axi_arid,
  output logic [39:5]  m_axi_araddr,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [7:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic         ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [7:0]   ahb_haddr,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clock;
  logic fab_clock;
  logic core_reset_n;
  logic fab_reset_n;

  tme_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  tme_clock_mux u_fab_clock_mux (
    .clk_func (fab_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (fab_clock)
  );

  tme_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[16]),
    .rst_n_out (core_reset_n)
  );

  tme_reset_sync u_fab_reset_sync (
    .clk       (fab_clock),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19]),
    .rst_n_out (fab_reset_n)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // Each slice takes its reset from a flop of its own beside its rst_n pin,
  // and the reset crosses the strip in a cycle of its own. Synthesis merges
  // the four flops, which share one input, unless each is kept. They hold
  // the reset active high, because a kept flop that loads core_reset_n as it
  // is would absorb m_axi_bready and core_alive, which are the same register.
  logic [SLICES-1:0] slice_reset;
  logic [SLICES-1:0] slice_reset_n;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge core_clock) begin
      slice_reset[k] <= !core_reset_n;
    end

    assign slice_reset_n[k] = !slice_reset[k];
  end

  // ==========================================================================
  // Slice buses
  // ==========================================================================

  logic [SLICES-1:0]                   line_valid;
  logic                                line_first;
  logic [BEAT_BITS-1:0]                line_data;
  logic [LINE_ID_BITS-1:0]             line_id;
  logic [BUCKET_BITS-1:0]              line_bucket;
  logic [TAG_BITS-1:0]                 line_tag;
  logic [SLICES-1:0]                   line_credit;
  logic [SLICES-1:0]                   cand_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]   cand_entry;
  logic [SLICES-1:0][POINTER_BITS-1:0] cand_pointer;
  logic [SLICES-1:0]                   cand_credit;
  logic [SLICES-1:0]                   cand_rvalid;
  logic [ENTRY_BITS-1:0]               cand_rentry;
  logic [BEAT_BITS-1:0]                cand_rdata;
  logic                                cand_rerror;
  logic [SLICES-1:0]                   cand_rcredit;
  logic [SLICES-1:0]                   store_valid;
  logic [SLICES-1:0]                   store_first;
  logic [SLICES-1:0][BEAT_BITS-1:0]    store_data;
  logic [SLICES-1:0][1:0]              store_kind;
  logic [SLICES-1:0]                   store_inserted;
  logic [SLICES-1:0]                   store_collision;
  logic [SLICES-1:0][POINTER_BITS-1:0] store_pointer;
  logic [SLICES-1:0][SLOT_BITS-1:0]    store_slot;
  logic [SLICES-1:0]                   result_valid;
  logic [SLICES-1:0][LINE_ID_BITS-1:0] result_line;
  // the slice collision results wait for the collision status bit
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0]                   result_collision;
  // verilator lint_on UNUSEDSIGNAL
  logic [SLICES-1:0]                   result_extent_free;
  logic [SLICES-1:0]                   result_swept;
  logic [SLICES-1:0]                   result_axi_error;
  logic [SLICES-1:0]                   retire_valid;
  logic [SLICES-1:0]                   retire_ack_valid;
  logic [SLOT_BITS-1:0]                retire_ack_slot;
  logic [SLICES-1:0]                   pointer_valid;
  logic [POINTER_BITS-1:0]             pointer_base;
  logic [LENGTH_BITS-1:0]              pointer_length;
  logic                                pointer_purge;

  // ==========================================================================
  // Slices
  // ==========================================================================

  tme_slice u_slice0 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n[0]),
    .line_valid         (line_valid[0]),
    .line_first         (line_first),
    .line_data          (line_data),
    .line_id            (line_id),
    .line_bucket        (line_bucket),
    .line_tag           (line_tag),
    .line_credit        (line_credit[0]),
    .cand_valid         (cand_valid[0]),
    .cand_entry         (cand_entry[0]),
    .cand_pointer       (cand_pointer[0]),
    .cand_credit        (cand_credit[0]),
    .cand_rvalid        (cand_rvalid[0]),
    .cand_rentry        (cand_rentry),
    .cand_rdata         (cand_rdata),
    .cand_rerror        (cand_rerror),
    .cand_rcredit       (cand_rcredit[0]),
    .store_valid        (store_valid[0]),
    .store_first        (store_first[0]),
    .store_data         (store_data[0]),
    .store_kind         (store_kind[0]),
    .store_inserted     (store_inserted[0]),
    .store_collision    (store_collision[0]),
    .store_pointer      (store_pointer[0]),
    .store_slot         (store_slot[0]),
    .result_valid       (result_valid[0]),
    .result_line        (result_line[0]),
    .result_collision   (result_collision[0]),
    .result_extent_free (result_extent_free[0]),
    .result_swept       (result_swept[0]),
    .result_axi_error   (result_axi_error[0]),
    .retire_valid       (retire_valid[0]),
    .retire_ack_valid   (retire_ack_valid[0]),
    .retire_ack_slot    (retire_ack_slot),
    .pointer_valid      (pointer_valid[0]),
    .pointer_base       (pointer_base),
    .pointer_length     (pointer_length),
    .pointer_purge      (pointer_purge),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  tme_slice u_slice1 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n[1]),
    .line_valid         (line_valid[1]),
    .line_first         (line_first),
    .line_data          (line_data),
    .line_id            (line_id),
    .line_bucket        (line_bucket),
    .line_tag           (line_tag),
    .line_credit        (line_credit[1]),
    .cand_valid         (cand_valid[1]),
    .cand_entry         (cand_entry[1]),
    .cand_pointer       (cand_pointer[1]),
    .cand_credit        (cand_credit[1]),
    .cand_rvalid        (cand_rvalid[1]),
    .cand_rentry        (cand_rentry),
    .cand_rdata         (cand_rdata),
    .cand_rerror        (cand_rerror),
    .cand_rcredit       (cand_rcredit[1]),
    .store_valid        (store_valid[1]),
    .store_first        (store_first[1]),
    .store_data         (store_data[1]),
    .store_kind         (store_kind[1]),
    .store_inserted     (store_inserted[1]),
    .store_collision    (store_collision[1]),
    .store_pointer      (store_pointer[1]),
    .store_slot         (store_slot[1]),
    .result_valid       (result_valid[1]),
    .result_line        (result_line[1]),
    .result_collision   (result_collision[1]),
    .result_extent_free (result_extent_free[1]),
    .result_swept       (result_swept[1]),
    .result_axi_error   (result_axi_error[1]),
    .retire_valid       (retire_valid[1]),
    .retire_ack_valid   (retire_ack_valid[1]),
    .retire_ack_slot    (retire_ack_slot),
    .pointer_valid      (pointer_valid[1]),
    .pointer_base       (pointer_base),
    .pointer_length     (pointer_length),
    .pointer_purge      (pointer_purge),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  tme_slice u_slice2 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n[2]),
    .line_valid         (line_valid[2]),
    .line_first         (line_first),
    .line_data          (line_data),
    .line_id            (line_id),
    .line_bucket        (line_bucket),
    .line_tag           (line_tag),
    .line_credit        (line_credit[2]),
    .cand_valid         (cand_valid[2]),
    .cand_entry         (cand_entry[2]),
    .cand_pointer       (cand_pointer[2]),
    .cand_credit        (cand_credit[2]),
    .cand_rvalid        (cand_rvalid[2]),
    .cand_rentry        (cand_rentry),
    .cand_rdata         (cand_rdata),
    .cand_rerror        (cand_rerror),
    .cand_rcredit       (cand_rcredit[2]),
    .store_valid        (store_valid[2]),
    .store_first        (store_first[2]),
    .store_data         (store_data[2]),
    .store_kind         (store_kind[2]),
    .store_inserted     (store_inserted[2]),
    .store_collision    (store_collision[2]),
    .store_pointer      (store_pointer[2]),
    .store_slot         (store_slot[2]),
    .result_valid       (result_valid[2]),
    .result_line        (result_line[2]),
    .result_collision   (result_collision[2]),
    .result_extent_free (result_extent_free[2]),
    .result_swept       (result_swept[2]),
    .result_axi_error   (result_axi_error[2]),
    .retire_valid       (retire_valid[2]),
    .retire_ack_valid   (retire_ack_valid[2]),
    .retire_ack_slot    (retire_ack_slot),
    .pointer_valid      (pointer_valid[2]),
    .pointer_base       (pointer_base),
    .pointer_length     (pointer_length),
    .pointer_purge      (pointer_purge),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  tme_slice u_slice3 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n[3]),
    .line_valid         (line_valid[3]),
    .line_first         (line_first),
    .line_data          (line_data),
    .line_id            (line_id),
    .line_bucket        (line_bucket),
    .line_tag           (line_tag),
    .line_credit        (line_credit[3]),
    .cand_valid         (cand_valid[3]),
    .cand_entry         (cand_entry[3]),
    .cand_pointer       (cand_pointer[3]),
    .cand_credit        (cand_credit[3]),
    .cand_rvalid        (cand_rvalid[3]),
    .cand_rentry        (cand_rentry),
    .cand_rdata         (cand_rdata),
    .cand_rerror        (cand_rerror),
    .cand_rcredit       (cand_rcredit[3]),
    .store_valid        (store_valid[3]),
    .store_first        (store_first[3]),
    .store_data         (store_data[3]),
    .store_kind         (store_kind[3]),
    .store_inserted     (store_inserted[3]),
    .store_collision    (store_collision[3]),
    .store_pointer      (store_pointer[3]),
    .store_slot         (store_slot[3]),
    .result_valid       (result_valid[3]),
    .result_line        (result_line[3]),
    .result_collision   (result_collision[3]),
    .result_extent_free (result_extent_free[3]),
    .result_swept       (result_swept[3]),
    .result_axi_error   (result_axi_error[3]),
    .retire_valid       (retire_valid[3]),
    .retire_ack_valid   (retire_ack_valid[3]),
    .retire_ack_slot    (retire_ack_slot),
    .pointer_valid      (pointer_valid[3]),
    .pointer_base       (pointer_base),
    .pointer_length     (pointer_length),
    .pointer_purge      (pointer_purge),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // ==========================================================================
  // Unit wiring
  // ==========================================================================

  logic                      core_ready;
  logic                      ingest_valid;
  logic                      ingest_zero;
  logic [FP_BITS-1:0]        ingest_fingerprint;
  logic                      ingest_page_first;
  logic                      ingest_page_last;
  logic [PAGE_BASE_BITS-1:0] ingest_page_base;
  logic                      ingest_page_framing;
  logic [BEAT_BITS-1:0]      ingest_data;
  logic                      send_beat0;
  logic                      send_beat1;
  logic                      drop_zero;
  logic                      framing_error;

  logic                      order_push;
  logic                      order_zero;
  logic [SLICE_BITS-1:0]     order_slice;
  logic                      order_ready;
  logic                      page_push;
  logic [PAGE_BASE_BITS-1:0] page_push_base;
  logic                      page_close;
  logic                      page_close_framing;
  logic                      page_ready;
  logic [SLICES-1:0]         beat0_slice;
  logic                      retire_idle;
  logic                      store_idle;

  logic                      ext_valid;
  logic                      ext_ready;
  logic [POINTER_BITS-1:0]   ext_base;
  logic [LENGTH_BITS-1:0]    ext_length;
  logic                      free_push_valid;
  logic [POINTER_BITS-1:0]   free_push_base;
  logic [LENGTH_BITS-1:0]    free_push_length;
  logic                      free_empty;
  logic                      free_full;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]                free_level;
  // verilator lint_on UNUSEDSIGNAL
  logic                      purge_valid;
  logic [POINTER_BITS-1:0]   purge_base;
  logic [LENGTH_BITS-1:0]    purge_length;
  logic                      purge_busy;
  logic                      purge_done;
  logic [STORE_BASE_BITS-1:0] store_base;
  logic                      axi_error;
  logic [31:0]               page_count;

  logic                      comp_in_valid;
  logic [BEAT_BITS-1:0]      comp_in_data;
  logic                      comp_in_last;
  logic                      comp_in_page_first;
  logic                      comp_flush_valid;
  logic [3:0]                comp_in_free;
  logic                      comp_res_valid;
  logic [OFFSET_BITS-1:0]    comp_res_offset;
  logic [CODE_LENGTH_BITS-1:0] comp_res_length;
  logic                      comp_res_raw;
  logic                      comp_page_valid;
  logic [OFFSET_BITS-1:0]    comp_page_bytes;
  logic                      buffer_wr_valid;
  logic [2*BEAT_BITS-1:0]    buffer_wr_row;
  logic                      buffer_wr_last;
  logic [6:0]                buffer_wr_free;
  logic                      row_valid;
  logic [BEAT_BITS-1:0]      row_data;
  logic                      row_beat;
  logic [5:0]                row_index;
  logic                      row_page_last;
  logic                      row_ready;

  logic                      line_write_valid;
  logic [BEAT_BITS-1:0]      line_write_data;
  logic [POINTER_BITS-1:0]   line_write_pointer;
  logic                      line_write_beat;
  logic [SLICE_BITS-1:0]     line_write_slice;
  logic [SLOT_BITS-1:0]      line_write_slot;
  logic [3:0]                line_write_free;
  logic                      row_base_push;
  logic [PAGE_BASE_BITS-1:0] row_base;
  logic                      desc_valid;
  logic [PAGE_BASE_BITS-1:0] desc_base;
  logic [3:0]                desc_index;
  logic [BEAT_BITS-1:0]      desc_data;
  logic                      desc_ready;
  logic                      header_valid;
  logic [PAGE_BASE_BITS-1:0] header_base;
  logic [HEADER_FIELDS-1:0]  header_data;
  logic                      header_ready;

  // ==========================================================================
  // Ingest and dispatch
  // ==========================================================================

  tme_ingest u_ingest (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .line_valid        (ingest_valid),
    .line_zero         (ingest_zero),
    .line_fingerprint  (ingest_fingerprint),
    .line_page_first   (ingest_page_first),
    .line_page_last    (ingest_page_last),
    .line_page_base    (ingest_page_base),
    .line_page_framing (ingest_page_framing),
    .line_data         (ingest_data),
    .line_send_beat0   (send_beat0),
    .line_send_beat1   (send_beat1),
    .line_drop         (drop_zero),
    .framing_error     (framing_error)
  );

  tme_dispatch u_dispatch (
    .clk                      (core_clock),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .line_valid               (ingest_valid),
    .line_zero                (ingest_zero),
    .line_fingerprint         (ingest_fingerprint),
    .line_page_first          (ingest_page_first),
    .line_page_last           (ingest_page_last),
    .line_page_base           (ingest_page_base),
    .line_page_framing        (ingest_page_framing),
    .line_data                (ingest_data),
    .line_send_beat0          (send_beat0),
    .line_send_beat1          (send_beat1),
    .line_drop                (drop_zero),
    .slice_line_valid         (line_valid),
    .slice_line_first         (line_first),
    .slice_line_data          (line_data),
    .slice_line_id            (line_id),
    .slice_line_bucket        (line_bucket),
    .slice_line_tag           (line_tag),
    .slice_line_credit        (line_credit),
    .slice_pointer_valid      (pointer_valid),
    .slice_pointer_base       (pointer_base),
    .slice_pointer_length     (pointer_length),
    .slice_pointer_purge      (pointer_purge),
    .slice_result_extent_free (result_extent_free),
    .slice_result_swept       (result_swept),
    .order_push               (order_push),
    .order_zero               (order_zero),
    .order_slice              (order_slice),
    .order_ready              (order_ready),
    .page_push                (page_push),
    .page_push_base           (page_push_base),
    .page_close               (page_close),
    .page_close_framing       (page_close_framing),
    .page_ready               (page_ready),
    .beat0_slice              (beat0_slice),
    .retire_idle              (retire_idle),
    .store_idle               (store_idle),
    .ext_valid                (ext_valid),
    .ext_base                 (ext_base),
    .ext_length               (ext_length),
    .ext_ready                (ext_ready),
    .purge_valid              (purge_valid),
    .purge_base               (purge_base),
    .purge_length             (purge_length),
    .purge_busy               (purge_busy),
    .purge_done               (purge_done),
    .core_ready               (core_ready)
  );

  // ==========================================================================
  // Retire
  // ==========================================================================

  tme_retire u_retire (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .order_push            (order_push),
    .order_zero            (order_zero),
    .order_slice           (order_slice),
    .order_ready           (order_ready),
    .page_push             (page_push),
    .page_push_base        (page_push_base),
    .page_close            (page_close),
    .page_close_framing    (page_close_framing),
    .page_ready            (page_ready),
    .beat0_slice           (beat0_slice),
    .retire_idle           (retire_idle),
    .slice_result_valid    (result_valid),
    .slice_result_line     (result_line),
    .slice_retire_valid    (retire_valid),
    .slice_store_valid     (store_valid),
    .slice_store_first     (store_first),
    .slice_store_data      (store_data),
    .slice_store_kind      (store_kind),
    .slice_store_inserted  (store_inserted),
    .slice_store_collision (store_collision),
    .slice_store_pointer   (store_pointer),
    .slice_store_slot      (store_slot),
    .comp_in_valid         (comp_in_valid),
    .comp_in_data          (comp_in_data),
    .comp_in_last          (comp_in_last),
    .comp_in_page_first    (comp_in_page_first),
    .comp_flush_valid      (comp_flush_valid),
    .comp_in_free          (comp_in_free),
    .comp_res_valid        (comp_res_valid),
    .comp_res_offset       (comp_res_offset),
    .comp_res_length       (comp_res_length),
    .comp_res_raw          (comp_res_raw),
    .comp_page_valid       (comp_page_valid),
    .comp_page_bytes       (comp_page_bytes),
    .line_write_valid      (line_write_valid),
    .line_write_data       (line_write_data),
    .line_write_pointer    (line_write_pointer),
    .line_write_beat       (line_write_beat),
    .line_write_slice      (line_write_slice),
    .line_write_slot       (line_write_slot),
    .line_write_free       (line_write_free),
    .row_base_push         (row_base_push),
    .row_base              (row_base),
    .desc_valid            (desc_valid),
    .desc_base             (desc_base),
    .desc_index            (desc_index),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .header_valid          (header_valid),
    .header_base           (header_base),
    .header_data           (header_data),
    .header_ready          (header_ready)
  );

  // ==========================================================================
  // Compressor and page buffer
  // ==========================================================================

  tme_compress u_compress (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (comp_in_valid),
    .in_data       (comp_in_data),
    .in_last       (comp_in_last),
    .in_page_first (comp_in_page_first),
    .in_free       (comp_in_free),
    .flush_valid   (comp_flush_valid),
    .res_valid     (comp_res_valid),
    .res_offset    (comp_res_offset),
    .res_length    (comp_res_length),
    .res_raw       (comp_res_raw),
    .page_valid    (comp_page_valid),
    .page_bytes    (comp_page_bytes),
    .wr_valid      (buffer_wr_valid),
    .wr_row        (buffer_wr_row),
    .wr_last       (buffer_wr_last),
    .wr_free       (buffer_wr_free)
  );

  tme_page_buffer u_page_buffer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .wr_valid      (buffer_wr_valid),
    .wr_row        (buffer_wr_row),
    .wr_last       (buffer_wr_last),
    .wr_free       (buffer_wr_free),
    .out_valid     (row_valid),
    .out_data      (row_data),
    .out_beat      (row_beat),
    .out_row       (row_index),
    .out_page_last (row_page_last),
    .out_ready     (row_ready)
  );

  // ==========================================================================
  // Store port
  // ==========================================================================

  tme_store_port u_store_port (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .store_base             (store_base),
    .m_axi_awaddr           (m_axi_awaddr),
    .m_axi_awvalid          (m_axi_awvalid),
    .m_axi_awready          (m_axi_awready),
    .m_axi_wdata            (m_axi_wdata),
    .m_axi_wvalid           (m_axi_wvalid),
    .m_axi_wready           (m_axi_wready),
    .m_axi_bresp            (m_axi_bresp),
    .m_axi_bvalid           (m_axi_bvalid),
    .m_axi_bready           (m_axi_bready),
    .m_axi_arid             (m_axi_arid),
    .m_axi_araddr           (m_axi_araddr),
    .m_axi_arvalid          (m_axi_arvalid),
    .m_axi_arready          (m_axi_arready),
    .m_axi_rid              (m_axi_rid),
    .m_axi_rdata            (m_axi_rdata),
    .m_axi_rresp            (m_axi_rresp),
    .m_axi_rvalid           (m_axi_rvalid),
    .m_axi_rready           (m_axi_rready),
    .slice_cand_valid       (cand_valid),
    .slice_cand_entry       (cand_entry),
    .slice_cand_pointer     (cand_pointer),
    .slice_cand_credit      (cand_credit),
    .slice_cand_rvalid      (cand_rvalid),
    .cand_rentry            (cand_rentry),
    .cand_rdata             (cand_rdata),
    .cand_rerror            (cand_rerror),
    .slice_cand_rcredit     (cand_rcredit),
    .slice_axi_error        (result_axi_error),
    .slice_retire_ack_valid (retire_ack_valid),
    .retire_ack_slot        (retire_ack_slot),
    .line_write_valid       (line_write_valid),
    .line_write_data        (line_write_data),
    .line_write_pointer     (line_write_pointer),
    .line_write_beat        (line_write_beat),
    .line_write_slice       (line_write_slice),
    .line_write_slot        (line_write_slot),
    .line_write_free        (line_write_free),
    .row_base_push          (row_base_push),
    .row_base               (row_base),
    .desc_valid             (desc_valid),
    .desc_base              (desc_base),
    .desc_index             (desc_index),
    .desc_data              (desc_data),
    .desc_ready             (desc_ready),
    .header_valid           (header_valid),
    .header_base            (header_base),
    .header_data            (header_data),
    .header_ready           (header_ready),
    .row_valid              (row_valid),
    .row_data               (row_data),
    .row_beat               (row_beat),
    .row_index              (row_index),
    .row_page_last          (row_page_last),
    .row_ready              (row_ready),
    .axi_error              (axi_error),
    .page_count             (page_count),
    .store_idle             (store_idle)
  );

  // ==========================================================================
  // Free list and registers
  // ==========================================================================

  tme_free_list u_free_list (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .push_valid  (free_push_valid),
    .push_base   (free_push_base),
    .push_length (free_push_length),
    .ext_valid   (ext_valid),
    .ext_ready   (ext_ready),
    .ext_base    (ext_base),
    .ext_length  (ext_length),
    .empty       (free_empty),
    .full        (free_full),
    .level       (free_level)
  );

  tme_regs u_regs (
    .fab_clk       (fab_clock),
    .fab_rst_n     (fab_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .core_ready    (core_ready),
    .purge_busy    (purge_busy),
    .free_empty    (free_empty),
    .free_full     (free_full),
    .purge_done    (purge_done),
    .framing_error (framing_error),
    .axi_error     (axi_error),
    .page_count    (page_count),
    .push_valid    (free_push_valid),
    .push_base     (free_push_base),
    .push_length   (free_push_length),
    .purge_valid   (purge_valid),
    .purge_base    (purge_base),
    .purge_length  (purge_length),
    .store_base    (store_base)
  );

endmodule
