// ============================================================================
// tme_tb.sv : self-checking top-level testbench of tme_top
// ============================================================================
`timescale 1ns/1ps

module tme_tb;

  import tme_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and modes
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n  = 1'b1;
  logic scan_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  real core_period = 1.176;
  real fab_period  = 2.5;
  real scan_period = 10.0;
  bit  core_run    = 1'b1;
  bit  fab_run     = 1'b1;
  bit  scan_run    = 1'b0;
  real core_rise   = 0.0;
  real fab_rise    = 0.0;

  // the three clocks start at unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    #0.21;
    forever begin
      #(core_period / 2.0);
      core_clk = core_run ? ~core_clk : 1'b0;
    end
  end

  initial begin
    #0.53;
    forever begin
      #(fab_period / 2.0);
      fab_clk = fab_run ? ~fab_clk : 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(scan_period / 2.0);
      scan_clk = scan_run ? ~scan_clk : 1'b0;
    end
  end

  always @(posedge core_clk)
    core_rise = $realtime;

  always @(posedge fab_clk)
    fab_rise = $realtime;

  // the bench's own view of each domain's clock and reset
  logic tb_core_clk;
  logic tb_fab_clk;
  logic core_in_reset;
  logic fab_in_reset;
  logic core_reset_edge = 1'b0;
  logic fab_reset_edge  = 1'b0;
  logic core_armed      = 1'b0;
  logic fab_armed       = 1'b0;

  assign tb_core_clk   = scan_mode ? scan_clk : core_clk;
  assign tb_fab_clk    = scan_mode ? scan_clk : fab_clk;
  assign core_in_reset = !core_rst_n && !scan_mode;
  assign fab_in_reset  = !fab_rst_n && !scan_mode;

  // Outputs are judged in reset from the second edge that samples it, once
  // the reset synchronizer has passed it on: flops start at any value.
  logic core_reset_held = 1'b0;
  logic fab_reset_held  = 1'b0;

  always @(posedge tb_core_clk) begin
    core_cycle++;
    if (core_in_reset && !core_reset_held)
      scoreboard::core_reset_seen();
    core_reset_edge = core_in_reset && core_reset_held;
    core_reset_held = core_in_reset;
    core_armed      = core_armed || core_in_reset;
  end

  always @(posedge tb_fab_clk) begin
    fab_cycle++;
    fab_reset_edge = fab_in_reset && fab_reset_held;
    fab_reset_held = fab_in_reset;
    fab_armed      = fab_armed || fab_in_reset;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [26:0]  s_axis_tuser;

  logic [39:5]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [39:5]  m_axi_araddr;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic         ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  tme_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // ==========================================================================
  // Bench agents
  // ==========================================================================
  tme_tb_axis_driver stream (
    .clk           (tb_core_clk),
    .armed         (core_armed),
    .in_reset      (core_in_reset),
    .reset_at_edge (core_reset_edge),
    .tdata         (s_axis_tdata),
    .tvalid        (s_axis_tvalid),
    .tlast         (s_axis_tlast),
    .tuser         (s_axis_tuser),
    .tready        (s_axis_tready)
  );

  tme_tb_axi_memory memory_model (
    .clk           (tb_core_clk),
    .armed         (core_armed),
    .in_reset      (core_in_reset),
    .reset_at_edge (core_reset_edge),
    .awaddr        (m_axi_awaddr),
    .awvalid       (m_axi_awvalid),
    .awready       (m_axi_awready),
    .wdata         (m_axi_wdata),
    .wvalid        (m_axi_wvalid),
    .wready        (m_axi_wready),
    .bresp         (m_axi_bresp),
    .bvalid        (m_axi_bvalid),
    .bready        (m_axi_bready),
    .arid          (m_axi_arid),
    .araddr        (m_axi_araddr),
    .arvalid       (m_axi_arvalid),
    .arready       (m_axi_arready),
    .rid           (m_axi_rid),
    .rdata         (m_axi_rdata),
    .rresp         (m_axi_rresp),
    .rvalid        (m_axi_rvalid),
    .rready        (m_axi_rready)
  );

  tme_tb_ahb_master ahb (
    .clk           (tb_fab_clk),
    .armed         (fab_armed),
    .rst_n         (!fab_in_reset),
    .reset_at_edge (fab_reset_edge),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [7:0] REG_STATUS     = 8'h00;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] REG_FREE_PUSH  = 8'h08;
  localparam logic [7:0] REG_PURGE      = 8'h0C;
  localparam logic [7:0] REG_STORE_BASE = 8'h10;
  localparam logic [7:0] REG_PAGES      = 8'h14;
  localparam logic [7:0] REG_PUSHES     = 8'h18;

  // write response latency of the workload run
  localparam int WORKLOAD_WRITE_CYCLES = 250;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  localparam logic [31:0] STATUS_READY      = 32'h01;
  localparam logic [31:0] STATUS_PURGE_BUSY = 32'h02;
  localparam logic [31:0] STATUS_FREE_EMPTY = 32'h04;
  localparam logic [31:0] STATUS_PURGE_DONE = 32'h08;
  localparam logic [31:0] STATUS_FRAMING    = 32'h10;
  localparam logic [31:0] STATUS_AXI_ERROR  = 32'h20;
  localparam logic [31:0] STATUS_FREE_FULL  = 32'h80;

  logic [9:0] run_store_base = 10'h2A5;

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response (aborted by reset)";
    endcase
  endfunction

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output int response,
                            input logic [2:0] size, input bit now);
    ahb.access(write, address, value, read_value, response, size, now);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input int expected,
                           input string what);
    logic [31:0] unused;
    int          response;
    reg_access(1'b1, address, value, unused, response, 3'd2, 1'b0);
    if (response != expected)
      fail($sformatf("%s: write of %h to %h answered %s, expected %s", what, value, address,
                     response_name(response), response_name(expected)));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input string what);
    int response;
    reg_access(1'b0, address, 32'd0, value, response, 3'd2, 1'b0);
    if (response != RESP_OKAY)
      fail($sformatf("%s: read of %h answered %s", what, address, response_name(response)));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value, what);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic reg_error(input bit write, input logic [7:0] address, input logic [2:0] size, input string what);
    logic [31:0] unused;
    int          response;
    reg_access(write, address, 32'hFFFF_FFFF, unused, response, size, 1'b0);
    if (response != RESP_ERROR)
      fail($sformatf("%s: %s of %h size %0d answered %s, expected ERROR", what, write ? "write" : "read",
                     address, size, response_name(response)));
  endtask

  task automatic free_push(input int base, input int length, input int expected, input string what);
    reg_write(REG_FREE_PUSH, {length[7:0], base[23:0]}, expected, what);
    if (expected == RESP_OKAY) begin
      scoreboard::extent_pushed(base, length);
      epoch_pushes++;
    end
  endtask

  task automatic expect_pushes(input string what);
    reg_expect(REG_PUSHES, {16'd0, epoch_pushes[15:0]}, '1, what);
  endtask

  task automatic set_store_base(input logic [9:0] value);
    reg_write(REG_STORE_BASE, {22'd0, value}, RESP_OKAY, "STORE_BASE");
    store_base = value;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit,
                             input string what);
    logic [31:0] value;
    longint      start;
    start = core_cycle;
    forever begin
      reg_read(REG_STATUS, value, what);
      if ((value & mask) == (expected & mask))
        break;
      if (core_cycle - start > limit)
        fail($sformatf("%s: STATUS %h after %0d core cycles, waiting for %h under mask %h", what, value,
                       core_cycle - start, expected, mask));
    end
  endtask

  task automatic wait_core_ready(input string what);
    wait_status(STATUS_READY, STATUS_READY, 1500, what);
  endtask

  task automatic expect_irq(input logic level, input string what);
    repeat (6) @(negedge tb_fab_clk);
    if (irq !== level)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge tb_core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge tb_fab_clk);
  endtask

  // resets change away from every clock edge, so each domain sees them in one cycle
  function automatic bit away_from_edges(input real last_rise, input real period);
    real since;
    since = $realtime - last_rise;
    while (since >= period / 2.0)
      since = since - period / 2.0;
    return since > 0.05 && period / 2.0 - since > 0.05;
  endfunction

  task automatic settle(input bit core, input bit fab);
    while ((core && !away_from_edges(core_rise, core_period)) || (fab && !away_from_edges(fab_rise, fab_period)))
      #0.031;
  endtask

  task automatic pulse_resets(input bit core, input bit fab, input real length);
    settle(core, fab);
    if (core)
      core_rst_n = 1'b0;
    if (fab)
      fab_rst_n = 1'b0;
    #(length);
    settle(core, fab);
    if (core)
      core_rst_n = 1'b1;
    if (fab)
      fab_rst_n = 1'b1;
  endtask

  // Called as fab_rst_n rises, between edges. Returns at the falling edge
  // ahead of the second edge with fab_rst_n high, the first edge at which the
  // fabric side takes an address phase again.
  task automatic wait_fabric_release();
    @(posedge tb_fab_clk);
    @(negedge tb_fab_clk);
  endtask

  // s_axis_tready must rise within 300 core cycles of core_rst_n rising
  task automatic check_ready_rise(input string what);
    longint start;
    start = core_cycle;
    forever begin
      @(negedge tb_core_clk);
      if (s_axis_tready)
        break;
      if (core_cycle - start > 300)
        fail($sformatf("%s: s_axis_tready still low %0d core cycles after core_rst_n rose", what, core_cycle - start));
    end
    $display("%s: s_axis_tready high %0d core cycles after core_rst_n rose", what, core_cycle - start);
  endtask

  task automatic push_extents(input int first, input int count, input int length);
    for (int k = first; k < first + count; k++)
      free_push(256 * k, length, RESP_OKAY, $sformatf("FREE_PUSH of extent %0d", k));
  endtask

  task automatic start_engine(input int extents, input logic [9:0] base);
    #0.1;
    settle(1'b1, 1'b1);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #30.0;
    settle(1'b1, 1'b1);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    wait_core_ready("bring-up");
    run_store_base = base;
    set_store_base(run_store_base);
    push_extents(0, extents, 255);
    core_cycles(64);
  endtask

  task automatic recover(input int extents, input int length, input string what);
    wait_core_ready(what);
    expect_pushes({"PUSHES after the ", what});
    set_store_base(run_store_base);
    push_extents(0, extents, length);
  endtask

  task automatic wait_records(input int limit, input string what);
    longint mark;
    mark = core_cycle;
    while (pages_waiting > 0 && !failed) begin
      @(posedge tb_core_clk);
      if (last_record_cycle > mark)
        mark = last_record_cycle;
      if (core_cycle - mark > limit)
        fail($sformatf("%s: %0d pages without a record for %0d core cycles", what, pages_waiting, limit));
    end

    // the last header's response completes its page
    mark = core_cycle;
    while (writes_open > 0 && !failed) begin
      @(posedge tb_core_clk);
      if (core_cycle - mark > limit)
        fail($sformatf("%s: %0d writes without a response for %0d core cycles", what, writes_open, limit));
    end
    core_cycles(8);
  endtask

  task automatic send(input int page);
    scoreboard::enqueue(page);
  endtask

  // background pages while traffic is on
  bit traffic = 1'b0;
  bit polling = 1'b0;

  initial begin
    forever begin
      @(posedge tb_core_clk);
      if (traffic && send_queue.size() < 2)
        send(stimulus::workload_page());
    end
  end

  task automatic watchdog(input real limit);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: no verdict after %0.0f ns", limit));
      end
    join_none
  endtask

  // ==========================================================================
  // Vectors of the reference model
  // ==========================================================================
  task automatic run_vectors(input string name, input int limit);
    int first;
    first = stimulus::load_vectors(name);
    if (first < 0)
      return;
    start_engine(vector_extents, 10'd1);
    wait_status(STATUS_FREE_EMPTY, STATUS_FREE_EMPTY, 500, "extents granted before the vectors");
    store_compare    = vector_exact;
    store_next       = 0;
    store_beats_seen = 2'b00;
    for (int v = 0; v < vector_count; v++)
      send(first + v);
    wait_records(limit, $sformatf("%s vectors", name));
    if (vector_exact && store_next != store_lines)
      fail($sformatf("%s vectors: %0d shared-store lines written, the model writes %0d", name, store_next, store_lines));
    store_compare = 1'b0;
  endtask

  // ==========================================================================
  // Runs under pressure, each from a fresh engine
  // ==========================================================================

  // a codable line whose fingerprint bits [9:0] equal target
  function automatic int line_at(input logic [9:0] target);
    logic [511:0] line;
    for (int attempt = 0; attempt < 40000; attempt++) begin
      line = stimulus::codable_line();
      if (reference::bucket(line) == target)
        return stimulus::add_line(line);
    end
    fail($sformatf("no line found for slice and bucket %h", target));
    return 0;
  endfunction

  task automatic wait_accepted(input int page, input string what);
    longint start;
    start = core_cycle;
    while (page_state[page] != PAGE_ACCEPTED && page_state[page] != PAGE_CHECKED) begin
      @(posedge tb_core_clk);
      if (core_cycle - start > 4000)
        fail($sformatf("%s: page %0d not accepted after %0d core cycles", what, page, core_cycle - start));
    end
  endtask

  // slice 2, buckets that differ only in bucket bit 4, four lines in each
  task automatic pressure_buckets();
    logic [9:0] low;
    int         page;
    int         copy;
    start_engine(8, 10'h2A5);
    axi_read_min = 10;
    axi_read_max = 40;

    low  = {8'(stim_range(0, 255)) & 8'hEF, 2'd2};
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++)
      page_line[64 * page + i] = (i < 8) ? line_at(i < 4 ? low : low | 10'h040) : stimulus::add_line('0);
    for (int i = 0; i < 8; i++)
      expect_outcome[64 * page + i] = OUTCOME_INSERTED;
    send(page);
    wait_records(3000, "bucket pair first page");

    copy = stimulus::copy_page(page);
    for (int i = 0; i < 8; i++)
      expect_outcome[64 * copy + i] = OUTCOME_DUPLICATE;
    send(copy);
    wait_records(3000, "bucket pair copies");
  endtask

  // slice 2, every verify entry busy with remote reads, then with waiters
  task automatic pressure_verify();
    logic [511:0] line;
    logic [9:0]   spot;
    bit           used [logic [9:0]];
    int           source;
    int           copy;
    int           page;
    start_engine(8, 10'h2A5);
    axi_read_min = 20;
    axi_read_max = 60;

    source = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      do begin
        line = stimulus::codable_line();
        spot = reference::bucket(line);
      end while (spot[1:0] != 2'd2 || used.exists(spot));
      used[spot] = 1'b1;
      page_line[64 * source + i] = stimulus::add_line(line);
      expect_outcome[64 * source + i] = OUTCOME_INSERTED;
    end
    send(source);
    wait_records(4000, "slice 2 source page");

    // reads slower than the lookups fill the entries
    axi_read_min     = 300;
    axi_read_max     = 340;
    axi_read_reorder = 1'b1;
    copy = stimulus::copy_page(source);
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      page_line[64 * page + i] = page_line[64 * source + i / 16];
      expect_outcome[64 * copy + i] = OUTCOME_DUPLICATE;
      expect_outcome[64 * page + i] = OUTCOME_DUPLICATE;
    end
    send(copy);
    send(page);
    wait_records(6000, "slice 2 copies");

    // one owner, waiters in all other entries
    page = stimulus::repeat_page(page_line[64 * source + 5]);
    for (int i = 0; i < 64; i++)
      expect_outcome[64 * page + i] = OUTCOME_DUPLICATE;
    send(page);
    wait_records(6000, "slice 2 waiters");
    axi_read_reorder = 1'b0;
  endtask

  // lines of one bucket in each slice, A to D first
  int lru_line [4][6];

  // count tags of one random bucket of the slice
  task automatic lru_tags(input int slice, input int count);
    logic [9:0]  spot;
    logic [31:0] seen [$];
    spot = {8'(stim_range(0, 255)), 2'(slice)};
    for (int k = 0; k < count; k++) begin
      do
        lru_line[slice][k] = line_at(spot);
      while (reference::fingerprint(line_pool[lru_line[slice][k]]) inside {seen});
      seen.push_back(reference::fingerprint(line_pool[lru_line[slice][k]]));
    end
  endtask

  // the lines named by role in every slice, slices interleaved, zero lines after them
  task automatic lru_page(input int roles [$], input int outcome [$], input string what);
    int page;
    int key;
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      key = 64 * page + i;
      if (i / 4 < roles.size()) begin
        page_line[key]      = lru_line[i % 4][roles[i / 4]];
        expect_outcome[key] = outcome[i / 4];
      end else begin
        page_line[key] = stimulus::add_line('0);
      end
    end
    send(page);
    wait_records(3000, what);
  endtask

  // One bucket of each slice from the reset sweep. A to D fill ways 3 to 0,
  // so A is the least recently used. E collides with D and replaces A, so
  // the bucket holds D's tag twice, E at rank 0 and D at rank 1, and a copy
  // of E must take E's way. Copies of E, C and B then pin three ways while a
  // copy of A comes in, which must replace D, the only way unpinned.
  task automatic pressure_lru();
    start_engine(8, 10'h2A5);
    axi_read_min     = 60;
    axi_read_max     = 60;
    axi_read_reorder = 1'b0;
    axis_gap_min     = 0;
    axis_gap_max     = 0;

    for (int slice = 0; slice < 4; slice++) begin
      lru_tags(slice, 4);
      lru_line[slice][4] = stimulus::add_line(line_pool[lru_line[slice][3]] ^ reference::kernel(32'hFFFF_FFFF, 1'b0));
      if (reference::fingerprint(line_pool[lru_line[slice][4]]) != reference::fingerprint(line_pool[lru_line[slice][3]]))
        fail("bench LRU lines E and D differ in fingerprint");
    end

    lru_page('{0, 1, 2, 3}, '{OUTCOME_INSERTED, OUTCOME_INSERTED, OUTCOME_INSERTED, OUTCOME_INSERTED},
             "LRU buckets filled");
    lru_page('{4}, '{OUTCOME_COLLISION}, "LRU way replaced after a collision");
    lru_page('{4, 2, 1, 0}, '{OUTCOME_DUPLICATE, OUTCOME_DUPLICATE, OUTCOME_DUPLICATE, OUTCOME_INSERTED},
             "two ways of one tag, then the unpinned way replaced");

    // D now meets only E's way, and differs from it
    lru_page('{0, 1, 2, 4, 3},
             '{OUTCOME_DUPLICATE, OUTCOME_DUPLICATE, OUTCOME_DUPLICATE, OUTCOME_DUPLICATE, OUTCOME_COLLISION},
             "LRU buckets after the replacements");
  endtask

  // One bucket of each slice from the reset sweep, A to D in ways 3 to 0.
  // Hits on A, then on B and C, make way 0 the least recently used way, so
  // E's miss must replace D there and leave A in way 3. The same hits then
  // age E in way 0, and a copy of E pins it just ahead of F's miss, which
  // must replace A, the oldest unpinned way.
  task automatic pressure_victim();
    start_engine(8, 10'h2A5);
    axi_read_min     = 60;
    axi_read_max     = 60;
    axi_read_reorder = 1'b0;
    axis_gap_min     = 0;
    axis_gap_max     = 0;

    for (int slice = 0; slice < 4; slice++)
      lru_tags(slice, 6);

    // way 0 oldest, nothing pinned
    lru_page('{0, 1, 2, 3}, '{OUTCOME_INSERTED, OUTCOME_INSERTED, OUTCOME_INSERTED, OUTCOME_INSERTED},
             "victim buckets filled");
    lru_page('{0}, '{OUTCOME_DUPLICATE}, "victim bucket, A used");
    lru_page('{1, 2}, '{OUTCOME_DUPLICATE, OUTCOME_DUPLICATE}, "victim bucket, B and C used");
    lru_page('{4}, '{OUTCOME_INSERTED}, "E replaces way 0 alone");
    lru_page('{0}, '{OUTCOME_DUPLICATE}, "A kept in way 3");

    // way 0 oldest and pinned
    lru_page('{1, 2}, '{OUTCOME_DUPLICATE, OUTCOME_DUPLICATE}, "victim bucket, B and C used again");
    lru_page('{4, 5}, '{OUTCOME_DUPLICATE, OUTCOME_INSERTED}, "F replaces A behind pinned way 0");
    lru_page('{5, 0}, '{OUTCOME_DUPLICATE, OUTCOME_INSERTED}, "F kept, A replaced");
  endtask

  // PURGE written while the lines of a page still wait for their reads
  task automatic pressure_purge();
    logic [511:0] line;
    int           source;
    int           copy;
    int           later;
    int           target;
    start_engine(8, 10'h2A5);
    axi_read_min = 20;
    axi_read_max = 60;

    source = stimulus::unique_page();
    send(source);
    wait_records(3000, "page before the purge");

    target = -1;
    for (int i = 0; i < 64 && target < 0; i++) begin
      line = page_data(source, i);
      if (reference::bucket(line) % 4 == 3 && copy_pointer.exists(reference::hash(line)))
        target = copy_pointer[reference::hash(line)] / 256 * 256;
    end
    if (target < 0) begin
      fail("purge: no line of slice 3 was inserted");
      return;
    end

    // lines decided before the purge keep their outcome
    copy = stimulus::copy_page(source);
    for (int i = 0; i < 64; i++)
      if (copy_pointer.exists(reference::hash(page_data(source, i))))
        expect_outcome[64 * copy + i] = OUTCOME_DUPLICATE;
    axi_read_min = 600;
    axi_read_max = 650;
    send(copy);
    wait_accepted(copy, "page ahead of the purge");
    core_cycles(40);
    reg_write(REG_PURGE, {8'd255, 24'(target)}, RESP_OKAY, "PURGE with lines in flight");
    wait_status(STATUS_PURGE_DONE | STATUS_PURGE_BUSY, STATUS_PURGE_DONE, 4000, "purge with lines in flight");
    wait_records(4000, "page across the purge");
    scoreboard::extent_purged(target, 255);
    reg_write(REG_STATUS, STATUS_PURGE_DONE, RESP_OKAY, "purge_done clear");

    // no line may match a purged pointer any more
    axi_read_min = 20;
    axi_read_max = 60;
    later = stimulus::copy_page(source);
    send(later);
    wait_records(3000, "page after the purge");
  endtask

  // extents pushed in a burst, then used up by short and long extents alike
  task automatic pressure_refill();
    int     total;
    int     length;
    longint earlier;
    start_engine(0, 10'h2A5);
    axi_read_min = 10;
    axi_read_max = 40;

    earlier = inserts_seen;
    total   = 0;
    for (int k = 0; k < 8; k++) begin
      free_push(32'h2000 + 16 * k, 2, RESP_OKAY, "extent for a slice");
      total += 2;
    end
    core_cycles(64);
    for (int k = 0; k < 24; k++) begin
      length = stim_range(1, 30);
      free_push(32'h4000 + 32 * k, length, RESP_OKAY, "extent in the burst");
      total += length;
    end

    for (int p = 0; p < 10; p++)
      send(stimulus::unique_page());
    wait_records(6000, "pages using up the burst");
    if (inserts_seen - earlier != total)
      fail($sformatf("burst of extents: %0d inserts, expected all %0d pointers used", inserts_seen - earlier, total));
    reg_expect(REG_STATUS, STATUS_FREE_EMPTY, STATUS_FREE_EMPTY | STATUS_FREE_FULL, "free list after the burst");
  endtask

  // PURGE of a range that crosses a multiple of 256 pointers, with pointer
  // bit 20 set on both sides
  task automatic pressure_purge_span();
    localparam int SPAN_FIRST = 32'h10_30E0;
    localparam int BOUNDARY   = 32'h10_3100;
    localparam int PURGE_BASE = 32'h10_30F0;
    localparam int PURGE_SIZE = 224;
    int source [$];
    int page;
    int pointer;
    int zone;
    int zones  [4] = '{0, 0, 0, 0};
    start_engine(0, 10'h2A5);
    axi_read_min = 10;
    axi_read_max = 40;

    // eight extents end to end, all taken by the slices
    for (int k = 0; k < 8; k++)
      free_push(SPAN_FIRST + 32 * k, 32, RESP_OKAY, "extent near a boundary");
    core_cycles(64);
    for (int p = 0; p < 6; p++) begin
      source.push_back(stimulus::unique_page());
      send(source[p]);
    end
    wait_records(6000, "pages using up the extents");
    reg_expect(REG_STATUS, STATUS_FREE_EMPTY, STATUS_FREE_EMPTY | STATUS_FREE_FULL, "extents near a boundary taken");

    // Stored lines on both sides of each end of the purged range. Zones 1
    // and 2 lie inside it, below and above the boundary.
    page = stimulus::new_page();
    for (int k = 0; k < 64; k++) begin
      pointer = (k < 32) ? BOUNDARY - 24 + k : BOUNDARY + 192 + k - 32;
      if (!pointer_line.exists(pointer)) begin
        page_line[64 * page + k] = stimulus::add_line('0);
        continue;
      end
      page_line[64 * page + k] = pointer_line[pointer];
      zone = (pointer < PURGE_BASE) ? 0 : (pointer < BOUNDARY) ? 1 : (pointer < PURGE_BASE + PURGE_SIZE) ? 2 : 3;
      zones[zone]++;
      expect_outcome[64 * page + k] = (zone == 1 || zone == 2) ? OUTCOME_UNIQUE : OUTCOME_DUPLICATE;
    end
    foreach (zones[z])
      if (zones[z] == 0)
        fail($sformatf("purge across a boundary: no stored line in zone %0d around the purged range", z));

    reg_write(REG_PURGE, {8'(PURGE_SIZE), 24'(PURGE_BASE)}, RESP_OKAY, "PURGE across a boundary");
    scoreboard::extent_purged(PURGE_BASE, PURGE_SIZE);
    wait_status(STATUS_PURGE_DONE | STATUS_PURGE_BUSY, STATUS_PURGE_DONE, 3000, "purge across a boundary");
    reg_write(REG_STATUS, STATUS_PURGE_DONE, RESP_OKAY, "purge_done clear");
    send(page);
    wait_records(3000, "page after the purge across a boundary");
  endtask

  // Write channel ready held low and high in runs, pages of unique lines.
  // Without extents only record writes remain, so the record rows back up
  // into the compressor input.
  bit stalling = 1'b0;

  task automatic pressure_stalls();
    int unsigned levels [5] = '{0, 5, 30, 70, 100};
    start_engine(0, 10'h2A5);
    axi_read_min  = 20;
    axi_read_max  = 120;
    axi_write_min = 4;
    axi_write_max = 40;

    stalling = 1'b1;
    fork
      while (stalling) begin
        axi_awready_pct = levels[memory_range(0, 4)];
        axi_wready_pct  = levels[memory_range(0, 4)];
        core_cycles(memory_range(10, 300));
      end
    join_none
    for (int p = 0; p < 8; p++)
      send(p % 2 ? stimulus::random_page() : stimulus::unique_page());
    wait_records(10000, "pages under write stalls");
    push_extents(0, 8, 255);
    for (int p = 0; p < 4; p++)
      send(stimulus::workload_page());
    wait_records(10000, "pages under write stalls");
    stalling        = 1'b0;
    axi_awready_pct = 100;
    axi_wready_pct  = 100;
  endtask

  // Ingest stalls seen at the pins while order_watch is set: the longest run
  // of cycles with a beat offered and refused, and the beats accepted before it
  bit     order_watch       = 1'b0;
  longint order_beats       = 0;
  longint order_stall       = 0;
  longint order_stall_most  = 0;
  longint order_stall_beats = 0;

  always @(posedge tb_core_clk) begin
    if (order_watch && !core_in_reset) begin
      if (s_axis_tvalid && !s_axis_tready) begin
        order_stall++;
        if (order_stall > order_stall_most) begin
          order_stall_most  = order_stall;
          order_stall_beats = order_beats;
        end
      end else begin
        order_stall = 0;
      end
      if (s_axis_tvalid && s_axis_tready)
        order_beats++;
    end
  end

  // Retire's order queue filled: the first line of the stream waits for a
  // slow candidate read, and 256 lines, most of them zero, fill the line ids
  // behind it. No slice comes near its 64 slots or its verify entries, so the
  // stall at the ingest is the order queue's.
  task automatic pressure_order();
    localparam int READ_CYCLES = 1500;
    logic [511:0] line;
    int           source;
    int           stored [4][$];
    int           slots  [4];
    int           hits   [4];
    int           pages  [$];
    int           page;
    int           key;
    int           slice;
    int           lines;
    start_engine(8, 10'h2A5);
    axi_read_min = 20;
    axi_read_max = 20;
    axis_gap_min = 0;
    axis_gap_max = 0;

    source = stimulus::unique_page();
    for (int i = 0; i < 64; i++)
      expect_outcome[64 * source + i] = OUTCOME_INSERTED;
    if (!stimulus::fits_buckets(source))
      for (int i = 0; i < 64; i++)
        expect_outcome.delete(64 * source + i);
    send(source);
    wait_records(3000, "order queue source page");
    for (int i = 0; i < 64; i++) begin
      line = page_data(source, i);
      if (copy_pointer.exists(reference::hash(line)))
        stored[reference::bucket(line) % 4].push_back(page_line[64 * source + i]);
    end

    // Lines 0 to 299: a copy of a stored line every eighth line, taken from
    // the slices in turn, a fresh line every eighth line, zero lines between
    for (int k = 0; k < 4; k++) begin
      slots[k] = 0;
      hits[k]  = 0;
    end
    for (int p = 0; p < 5; p++) begin
      page = stimulus::new_page();
      for (int i = 0; i < 64; i++) begin
        key   = 64 * page + i;
        lines = 64 * p + i;
        slice = (lines / 8) % 4;
        if (lines % 8 == 0 && stored[slice].size() > 0) begin
          page_line[key]      = stored[slice].pop_front();
          expect_outcome[key] = OUTCOME_DUPLICATE;
          if (lines < 260) begin
            slots[slice]++;
            hits[slice]++;
          end
        end else if (lines % 8 == 4) begin
          page_line[key] = stimulus::add_line(stimulus::codable_line());
          if (lines < 260)
            slots[reference::bucket(line_pool[page_line[key]]) % 4]++;
        end else begin
          page_line[key] = stimulus::add_line('0);
        end
      end
      pages.push_back(page);
    end
    if (expect_outcome[64 * pages[0]] != OUTCOME_DUPLICATE)
      fail("order queue: no stored line of slice 0 for the first line");
    foreach (slots[k])
      if (slots[k] > 40 || hits[k] > 12)
        fail($sformatf("order queue: bench puts %0d lines and %0d hits in flight in slice %0d", slots[k], hits[k], k));

    axi_read_min      = READ_CYCLES;
    axi_read_max      = READ_CYCLES;
    order_beats       = 0;
    order_stall       = 0;
    order_stall_most  = 0;
    order_stall_beats = 0;
    order_watch       = 1'b1;
    foreach (pages[p])
      send(pages[p]);
    wait_records(2 * READ_CYCLES + 4000, "pages behind the slow reads");
    order_watch  = 1'b0;
    axi_read_min = 20;
    axi_read_max = 20;

    $display("order queue: s_axis_tready held low for %0d cycles after %0d beats", order_stall_most,
             order_stall_beats);
    if (order_stall_most < READ_CYCLES / 2)
      fail($sformatf("order queue: longest ingest stall %0d cycles, expected most of the %0d-cycle read",
                     order_stall_most, READ_CYCLES));
    // 256 lines in flight, one waiting at the dispatch and one behind it in
    // the ingest's input register and skid buffer
    if (order_stall_beats != 2 * 258)
      fail($sformatf("order queue: the ingest stalled after %0d beats, expected 516 (256 lines in flight, two in the ingest)",
                     order_stall_beats));
  endtask

  // ==========================================================================
  // Slot sequences
  // ==========================================================================
  // Each page below is laid out by slot, because the lines of a slice take
  // its slots in circular order from reset and a zero line takes none.
  int slot_fill [logic [9:0]];

  // a codable line of the slice, kept out of bucket keep and of full buckets
  function automatic int slot_line(input logic [9:0] keep, input logic [1:0] slice = 2'd0);
    logic [511:0] line;
    logic [9:0]   spot;
    do begin
      line = stimulus::codable_line();
      spot = reference::bucket(line);
    end while (spot[1:0] != slice || spot == keep || (slot_fill.exists(spot) && slot_fill[spot] >= 3));
    slot_fill[spot] = slot_fill.exists(spot) ? slot_fill[spot] + 1 : 1;
    return stimulus::add_line(line);
  endfunction

  task automatic pressure_slots();
    localparam int COPIES = 26;
    logic [511:0] base;
    logic [9:0]   keep;
    int           family [4];
    int           collider;
    int           held;
    int           page;
    int           key;
    start_engine(0, 10'h2A5);
    axi_read_min     = 40;
    axi_read_max     = 60;
    axi_read_reorder = 1'b0;
    axi_arready_pct  = 100;
    slot_fill.delete();

    // four tags of one bucket, and a line with the fingerprint of the first
    do begin
      base = stimulus::codable_line();
      keep = reference::bucket(base);
    end while (keep[1:0] != 2'd0);
    family[0] = stimulus::add_line(base);
    for (int k = 1; k < 4; k++)
      family[k] = stimulus::add_line(base ^ reference::kernel(32'h0000_03FF, 1'b1));
    collider = stimulus::add_line(base ^ reference::kernel(32'hFFFF_FFFF, 1'b0));

    // slots 0 to 63 without extents, so every slot holds a plain outcome
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      page_line[64 * page + i] = slot_line(keep);
      expect_outcome[64 * page + i] = OUTCOME_PLAIN;
    end
    send(page);
    wait_records(3000, "slots without extents");

    // every slice spends 43 pointers with bit 21 set, then pointers below it
    for (int k = 0; k < 4; k++)
      free_push(32'h20_0000 + 256 * k, 43, RESP_OKAY, "extent above pointer bit 21");
    for (int k = 0; k < 4; k++)
      free_push(32'h1100 + 256 * k, 255, RESP_OKAY, "extent below pointer bit 21");
    core_cycles(64);

    // slots 0 to 33: the bucket family, the line copied next, fresh lines
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      key = 64 * page + i;
      if (i < 4)
        page_line[key] = family[i];
      else if (i < 34)
        page_line[key] = slot_line(keep);
      else
        page_line[key] = stimulus::add_line('0);
      if (i < 34)
        expect_outcome[key] = OUTCOME_INSERTED;
    end
    held = page_line[64 * page + 4];
    send(page);
    wait_records(3000, "slots of the bucket family");
    if (!copy_pointer.exists(reference::hash(line_pool[held])) || !copy_pointer[reference::hash(line_pool[held])][21])
      fail("slot 4 of slice 0 was not inserted from its first extent");

    // slot 34 reads its line back slowly, slots 35 to 59 wait on it
    axi_read_min = 300;
    axi_read_max = 320;
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      page_line[64 * page + i] = (i < COPIES) ? held : stimulus::add_line('0);
      if (i < COPIES)
        expect_outcome[64 * page + i] = OUTCOME_DUPLICATE;
    end
    send(page);
    wait_records(4000, "copies waiting on slot 34");

    // Slots 60 to 38 round the ring, with the colliding line in slot 13.
    // A copy in slot 38 is the last compare before slot 38 comes round.
    axi_read_min = 40;
    axi_read_max = 60;
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      key = 64 * page + i;
      if (i == 17) begin
        page_line[key]      = collider;
        expect_outcome[key] = OUTCOME_COLLISION;
      end else if (i == 42) begin
        page_line[key]      = family[3];
        expect_outcome[key] = OUTCOME_DUPLICATE;
      end else if (i < 42) begin
        page_line[key]      = slot_line(keep);
        expect_outcome[key] = OUTCOME_INSERTED;
      end else begin
        page_line[key] = stimulus::add_line('0);
      end
    end
    send(page);
    wait_records(3000, "collision in slot 13");

    // Slots 39 to 38 with fresh lines, then a copy of slot 38 close behind
    // it. The copy comes two lines later, where the pin of slot 38 is no
    // longer forwarded from the outcome stage.
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      page_line[64 * page + i] = slot_line(keep);
      expect_outcome[64 * page + i] = OUTCOME_INSERTED;
    end
    held = page_line[64 * page + 63];
    send(page);
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      key = 64 * page + i;
      if (i == 2) begin
        page_line[key]      = held;
        expect_outcome[key] = OUTCOME_DUPLICATE;
      end else if (i < 35) begin
        page_line[key]      = slot_line(keep);
        expect_outcome[key] = OUTCOME_INSERTED;
      end else begin
        page_line[key] = stimulus::add_line('0);
      end
    end
    send(page);
    wait_records(3000, "copy behind slot 38");

    // Slots 10 to 39 are written slowly. The copy of slot 39 arrives after
    // that line retires and the earlier lines' writes are answered, but
    // before its own write is answered, so it must still wait on it. The
    // family lines must have survived the collision.
    axi_write_min = 60;
    axi_write_max = 64;
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      key = 64 * page + i;
      if (i < 30) begin
        page_line[key]      = slot_line(keep);
        expect_outcome[key] = OUTCOME_INSERTED;
      end else if (i == 58) begin
        page_line[key]      = page_line[64 * page + 29];
        expect_outcome[key] = OUTCOME_DUPLICATE;
      end else if (i > 58 && i < 62) begin
        page_line[key]      = family[i - 58];
        expect_outcome[key] = OUTCOME_DUPLICATE;
      end else begin
        page_line[key] = stimulus::add_line('0);
      end
    end
    send(page);
    wait_records(3000, "copy behind slot 39");
  endtask

  // A waiter of slice 0 held behind lower verify entries while the slot ring
  // comes round. Line A is followed by line B, copies of B, the copy W of A
  // and more copies of B. The copies of B take the lower entries and keep
  // the compare path busy, so W compares about 300 cycles after A arrives.
  // Writes are answered after 200 cycles, so W looks up while A still owns
  // its way, and from A's response on W alone holds A's slot. A new line
  // must not take that slot before W has compared. The number of copies
  // ahead of W moves W through the entries, and A sits in slot 5 or 50.
  task automatic pressure_waiter_ring();
    int         lines [$];
    int         owner;
    int         other;
    int         page;
    int         placed;
    int         target;
    logic [9:0] spot;
    bit         seen [int];
    start_engine(8, 10'h2A5);
    push_extents(8, 16, 255);
    axi_read_min  = 8;
    axi_read_max  = 16;
    placed        = 0;

    // Slots 0 to 26 stored, a line with the fingerprint of slot 0's in
    // slot 27, then copies of the lines of slots 1 to 26. The collision must
    // not mark the lines that retire after it.
    slot_fill.delete();
    seen.delete();
    for (int k = 0; k < 27; k++)
      lines.push_back(slot_line(10'h3FF));
    send_slot_lines(lines, seen);
    wait_records(3000, "lines stored ahead of the collision");
    page = stimulus::new_page();
    for (int i = 0; i < 64; i++) begin
      if (i < 27) begin
        page_line[64 * page + i] = stimulus::add_line('0);
      end else if (i == 27) begin
        page_line[64 * page + i] = stimulus::add_line(line_pool[lines[0]] ^ reference::kernel(32'hFFFF_FFFF, 1'b0));
        expect_outcome[64 * page + i] = OUTCOME_COLLISION;
      end else begin
        page_line[64 * page + i] = lines[1 + (i - 28) % 26];
        expect_outcome[64 * page + i] = OUTCOME_DUPLICATE;
      end
    end
    send(page);
    wait_records(3000, "copies behind the collision in slot 27");
    placed = 64;

    axi_write_min = 200;
    axi_write_max = 200;
    for (int ahead = 8; ahead <= 20; ahead++)
      for (int round = 0; round < 2; round++) begin
        target = round == 0 ? 5 : 50;
        slot_fill.delete();
        seen.delete();
        owner = slot_line(10'h3FF);
        spot  = reference::bucket(line_pool[owner]);
        slot_fill[spot] = 3;
        other = slot_line(spot);
        slot_fill[reference::bucket(line_pool[other])] = 3;

        // fillers up to the owner's slot, answered before the owner arrives
        lines.delete();
        while ((placed + lines.size()) % 64 != target)
          lines.push_back(slot_line(spot));
        placed += lines.size();
        send_slot_lines(lines, seen);
        wait_records(4000, "fillers ahead of the owner");

        lines.delete();
        lines.push_back(owner);
        lines.push_back(other);
        for (int k = 0; k < ahead; k++)
          lines.push_back(other);
        lines.push_back(owner);
        for (int k = ahead; k < 72; k++)
          lines.push_back(other);
        placed += lines.size();
        send_slot_lines(lines, seen);
        wait_records(4000, $sformatf("waiter of slot %0d behind %0d copies", target, ahead));
      end
    axi_write_min = 2;
    axi_write_max = 12;
  endtask

  // Every slot of every slice owns a way while a copy of its line reads the
  // bucket two lines later, so the copy must wait on that slot. Each round
  // inserts new tags into the same 64 buckets of a slice, so the ways owned
  // go from 3 to 2 to 1. The first round sets every slot's pinned way, and
  // the owners of the second and third rounds take the odd and then the
  // even slots. A slot whose pinned way is not updated hides its owner, and
  // the copy then reads a line whose write is still unanswered.
  task automatic pressure_owner_pins();
    int           owner [4][64];
    int           lines [$];
    bit           seen  [int];
    bit           taken [logic [9:0]];
    logic [511:0] change;
    logic [511:0] line;
    logic [9:0]   spot;
    start_engine(8, 10'h2A5);
    axi_read_min  = 20;
    axi_read_max  = 20;
    axi_write_min = 60;
    axi_write_max = 64;

    // 64 empty buckets in each slice
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 64; k++) begin
        do begin
          line = stimulus::codable_line();
          spot = reference::bucket(line);
        end while (spot[1:0] != 2'(slice) || taken.exists(spot));
        taken[spot]     = 1'b1;
        owner[slice][k] = stimulus::add_line(line);
      end
    end

    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        change = reference::kernel(32'h0000_03FF, 1'b1);
        for (int slice = 0; slice < 4; slice++)
          for (int k = 0; k < 64; k++)
            owner[slice][k] = stimulus::add_line(line_pool[owner[slice][k]] ^ change);
      end

      // owners k and k + 1, then the copy of k, in each slice
      for (int slice = 0; slice < 4; slice++) begin
        lines.delete();

        // a fresh line first moves the third round's owners to even slots
        if (round == 2) begin
          do begin
            line = stimulus::codable_line();
            spot = reference::bucket(line);
          end while (spot[1:0] != 2'(slice) || taken.exists(spot));
          taken[spot] = 1'b1;
          lines.push_back(stimulus::add_line(line));
        end
        lines.push_back(owner[slice][0]);
        for (int k = 1; k < 64; k++) begin
          lines.push_back(owner[slice][k]);
          lines.push_back(owner[slice][k - 1]);
        end
        lines.push_back(owner[slice][63]);
        send_slot_lines(lines, seen);
      end
      wait_records(6000, $sformatf("owner pins, round %0d", round));
    end
    axi_write_min = 2;
    axi_write_max = 12;
  endtask

  // Owner released in the cycle that a copy reads its bucket. Line A is
  // followed by X, copies of X, the copy B of A and fresh lines, all in one
  // slice. The copies of X hold the compare path, so B compares only after
  // the fresh lines have come round to A's slot, where a release of A's slot
  // ahead of B's verify entry would let a fresh line overwrite A's staged
  // copy. The write response delay moves A's acknowledge across B's bucket
  // read. B is a waiter of A while A owns its way and a remote verify after,
  // and either way a duplicate of A's pointer.
  localparam int OWNER_AHEAD      = 20;
  localparam int OWNER_DELAY_LOW  = 27;
  localparam int OWNER_DELAY_HIGH = 36;

  task automatic owner_release_case(input logic [1:0] slice, input int delay, output int lag,
                                    output bit waited);
    int           lines [$];
    bit           seen  [int];
    int           owner;
    int           other;
    int           first;
    int           pointer;
    logic [9:0]   spot;
    string        what;

    slot_fill.delete();
    owner = slot_line(10'h3FF, slice);
    spot  = reference::bucket(line_pool[owner]);
    slot_fill[spot] = 3;
    other = slot_line(spot, slice);
    slot_fill[reference::bucket(line_pool[other])] = 3;

    lines.push_back(owner);
    lines.push_back(other);
    for (int k = 0; k < OWNER_AHEAD; k++)
      lines.push_back(other);
    lines.push_back(owner);
    for (int k = 0; k < 64 - OWNER_AHEAD; k++)
      lines.push_back(slot_line(spot, slice));

    axi_write_min = delay;
    axi_write_max = delay;
    read_log_cycle.delete();
    read_log_beat.delete();
    first = page_state.size();
    send_slot_lines(lines, seen);
    what = $sformatf("copy of the owner in slice %0d, write responses after %0d cycles", slice, delay);
    wait_records(4000, what);

    // B waited on A unless it read A's line back
    lag    = 0;
    waited = 1'b0;
    if (!copy_pointer.exists(reference::hash(line_pool[owner]))) begin
      fail($sformatf("%s: owner not inserted", what));
      return;
    end
    pointer = copy_pointer[reference::hash(line_pool[owner])];
    lag     = memory_model.store_answered[pointer] - line_accept_cycle[64 * first + OWNER_AHEAD + 2];
    waited  = 1'b1;
    foreach (read_log_beat[r])
      if (read_log_beat[r][34:1] == {store_base, pointer[23:0]})
        waited = 1'b0;
  endtask

  task automatic pressure_owner_release();
    int    lag;
    bit    waited;
    string kind;
    int    earliest;
    int    latest;
    int    waiters;
    int    remotes;
    int    slice_waiters;
    int    slice_remotes;
    int    previous;
    start_engine(8, 10'h2A5);
    push_extents(8, 8, 255);
    axis_gap_min    = 0;
    axis_gap_max    = 0;
    axi_read_min    = 8;
    axi_read_max    = 16;
    log_line_accept = 1'b1;
    log_reads       = 1'b1;
    earliest        = 1 << 30;
    latest          = -(1 << 30);
    waiters         = 0;
    remotes         = 0;

    for (int slice = 0; slice < 4; slice++) begin
      slice_waiters = 0;
      slice_remotes = 0;
      for (int delay = OWNER_DELAY_LOW; delay <= OWNER_DELAY_HIGH; delay++) begin
        owner_release_case(2'(slice), delay, lag, waited);
        kind = waited ? "waiter" : "remote verify";
        if (verbose)
          $display("owner_release: slice %0d, responses after %0d cycles, owner answered %0d cycles after the copy, %s",
                   slice, delay, lag, kind);
        earliest = lag < earliest ? lag : earliest;
        latest   = lag > latest ? lag : latest;

        // one cycle a step, and remote verifies only ahead of the release
        if (delay > OWNER_DELAY_LOW && lag != previous + 1)
          fail($sformatf("owner release in slice %0d: responses after %0d cycles moved the owner's response %0d cycles",
                         slice, delay, lag - previous));
        if (!waited && slice_waiters > 0)
          fail($sformatf("owner release in slice %0d: remote verify at responses after %0d cycles, behind a waiter",
                         slice, delay));
        previous = lag;
        if (waited)
          slice_waiters++;
        else
          slice_remotes++;
      end
      // the release must fall well inside the sweep
      if (slice_waiters < 3 || slice_remotes < 3)
        fail($sformatf("owner release in slice %0d: %0d waiters and %0d remote verifies, the sweep is off the release",
                       slice, slice_waiters, slice_remotes));
      waiters += slice_waiters;
      remotes += slice_remotes;
    end
    $display("owner_release: slices 0 to 3, write responses after %0d to %0d cycles, owner answered %0d to %0d cycles after the copy's last beat, %0d waiters and %0d remote verifies",
             OWNER_DELAY_LOW, OWNER_DELAY_HIGH, earliest, latest, waiters, remotes);
    log_line_accept = 1'b0;
    log_reads       = 1'b0;
    axi_write_min   = 2;
    axi_write_max   = 12;
  endtask

  // lines of one slice in pages, zero lines after the last; the first copy
  // of a line is inserted and the later ones are duplicates
  task automatic send_slot_lines(input int lines [$], ref bit seen [int]);
    int page;
    for (int first = 0; first < lines.size(); first += 64) begin
      page = stimulus::new_page();
      for (int i = 0; i < 64; i++) begin
        if (first + i >= lines.size()) begin
          page_line[64 * page + i] = stimulus::add_line('0);
        end else begin
          page_line[64 * page + i] = lines[first + i];
          expect_outcome[64 * page + i] = seen.exists(lines[first + i]) ? OUTCOME_DUPLICATE : OUTCOME_INSERTED;
          seen[lines[first + i]] = 1'b1;
        end
      end
      send(page);
    end
  endtask

  // Each slice decides a new line last, and its copy arrives in the next page,
  // once the line's slot is released. The way then has no owner, so the copy
  // must read the candidate rather than wait on the old slot. The new line
  // takes a slot two further on each round, and three once, so that every
  // slot of every slice holds the last line once.
  localparam int LAST_INSERT_ROUNDS = 64;

  task automatic pressure_last_insert();
    int     last [4];
    int     page;
    int     pointer;
    logic   beats [2];
    longint reads;
    string  what;

    slot_fill.delete();
    log_reads = 1'b1;
    for (int round = 0; round <= LAST_INSERT_ROUNDS; round++) begin
      what = $sformatf("last insert, round %0d", round);
      page = stimulus::new_page();
      for (int i = 0; i < 64; i++)
        page_line[64 * page + i] = stimulus::add_line('0);

      // copies first, new lines well after the copies' updates
      for (int slice = 0; slice < 4; slice++) begin
        if (round > 0) begin
          page_line[64 * page + slice]      = last[slice];
          expect_outcome[64 * page + slice] = OUTCOME_DUPLICATE;
        end
        if (round == LAST_INSERT_ROUNDS / 2) begin
          page_line[64 * page + 56 + slice]      = slot_line(10'h3FF, 2'(slice));
          expect_outcome[64 * page + 56 + slice] = OUTCOME_INSERTED;
        end
        if (round < LAST_INSERT_ROUNDS) begin
          last[slice] = slot_line(10'h3FF, 2'(slice));
          page_line[64 * page + 60 + slice]      = last[slice];
          expect_outcome[64 * page + 60 + slice] = OUTCOME_INSERTED;
        end
      end

      read_log_cycle.delete();
      read_log_beat.delete();
      reads = reads_accepted;
      send(page);
      wait_records(3000, what);
      core_cycles(16);
      if (round == 0)
        continue;

      // both beats of each copy's pointer, and no other read
      for (int slice = 0; slice < 4; slice++) begin
        if (!copy_pointer.exists(reference::hash(line_pool[page_line[64 * page + slice]]))) begin
          fail($sformatf("%s: line of slice %0d not inserted", what, slice));
          return;
        end
        pointer  = copy_pointer[reference::hash(line_pool[page_line[64 * page + slice]])];
        beats[0] = 1'b0;
        beats[1] = 1'b0;
        foreach (read_log_beat[r])
          if (read_log_beat[r][34:1] == {store_base, pointer[23:0]})
            beats[read_log_beat[r][0]] = 1'b1;
        if (!beats[0] || !beats[1])
          fail($sformatf("%s: copy in slice %0d read beats %b%b of pointer %h, expected both", what, slice,
                         beats[1], beats[0], pointer));
      end
      if (reads_accepted - reads != 8)
        fail($sformatf("%s: %0d read beats for the four copies, expected 8", what, reads_accepted - reads));
    end
    log_reads = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // workload: random mix at 250-cycle candidate reads, one segment a seed
  task automatic test_workload();
    int          write_cycles;
    int          seeds;
    int unsigned seed;
    int          pages [$];
    longint      cycles;
    real         rate;
    real         worst;
    if (!$value$plusargs("write_cycles=%d", write_cycles))
      write_cycles = WORKLOAD_WRITE_CYCLES;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 4;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog(12000.0 + 12000.0 * seeds);
    axi_read_min  = 250;
    axi_read_max  = 250;
    axi_write_min = write_cycles;
    axi_write_max = write_cycles;
    run_vectors("workload", 4000);

    // Each segment reseeds the stimulus from a value of its own, so that no
    // segment repeats the lines of the bring-up or of another segment.
    worst = 0.0;
    for (int s = 0; s < seeds; s++) begin
      seed_all(32'h5EED_0000 + 64 * seed + s);
      push_extents(vector_extents + 8 * s, 8, 255);
      core_cycles(64);
      pages.delete();
      for (int p = 0; p < 6; p++)
        pages.push_back(stimulus::unique_page());
      for (int p = 0; p < 40; p++)
        pages.push_back(stimulus::mixed_page());
      foreach (pages[i])
        send(pages[i]);
      wait_records(4000, "workload pages");

      // the first 4 mixed pages fill the queues
      cycles = page_last_cycle[pages[45]] - page_first_cycle[pages[10]] + 1;
      rate   = real'(cycles) / real'(64 * 36);
      $display("workload: seed %0d, write responses in %0d cycles, %0.3f cycles a line",
               64 * seed + s, write_cycles, rate);
      if (rate > worst)
        worst = rate;
    end

    $display("FIGURE cycles_per_line %0.3f", worst);
    reg_expect(REG_PAGES, epoch_records, '1, "PAGES after the workload");
    expect_pushes("PUSHES after the workload");
  endtask

  // latency: idle engine, lines that hit earlier lines, copies of each
  // slice's last insert, then the order queue filled behind slow reads
  task automatic test_latency();
    int           source;
    int           probe;
    int           worst;
    int           pointer;
    longint       accepted;
    longint       seen;
    logic [511:0] line;
    watchdog(60000.0);
    axi_read_min = 20;
    axi_read_max = 20;
    start_engine(8, 10'h2A5);

    source = stimulus::unique_page();
    send(source);
    wait_records(3000, "latency source page");

    probe = stimulus::copy_page(source);
    page_gap[probe] = 60;
    for (int i = 0; i < 64; i++)
      expect_outcome[64 * probe + i] = OUTCOME_DUPLICATE;
    log_line_accept = 1'b1;
    log_reads       = 1'b1;
    send(probe);
    wait_records(8000, "latency probe page");

    worst = -1;
    for (int i = 0; i < 16; i++) begin
      line = page_data(probe, i);
      if (!copy_pointer.exists(reference::hash(line))) begin
        fail($sformatf("latency: source line %0d was not inserted", i));
        return;
      end
      pointer  = copy_pointer[reference::hash(line)];
      accepted = line_accept_cycle[64 * probe + i];
      seen     = -1;
      for (int r = 0; r < read_log_cycle.size(); r++)
        if (read_log_cycle[r] >= accepted && read_log_beat[r][34:1] == {store_base, pointer[23:0]}) begin
          seen = read_log_cycle[r];
          break;
        end
      if (seen < 0) begin
        fail($sformatf("latency: no candidate read of pointer %h for line %0d", pointer, i));
        return;
      end
      if (seen - accepted > worst)
        worst = seen - accepted;
    end
    $display("FIGURE decision_cycles %0d", worst);

    pressure_last_insert();
    pressure_order();
    pressure_owner_pins();
  endtask

  // repeated: one repeated line, identical pages back to back
  task automatic test_repeated();
    int     pages [$];
    int     line_index;
    int     source;
    int     copy;
    longint cycles;
    watchdog(30000.0);
    expect_no_collision = 1'b1;
    expect_single_copy  = 1'b1;
    axi_read_min = 20;
    axi_read_max = 120;
    run_vectors("repeated", 4000);

    push_extents(vector_extents, 8, 255);
    core_cycles(64);
    line_index = stimulus::add_line(stimulus::codable_line());
    for (int p = 0; p < 4; p++) begin
      pages.push_back(stimulus::repeat_page(line_index));
      for (int i = 0; i < 64; i++)
        expect_outcome[64 * pages[p] + i] = (p == 0 && i == 0) ? OUTCOME_INSERTED : OUTCOME_DUPLICATE;
      send(pages[p]);
    end
    source = stimulus::unique_page();
    send(source);
    for (int c = 0; c < 2; c++) begin
      copy = stimulus::copy_page(source);
      for (int i = 0; i < 64; i++)
        expect_outcome[64 * copy + i] = OUTCOME_DUPLICATE;
      send(copy);
    end
    wait_records(6000, "repeated pages");

    cycles = page_last_cycle[pages[3]] - page_first_cycle[pages[0]] + 1;
    $display("FIGURE repeated_cycles_per_line %0.3f", real'(cycles) / 256.0);
  endtask

  // random: uncodable pages back to back, write channel held back
  task automatic test_random();
    watchdog(80000.0);
    axi_read_min    = 20;
    axi_read_max    = 250;
    axi_write_min   = 4;
    axi_write_max   = 40;
    axi_awready_pct = 85;
    axi_wready_pct  = 85;
    axi_arready_pct = 85;
    run_vectors("random", 8000);

    push_extents(vector_extents, 8, 255);
    core_cycles(64);
    for (int p = 0; p < 12; p++)
      send(stimulus::random_page());
    wait_records(8000, "random pages");

    pressure_stalls();
  endtask

  // same_bucket: lines of one bucket two to four cycles apart
  task automatic test_same_bucket();
    int           family [8];
    logic [511:0] base;
    int           page;
    watchdog(80000.0);
    axi_read_min = 10;
    axi_read_max = 60;
    axis_gap_min = 0;
    axis_gap_max = 2;
    run_vectors("same_bucket", 4000);

    push_extents(vector_extents, 8, 255);
    core_cycles(64);
    base      = stimulus::codable_line();
    family[0] = stimulus::add_line(base);
    for (int k = 1; k < 8; k++) begin
      family[k] = stimulus::add_line(base ^ reference::kernel(32'h0000_03FF, 1'b1));
      if (reference::bucket(line_pool[family[k]]) != reference::bucket(base))
        fail("bench same-bucket lines differ in bucket");
    end
    for (int p = 0; p < 4; p++) begin
      page = stimulus::new_page();
      for (int i = 0; i < 64; i++)
        page_line[64 * page + i] = (stim_range(0, 7) == 0) ? stimulus::add_line('0) : family[stim_range(0, 7)];
      send(page);
    end
    wait_records(6000, "same-bucket pages");

    // misses that meet pinned ways, checked by reconstruction
    run_vectors("pinned", 4000);

    pressure_buckets();
    pressure_verify();
    pressure_lru();
    pressure_victim();
  endtask

  // collision: equal fingerprints, read data of different IDs interleaved
  task automatic test_collision();
    logic [511:0] line;
    int           first_of [4];
    int           second_of [4];
    int           first;
    int           second;
    int           page;
    watchdog(100000.0);
    axi_read_min     = 4;
    axi_read_max     = 80;
    axi_read_reorder = 1'b1;
    axi_arready_pct  = 80;
    run_vectors("collision", 4000);

    push_extents(vector_extents, 8, 255);
    core_cycles(64);
    for (int k = 0; k < 4; k++) begin
      line         = stimulus::codable_line();
      first_of[k]  = stimulus::add_line(line);
      second_of[k] = stimulus::add_line(line ^ reference::kernel(32'hFFFF_FFFF, 1'b0));
      if (reference::fingerprint(line_pool[second_of[k]]) != reference::fingerprint(line))
        fail("bench collision lines differ in fingerprint");
    end

    first = stimulus::unique_page();
    for (int k = 0; k < 4; k++) begin
      page_line[64 * first + 16 * k] = first_of[k];
      expect_outcome[64 * first + 16 * k] = OUTCOME_INSERTED;
    end
    send(first);
    wait_records(3000, "collision first page");

    // the second of each pair hits the first's way and differs from it
    second = stimulus::unique_page();
    for (int i = 0; i < 64; i++) begin
      if (i % 16 == 0) begin
        page_line[64 * second + i] = second_of[i / 16];
        expect_outcome[64 * second + i] = OUTCOME_COLLISION;
      end else if (i % 2 == 1) begin
        page_line[64 * second + i] = page_line[64 * first + i];
        expect_outcome[64 * second + i] = OUTCOME_DUPLICATE;
      end
    end
    send(second);
    wait_records(3000, "collision second page");

    for (int p = 0; p < 3; p++) begin
      page = stimulus::new_page();
      for (int i = 0; i < 64; i++)
        case (stim_range(0, 2))
          0:       page_line[64 * page + i] = first_of[stim_range(0, 3)];
          1:       page_line[64 * page + i] = second_of[stim_range(0, 3)];
          default: page_line[64 * page + i] = page_line[64 * first + stim_range(0, 63)];
        endcase
      send(page);
    end
    wait_records(6000, "collision mixed pages");
    if (reads_reordered == 0)
      fail("no read data was returned out of order across IDs");
    $display("collision: %0d read beats returned ahead of older reads of other IDs", reads_reordered);

    pressure_slots();
    pressure_waiter_ring();
  endtask

  // resets: each alone, both, minimum length, swept over a crossing
  task automatic test_resets();
    logic [31:0] value;
    int          response;
    int          second;
    int          second_waits;
    int          base;
    int          earlier;
    int          abandoned_applied;
    int          abandoned_lost;
    int          finished_first;
    int          source;
    int          copy;
    watchdog(120000.0);
    axi_read_min     = 10;
    axi_read_max     = 120;
    axi_read_reorder = 1'b1;
    axi_write_min    = 2;
    axi_write_max    = 30;
    axi_awready_pct  = 90;
    axi_wready_pct   = 90;
    axi_arready_pct  = 90;
    start_engine(8, 10'h2A5);

    // random start state
    traffic = 1'b1;
    core_cycles(stim_range(300, 2500));

    // core reset alone, in mid-traffic
    $display("resets: core reset alone at core cycle %0d, %0d records", core_cycle, records_checked);
    pulse_resets(1'b1, 1'b0, 20.0);
    check_ready_rise("core reset alone");
    recover(8, 255, "core reset alone");
    core_cycles(1500);

    // fabric reset alone, with a sticky bit and irq set, in mid-transfer
    $display("resets: fabric reset alone at core cycle %0d, %0d records", core_cycle, records_checked);
    reg_write(REG_IRQ_ENABLE, STATUS_AXI_ERROR, RESP_OKAY, "IRQ_ENABLE");
    traffic = 1'b0;
    wait_records(4000, "traffic after the core reset");
    source = stimulus::unique_page();
    send(source);
    wait_records(3000, "page before the read error");
    copy = stimulus::copy_page(source);
    axi_read_errors = 1;
    send(copy);
    wait_records(3000, "page with the read error");
    if (axi_read_errors != 0)
      fail("no candidate read took the error response");
    traffic = 1'b1;
    wait_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, 1000, "axi_error before the fabric reset");
    expect_irq(1'b1, "axi_error interrupt before the fabric reset");
    earlier = epoch;
    polling = 1'b1;
    fork
      while (polling) begin
        reg_access(1'b0, REG_STATUS, 32'd0, value, response, 3'd2, 1'b0);
        if (response == RESP_ERROR)
          fail("STATUS read answered ERROR");
      end
    join_none
    core_cycles(stim_range(20, 200));
    settle(1'b0, 1'b1);
    fab_rst_n = 1'b0;
    polling   = 1'b0;
    #20.0;
    settle(1'b0, 1'b1);
    fab_rst_n = 1'b1;
    wait_fabric_release();
    reg_access(1'b1, REG_IRQ_ENABLE, 32'h28, value, response, 3'd2, 1'b1);
    if (response != RESP_OKAY || ahb.waits < 2)
      fail($sformatf("write in the first cycle after the fabric reset answered %s after %0d wait states",
                     response_name(response), ahb.waits));
    reg_expect(REG_IRQ_ENABLE, 32'h28, '1, "write in the first cycle after the fabric reset");
    reg_expect(REG_STORE_BASE, 32'd0, '1, "STORE_BASE fabric copy after the fabric reset");
    reg_expect(REG_STATUS, 32'd0, STATUS_PURGE_DONE | STATUS_FRAMING | STATUS_AXI_ERROR,
               "sticky bits after the fabric reset");
    expect_irq(1'b0, "irq after the fabric reset");
    core_cycles(600);
    if (epoch != earlier)
      fail("the fabric reset reset the core domain");
    set_store_base(run_store_base);

    // both resets together
    $display("resets: both resets at core cycle %0d, %0d records", core_cycle, records_checked);
    settle(1'b1, 1'b1);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #20.0;
    settle(1'b1, 1'b1);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    fork
      check_ready_rise("both resets");
      begin
        wait_fabric_release();
        reg_access(1'b1, REG_IRQ_ENABLE, 32'h04, value, response, 3'd2, 1'b1);
        if (response != RESP_OKAY || ahb.waits < 2)
          fail($sformatf("write in the first cycle after both resets answered %s after %0d wait states",
                         response_name(response), ahb.waits));
      end
    join
    reg_expect(REG_IRQ_ENABLE, 32'h04, '1, "write in the first cycle after both resets");
    recover(8, 255, "both resets");
    core_cycles(1000);
    traffic = 1'b0;
    wait_records(4000, "traffic after both resets");

    // core reset swept over the cycles of a FREE_PUSH handshake
    $display("resets: core reset sweep at core cycle %0d, %0d records", core_cycle, records_checked);
    for (int step = 0; step < 24; step++) begin
      base = 32'h4000 + 16 * step;
      fork
        reg_access(1'b1, REG_FREE_PUSH, {8'd2, base[23:0]}, value, response, 3'd2, 1'b0);
        begin
          @(ahb.address_phase);
          repeat (step)
            @(posedge core_clk);
          pulse_resets(1'b1, 1'b0, 20.0);
        end
      join
      if (response == RESP_ABORT)
        fail($sformatf("FREE_PUSH with a core reset %0d cycles into it got no response", step));
      recover(8, 2, $sformatf("core reset %0d cycles into a FREE_PUSH", step));
      send(stimulus::unique_page());
      wait_records(3000, $sformatf("page after the core reset at step %0d", step));
    end

    // Fabric reset swept over a FREE_PUSH, one cycle later each time, from
    // its address phase until four transfers in a row have ended before the
    // reset. As firmware does, PUSHES one above the count means the push was
    // applied, and PUSHES equal to the count means it is pushed again.
    $display("resets: fabric reset sweep at core cycle %0d, %0d records", core_cycle, records_checked);
    expect_pushes("PUSHES before the fabric reset sweep");
    abandoned_applied = 0;
    abandoned_lost    = 0;
    finished_first    = 0;
    for (int step = 0; step < 12 || finished_first < 4; step++) begin
      if (step >= 40) begin
        fail("fabric reset sweep: FREE_PUSH still unfinished 40 fabric cycles after its address phase");
        break;
      end
      base    = 32'h8000 + 16 * step;
      earlier = inserts_seen;
      fork
        reg_access(1'b1, REG_FREE_PUSH, {8'd2, base[23:0]}, value, response, 3'd2, 1'b0);
        begin
          @(ahb.address_phase);
          repeat (step)
            @(posedge fab_clk);
          pulse_resets(1'b0, 1'b1, 20.0);
          wait_fabric_release();
          reg_access(1'b0, REG_STATUS, 32'd0, value, second, 3'd2, 1'b1);
          second_waits = ahb.waits;
        end
      join
      if (response == RESP_ERROR)
        fail($sformatf("FREE_PUSH with a fabric reset %0d cycles into it answered ERROR", step));
      if (second != RESP_OKAY || second_waits < 2)
        fail($sformatf("read in the first cycle after the fabric reset at step %0d answered %s after %0d wait states",
                       step, response_name(second), second_waits));
      reg_read(REG_PUSHES, value, $sformatf("PUSHES after the fabric reset at step %0d", step));

      if (response == RESP_OKAY) begin
        finished_first++;
        epoch_pushes++;
        scoreboard::extent_pushed(base, 2);
        if (value != epoch_pushes)
          fail($sformatf("fabric reset at step %0d: PUSHES %0d after a FREE_PUSH that ended OKAY, expected %0d",
                         step, value, epoch_pushes));
      end else begin
        finished_first = 0;
        if (value == epoch_pushes + 1) begin
          abandoned_applied++;
          epoch_pushes++;
          scoreboard::extent_pushed(base, 2);
        end else if (value == epoch_pushes) begin
          abandoned_lost++;
          free_push(base, 2, RESP_OKAY, $sformatf("FREE_PUSH again after the fabric reset at step %0d", step));
        end else begin
          fail($sformatf("fabric reset at step %0d: PUSHES %0d, firmware count %0d", step, value, epoch_pushes));
        end
      end
      $display("resets: fabric reset %0d fabric cycles after the address phase, push %s, PUSHES %0d", step,
               response == RESP_OKAY ? "ended OKAY" : value == epoch_pushes ? "applied though abandoned" : "abandoned and pushed again",
               value);
      expect_pushes($sformatf("PUSHES once the push of step %0d is settled", step));
      reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after a fabric reset");

      // the extent is listed once: granted, then used up by exactly its two inserts
      wait_status(STATUS_FREE_EMPTY, STATUS_FREE_EMPTY, 200, $sformatf("extent of step %0d granted", step));
      send(stimulus::unique_page());
      wait_records(3000, $sformatf("page after the fabric reset at step %0d", step));
      if (inserts_seen - earlier != 2 || !pointer_line.exists(base) || !pointer_line.exists(base + 1))
        fail($sformatf("fabric reset at step %0d: %0d inserts after the push of pointers %h and %h, expected both once",
                       step, inserts_seen - earlier, base, base + 1));
      reg_expect(REG_STATUS, STATUS_FREE_EMPTY, STATUS_FREE_EMPTY | STATUS_FREE_FULL,
                 $sformatf("free list after the page of step %0d", step));
    end
    $display("resets: fabric reset sweep, %0d pushes applied though abandoned, %0d abandoned before the core took them",
             abandoned_applied, abandoned_lost);
    if (abandoned_applied == 0 || abandoned_lost == 0)
      fail($sformatf("fabric reset sweep: %0d abandoned pushes applied and %0d lost, expected some of each",
                     abandoned_applied, abandoned_lost));
    reg_expect(REG_PAGES, epoch_records, '1, "PAGES after the resets");
    expect_pushes("PUSHES after the resets");

    // a write at the first edge with fab_rst_n high is taken as in the reset
    pulse_resets(1'b0, 1'b1, 20.0);
    reg_access(1'b1, REG_IRQ_ENABLE, 32'h3C, value, response, 3'd2, 1'b1);
    if (response != RESP_OKAY || ahb.waits != 0)
      fail($sformatf("write at the first edge after the fabric reset: %s after %0d wait states, expected OKAY at once",
                     response_name(response), ahb.waits));
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "write at the first edge after the fabric reset");
  endtask

  // free_list: exhausted, refilled, full, purged
  task automatic test_free_list();
    logic [31:0]  value;
    int           response;
    int           page;
    int           probe;
    int           count;
    longint       earlier;
    int           x_pointer;
    int           y_line;
    logic [511:0] line;
    watchdog(80000.0);
    start_engine(0, 10'h2A5);

    // without extents every line is unique and not inserted
    page = stimulus::unique_page();
    for (int i = 0; i < 64; i++)
      expect_outcome[64 * page + i] = OUTCOME_PLAIN;
    send(page);
    wait_records(3000, "page without extents");
    reg_expect(REG_STATUS, STATUS_FREE_EMPTY, STATUS_FREE_EMPTY | STATUS_FREE_FULL, "free list without extents");

    // four short extents, used up by two pages
    earlier = inserts_seen;
    for (int k = 0; k < 4; k++)
      free_push(32'h1000 + 16 * k, 3, RESP_OKAY, "short extent");
    core_cycles(64);
    send(stimulus::unique_page());
    send(stimulus::unique_page());
    wait_records(4000, "pages on short extents");
    if (inserts_seen - earlier != 12)
      fail($sformatf("short extents: %0d inserts, expected all 12 pointers used", inserts_seen - earlier));
    reg_expect(REG_STATUS, STATUS_FREE_EMPTY, STATUS_FREE_EMPTY | STATUS_FREE_FULL, "free list used up");

    // refill, two extents for each slice
    push_extents(1, 8, 255);
    core_cycles(64);
    reg_expect(REG_STATUS, STATUS_FREE_EMPTY, STATUS_FREE_EMPTY | STATUS_FREE_FULL, "eight extents taken by the slices");
    probe = stimulus::unique_page();
    if (stimulus::fits_buckets(probe))
      for (int i = 0; i < 64; i++)
        expect_outcome[64 * probe + i] = OUTCOME_INSERTED;
    send(probe);
    wait_records(3000, "page after the refill");

    // a full list holds 256 extents and refuses the next push
    count = 0;
    forever begin
      reg_access(1'b1, REG_FREE_PUSH, {8'd1, 24'h10_0000 + count[23:0]}, value, response, 3'd2, 1'b0);
      if (response == RESP_ERROR)
        break;
      if (response != RESP_OKAY)
        fail("FREE_PUSH got no response");
      scoreboard::extent_pushed(32'h10_0000 + count, 1);
      epoch_pushes++;
      count++;
      if (count > 300)
        break;
    end
    if (count != 256)
      fail($sformatf("free list took %0d extents before refusing, expected 256", count));
    reg_expect(REG_STATUS, STATUS_FREE_FULL, STATUS_FREE_EMPTY | STATUS_FREE_FULL, "full free list");
    expect_pushes("PUSHES after the refused push to a full list");

    // purge the extent of one stored line, keep another
    line = page_data(probe, 0);
    if (!copy_pointer.exists(reference::hash(line))) begin
      fail("free list: probe line 0 was not inserted");
      return;
    end
    x_pointer = copy_pointer[reference::hash(line)];
    y_line    = -1;
    for (int i = 1; i < 64 && y_line < 0; i++)
      if (copy_pointer.exists(reference::hash(page_data(probe, i))) &&
          copy_pointer[reference::hash(page_data(probe, i))] / 256 != x_pointer / 256)
        y_line = i;
    if (y_line < 0) begin
      fail("free list: no probe line in a second extent");
      return;
    end
    reg_write(REG_PURGE, {8'd255, 24'(x_pointer / 256 * 256)}, RESP_OKAY, "PURGE");
    scoreboard::extent_purged(x_pointer / 256 * 256, 255);
    wait_status(STATUS_PURGE_DONE | STATUS_PURGE_BUSY, STATUS_PURGE_DONE, 3000, "purge");
    reg_write(REG_STATUS, STATUS_PURGE_DONE, RESP_OKAY, "purge_done clear");

    page = stimulus::new_page();
    for (int i = 0; i < 64; i++)
      page_line[64 * page + i] = (i == 0) ? page_line[64 * probe] : (i == 1) ? page_line[64 * probe + y_line] : stimulus::add_line('0);
    expect_outcome[64 * page]     = OUTCOME_UNIQUE;
    expect_outcome[64 * page + 1] = OUTCOME_DUPLICATE;
    send(page);
    wait_records(3000, "page after the purge");
    reg_expect(REG_STATUS, STATUS_FREE_FULL, STATUS_FREE_EMPTY | STATUS_FREE_FULL, "free list after the purge");

    pressure_purge();
    pressure_refill();
    pressure_purge_span();
  endtask

  // One fabric reset of 60 to 100 edges with one address phase at its 9th to
  // 16th edge, from a master outside the reset. The access must end at once
  // with OKAY and change nothing.
  task automatic fabric_reset_access(input int kind, input int index);
    logic [31:0] value;
    int          response;
    int          wait_states;
    bit          finished;
    int          length;
    int          start_edge;
    string       what;
    length     = stim_range(60, 100);
    start_edge = stim_range(9, 16);
    case (kind)
      0:       what = "STATUS read";
      1:       what = "IRQ_ENABLE write";
      default: what = "FREE_PUSH";
    endcase
    what        = $sformatf("%s at edge %0d of a %0d-edge fabric reset", what, start_edge, length);
    response    = RESP_ABORT;
    wait_states = -1;
    finished    = 1'b0;

    settle(1'b0, 1'b1);
    fab_rst_n = 1'b0;
    @(posedge fab_clk);

    // HREADYOUT and HRESP seen here are sampled at the next edge
    for (int position = 2; position <= length; position++) begin
      @(negedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("%s: HREADYOUT %b HRESP %b at edge %0d", what, ahb_hreadyout, ahb_hresp, position));
      if (position == start_edge)
        fork
          begin
            case (kind)
              0:       reg_access(1'b0, REG_STATUS, 32'd0, value, response, 3'd2, 1'b1);
              1:       reg_access(1'b1, REG_IRQ_ENABLE, 32'h3C, value, response, 3'd2, 1'b1);
              default: reg_access(1'b1, REG_FREE_PUSH, {8'd4, 24'h20_0000 + 24'(16 * index)}, value, response,
                                  3'd2, 1'b1);
            endcase
            wait_states = ahb.waits;
            finished    = 1'b1;
          end
        join_none
      @(posedge fab_clk);
    end

    settle(1'b0, 1'b1);
    fab_rst_n = 1'b1;
    if (!finished || response != RESP_OKAY || wait_states != 0)
      fail($sformatf("%s: %s after %0d wait states, expected OKAY at once", what,
                     finished ? response_name(response) : "no response", wait_states));

    // first access at the second edge with fab_rst_n high
    @(posedge fab_clk);
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, {what, ", IRQ_ENABLE after it"});
    expect_pushes({what, ", PUSHES after it"});
    reg_expect(REG_STORE_BASE, 32'd0, '1, {what, ", STORE_BASE fabric copy after it"});
  endtask

  // each kind of access twice, in random order, with the core idle
  task automatic fabric_reset_transfers();
    int kinds [6] = '{0, 0, 1, 1, 2, 2};
    int pick;
    int kind;
    for (int i = 5; i > 0; i--) begin
      pick        = stim_range(0, i);
      kind        = kinds[i];
      kinds[i]    = kinds[pick];
      kinds[pick] = kind;
    end

    ahb.outside_reset = 1'b1;
    foreach (kinds[i])
      fabric_reset_access(kinds[i], i);
    ahb.outside_reset = 1'b0;

    // the core kept its STORE_BASE and free list
    send(stimulus::unique_page());
    wait_records(3000, "page after the fabric resets");
    reg_expect(REG_PAGES, epoch_records, '1, "PAGES after the fabric resets");
  endtask

  // registers: reset values, access rules, sticky bits, interrupts
  task automatic test_registers();
    logic [31:0] value;
    int          source;
    int          copy;
    int          page;
    bit          busy_seen;
    longint      start;
    logic [7:0]  unaligned [11] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h0A, 8'h11, 8'h16, 8'h19, 8'h1A};
    logic [7:0]  unmapped  [7] = '{8'h1C, 8'h1D, 8'h20, 8'h24, 8'h40, 8'h80, 8'hFC};
    logic [2:0]  sizes     [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    watchdog(30000.0);

    // fabric up, core held in reset
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #30.0;
    settle(1'b0, 1'b1);
    fab_rst_n = 1'b1;
    fab_cycles(4);
    reg_expect(REG_STATUS, 32'd0, STATUS_READY, "STATUS with the core in reset");
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE reset value");
    reg_write(REG_FREE_PUSH, {8'd4, 24'h100}, RESP_ERROR, "FREE_PUSH with the core in reset");
    reg_write(REG_PURGE, {8'd4, 24'h100}, RESP_ERROR, "PURGE with the core in reset");
    reg_error(1'b0, REG_PAGES, 3'd2, "PAGES read with the core in reset");
    reg_error(1'b0, REG_PUSHES, 3'd2, "PUSHES read with the core in reset");
    reg_write(REG_PUSHES, 32'h0000_0005, RESP_OKAY, "write to PUSHES with the core in reset");
    settle(1'b1, 1'b0);
    core_rst_n = 1'b1;
    check_ready_rise("core reset release");
    wait_core_ready("core reset release");

    // reset values
    reg_expect(REG_STATUS, STATUS_READY | STATUS_FREE_EMPTY, '1, "STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE reset value");
    reg_expect(REG_STORE_BASE, 32'd0, '1, "STORE_BASE reset value");
    reg_expect(REG_PAGES, 32'd0, '1, "PAGES reset value");
    reg_expect(REG_PUSHES, 32'd0, '1, "PUSHES reset value");
    reg_expect(REG_FREE_PUSH, 32'd0, '1, "FREE_PUSH read");
    reg_expect(REG_PURGE, 32'd0, '1, "PURGE read");
    expect_irq(1'b0, "irq after reset");

    // read and write
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_ENABLE");
    reg_expect(REG_IRQ_ENABLE, 32'h3C, '1, "IRQ_ENABLE writable bits");
    expect_irq(1'b1, "free_empty interrupt");
    reg_write(REG_IRQ_ENABLE, 32'd0, RESP_OKAY, "IRQ_ENABLE");
    expect_irq(1'b0, "interrupts disabled");
    reg_write(REG_STORE_BASE, 32'hFFFF_FFFF, RESP_OKAY, "STORE_BASE");
    reg_expect(REG_STORE_BASE, 32'h3FF, '1, "STORE_BASE writable bits");
    reg_write(REG_STORE_BASE, 32'h155, RESP_OKAY, "STORE_BASE");
    reg_expect(REG_STORE_BASE, 32'h155, '1, "STORE_BASE");
    reg_write(REG_PAGES, 32'h1234, RESP_OKAY, "write to PAGES");
    reg_expect(REG_PAGES, 32'd0, '1, "PAGES after a write");
    reg_write(REG_PUSHES, 32'hFFFF_FFFF, RESP_OKAY, "write to PUSHES");
    reg_expect(REG_PUSHES, 32'd0, '1, "PUSHES after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "write to STATUS");
    reg_expect(REG_STATUS, STATUS_READY | STATUS_FREE_EMPTY, '1, "STATUS after a write");

    // refused accesses change nothing
    foreach (unaligned[i]) begin
      reg_error(1'b0, unaligned[i], 3'd2, "unaligned");
      reg_error(1'b1, unaligned[i], 3'd2, "unaligned");
    end
    foreach (sizes[i]) begin
      reg_error(1'b0, REG_IRQ_ENABLE, sizes[i], "non-word size");
      reg_error(1'b1, REG_IRQ_ENABLE, sizes[i], "non-word size");
      reg_error(1'b1, REG_STORE_BASE, sizes[i], "non-word size");
    end
    foreach (unmapped[i]) begin
      reg_error(1'b0, unmapped[i], 3'd2, "unmapped");
      reg_error(1'b1, unmapped[i], 3'd2, "unmapped");
    end
    reg_write(REG_FREE_PUSH, {8'd0, 24'h100}, RESP_ERROR, "FREE_PUSH of length 0");
    reg_write(REG_PURGE, {8'd0, 24'h100}, RESP_ERROR, "PURGE of length 0");
    reg_error(1'b1, REG_FREE_PUSH, 3'd0, "FREE_PUSH of a byte");
    expect_pushes("PUSHES after refused pushes");
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after refused writes");
    reg_expect(REG_STORE_BASE, 32'h155, '1, "STORE_BASE after refused writes");
    reg_expect(REG_STATUS, STATUS_READY | STATUS_FREE_EMPTY, '1, "STATUS after refused writes");

    // eight extents go to the slices and the ninth waits
    set_store_base(run_store_base);
    push_extents(0, 8, 255);
    core_cycles(64);
    reg_expect(REG_STATUS, STATUS_FREE_EMPTY, STATUS_FREE_EMPTY, "eight extents taken by the slices");
    free_push(8 * 256, 255, RESP_OKAY, "ninth extent");
    wait_status(STATUS_FREE_EMPTY, 32'd0, 200, "ninth extent waits in the free list");
    expect_pushes("PUSHES after nine pushes");
    reg_write(REG_PUSHES, 32'h0000_0001, RESP_OKAY, "write to PUSHES");
    expect_pushes("PUSHES after a write");
    reg_write(REG_IRQ_ENABLE, STATUS_FREE_EMPTY, RESP_OKAY, "IRQ_ENABLE");
    expect_irq(1'b0, "free_empty interrupt with an extent waiting");

    // framing errors, a missing and an early tlast
    reg_write(REG_IRQ_ENABLE, STATUS_FRAMING, RESP_OKAY, "IRQ_ENABLE");
    page = stimulus::unique_page();
    page_tlast[page] = TLAST_MISSING;
    send(page);
    send(stimulus::unique_page());
    page = stimulus::workload_page();
    page_tlast[page] = TLAST_EARLY;
    send(page);
    wait_records(4000, "framing pages");
    wait_status(STATUS_FRAMING, STATUS_FRAMING, 200, "framing_error");
    expect_irq(1'b1, "framing interrupt");
    reg_write(REG_STATUS, 32'd0, RESP_OKAY, "STATUS");
    reg_expect(REG_STATUS, STATUS_FRAMING, STATUS_FRAMING, "framing_error after writing 0");
    reg_write(REG_STATUS, STATUS_FRAMING, RESP_OKAY, "STATUS");
    reg_expect(REG_STATUS, 32'd0, STATUS_FRAMING, "framing_error cleared");
    expect_irq(1'b0, "framing interrupt cleared");
    reg_expect(REG_PAGES, 32'd3, '1, "PAGES after three pages");

    // error response on a candidate read, then on a write
    reg_write(REG_IRQ_ENABLE, STATUS_AXI_ERROR, RESP_OKAY, "IRQ_ENABLE");
    source = stimulus::unique_page();
    expect_outcome[64 * source] = OUTCOME_INSERTED;
    send(source);
    wait_records(3000, "page before the read error");
    copy = stimulus::new_page();
    for (int i = 0; i < 64; i++)
      page_line[64 * copy + i] = (i == 0) ? page_line[64 * source] : stimulus::add_line('0);
    expect_outcome[64 * copy] = OUTCOME_COLLISION;
    axi_read_errors = 1;
    send(copy);
    wait_records(3000, "page with the read error");
    if (axi_read_errors != 0)
      fail("no candidate read for the copied line");
    wait_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, 200, "axi_error from a read");
    expect_irq(1'b1, "axi_error interrupt");
    reg_write(REG_STATUS, STATUS_AXI_ERROR, RESP_OKAY, "STATUS");
    reg_expect(REG_STATUS, 32'd0, STATUS_AXI_ERROR, "axi_error cleared");
    expect_irq(1'b0, "axi_error interrupt cleared");
    axi_write_errors = 1;
    send(stimulus::unique_page());
    wait_records(3000, "page with the write error");
    wait_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, 200, "axi_error from a write");
    reg_write(REG_STATUS, STATUS_AXI_ERROR, RESP_OKAY, "STATUS");
    reg_expect(REG_STATUS, 32'd0, STATUS_AXI_ERROR, "axi_error cleared");

    // purge busy, refused while busy, then done
    reg_write(REG_IRQ_ENABLE, STATUS_PURGE_DONE, RESP_OKAY, "IRQ_ENABLE");
    reg_write(REG_PURGE, {8'd255, 24'd0}, RESP_OKAY, "PURGE");
    scoreboard::extent_purged(0, 255);
    reg_write(REG_PURGE, {8'd255, 24'd256}, RESP_ERROR, "PURGE while a purge is busy");
    busy_seen = 1'b0;
    start     = core_cycle;
    forever begin
      reg_read(REG_STATUS, value, "STATUS during the purge");
      if (value & STATUS_PURGE_BUSY)
        busy_seen = 1'b1;
      if (value & STATUS_PURGE_DONE)
        break;
      if (core_cycle - start > 3000)
        fail("purge_done never set");
    end
    if (!busy_seen)
      fail("purge_busy never seen during the purge");
    wait_status(STATUS_PURGE_BUSY, 32'd0, 100, "purge_busy after the purge");
    expect_irq(1'b1, "purge_done interrupt");
    reg_write(REG_STATUS, STATUS_PURGE_DONE, RESP_OKAY, "STATUS");
    reg_expect(REG_STATUS, 32'd0, STATUS_PURGE_DONE, "purge_done cleared");
    expect_irq(1'b0, "purge_done interrupt cleared");

    // bits reserved for the collision status
    reg_write(REG_IRQ_ENABLE, 32'h40, RESP_OKAY, "IRQ_ENABLE");
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "reserved enable bit");
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FF40, "reserved STATUS bits");
    reg_expect(REG_PAGES, epoch_records, '1, "PAGES");
    expect_pushes("PUSHES at the end");

    fabric_reset_transfers();
  endtask

  // saturate: one stored line reaches the count limit
  task automatic test_saturate();
    int line_index;
    int page;
    int pages;
    watchdog(1200000.0);
    axi_read_min  = 8;
    axi_read_max  = 8;
    axi_write_min = 2;
    axi_write_max = 4;
    saturate_run  = 1'b1;
    start_engine(4, 10'h2A5);

    // copy 0 is inserted, the next count_limit - 1 copies are duplicates,
    // the rest unique and not inserted
    if (!$value$plusargs("count_limit=%d", count_limit))
      count_limit = 65535;
    pages      = (count_limit + 1) / 64 + 2;
    line_index = stimulus::add_line(stimulus::codable_line());
    for (int p = 0; p < pages; p++) begin
      page = stimulus::repeat_page(line_index);
      page_light[page] = p >= 2 && p < pages - 8;
      send(page);
    end
    wait_records(6000, "saturating pages");
    if (duplicates_seen != count_limit - 1 || inserts_seen != 1)
      fail($sformatf("count limit %0d: %0d duplicates and %0d inserts, expected %0d and 1", count_limit,
                     duplicates_seen, inserts_seen, count_limit - 1));
  endtask

  // owner_release: a copy's bucket read swept over its owner's write response
  task automatic test_owner_release();
    watchdog(60000.0);
    expect_single_copy = 1'b1;
    pressure_owner_release();
  endtask

  // scan_clock: scan clock running, then the design on scan_clk alone
  task automatic test_scan_clock();
    watchdog(40000.0);
    scan_run = 1'b1;
    start_engine(8, 10'h2A5);
    for (int p = 0; p < 3; p++)
      send(stimulus::workload_page());
    wait_records(4000, "pages with scan_clk running");

    // functional clocks stopped, so only scan_clk can run the design
    core_run = 1'b0;
    fab_run  = 1'b0;
    #5.0;
    @(negedge scan_clk);
    #1.0;
    scan_mode = 1'b1;
    for (int p = 0; p < 3; p++)
      send(stimulus::workload_page());
    core_cycles(200);

    // resets are held inactive in scan mode
    @(negedge scan_clk);
    #1.0;
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    wait_records(4000, "pages on scan_clk");
    reg_expect(REG_PAGES, epoch_records, '1, "PAGES on scan_clk");
    reg_expect(REG_STORE_BASE, {22'd0, run_store_base}, '1, "STORE_BASE on scan_clk");

    // back to the functional clocks
    @(negedge scan_clk);
    #1.0;
    scan_mode = 1'b0;
    core_run  = 1'b1;
    fab_run   = 1'b1;
    send(stimulus::workload_page());
    wait_records(4000, "page after scan mode");
    reg_expect(REG_PAGES, epoch_records, '1, "PAGES after scan mode");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // Each run is its own process, which keeps the generated code of one
  // process small.
  event start;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    seed_all(seed);
    reference::prepare();
    if (!(test_name inside {"workload", "latency", "repeated", "random", "same_bucket", "collision", "resets",
                            "free_list", "registers", "saturate", "scan_clock"}))
      fail($sformatf("unknown test %s", test_name));
    #0.01;
    -> start;
  end

  task automatic finish_run();
    $display("%s: %0d records, %0d beats accepted, %0d inserts, %0d duplicates, %0d reads, %0d writes",
             test_name, records_checked, beats_accepted, inserts_seen, duplicates_seen, reads_accepted,
             writes_accepted);
    if (records_checked == 0)
      fail("no record was checked");
    pass();
  endtask

  initial begin
    @(start);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "repeated") begin
      test_repeated();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "same_bucket") begin
      test_same_bucket();
      test_owner_release();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "collision") begin
      test_collision();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "free_list") begin
      test_free_list();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "saturate") begin
      test_saturate();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "scan_clock") begin
      test_scan_clock();
      finish_run();
    end
  end

endmodule
