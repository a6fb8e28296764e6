// ============================================================================
// tme_slice_verify.sv : verify entries, candidate requests, bucket operations
// ============================================================================

module tme_slice_verify
  import tme_slice_pkg::*;
#(
  parameter int ENTRIES     = VERIFY_ENTRIES,
  parameter int ENTRY_WIDTH = $clog2(VERIFY_ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // entry kept for the next lookup
  output logic                          entry_free,
  output logic [ENTRY_WIDTH-1:0]        entry_free_index,
  input  logic                          reserve_valid,
  input  logic [ENTRY_WIDTH-1:0]        reserve_entry,

  // bucket outcome
  input  logic                          done_valid,
  input  logic                          done_lookup,
  input  logic                          done_final,
  input  logic                          done_duplicate,
  input  logic                          done_inserted,
  input  logic                          done_remote,
  input  logic                          done_waiter,
  input  logic [SLOT_WIDTH-1:0]         done_slot,
  input  logic [ENTRY_WIDTH-1:0]        done_entry,
  input  logic [1:0]                    done_way,
  input  logic [POINTER_WIDTH-1:0]      done_pointer,
  input  logic [SLOT_WIDTH-1:0]         done_owner,
  input  logic                          done_owner_final,
  input  logic                          done_owner_unique,

  // candidate read requests
  input  logic                          cand_credit,
  output logic                          request_valid,
  output logic [ENTRY_WIDTH-1:0]        request_entry,
  output logic [POINTER_WIDTH-1:0]      request_pointer,

  // candidate read beats
  input  logic                          beat_valid,
  input  logic [ENTRY_WIDTH-1:0]        beat_entry,
  output logic [SLOT_WIDTH-1:0]         beat_slot,
  output logic                          beat_half,

  // local compare jobs
  output logic                          job_valid,
  output logic [ENTRY_WIDTH-1:0]        job_entry,
  output logic [SLOT_WIDTH-1:0]         job_slot,
  output logic [SLOT_WIDTH-1:0]         job_owner,
  input  logic                          job_take,

  // compare results
  input  logic                          compare_valid,
  input  logic [ENTRY_WIDTH-1:0]        compare_entry,
  input  logic [SLOT_WIDTH-1:0]         compare_slot,
  input  logic                          compare_equal,
  input  logic                          compare_last,
  output logic                          pin_drop_valid,
  output logic [SLOT_WIDTH-1:0]         pin_drop_slot,

  // slot fields of the picked entry
  output logic [SLOT_WIDTH-1:0]         op_read_slot,
  input  logic [BUCKET_WIDTH-1:0]       slot_bucket,
  input  logic [TAG_WIDTH-1:0]          slot_tag,

  // bucket operation
  output logic                          op_valid,
  output op_kind_t                      op_kind,
  output logic [ENTRY_WIDTH-1:0]        op_entry,
  output logic [SLOT_WIDTH-1:0]         op_slot,
  output logic [BUCKET_WIDTH-1:0]       op_bucket,
  output logic [TAG_WIDTH-1:0]          op_tag,
  output logic [1:0]                    op_way,
  output logic [POINTER_WIDTH-1:0]      op_pointer,
  input  logic                          op_take,

  // owners that lines are waiting on
  output logic [SLOTS-1:0]              slot_waited
);

  typedef enum logic [3:0] {
    ENTRY_FREE,
    ENTRY_RESERVED,
    ENTRY_REQUEST,
    ENTRY_READ,
    ENTRY_COMPARE,
    ENTRY_COMPARING,
    ENTRY_OWNER_WAIT,
    ENTRY_READY,
    ENTRY_OPERATION
  } entry_state_t;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // A remote entry keeps the way and pointer of its hit. A waiting entry
  // starts with the same fields and takes the owner's way and pointer when
  // the owner's outcome becomes final.
  entry_state_t [ENTRIES-1:0] state;
  logic [ENTRIES-1:0]         equal;
  logic [ENTRIES-1:0]         owner_final;
  logic [ENTRIES-1:0]         owner_unique;
  logic [ENTRIES-1:0]         received;

  logic [ENTRIES-1:0]       remote;
  logic [SLOT_WIDTH-1:0]    slot    [ENTRIES];
  logic [SLOT_WIDTH-1:0]    owner   [ENTRIES];
  logic [1:0]               way     [ENTRIES];
  logic [POINTER_WIDTH-1:0] pointer [ENTRIES];

  logic [ENTRIES-1:0] reserve_here;
  logic [ENTRIES-1:0] done_here;
  logic [ENTRIES-1:0] allocate_here;
  logic [ENTRIES-1:0] beat_here;
  logic [ENTRIES-1:0] compare_here;
  logic [ENTRIES-1:0] owner_done_here;

  logic [ENTRIES-1:0] free_mask;
  logic [ENTRIES-1:0] request_mask;
  logic [ENTRIES-1:0] job_mask;
  logic [ENTRIES-1:0] ready_mask;
  logic [ENTRIES-1:0] waiting_mask;

  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] request_select;
  logic [ENTRIES-1:0] job_select;
  logic [ENTRIES-1:0] pick_select;

  logic request_pending;
  logic request_fresh;
  logic job_load;
  logic pick_load;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_mask[e]    = (state[e] == ENTRY_FREE);
      request_mask[e] = (state[e] == ENTRY_REQUEST);
      job_mask[e]     = (state[e] == ENTRY_COMPARE);
      ready_mask[e]   = (state[e] == ENTRY_READY);
      waiting_mask[e] = !remote[e]
                     && (state[e] != ENTRY_FREE)
                     && (state[e] != ENTRY_RESERVED);

      reserve_here[e]    = reserve_valid && (reserve_entry == ENTRY_WIDTH'(e));
      done_here[e]       = done_valid && (done_entry == ENTRY_WIDTH'(e));
      allocate_here[e]   = done_here[e] && done_lookup && (done_remote || done_waiter);
      beat_here[e]       = beat_valid && (beat_entry == ENTRY_WIDTH'(e));
      compare_here[e]    = compare_valid && (compare_entry == ENTRY_WIDTH'(e));
      owner_done_here[e] = done_valid && done_final && waiting_mask[e] && (done_slot == owner[e]);
    end
  end

  // lowest entry of a mask, one-hot, with a log-depth prefix OR
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] below;
    below = mask << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return mask & ~below;
  endfunction

  // The pickers are registered to keep the state loop short. An entry that
  // left its state since the pick was made is dropped by the mask, which
  // costs one idle cycle and never picks an entry twice.
  logic [ENTRIES-1:0] request_lowest;
  logic [ENTRIES-1:0] job_lowest;
  logic [ENTRIES-1:0] pick_lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_lowest <= '0;
      job_lowest     <= '0;
      pick_lowest    <= '0;
    end else begin
      request_lowest <= lowest(request_mask);
      job_lowest     <= lowest(job_mask);
      pick_lowest    <= lowest(ready_mask);
    end
  end

  assign request_select = request_lowest & request_mask;
  assign job_select     = job_lowest & job_mask;
  assign pick_select    = pick_lowest & ready_mask;
  assign free_select    = lowest(free_mask);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {ENTRIES{ENTRY_FREE}};
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        case (state[e])
          ENTRY_FREE: begin
            if (reserve_here[e]) begin
              state[e] <= ENTRY_RESERVED;
            end
          end
          ENTRY_RESERVED: begin
            if (done_here[e]) begin
              if (done_remote && request_fresh) begin
                state[e] <= ENTRY_READ;
              end else if (done_remote) begin
                state[e] <= ENTRY_REQUEST;
              end else if (done_waiter) begin
                state[e] <= ENTRY_COMPARE;
              end else begin
                state[e] <= ENTRY_FREE;
              end
            end
          end
          ENTRY_REQUEST: begin
            if (request_valid && request_select[e]) begin
              state[e] <= ENTRY_READ;
            end
          end
          ENTRY_READ: begin
            if (compare_here[e] && compare_last) begin
              state[e] <= ENTRY_READY;
            end
          end
          ENTRY_COMPARE: begin
            if (job_load && job_select[e]) begin
              state[e] <= ENTRY_COMPARING;
            end
          end
          ENTRY_COMPARING: begin
            if (compare_here[e] && compare_last) begin
              if (equal[e] && compare_equal && !owner_final[e] && !owner_done_here[e]) begin
                state[e] <= ENTRY_OWNER_WAIT;
              end else begin
                state[e] <= ENTRY_READY;
              end
            end
          end
          ENTRY_OWNER_WAIT: begin
            if (owner_final[e]) begin
              state[e] <= ENTRY_READY;
            end
          end
          ENTRY_READY: begin
            if (pick_load && pick_select[e]) begin
              state[e] <= ENTRY_OPERATION;
            end
          end
          ENTRY_OPERATION: begin
            if (done_here[e]) begin
              state[e] <= ENTRY_FREE;
            end
          end
          default: begin
            state[e] <= ENTRY_FREE;
          end
        endcase
      end
    end
  end

  // compare progress and owner outcome
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_here[e]) begin
        equal[e]        <= 1'b1;
        owner_final[e]  <= done_owner_final;
        owner_unique[e] <= done_owner_unique;
        received[e]     <= 1'b0;
      end else begin
        if (compare_here[e]) begin
          equal[e] <= equal[e] && compare_equal;
        end
        if (owner_done_here[e]) begin
          owner_final[e]  <= 1'b1;
          owner_unique[e] <= !done_duplicate && !done_inserted;
        end
        if (beat_here[e]) begin
          received[e] <= !received[e];
        end
      end
    end
  end

  // fields, gated per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                     entry_clk;
    logic                     target_clk;
    logic                     remote_q;
    logic [SLOT_WIDTH-1:0]    slot_q;
    logic [SLOT_WIDTH-1:0]    owner_q;
    logic [1:0]               way_q;
    logic [POINTER_WIDTH-1:0] pointer_q;

    tme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate_here[e] || !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    tme_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (allocate_here[e] || owner_done_here[e] || !rst_n),
      .test_enable (scan_en),
      .gclk        (target_clk)
    );

    always_ff @(posedge entry_clk) begin
      remote_q <= done_remote;
      slot_q   <= done_slot;
      owner_q  <= done_owner;
    end

    always_ff @(posedge target_clk) begin
      way_q     <= done_way;
      pointer_q <= done_pointer;
    end

    assign remote[e]  = remote_q;
    assign slot[e]    = slot_q;
    assign owner[e]   = owner_q;
    assign way[e]     = way_q;
    assign pointer[e] = pointer_q;
  end

  // ==========================================================================
  // Free entry for the next lookup
  // ==========================================================================

  // Registered from the state of the previous cycle. Bucket reads are at
  // least two cycles apart, so the next read always sees a reservation.
  logic [ENTRY_WIDTH-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_index = free_index | (free_select[e] ? ENTRY_WIDTH'(e) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free       <= 1'b0;
      entry_free_index <= '0;
    end else begin
      entry_free       <= |free_mask;
      entry_free_index <= free_index;
    end
  end

  // ==========================================================================
  // Candidate requests
  // ==========================================================================

  logic [1:0]               credits;
  logic [ENTRY_WIDTH-1:0]   request_index;
  logic [POINTER_WIDTH-1:0] request_target;

  always_comb begin
    request_index  = '0;
    request_target = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      request_index  = request_index  | (request_select[e] ? ENTRY_WIDTH'(e) : '0);
      request_target = request_target | ({POINTER_WIDTH{request_select[e]}} & pointer[e]);
    end
  end

  // A new remote entry from the outcome stage goes straight out when no
  // older request waits, to keep the hit-to-request path at one cycle.
  assign request_pending = |request_select;
  assign request_fresh   = (credits != '0) && !(|request_mask) && done_valid && done_remote;
  assign request_valid   = (credits != '0) && (request_pending || request_fresh);
  assign request_entry   = request_pending ? request_index  : done_entry;
  assign request_pointer = request_pending ? request_target : done_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(CAND_REQUESTS);
    end else begin
      credits <= credits + 2'(cand_credit) - 2'(request_valid);
    end
  end

  // ==========================================================================
  // Candidate beats
  // ==========================================================================

  always_comb begin
    beat_slot = '0;
    beat_half = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      beat_slot = beat_slot | ({SLOT_WIDTH{beat_here[e]}} & slot[e]);
      beat_half = beat_half | (beat_here[e] && received[e]);
    end
  end

  // ==========================================================================
  // Local compare jobs
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] job_index;
  logic [SLOT_WIDTH-1:0]  job_own;
  logic [SLOT_WIDTH-1:0]  job_other;

  always_comb begin
    job_index = '0;
    job_own   = '0;
    job_other = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      job_index = job_index | (job_select[e] ? ENTRY_WIDTH'(e) : '0);
      job_own   = job_own   | ({SLOT_WIDTH{job_select[e]}} & slot[e]);
      job_other = job_other | ({SLOT_WIDTH{job_select[e]}} & owner[e]);
    end
  end

  assign job_load = (!job_valid || job_take) && (|job_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (job_take) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_entry <= job_index;
      job_slot  <= job_own;
      job_owner <= job_other;
    end
  end

  // ==========================================================================
  // Compare results
  // ==========================================================================

  assign pin_drop_valid = compare_valid && compare_last && !(|(compare_here & equal) && compare_equal);
  assign pin_drop_slot  = compare_slot;

  // ==========================================================================
  // Operation pick and register
  // ==========================================================================

  logic                     pick_valid;
  logic                     pick_move;
  logic [ENTRY_WIDTH-1:0]   pick_entry;
  logic                     pick_update;
  logic                     pick_replace;
  logic [SLOT_WIDTH-1:0]    pick_slot;
  logic [1:0]               pick_way;
  logic [POINTER_WIDTH-1:0] pick_pointer;

  logic [ENTRY_WIDTH-1:0]   pick_index;
  logic                     pick_equal_next;
  logic                     pick_unique_next;
  logic [SLOT_WIDTH-1:0]    pick_slot_next;
  logic [1:0]               pick_way_next;
  logic [POINTER_WIDTH-1:0] pick_pointer_next;

  always_comb begin
    pick_index        = '0;
    pick_equal_next   = 1'b0;
    pick_unique_next  = 1'b0;
    pick_slot_next    = '0;
    pick_way_next     = '0;
    pick_pointer_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_index        = pick_index        | (pick_select[e] ? ENTRY_WIDTH'(e) : '0);
      pick_equal_next   = pick_equal_next   | (pick_select[e] && equal[e]);
      pick_unique_next  = pick_unique_next  | (pick_select[e] && !remote[e] && owner_unique[e]);
      pick_slot_next    = pick_slot_next    | ({SLOT_WIDTH{pick_select[e]}} & slot[e]);
      pick_way_next     = pick_way_next     | ({2{pick_select[e]}} & way[e]);
      pick_pointer_next = pick_pointer_next | ({POINTER_WIDTH{pick_select[e]}} & pointer[e]);
    end
  end

  assign pick_move = pick_valid && (!op_valid || op_take);
  assign pick_load = (!pick_valid || pick_move) && (|pick_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
    end else if (pick_move) begin
      pick_valid <= 1'b0;
    end
  end

  // A waiting line that matched its owner follows the owner's outcome.
  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_entry   <= pick_index;
      pick_replace <= !pick_equal_next;
      pick_update  <= pick_equal_next && !pick_unique_next;
      pick_slot    <= pick_slot_next;
      pick_way     <= pick_way_next;
      pick_pointer <= pick_pointer_next;
    end
  end

  assign op_read_slot = pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (pick_move) begin
      op_valid <= 1'b1;
    end else if (op_take) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      op_entry   <= pick_entry;
      op_slot    <= pick_slot;
      op_bucket  <= slot_bucket;
      op_tag     <= slot_tag;
      op_way     <= pick_way;
      op_pointer <= pick_pointer;
      if (pick_replace) begin
        op_kind <= OP_REPLACE;
      end else if (pick_update) begin
        op_kind <= OP_UPDATE;
      end else begin
        op_kind <= OP_UNIQUE;
      end
    end
  end

  // ==========================================================================
  // Owners with waiting lines
  // ==========================================================================

  always_comb begin
    slot_waited = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_waited[s] = slot_waited[s] | (waiting_mask[e] && (owner[e] == SLOT_WIDTH'(s)));
      end
    end
  end

endmodule
