// ============================================================================
// tme_regs.sv : AHB-Lite registers, core crossings and interrupt
// ============================================================================

module tme_regs (
  // fabric domain
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic        ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        purge_busy,
  input  logic        free_empty,
  input  logic        free_full,
  input  logic        purge_done,
  input  logic        framing_error,
  input  logic        axi_error,
  input  logic [31:0] page_count,
  output logic        push_valid,
  output logic [23:0] push_base,
  output logic [7:0]  push_length,
  output logic        purge_valid,
  output logic [23:0] purge_base,
  output logic [7:0]  purge_length,
  output logic [9:0]  store_base
);

  // ==========================================================================
  // Register map (word index, address bits [4:2])
  // ==========================================================================

  localparam logic [2:0] INDEX_STATUS     = 3'd0;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd1;
  localparam logic [2:0] INDEX_FREE_PUSH  = 3'd2;
  localparam logic [2:0] INDEX_PURGE      = 3'd3;
  localparam logic [2:0] INDEX_STORE_BASE = 3'd4;
  localparam logic [2:0] INDEX_PAGES      = 3'd5;
  localparam logic [2:0] INDEX_PUSHES     = 3'd6;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_EXECUTE,
    BUS_HANDSHAKE,
    BUS_ERROR
  } bus_state_t;

  // fabric side
  // Binary as written, since a one-hot recoding leaves the register
  // without a partner in the RTL comparison.
  (* fsm_encoding = "none" *)
  bus_state_t  bus_state;
  logic        accept;
  logic        address_invalid;
  logic        ready_q;
  logic        fab_reset_q;
  logic [2:0]  index_q;
  logic        invalid_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [2:0]  settle;
  logic        command_needed;
  logic        length_zero;
  logic        execute_now;
  logic        local_done;
  logic        command_start;
  logic        command_cancel;
  logic        command_ok;
  logic        bus_error;
  logic        source_idle;
  logic        source_done;
  logic [32:0] source_answer;
  logic [31:0] read_data;
  logic [3:0]  irq_enable;
  logic [2:0]  sticky;
  logic [2:0]  sticky_clear;
  logic [2:0]  event_seen;
  logic [9:0]  store_base_copy;
  logic        core_alive_sync;
  logic        core_ready_sync;
  logic        purge_busy_sync;
  logic        free_empty_sync;
  logic        free_full_sync;

  // core side
  // Kept apart from the store port's m_axi_bready, which has the same next
  // state, so that the fabric side synchronizes a register of this block.
  (* keep *)
  logic        core_alive;
  logic [1:0]  clear_delay;
  logic [1:0]  slot_count;
  logic        event_slot;
  logic        core_ready_q;
  logic        purge_busy_q;
  logic        free_empty_q;
  logic        free_full_q;
  logic        destination_start;
  logic [34:0] destination_command;
  logic        executing;
  logic [2:0]  command_kind;
  logic [31:0] core_data;
  logic        answer_refused;
  logic        push_allowed;
  logic        purge_allowed;
  logic [15:0] push_count;

  // ==========================================================================
  // Fabric side: address phase
  // ==========================================================================

  assign accept = ahb_hsel && ahb_htrans && ahb_hready;

  assign address_invalid = (ahb_haddr[1:0] != 2'b00)
                         || (ahb_haddr[7:5] != 3'b000)
                         || (ahb_haddr[4:2] == 3'd7)
                         || (ahb_hsize != 3'b010);

  // These flops take no reset because an address phase must be captured while
  // the fabric reset synchronizer is still releasing.
  always_ff @(posedge fab_clk) begin
    fab_reset_q <= !fab_rst_n;
    if (accept) begin
      index_q   <= ahb_haddr[4:2];
      invalid_q <= address_invalid;
      write_q   <= ahb_hwrite;
    end
    if (bus_state == BUS_DECODE) begin
      wdata_q <= ahb_hwdata;
    end
  end

  // ==========================================================================
  // Fabric side: transfer control
  // ==========================================================================

  assign command_needed = write_q ? (index_q == INDEX_FREE_PUSH)
                                    || (index_q == INDEX_PURGE)
                                    || (index_q == INDEX_STORE_BASE)
                                  : (index_q == INDEX_PAGES) || (index_q == INDEX_PUSHES);

  assign length_zero = write_q
                    && ((index_q == INDEX_FREE_PUSH) || (index_q == INDEX_PURGE))
                    && (wdata_q[31:24] == 8'd0);

  // the synchronizers hold reset values for two cycles after a fabric reset
  assign execute_now = (bus_state == BUS_EXECUTE) && settle[1];

  assign local_done = execute_now && !invalid_q && !length_zero && !command_needed;

  assign command_start = execute_now && !invalid_q && !length_zero && command_needed
                      && core_alive_sync && source_idle;

  assign command_ok = (bus_state == BUS_HANDSHAKE) && source_done && !source_answer[32];

  assign command_cancel = (bus_state == BUS_HANDSHAKE) && !source_done && !core_alive_sync;

  assign bus_error = (execute_now && (invalid_q || length_zero || (command_needed && !core_alive_sync)))
                  || ((bus_state == BUS_HANDSHAKE) && source_done && source_answer[32])
                  || command_cancel;

  // In reset every address phase is taken as if the reset were about to
  // end, and HREADYOUT is forced high from the second reset edge, so the
  // master sees it end at once. Only the one taken at the last reset edge
  // keeps its wait states, which the state machine then completes.
  assign ahb_hreadyout = ready_q | (fab_reset_q & !fab_rst_n);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ahb_hresp <= 1'b0;
      if (accept) begin
        bus_state <= BUS_DECODE;
        ready_q   <= 1'b0;
      end else begin
        bus_state <= BUS_IDLE;
        ready_q   <= 1'b1;
      end
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            bus_state     <= BUS_DECODE;
            ready_q       <= 1'b0;
          end else begin
            ready_q       <= 1'b1;
          end
        end
        BUS_DECODE: begin
          bus_state <= BUS_EXECUTE;
        end
        BUS_EXECUTE, BUS_HANDSHAKE: begin
          if (bus_error) begin
            bus_state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (local_done || command_ok) begin
            bus_state     <= BUS_IDLE;
            ready_q       <= 1'b1;
          end else if (command_start) begin
            bus_state <= BUS_HANDSHAKE;
          end
        end
        default: begin
          bus_state     <= BUS_IDLE;
          ready_q       <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // ==========================================================================
  // Fabric side: registers
  // ==========================================================================

  // bit 6 of STATUS and IRQ_ENABLE is kept for the collision status
  always_comb begin
    case (index_q)
      INDEX_STATUS:     read_data = {24'd0, free_full_sync, 1'b0, sticky, free_empty_sync,
                                     purge_busy_sync, core_ready_sync};
      INDEX_IRQ_ENABLE: read_data = {26'd0, irq_enable, 2'b00};
      INDEX_STORE_BASE: read_data = {22'd0, store_base_copy};
      default:          read_data = 32'd0;
    endcase
  end

  // a read that ends during reset returns 0, not the last value read
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (local_done && !write_q) begin
      ahb_hrdata <= read_data;
    end else if (command_ok && !write_q) begin
      ahb_hrdata <= source_answer[31:0];
    end
  end

  assign sticky_clear = (local_done && write_q && (index_q == INDEX_STATUS)) ? wdata_q[5:3] : 3'b000;

  // a new event wins over a clear in the same cycle
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      sticky          <= 3'b000;
      irq_enable      <= 4'd0;
      store_base_copy <= 10'd0;
      irq             <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | event_seen;
      if (local_done && write_q && (index_q == INDEX_IRQ_ENABLE)) begin
        irq_enable <= wdata_q[5:2];
      end
      if (command_ok && write_q && (index_q == INDEX_STORE_BASE)) begin
        store_base_copy <= wdata_q[9:0];
      end
      irq <= |({sticky, free_empty_sync} & irq_enable);
    end
  end

  // ==========================================================================
  // Core to fabric levels
  // ==========================================================================

  tme_sync u_core_alive_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  tme_sync u_core_ready_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_ready_q),
    .q     (core_ready_sync)
  );

  tme_sync u_purge_busy_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (purge_busy_q),
    .q     (purge_busy_sync)
  );

  tme_sync u_free_empty_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (free_empty_q),
    .q     (free_empty_sync)
  );

  tme_sync u_free_full_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (free_full_q),
    .q     (free_full_sync)
  );

  // ==========================================================================
  // Core to fabric events
  // ==========================================================================

  // Detection waits until the toggle and its seen copy hold real values after
  // a fabric reset, and is off while the core is in reset.
  tme_cdc_event u_purge_done_event (
    .source_clk         (core_clk),
    .source_clear       (clear_delay[1]),
    .source_slot        (event_slot),
    .source_pulse       (purge_done),
    .destination_clk    (fab_clk),
    .destination_rst_n  (fab_rst_n),
    .destination_enable (settle[2] && core_alive_sync),
    .destination_pulse  (event_seen[0])
  );

  tme_cdc_event u_framing_error_event (
    .source_clk         (core_clk),
    .source_clear       (clear_delay[1]),
    .source_slot        (event_slot),
    .source_pulse       (framing_error),
    .destination_clk    (fab_clk),
    .destination_rst_n  (fab_rst_n),
    .destination_enable (settle[2] && core_alive_sync),
    .destination_pulse  (event_seen[1])
  );

  tme_cdc_event u_axi_error_event (
    .source_clk         (core_clk),
    .source_clear       (clear_delay[1]),
    .source_slot        (event_slot),
    .source_pulse       (axi_error),
    .destination_clk    (fab_clk),
    .destination_rst_n  (fab_rst_n),
    .destination_enable (settle[2] && core_alive_sync),
    .destination_pulse  (event_seen[2])
  );

  // ==========================================================================
  // Fabric to core commands
  // ==========================================================================

  tme_cdc_handshake #(
    .COMMAND_WIDTH (35),
    .ANSWER_WIDTH  (33)
  ) u_command (
    .source_clk               (fab_clk),
    .source_rst_n             (fab_rst_n),
    .source_start             (command_start),
    .source_cancel            (command_cancel),
    .source_command           ({index_q, wdata_q}),
    .source_idle              (source_idle),
    .source_done              (source_done),
    .source_answer            (source_answer),
    .destination_clk          (core_clk),
    .destination_rst_n        (core_rst_n),
    .destination_start        (destination_start),
    .destination_command      (destination_command),
    .destination_answer_valid (executing),
    .destination_answer       ({answer_refused, core_data})
  );

  // ==========================================================================
  // Core side: status sources
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_alive   <= 1'b0;
      slot_count   <= 2'd0;
      core_ready_q <= 1'b0;
      purge_busy_q <= 1'b0;
      free_empty_q <= 1'b1;
      free_full_q  <= 1'b0;
    end else begin
      core_alive   <= 1'b1;
      slot_count   <= slot_count + 2'd1;
      core_ready_q <= core_ready;
      purge_busy_q <= purge_busy;
      free_empty_q <= free_empty;
      free_full_q  <= free_full;
    end
  end

  // The event toggles clear three cycles after core_alive falls. By then the
  // fabric side has seen core_alive low and ignores the toggle change.
  always_ff @(posedge core_clk) begin
    clear_delay <= {clear_delay[0], !core_alive};
  end

  assign event_slot = (slot_count == 2'd3);

  // ==========================================================================
  // Core side: command execution
  // ==========================================================================

  assign push_allowed  = core_ready_q && !free_full_q;
  assign purge_allowed = core_ready_q && !purge_busy_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      executing   <= 1'b0;
      push_valid  <= 1'b0;
      purge_valid <= 1'b0;
      store_base  <= 10'd0;
      push_count  <= 16'd0;
    end else begin
      executing   <= destination_start;
      push_valid  <= executing && (command_kind == INDEX_FREE_PUSH) && push_allowed;
      purge_valid <= executing && (command_kind == INDEX_PURGE) && purge_allowed;
      if (executing && (command_kind == INDEX_STORE_BASE)) begin
        store_base <= core_data[9:0];
      end
      if (push_valid) begin
        push_count <= push_count + 16'd1;
      end
    end
  end

  // command data, then the answer for a PAGES or PUSHES read
  always_ff @(posedge core_clk) begin
    if (destination_start) begin
      command_kind <= destination_command[34:32];
      core_data    <= destination_command[31:0];
    end else if (executing && (command_kind == INDEX_PAGES)) begin
      core_data <= page_count;
    end else if (executing && (command_kind == INDEX_PUSHES)) begin
      core_data <= {16'd0, push_count};
    end
    if (executing) begin
      answer_refused <= ((command_kind == INDEX_FREE_PUSH) && !push_allowed)
                     || ((command_kind == INDEX_PURGE) && !purge_allowed);
    end
  end

  assign push_base    = core_data[23:0];
  assign push_length  = core_data[31:24];
  assign purge_base   = core_data[23:0];
  assign purge_length = core_data[31:24];

endmodule
