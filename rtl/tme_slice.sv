// ============================================================================
// tme_slice.sv : deduplication slice partition, port registers
// ============================================================================

module tme_slice
  import tme_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // line bus
  input  logic                      line_valid,
  input  logic                      line_first,
  input  logic [BEAT_WIDTH-1:0]     line_data,
  input  logic [LINE_WIDTH-1:0]     line_id,
  input  logic [BUCKET_WIDTH-1:0]   line_bucket,
  input  logic [TAG_WIDTH-1:0]      line_tag,
  output logic                      line_credit,

  // candidate reads
  output logic                      cand_valid,
  output logic [5:0]                cand_entry,
  output logic [POINTER_WIDTH-1:0]  cand_pointer,
  input  logic                      cand_credit,
  input  logic                      cand_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                cand_rentry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BEAT_WIDTH-1:0]     cand_rdata,
  input  logic                      cand_rerror,
  output logic                      cand_rcredit,

  // store beats
  output logic                      store_valid,
  output logic                      store_first,
  output logic [BEAT_WIDTH-1:0]     store_data,
  output logic [1:0]                store_kind,
  output logic                      store_inserted,
  output logic                      store_collision,
  output logic [POINTER_WIDTH-1:0]  store_pointer,
  output logic [SLOT_WIDTH-1:0]     store_slot,

  // results
  output logic                      result_valid,
  output logic [LINE_WIDTH-1:0]     result_line,
  output logic                      result_collision,
  output logic                      result_extent_free,
  output logic                      result_swept,
  output logic                      result_axi_error,

  // retire
  input  logic                      retire_valid,
  input  logic                      retire_ack_valid,
  input  logic [SLOT_WIDTH-1:0]     retire_ack_slot,

  // extents
  input  logic                      pointer_valid,
  input  logic [POINTER_WIDTH-1:0]  pointer_base,
  input  logic [7:0]                pointer_length,
  input  logic                      pointer_purge,

  // scan
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out
);

  localparam int ENTRY_WIDTH = $clog2(VERIFY_ENTRIES);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                     in_line_valid;
  logic                     in_line_first;
  logic [BEAT_WIDTH-1:0]    in_line_data;
  logic [LINE_WIDTH-1:0]    in_line_id;
  logic [BUCKET_WIDTH-1:0]  in_line_bucket;
  logic [TAG_WIDTH-1:0]     in_line_tag;
  logic                     in_cand_credit;
  logic                     in_cand_rvalid;
  logic [ENTRY_WIDTH-1:0]   in_cand_rentry;
  logic [BEAT_WIDTH-1:0]    in_cand_rdata;
  logic                     in_cand_rerror;
  logic                     in_retire_valid;
  logic                     in_retire_ack_valid;
  logic [SLOT_WIDTH-1:0]    in_retire_ack_slot;
  logic                     in_pointer_valid;
  logic [POINTER_WIDTH-1:0] in_pointer_base;
  logic [7:0]               in_pointer_length;
  logic                     in_pointer_purge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_line_valid       <= 1'b0;
      in_cand_credit      <= 1'b0;
      in_cand_rvalid      <= 1'b0;
      in_retire_valid     <= 1'b0;
      in_retire_ack_valid <= 1'b0;
      in_pointer_valid    <= 1'b0;
    end else begin
      in_line_valid       <= line_valid;
      in_cand_credit      <= cand_credit;
      in_cand_rvalid      <= cand_rvalid;
      in_retire_valid     <= retire_valid;
      in_retire_ack_valid <= retire_ack_valid;
      in_pointer_valid    <= pointer_valid;
    end
  end

  // Only entry numbers below VERIFY_ENTRIES are issued, so cand_rentry bits
  // above the entry width are not captured.
  always_ff @(posedge clk) begin
    in_line_first      <= line_first;
    in_line_data       <= line_data;
    in_line_id         <= line_id;
    in_line_bucket     <= line_bucket;
    in_line_tag        <= line_tag;
    in_cand_rentry     <= cand_rentry[ENTRY_WIDTH-1:0];
    in_cand_rdata      <= cand_rdata;
    in_cand_rerror     <= cand_rerror;
    in_retire_ack_slot <= retire_ack_slot;
    in_pointer_base    <= pointer_base;
    in_pointer_length  <= pointer_length;
    in_pointer_purge   <= pointer_purge;
  end

  // ==========================================================================
  // Internal connections
  // ==========================================================================

  logic                  line_header;
  logic [SLOT_WIDTH-1:0] alloc_slot;
  logic                  credit_return;

  logic                    lookup_valid;
  logic [SLOT_WIDTH-1:0]   lookup_slot;
  logic [BUCKET_WIDTH-1:0] lookup_bucket;
  logic [TAG_WIDTH-1:0]    lookup_tag;
  logic                    lookup_take;

  logic                       cam_read;
  logic [BUCKET_WIDTH-1:0]    cam_bucket;
  logic [WAYS-1:0]            cam_pinned;
  logic [WAYS-1:0]            cam_owned;
  logic [WAYS*SLOT_WIDTH-1:0] cam_owner;

  logic                   entry_free;
  logic [ENTRY_WIDTH-1:0] entry_free_index;
  logic                   reserve_valid;
  logic [ENTRY_WIDTH-1:0] reserve_entry;

  logic                     op_valid;
  op_kind_t                 op_kind;
  logic [ENTRY_WIDTH-1:0]   op_entry;
  logic [SLOT_WIDTH-1:0]    op_slot;
  logic [BUCKET_WIDTH-1:0]  op_bucket;
  logic [TAG_WIDTH-1:0]     op_tag;
  logic [1:0]               op_way;
  logic [POINTER_WIDTH-1:0] op_pointer;
  logic                     op_take;

  logic [SLOT_WIDTH-1:0]   op_read_slot;
  logic [BUCKET_WIDTH-1:0] slot_bucket;
  logic [TAG_WIDTH-1:0]    slot_tag;

  logic                     done_valid;
  logic                     done_lookup;
  logic                     done_final;
  logic                     done_duplicate;
  logic                     done_inserted;
  logic                     done_collision;
  logic                     done_remote;
  logic                     done_waiter;
  logic                     done_pin_set;
  logic                     done_pin_owner;
  logic [SLOT_WIDTH-1:0]    done_slot;
  logic [ENTRY_WIDTH-1:0]   done_entry;
  logic [1:0]               done_way;
  logic [POINTER_WIDTH-1:0] done_pointer;
  logic [SLOT_WIDTH-1:0]    done_owner;
  logic [LINE_WIDTH-1:0]    done_line;
  logic                     done_owner_final;
  logic                     done_owner_unique;

  logic sweep_done;
  logic swept;
  logic extent_free;

  logic                  pin_drop_valid;
  logic [SLOT_WIDTH-1:0] pin_drop_slot;
  logic [SLOTS-1:0]      slot_waited;

  logic                     request_valid;
  logic [ENTRY_WIDTH-1:0]   request_entry;
  logic [POINTER_WIDTH-1:0] request_pointer;

  logic [SLOT_WIDTH-1:0] beat_slot;
  logic                  beat_half;
  logic                  beat_pop;

  logic                   job_valid;
  logic [ENTRY_WIDTH-1:0] job_entry;
  logic [SLOT_WIDTH-1:0]  job_slot;
  logic [SLOT_WIDTH-1:0]  job_owner;
  logic                   job_take;

  logic                   compare_valid;
  logic [ENTRY_WIDTH-1:0] compare_entry;
  logic [SLOT_WIDTH-1:0]  compare_slot;
  logic                   compare_equal;
  logic                   compare_last;

  logic [SLOT_WIDTH-1:0]    retire_slot;
  logic [SLOT_WIDTH-1:0]    retire_slot_last;
  logic                     retire_duplicate;
  logic                     retire_inserted;
  logic                     retire_collision;
  logic [POINTER_WIDTH-1:0] retire_pointer;

  logic                  stage_first;
  logic                  stage_second;
  logic [BEAT_WIDTH-1:0] stage_data;

  assign line_header = in_line_valid && in_line_first;

  // ==========================================================================
  // Units
  // ==========================================================================

  tme_slice_slots u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .line_header      (line_header),
    .line_id          (in_line_id),
    .line_bucket      (in_line_bucket),
    .line_tag         (in_line_tag),
    .alloc_slot       (alloc_slot),
    .credit_enable    (sweep_done),
    .credit_return    (credit_return),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_bucket    (lookup_bucket),
    .lookup_tag       (lookup_tag),
    .lookup_take      (lookup_take),
    .cam_read         (cam_read),
    .cam_bucket       (cam_bucket),
    .cam_pinned       (cam_pinned),
    .cam_owned        (cam_owned),
    .cam_owner        (cam_owner),
    .done_valid       (done_valid),
    .done_final       (done_final),
    .done_duplicate   (done_duplicate),
    .done_inserted    (done_inserted),
    .done_collision   (done_collision),
    .done_pin_set     (done_pin_set),
    .done_pin_owner   (done_pin_owner),
    .done_waiter      (done_waiter),
    .done_slot        (done_slot),
    .done_owner       (done_owner),
    .done_way         (done_way),
    .done_pointer     (done_pointer),
    .done_line        (done_line),
    .done_owner_final (done_owner_final),
    .done_owner_unique (done_owner_unique),
    .pin_drop_valid   (pin_drop_valid),
    .pin_drop_slot    (pin_drop_slot),
    .slot_waited      (slot_waited),
    .op_read_slot     (op_read_slot),
    .op_bucket        (slot_bucket),
    .op_tag           (slot_tag),
    .retire_request   (in_retire_valid),
    .retire_slot      (retire_slot),
    .retire_slot_last (retire_slot_last),
    .retire_duplicate (retire_duplicate),
    .retire_inserted  (retire_inserted),
    .retire_collision (retire_collision),
    .retire_pointer   (retire_pointer),
    .retire_ack_valid (in_retire_ack_valid),
    .retire_ack_slot  (in_retire_ack_slot)
  );

  tme_slice_bucket #(
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_bucket (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_bucket    (lookup_bucket),
    .lookup_tag       (lookup_tag),
    .lookup_take      (lookup_take),
    .entry_free       (entry_free),
    .entry_free_index (entry_free_index),
    .reserve_valid    (reserve_valid),
    .reserve_entry    (reserve_entry),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_entry         (op_entry),
    .op_slot          (op_slot),
    .op_bucket        (op_bucket),
    .op_tag           (op_tag),
    .op_way           (op_way),
    .op_pointer       (op_pointer),
    .op_take          (op_take),
    .cam_read         (cam_read),
    .cam_bucket       (cam_bucket),
    .cam_pinned       (cam_pinned),
    .cam_owned        (cam_owned),
    .cam_owner        (cam_owner),
    .pointer_valid    (in_pointer_valid),
    .pointer_base     (in_pointer_base),
    .pointer_length   (in_pointer_length),
    .pointer_purge    (in_pointer_purge),
    .done_valid       (done_valid),
    .done_lookup      (done_lookup),
    .done_final       (done_final),
    .done_duplicate   (done_duplicate),
    .done_inserted    (done_inserted),
    .done_collision   (done_collision),
    .done_remote      (done_remote),
    .done_waiter      (done_waiter),
    .done_pin_set     (done_pin_set),
    .done_pin_owner   (done_pin_owner),
    .done_slot        (done_slot),
    .done_entry       (done_entry),
    .done_way         (done_way),
    .done_pointer     (done_pointer),
    .done_owner       (done_owner),
    .sweep_done       (sweep_done),
    .swept            (swept),
    .extent_free      (extent_free)
  );

  tme_slice_verify u_verify (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .entry_free       (entry_free),
    .entry_free_index (entry_free_index),
    .reserve_valid    (reserve_valid),
    .reserve_entry    (reserve_entry),
    .done_valid       (done_valid),
    .done_lookup      (done_lookup),
    .done_final       (done_final),
    .done_duplicate   (done_duplicate),
    .done_inserted    (done_inserted),
    .done_remote      (done_remote),
    .done_waiter      (done_waiter),
    .done_slot        (done_slot),
    .done_entry       (done_entry),
    .done_way         (done_way),
    .done_pointer     (done_pointer),
    .done_owner       (done_owner),
    .done_owner_final (done_owner_final),
    .done_owner_unique (done_owner_unique),
    .cand_credit      (in_cand_credit),
    .request_valid    (request_valid),
    .request_entry    (request_entry),
    .request_pointer  (request_pointer),
    .beat_valid       (in_cand_rvalid),
    .beat_entry       (in_cand_rentry),
    .beat_slot        (beat_slot),
    .beat_half        (beat_half),
    .job_valid        (job_valid),
    .job_entry        (job_entry),
    .job_slot         (job_slot),
    .job_owner        (job_owner),
    .job_take         (job_take),
    .compare_valid    (compare_valid),
    .compare_entry    (compare_entry),
    .compare_slot     (compare_slot),
    .compare_equal    (compare_equal),
    .compare_last     (compare_last),
    .pin_drop_valid   (pin_drop_valid),
    .pin_drop_slot    (pin_drop_slot),
    .op_read_slot     (op_read_slot),
    .slot_bucket      (slot_bucket),
    .slot_tag         (slot_tag),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_entry         (op_entry),
    .op_slot          (op_slot),
    .op_bucket        (op_bucket),
    .op_tag           (op_tag),
    .op_way           (op_way),
    .op_pointer       (op_pointer),
    .op_take          (op_take),
    .slot_waited      (slot_waited)
  );

  tme_slice_staging #(
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .line_valid       (in_line_valid),
    .line_first       (in_line_first),
    .line_data        (in_line_data),
    .alloc_slot       (alloc_slot),
    .retire_request   (in_retire_valid),
    .retire_slot      (retire_slot),
    .retire_slot_last (retire_slot_last),
    .store_first      (stage_first),
    .store_second     (stage_second),
    .store_data       (stage_data),
    .beat_valid       (in_cand_rvalid),
    .beat_entry       (in_cand_rentry),
    .beat_slot        (beat_slot),
    .beat_half        (beat_half),
    .beat_error       (in_cand_rerror),
    .beat_data        (in_cand_rdata),
    .beat_pop         (beat_pop),
    .job_valid        (job_valid),
    .job_entry        (job_entry),
    .job_slot         (job_slot),
    .job_owner        (job_owner),
    .job_take         (job_take),
    .compare_valid    (compare_valid),
    .compare_entry    (compare_entry),
    .compare_slot     (compare_slot),
    .compare_equal    (compare_equal),
    .compare_last     (compare_last)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit        <= 1'b0;
      cand_valid         <= 1'b0;
      cand_entry         <= '0;
      cand_pointer       <= '0;
      cand_rcredit       <= 1'b0;
      result_valid       <= 1'b0;
      result_line        <= '0;
      result_collision   <= 1'b0;
      result_extent_free <= 1'b0;
      result_swept       <= 1'b0;
      result_axi_error   <= 1'b0;
    end else begin
      line_credit        <= credit_return;
      cand_valid         <= request_valid;
      cand_rcredit       <= beat_pop;
      result_valid       <= done_valid && done_final;
      result_collision   <= done_valid && done_final && done_collision;
      result_extent_free <= extent_free;
      result_swept       <= swept;
      result_axi_error   <= in_cand_rvalid && in_cand_rerror;
      if (request_valid) begin
        cand_entry   <= 6'(request_entry);
        cand_pointer <= request_pointer;
      end
      if (done_valid && done_final) begin
        result_line <= done_line;
      end
    end
  end

  // The outcome fields go with beat 0 only. Every store output is zero
  // between retires, because the top ORs the four slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid     <= 1'b0;
      store_first     <= 1'b0;
      store_kind      <= '0;
      store_inserted  <= 1'b0;
      store_collision <= 1'b0;
      store_pointer   <= '0;
      store_slot      <= '0;
    end else begin
      store_valid     <= stage_first || stage_second;
      store_first     <= stage_first;
      store_kind      <= !stage_first   ? 2'd0
                       : retire_duplicate ? KIND_DUPLICATE
                       :                    KIND_UNIQUE;
      store_inserted  <= stage_first && retire_inserted;
      store_collision <= stage_first && retire_collision;
      store_pointer   <= stage_first ? retire_pointer   : '0;
      store_slot      <= stage_first ? retire_slot_last : '0;
    end
  end

  logic store_clk;

  tme_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (stage_first || stage_second || store_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      store_data <= '0;
    end else begin
      store_data <= (stage_first || stage_second) ? stage_data : '0;
    end
  end

endmodule
