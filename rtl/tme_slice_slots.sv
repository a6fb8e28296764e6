// ============================================================================
// tme_slice_slots.sv : slot table, lookup queue, pins and credits
// ============================================================================

module tme_slice_slots
  import tme_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // line arrival
  input  logic                          line_header,
  input  logic [LINE_WIDTH-1:0]         line_id,
  input  logic [BUCKET_WIDTH-1:0]       line_bucket,
  input  logic [TAG_WIDTH-1:0]          line_tag,
  output logic [SLOT_WIDTH-1:0]         alloc_slot,

  // slot credits
  input  logic                          credit_enable,
  output logic                          credit_return,

  // lookup queue head
  output logic                          lookup_valid,
  output logic [SLOT_WIDTH-1:0]         lookup_slot,
  output logic [BUCKET_WIDTH-1:0]       lookup_bucket,
  output logic [TAG_WIDTH-1:0]          lookup_tag,
  input  logic                          lookup_take,

  // pins of the bucket being read
  input  logic                          cam_read,
  input  logic [BUCKET_WIDTH-1:0]       cam_bucket,
  output logic [WAYS-1:0]               cam_pinned,
  output logic [WAYS-1:0]               cam_owned,
  output logic [WAYS*SLOT_WIDTH-1:0]    cam_owner,

  // bucket outcome
  input  logic                          done_valid,
  input  logic                          done_final,
  input  logic                          done_duplicate,
  input  logic                          done_inserted,
  input  logic                          done_collision,
  input  logic                          done_pin_set,
  input  logic                          done_pin_owner,
  input  logic                          done_waiter,
  input  logic [SLOT_WIDTH-1:0]         done_slot,
  input  logic [SLOT_WIDTH-1:0]         done_owner,
  input  logic [1:0]                    done_way,
  input  logic [POINTER_WIDTH-1:0]      done_pointer,
  output logic [LINE_WIDTH-1:0]         done_line,
  output logic                          done_owner_final,
  output logic                          done_owner_unique,

  // collision drops the pin
  input  logic                          pin_drop_valid,
  input  logic [SLOT_WIDTH-1:0]         pin_drop_slot,

  // owners with waiting lines
  input  logic [SLOTS-1:0]              slot_waited,

  // bucket operation fields
  input  logic [SLOT_WIDTH-1:0]         op_read_slot,
  output logic [BUCKET_WIDTH-1:0]       op_bucket,
  output logic [TAG_WIDTH-1:0]          op_tag,

  // retire
  input  logic                          retire_request,
  output logic [SLOT_WIDTH-1:0]         retire_slot,
  output logic [SLOT_WIDTH-1:0]         retire_slot_last,
  output logic                          retire_duplicate,
  output logic                          retire_inserted,
  output logic                          retire_collision,
  output logic [POINTER_WIDTH-1:0]      retire_pointer,
  input  logic                          retire_ack_valid,
  input  logic [SLOT_WIDTH-1:0]         retire_ack_slot
);

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [SLOTS-1:0]   busy;
  logic [SLOTS-1:0]   retired;
  logic [SLOTS-1:0]   ack_wait;
  logic [SLOTS-1:0]   final_outcome;
  logic [SLOTS-1:0]   pin_valid;
  logic [SLOTS-1:0]   pin_owner;
  logic [2*SLOTS-1:0] pin_way;

  logic [LINE_WIDTH-1:0]    slot_line    [SLOTS];
  logic [BUCKET_WIDTH-1:0]  slot_bucket  [SLOTS];
  logic [TAG_WIDTH-1:0]     slot_tag     [SLOTS];
  logic [SLOTS-1:0]         slot_duplicate;
  logic [SLOTS-1:0]         slot_inserted;
  logic [SLOTS-1:0]         slot_collision;
  logic [POINTER_WIDTH-1:0] slot_pointer [SLOTS];

  logic [SLOT_WIDTH:0]   alloc_pointer;
  logic [SLOT_WIDTH:0]   credit_pointer;
  logic [SLOT_WIDTH:0]   credits_out;
  logic [SLOT_WIDTH:0]   lookup_pointer;
  logic [SLOT_WIDTH-1:0] retire_next;

  logic [SLOTS-1:0] alloc_here;
  logic [SLOTS-1:0] final_here;
  logic [SLOTS-1:0] pin_here;
  logic [SLOTS-1:0] drop_here;
  logic [SLOTS-1:0] retire_here;
  logic [SLOTS-1:0] ack_here;
  logic [SLOTS-1:0] waiter_owner;
  logic [SLOTS-1:0] cam_match;
  logic [SLOTS-1:0] cam_match_last;
  logic [SLOTS-1:0] release_block;
  logic [SLOTS-1:0] release_slot;

  assign alloc_slot = alloc_pointer[SLOT_WIDTH-1:0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_here[s]   = line_header && (alloc_slot == SLOT_WIDTH'(s));
      final_here[s]   = done_valid && done_final && (done_slot == SLOT_WIDTH'(s));
      pin_here[s]     = done_valid && done_pin_set && (done_slot == SLOT_WIDTH'(s));
      drop_here[s]    = pin_drop_valid && (pin_drop_slot == SLOT_WIDTH'(s));
      retire_here[s]  = retire_request && (retire_next == SLOT_WIDTH'(s));
      ack_here[s]     = retire_ack_valid && (retire_ack_slot == SLOT_WIDTH'(s));
      waiter_owner[s] = done_valid && done_waiter && (done_owner == SLOT_WIDTH'(s));
    end
  end

  // A line found as an owner by a bucket read becomes waited on only when
  // the new verify entry is written, two cycles later. Its slot is held
  // through the read, the read-modify-write and the outcome cycle.
  assign release_block = (cam_read ? cam_match : '0) | cam_match_last | waiter_owner;
  assign release_slot  = busy & retired & ~ack_wait & ~slot_waited & ~release_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cam_match_last <= '0;
    end else begin
      cam_match_last <= cam_read ? cam_match : '0;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= '0;
      retired       <= '0;
      ack_wait      <= '0;
      final_outcome <= '0;
      pin_valid     <= '0;
      pin_owner     <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_here[s]) begin
          busy[s]          <= 1'b1;
          retired[s]       <= 1'b0;
          ack_wait[s]      <= 1'b0;
          final_outcome[s] <= 1'b0;
          pin_valid[s]     <= 1'b0;
          pin_owner[s]     <= 1'b0;
        end else begin
          if (release_slot[s]) begin
            busy[s] <= 1'b0;
          end

          if (retire_here[s]) begin
            retired[s] <= 1'b1;
          end

          if (final_here[s]) begin
            final_outcome[s] <= 1'b1;
            ack_wait[s]      <= done_inserted;
          end else if (ack_here[s]) begin
            ack_wait[s] <= 1'b0;
          end

          if (pin_here[s]) begin
            pin_valid[s] <= 1'b1;
            pin_owner[s] <= done_pin_owner;
          end else if (drop_here[s] || release_slot[s]) begin
            pin_valid[s] <= 1'b0;
            pin_owner[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pin_here[s]) begin
        pin_way[2*s +: 2] <= done_way;
      end
    end
  end

  // ==========================================================================
  // Header and outcome fields, gated per slot
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                     header_clk;
    logic                     outcome_clk;
    logic [LINE_WIDTH-1:0]    line_q;
    logic [BUCKET_WIDTH-1:0]  bucket_q;
    logic [TAG_WIDTH-1:0]     tag_q;
    logic                     duplicate_q;
    logic                     inserted_q;
    logic                     collision_q;
    logic [POINTER_WIDTH-1:0] pointer_q;

    tme_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (alloc_here[s] || !rst_n),
      .test_enable (scan_en),
      .gclk        (header_clk)
    );

    tme_clock_gate u_outcome_gate (
      .clk         (clk),
      .enable      (final_here[s] || !rst_n),
      .test_enable (scan_en),
      .gclk        (outcome_clk)
    );

    always_ff @(posedge header_clk) begin
      line_q   <= line_id;
      bucket_q <= line_bucket;
      tag_q    <= line_tag;
    end

    always_ff @(posedge outcome_clk) begin
      duplicate_q <= done_duplicate;
      inserted_q  <= done_inserted;
      collision_q <= done_collision;
      pointer_q   <= done_pointer;
    end

    assign slot_line[s]      = line_q;
    assign slot_bucket[s]    = bucket_q;
    assign slot_tag[s]       = tag_q;
    assign slot_duplicate[s] = duplicate_q;
    assign slot_inserted[s]  = inserted_q;
    assign slot_collision[s] = collision_q;
    assign slot_pointer[s]   = pointer_q;
  end

  // ==========================================================================
  // Allocation and credits
  // ==========================================================================

  // Credits go back in slot order. credits_out counts the credits the top
  // holds; a slot behind an unreleased one waits for it.
  assign credits_out   = credit_pointer - alloc_pointer;
  assign credit_return = credit_enable
                      && !credits_out[SLOT_WIDTH]
                      && !busy[credit_pointer[SLOT_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer  <= '0;
      credit_pointer <= '0;
    end else begin
      if (line_header) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (credit_return) begin
        credit_pointer <= credit_pointer + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lookup queue
  // ==========================================================================

  // Lines wait for their lookup in slot order. The head register holds the
  // oldest waiting line. With an empty queue a new line goes straight from
  // the input register to the bucket read.
  logic                    head_valid;
  logic [SLOT_WIDTH-1:0]   head_slot;
  logic [BUCKET_WIDTH-1:0] head_bucket;
  logic [TAG_WIDTH-1:0]    head_tag;
  logic                    head_free;
  logic                    queue_empty;
  logic [SLOTS-1:0]        queue_select;
  logic [BUCKET_WIDTH-1:0] queue_bucket;
  logic [TAG_WIDTH-1:0]    queue_tag;

  assign queue_empty   = (lookup_pointer == alloc_pointer);
  assign head_free     = !head_valid || lookup_take;

  assign lookup_valid  = head_valid || (line_header && queue_empty);
  assign lookup_slot   = head_valid ? head_slot   : alloc_slot;
  assign lookup_bucket = head_valid ? head_bucket : line_bucket;
  assign lookup_tag    = head_valid ? head_tag    : line_tag;

  always_comb begin
    queue_bucket = '0;
    queue_tag    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      queue_select[s] = (lookup_pointer[SLOT_WIDTH-1:0] == SLOT_WIDTH'(s));
      queue_bucket    = queue_bucket | ({BUCKET_WIDTH{queue_select[s]}} & slot_bucket[s]);
      queue_tag       = queue_tag    | ({TAG_WIDTH{queue_select[s]}}    & slot_tag[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      lookup_pointer <= '0;
    end else if (head_free) begin
      if (!head_valid && lookup_take) begin
        head_valid     <= 1'b0;
        lookup_pointer <= lookup_pointer + 1'b1;
      end else if (!queue_empty || line_header) begin
        head_valid     <= 1'b1;
        lookup_pointer <= lookup_pointer + 1'b1;
      end else begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (!queue_empty) begin
        head_slot   <= lookup_pointer[SLOT_WIDTH-1:0];
        head_bucket <= queue_bucket;
        head_tag    <= queue_tag;
      end else begin
        head_slot   <= alloc_slot;
        head_bucket <= line_bucket;
        head_tag    <= line_tag;
      end
    end
  end

  // ==========================================================================
  // Pin match
  // ==========================================================================

  always_comb begin
    cam_pinned = '0;
    cam_owned  = '0;
    cam_owner  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      cam_match[s] = pin_valid[s] && (slot_bucket[s] == cam_bucket);
      for (int w = 0; w < WAYS; w++) begin
        if (cam_match[s] && (pin_way[2*s +: 2] == 2'(w))) begin
          cam_pinned[w] = 1'b1;
          if (pin_owner[s]) begin
            cam_owned[w]                          = 1'b1;
            cam_owner[w*SLOT_WIDTH +: SLOT_WIDTH] = cam_owner[w*SLOT_WIDTH +: SLOT_WIDTH] | SLOT_WIDTH'(s);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Field reads
  // ==========================================================================

  // one-hot selects, so every read is a flat AND-OR
  logic [SLOTS-1:0] done_select;
  logic [SLOTS-1:0] owner_select;
  logic [SLOTS-1:0] op_select;
  logic [SLOTS-1:0] retire_select;

  always_comb begin
    done_line         = '0;
    done_owner_final  = 1'b0;
    done_owner_unique = 1'b0;
    op_bucket         = '0;
    op_tag            = '0;
    retire_duplicate  = 1'b0;
    retire_inserted   = 1'b0;
    retire_collision  = 1'b0;
    retire_pointer    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      done_select[s]   = (done_slot == SLOT_WIDTH'(s));
      owner_select[s]  = (done_owner == SLOT_WIDTH'(s));
      op_select[s]     = (op_read_slot == SLOT_WIDTH'(s));
      retire_select[s] = (retire_slot_last == SLOT_WIDTH'(s));

      done_line         = done_line | ({LINE_WIDTH{done_select[s]}} & slot_line[s]);
      done_owner_final  = done_owner_final | (owner_select[s] && final_outcome[s]);
      done_owner_unique = done_owner_unique | (owner_select[s] && !slot_duplicate[s] && !slot_inserted[s]);

      op_bucket = op_bucket | ({BUCKET_WIDTH{op_select[s]}} & slot_bucket[s]);
      op_tag    = op_tag    | ({TAG_WIDTH{op_select[s]}}    & slot_tag[s]);

      retire_duplicate = retire_duplicate | (retire_select[s] && slot_duplicate[s]);
      retire_inserted  = retire_inserted  | (retire_select[s] && slot_inserted[s]);
      retire_collision = retire_collision | (retire_select[s] && slot_collision[s]);
      retire_pointer   = retire_pointer   | ({POINTER_WIDTH{retire_select[s]}} & slot_pointer[s]);
    end
  end

  // ==========================================================================
  // Retire
  // ==========================================================================

  assign retire_slot = retire_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_next      <= '0;
      retire_slot_last <= '0;
    end else if (retire_request) begin
      retire_next      <= retire_next + 1'b1;
      retire_slot_last <= retire_next;
    end
  end

endmodule
