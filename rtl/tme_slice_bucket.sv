// ============================================================================
// tme_slice_bucket.sv : bucket table port, read-modify-write and extents
// ============================================================================

module tme_slice_bucket
  import tme_slice_pkg::*;
#(
  parameter int ENTRY_WIDTH = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // lookup queue head
  input  logic                          lookup_valid,
  input  logic [SLOT_WIDTH-1:0]         lookup_slot,
  input  logic [BUCKET_WIDTH-1:0]       lookup_bucket,
  input  logic [TAG_WIDTH-1:0]          lookup_tag,
  output logic                          lookup_take,

  // verify entry kept for the next lookup
  input  logic                          entry_free,
  input  logic [ENTRY_WIDTH-1:0]        entry_free_index,
  output logic                          reserve_valid,
  output logic [ENTRY_WIDTH-1:0]        reserve_entry,

  // operation from the verify entries
  input  logic                          op_valid,
  input  op_kind_t                      op_kind,
  input  logic [ENTRY_WIDTH-1:0]        op_entry,
  input  logic [SLOT_WIDTH-1:0]         op_slot,
  input  logic [BUCKET_WIDTH-1:0]       op_bucket,
  input  logic [TAG_WIDTH-1:0]          op_tag,
  input  logic [1:0]                    op_way,
  input  logic [POINTER_WIDTH-1:0]      op_pointer,
  output logic                          op_take,

  // pins of the bucket being read
  output logic                          cam_read,
  output logic [BUCKET_WIDTH-1:0]       cam_bucket,
  input  logic [WAYS-1:0]               cam_pinned,
  input  logic [WAYS-1:0]               cam_owned,
  input  logic [WAYS*SLOT_WIDTH-1:0]    cam_owner,

  // extents and purge
  input  logic                          pointer_valid,
  input  logic [POINTER_WIDTH-1:0]      pointer_base,
  input  logic [7:0]                    pointer_length,
  input  logic                          pointer_purge,

  // outcome, one cycle after the read-modify-write
  output logic                          done_valid,
  output logic                          done_lookup,
  output logic                          done_final,
  output logic                          done_duplicate,
  output logic                          done_inserted,
  output logic                          done_collision,
  output logic                          done_remote,
  output logic                          done_waiter,
  output logic                          done_pin_set,
  output logic                          done_pin_owner,
  output logic [SLOT_WIDTH-1:0]         done_slot,
  output logic [ENTRY_WIDTH-1:0]        done_entry,
  output logic [1:0]                    done_way,
  output logic [POINTER_WIDTH-1:0]      done_pointer,
  output logic [SLOT_WIDTH-1:0]         done_owner,

  // sweep and extent events
  output logic                          sweep_done,
  output logic                          swept,
  output logic                          extent_free
);

  typedef enum logic [2:0] {
    RMW_LOOKUP,
    RMW_UPDATE,
    RMW_REPLACE,
    RMW_UNIQUE,
    RMW_PURGE
  } rmw_kind_t;

  // sweep rows: every way empty, rank of way i is i
  function automatic logic [ROW_WIDTH-1:0] empty_row();
    logic [ROW_WIDTH-1:0] row;
    row = '0;
    for (int w = 0; w < WAYS; w++) begin
      row[w*WAY_WIDTH+RANK_LSB +: RANK_WIDTH] = RANK_WIDTH'(w);
    end
    return row;
  endfunction

  localparam logic [ROW_WIDTH-1:0] SWEEP_ROW = empty_row();

  // ==========================================================================
  // Bucket macros
  // ==========================================================================

  logic                    macro_enable;
  logic                    macro_write;
  logic [BUCKET_WIDTH-1:0] macro_address;
  logic [ROW_WIDTH-1:0]    macro_wdata;
  logic [ROW_WIDTH-1:0]    macro_rdata;

  tme_sram_256x128 u_ways_low (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_wdata[ROW_WIDTH/2-1:0]),
    .rdata (macro_rdata[ROW_WIDTH/2-1:0])
  );

  tme_sram_256x128 u_ways_high (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_wdata[ROW_WIDTH-1:ROW_WIDTH/2]),
    .rdata (macro_rdata[ROW_WIDTH-1:ROW_WIDTH/2])
  );

  // ==========================================================================
  // Port schedule
  // ==========================================================================

  // Every read owns the next cycle for its write, so no read ever returns a
  // row that an older operation is about to change.
  logic                    sweeping;
  logic [BUCKET_WIDTH-1:0] sweep_row;
  logic                    purge_reading;
  logic                    purge_busy;
  logic [BUCKET_WIDTH-1:0] purge_row;

  logic                       rmw_phase;
  rmw_kind_t                  rmw_kind;
  logic                       rmw_insert;
  logic [SLOT_WIDTH-1:0]      rmw_slot;
  logic [ENTRY_WIDTH-1:0]     rmw_entry;
  logic [BUCKET_WIDTH-1:0]    rmw_bucket;
  logic [TAG_WIDTH-1:0]       rmw_tag;
  logic [1:0]                 rmw_way;
  logic [WAYS-1:0]            rmw_way_select;
  logic [POINTER_WIDTH-1:0]   rmw_pointer;
  logic [WAYS-1:0]            rmw_pinned;
  logic [WAYS-1:0]            rmw_owned;
  logic [WAYS*SLOT_WIDTH-1:0] rmw_owner;
  logic                       rmw_purge_last;
  logic                       rmw_write;

  logic                    port_free;
  logic                    issue_purge;
  logic                    issue_op;
  logic                    issue_lookup;
  logic                    read_issue;
  logic [BUCKET_WIDTH-1:0] read_bucket;

  assign port_free    = !sweeping && !rmw_phase;
  assign issue_purge  = port_free && purge_reading;
  assign issue_op     = port_free && !purge_busy && op_valid;
  assign issue_lookup = port_free && !purge_busy && !op_valid && lookup_valid && entry_free;
  assign read_issue   = issue_purge || issue_op || issue_lookup;

  assign lookup_take   = issue_lookup;
  assign op_take       = issue_op;
  assign reserve_valid = issue_lookup;
  assign reserve_entry = entry_free_index;

  always_comb begin
    if (purge_busy) begin
      read_bucket = purge_row;
    end else if (op_valid) begin
      read_bucket = op_bucket;
    end else begin
      read_bucket = lookup_bucket;
    end
  end

  always_comb begin
    if (sweeping) begin
      macro_address = sweep_row;
      macro_enable  = 1'b1;
      macro_write   = 1'b1;
    end else if (rmw_phase) begin
      macro_address = rmw_bucket;
      macro_enable  = rmw_write;
      macro_write   = rmw_write;
    end else begin
      macro_address = read_bucket;
      macro_enable  = issue_purge || issue_lookup || (issue_op && (op_kind != OP_UNIQUE));
      macro_write   = 1'b0;
    end
  end

  // ==========================================================================
  // Read stage register
  // ==========================================================================

  // A pin set by the outcome stage is not in the slot table yet, so it is
  // added here when the next read hits the same bucket.
  logic                    forward_pin;
  logic [WAYS-1:0]         forward_mask;
  logic [BUCKET_WIDTH-1:0] done_bucket;

  assign cam_read    = read_issue;
  assign cam_bucket  = read_bucket;
  assign forward_pin = done_valid && done_pin_set && (done_bucket == read_bucket);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward_mask[w] = forward_pin && (done_way == 2'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_phase <= 1'b0;
    end else begin
      rmw_phase <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      rmw_bucket     <= read_bucket;
      rmw_purge_last <= (purge_row == '1);
      rmw_insert     <= !purge_busy && (!op_valid || (op_kind == OP_REPLACE));
      rmw_pinned     <= cam_pinned | forward_mask;
      rmw_owned      <= cam_owned | (done_pin_owner ? forward_mask : '0);
      for (int w = 0; w < WAYS; w++) begin
        rmw_owner[w*SLOT_WIDTH +: SLOT_WIDTH] <= cam_owner[w*SLOT_WIDTH +: SLOT_WIDTH]
                                               | ((forward_mask[w] && done_pin_owner) ? done_slot : '0);
      end

      if (purge_busy) begin
        rmw_kind <= RMW_PURGE;
      end else if (op_valid) begin
        case (op_kind)
          OP_UPDATE:  rmw_kind <= RMW_UPDATE;
          OP_REPLACE: rmw_kind <= RMW_REPLACE;
          default:    rmw_kind <= RMW_UNIQUE;
        endcase
      end else begin
        rmw_kind <= RMW_LOOKUP;
      end

      if (op_valid) begin
        rmw_slot    <= op_slot;
        rmw_entry   <= op_entry;
        rmw_tag     <= op_tag;
        rmw_way     <= op_way;
        rmw_pointer <= op_pointer;
        for (int w = 0; w < WAYS; w++) begin
          rmw_way_select[w] <= (op_way == 2'(w));
        end
      end else begin
        rmw_slot       <= lookup_slot;
        rmw_entry      <= entry_free_index;
        rmw_tag        <= lookup_tag;
        rmw_way        <= '0;
        rmw_pointer    <= '0;
        rmw_way_select <= '0;
      end
    end
  end

  // ==========================================================================
  // Row fields
  // ==========================================================================

  logic [TAG_WIDTH-1:0]     way_tag     [WAYS];
  logic [POINTER_WIDTH-1:0] way_pointer [WAYS];
  logic [COUNT_WIDTH-1:0]   way_count   [WAYS];
  logic [RANK_WIDTH-1:0]    way_rank    [WAYS];
  logic [WAYS-1:0]          way_used;
  logic [WAYS-1:0]          way_full;
  logic [WAYS-1:0]          way_match;

  // rank_below[v][u]: way v is more recently used than way u
  logic [WAYS-1:0] rank_below [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[w]     = macro_rdata[w*WAY_WIDTH+TAG_LSB     +: TAG_WIDTH];
      way_pointer[w] = macro_rdata[w*WAY_WIDTH+POINTER_LSB +: POINTER_WIDTH];
      way_count[w]   = macro_rdata[w*WAY_WIDTH+COUNT_LSB   +: COUNT_WIDTH];
      way_rank[w]    = macro_rdata[w*WAY_WIDTH+RANK_LSB    +: RANK_WIDTH];
      way_used[w]    = (way_count[w] != '0);
      way_full[w]    = (way_count[w] == COUNT_WIDTH'(MAX_COUNT));
      way_match[w]   = way_used[w] && (way_tag[w] == rmw_tag);
    end
  end

  always_comb begin
    for (int v = 0; v < WAYS; v++) begin
      for (int u = 0; u < WAYS; u++) begin
        rank_below[v][u] = (way_rank[v] < way_rank[u]);
      end
    end
  end

  // ==========================================================================
  // Lookup hit
  // ==========================================================================

  // several hits: the most recently used way
  logic [WAYS-1:0]          hit_select;
  logic                     hit;
  logic                     hit_full;
  logic                     hit_owned;
  logic [1:0]               hit_way;
  logic [SLOT_WIDTH-1:0]    hit_owner;
  logic [POINTER_WIDTH-1:0] hit_pointer;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_select[w] = way_match[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && way_match[v] && rank_below[v][w]) begin
          hit_select[w] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    hit_full    = 1'b0;
    hit_owned   = 1'b0;
    hit_way     = '0;
    hit_owner   = '0;
    hit_pointer = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_select[w]) begin
        hit_full    = hit_full    | way_full[w];
        hit_owned   = hit_owned   | rmw_owned[w];
        hit_way     = hit_way     | 2'(w);
        hit_owner   = hit_owner   | rmw_owner[w*SLOT_WIDTH +: SLOT_WIDTH];
        hit_pointer = hit_pointer | way_pointer[w];
      end
    end
  end

  assign hit = |way_match;

  // ==========================================================================
  // Victim
  // ==========================================================================

  // Unpinned ways only: an empty way first, else the least recently used.
  // Both candidates are formed side by side, so the empty test only selects.
  logic                     extent_valid;
  logic [POINTER_WIDTH-1:0] extent_next;

  logic [WAYS-1:0] unpinned;
  logic [WAYS-1:0] unpinned_empty;
  logic [WAYS-1:0] oldest_empty;
  logic [WAYS-1:0] oldest_unpinned;
  logic [WAYS-1:0] victim_select;
  logic [1:0]      victim_way;
  logic            insert_ready;

  assign unpinned       = ~rmw_pinned;
  assign unpinned_empty = unpinned & ~way_used;
  assign insert_ready   = (|unpinned) && extent_valid;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      oldest_empty[w]    = unpinned_empty[w];
      oldest_unpinned[w] = unpinned[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && rank_below[w][v]) begin
          oldest_empty[w]    = oldest_empty[w]    && !unpinned_empty[v];
          oldest_unpinned[w] = oldest_unpinned[w] && !unpinned[v];
        end
      end
    end
  end

  assign victim_select = (|unpinned_empty) ? oldest_empty : oldest_unpinned;

  always_comb begin
    victim_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_select[w]) begin
        victim_way = victim_way | 2'(w);
      end
    end
  end

  // ways more recently used than the victim move down one rank
  logic [WAYS-1:0]      promote;
  logic [ROW_WIDTH-1:0] promote_row;

  always_comb begin
    for (int v = 0; v < WAYS; v++) begin
      promote[v] = 1'b0;
      for (int u = 0; u < WAYS; u++) begin
        promote[v] = promote[v] | (victim_select[u] && rank_below[v][u]);
      end
    end
  end

  always_comb begin
    promote_row = macro_rdata;
    for (int v = 0; v < WAYS; v++) begin
      if (promote[v]) begin
        promote_row[v*WAY_WIDTH+RANK_LSB +: RANK_WIDTH] = way_rank[v] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Update row
  // ==========================================================================

  // The way comes from a register, so only the row is late here.
  logic                  update_match;
  logic                  update_full;
  logic [RANK_WIDTH-1:0] update_rank;
  logic [ROW_WIDTH-1:0]  update_row;

  assign update_match = (way_tag[rmw_way] == rmw_tag) && (way_pointer[rmw_way] == rmw_pointer);
  assign update_full  = way_full[rmw_way];
  assign update_rank  = way_rank[rmw_way];

  always_comb begin
    update_row = macro_rdata;
    for (int v = 0; v < WAYS; v++) begin
      if (rmw_way_select[v]) begin
        update_row[v*WAY_WIDTH+COUNT_LSB +: COUNT_WIDTH] = way_count[v] + 1'b1;
        update_row[v*WAY_WIDTH+RANK_LSB  +: RANK_WIDTH]  = '0;
      end else if (way_rank[v] < update_rank) begin
        update_row[v*WAY_WIDTH+RANK_LSB +: RANK_WIDTH] = way_rank[v] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Purge row
  // ==========================================================================

  // An extent is at most 255 lines long, so it spans at most two values of
  // the pointer bits above the low byte. Equality on those bits and two
  // byte compares replace a full-width range check.
  logic [POINTER_WIDTH-1:0] purge_base;
  logic [POINTER_WIDTH-9:0] purge_high_next;
  logic [7:0]               purge_end_low;
  logic                     purge_carry;

  logic [WAYS-1:0]      purge_first;
  logic [WAYS-1:0]      purge_second;
  logic [WAYS-1:0]      purge_above_base;
  logic [WAYS-1:0]      purge_below_end;
  logic [WAYS-1:0]      purge_hit;
  logic [ROW_WIDTH-1:0] purge_data;

  always_comb begin
    purge_data = macro_rdata;
    for (int w = 0; w < WAYS; w++) begin
      purge_first[w]      = (way_pointer[w][POINTER_WIDTH-1:8] == purge_base[POINTER_WIDTH-1:8]);
      purge_second[w]     = (way_pointer[w][POINTER_WIDTH-1:8] == purge_high_next);
      purge_above_base[w] = (way_pointer[w][7:0] >= purge_base[7:0]);
      purge_below_end[w]  = (way_pointer[w][7:0] < purge_end_low);
      if (purge_carry) begin
        purge_hit[w] = (purge_first[w] && purge_above_base[w]) || (purge_second[w] && purge_below_end[w]);
      end else begin
        purge_hit[w] = purge_first[w] && purge_above_base[w] && purge_below_end[w];
      end
      if (purge_hit[w]) begin
        purge_data[w*WAY_WIDTH+COUNT_LSB +: COUNT_WIDTH] = '0;
      end
    end
  end

  // ==========================================================================
  // Write
  // ==========================================================================

  always_comb begin
    case (rmw_kind)
      RMW_LOOKUP:  rmw_write = !hit && insert_ready;
      RMW_REPLACE: rmw_write = insert_ready;
      RMW_UPDATE:  rmw_write = update_match && !update_full;
      RMW_PURGE:   rmw_write = 1'b1;
      default:     rmw_write = 1'b0;
    endcase
  end

  // Every bit outside the new way is settled before the victim is known,
  // so the victim choice drives only the last multiplexer.
  logic                 insert_enable;
  logic [WAYS-1:0]      place;
  logic [ROW_WIDTH-1:0] base_row;

  assign insert_enable = rmw_insert && !sweeping;

  always_comb begin
    if (sweeping) begin
      base_row = SWEEP_ROW;
    end else if (rmw_kind == RMW_UPDATE) begin
      base_row = update_row;
    end else if (rmw_kind == RMW_PURGE) begin
      base_row = purge_data;
    end else begin
      base_row = promote_row;
    end
  end

  always_comb begin
    macro_wdata = base_row;
    for (int v = 0; v < WAYS; v++) begin
      place[v] = insert_enable && victim_select[v];
      if (place[v]) begin
        macro_wdata[v*WAY_WIDTH+TAG_LSB     +: TAG_WIDTH]     = rmw_tag;
        macro_wdata[v*WAY_WIDTH+POINTER_LSB +: POINTER_WIDTH] = extent_next;
        macro_wdata[v*WAY_WIDTH+COUNT_LSB   +: COUNT_WIDTH]   = COUNT_WIDTH'(1);
        macro_wdata[v*WAY_WIDTH+RANK_LSB    +: RANK_WIDTH]    = '0;
      end
    end
  end

  // ==========================================================================
  // Outcome register
  // ==========================================================================

  logic outcome_remote;
  logic outcome_waiter;
  logic outcome_inserted;
  logic outcome_duplicate;

  always_comb begin
    outcome_remote    = 1'b0;
    outcome_waiter    = 1'b0;
    outcome_inserted  = 1'b0;
    outcome_duplicate = 1'b0;
    case (rmw_kind)
      RMW_LOOKUP: begin
        outcome_remote   = hit && !hit_full && !hit_owned;
        outcome_waiter   = hit && !hit_full && hit_owned;
        outcome_inserted = !hit && insert_ready;
      end
      RMW_REPLACE: begin
        outcome_inserted = insert_ready;
      end
      RMW_UPDATE: begin
        outcome_duplicate = update_match && !update_full;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= rmw_phase && (rmw_kind != RMW_PURGE);
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_phase) begin
      done_lookup    <= (rmw_kind == RMW_LOOKUP);
      done_final     <= !outcome_remote && !outcome_waiter;
      done_duplicate <= outcome_duplicate;
      done_inserted  <= outcome_inserted;
      done_collision <= (rmw_kind == RMW_REPLACE);
      done_remote    <= outcome_remote;
      done_waiter    <= outcome_waiter;
      done_pin_set   <= outcome_remote || outcome_waiter || outcome_inserted;
      done_pin_owner <= outcome_remote || outcome_inserted;
      done_slot      <= rmw_slot;
      done_entry     <= rmw_entry;
      done_bucket    <= rmw_bucket;
      done_owner     <= hit_owner;

      if (outcome_inserted) begin
        done_way     <= victim_way;
        done_pointer <= extent_next;
      end else if (outcome_duplicate) begin
        done_way     <= rmw_way;
        done_pointer <= rmw_pointer;
      end else if (outcome_remote || outcome_waiter) begin
        done_way     <= hit_way;
        done_pointer <= hit_pointer;
      end else begin
        done_way     <= '0;
        done_pointer <= '0;
      end
    end
  end

  // ==========================================================================
  // Sweep and purge
  // ==========================================================================

  logic purge_start;
  logic purge_finish;

  assign purge_start  = pointer_valid && pointer_purge;
  assign purge_finish = rmw_phase && (rmw_kind == RMW_PURGE) && rmw_purge_last;
  assign sweep_done   = !sweeping;
  assign swept        = (sweeping && (sweep_row == '1)) || purge_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_row     <= '0;
      purge_reading <= 1'b0;
      purge_busy    <= 1'b0;
      purge_row     <= '0;
    end else begin
      if (sweeping) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == '1) begin
          sweeping <= 1'b0;
        end
      end

      if (purge_start) begin
        purge_reading <= 1'b1;
        purge_busy    <= 1'b1;
        purge_row     <= '0;
      end else begin
        if (issue_purge) begin
          purge_row <= purge_row + 1'b1;
          if (purge_row == '1) begin
            purge_reading <= 1'b0;
          end
        end
        if (purge_finish) begin
          purge_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (purge_start) begin
      purge_base                   <= pointer_base;
      purge_high_next              <= pointer_base[POINTER_WIDTH-1:8] + 1'b1;
      {purge_carry, purge_end_low} <= {1'b0, pointer_base[7:0]} + {1'b0, pointer_length};
    end
  end

  // ==========================================================================
  // Extents
  // ==========================================================================

  // current extent: next pointer and lines left; the spare waits behind it
  logic [7:0]               extent_left;
  logic                     spare_valid;
  logic [POINTER_WIDTH-1:0] spare_base;
  logic [7:0]               spare_length;
  logic                     grant;
  logic                     consume;
  logic                     used_up;

  assign grant       = pointer_valid && !pointer_purge;
  assign consume     = done_valid && done_inserted;
  assign used_up     = consume && (extent_left == 8'd1);
  assign extent_free = used_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extent_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      if (!extent_valid || used_up) begin
        if (spare_valid) begin
          extent_valid <= 1'b1;
          spare_valid  <= grant;
        end else begin
          extent_valid <= grant;
        end
      end else if (grant) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!extent_valid || used_up) begin
      if (spare_valid) begin
        extent_next  <= spare_base;
        extent_left  <= spare_length;
        spare_base   <= pointer_base;
        spare_length <= pointer_length;
      end else begin
        extent_next <= pointer_base;
        extent_left <= pointer_length;
      end
    end else begin
      if (consume) begin
        extent_next <= extent_next + 1'b1;
        extent_left <= extent_left - 1'b1;
      end
      if (grant) begin
        spare_base   <= pointer_base;
        spare_length <= pointer_length;
      end
    end
  end

endmodule
