// ============================================================================
// tme_tb_axi_memory.sv : AXI4 memory slave with protocol checks
// ============================================================================
`timescale 1ns/1ps

module tme_tb_axi_memory (
  input  logic         clk,
  input  logic         armed,
  input  logic         in_reset,
  input  logic         reset_at_edge,
  input  logic [39:5]  awaddr,
  input  logic         awvalid,
  output logic         awready = 1'b0,
  input  logic [255:0] wdata,
  input  logic         wvalid,
  output logic         wready  = 1'b0,
  output logic [1:0]   bresp   = 2'b00,
  output logic         bvalid  = 1'b0,
  input  logic         bready,
  input  logic [7:0]   arid,
  input  logic [39:5]  araddr,
  input  logic         arvalid,
  output logic         arready = 1'b0,
  output logic [7:0]   rid     = 8'd0,
  output logic [255:0] rdata   = '0,
  output logic [1:0]   rresp   = 2'b00,
  output logic         rvalid  = 1'b0,
  input  logic         rready
);

  import tme_tb_pkg::*;
  import tme_tb_record_pkg::*;

  typedef struct packed {
    logic [34:0]  beat;
    logic [255:0] data;
    logic [63:0]  due;
  } write_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [34:0] beat;
    logic [63:0] due;
  } read_t;

  logic [34:0]  address_queue  [$];
  logic [255:0] data_queue     [$];
  write_t       response_queue [$];
  read_t        read_queue     [$];
  logic [255:0] written_beats  [int];

  // response cycle of beat 1 of each shared-store line, by pointer
  longint       store_answered [logic [23:0]];

  longint       aw_count     = 0;
  longint       b_count      = 0;
  logic         header_seen  = 1'b0;
  logic         b_presenting = 1'b0;
  logic         r_presenting = 1'b0;
  logic         ar_seen      = 1'b0;

  // previous cycle, for the stability checks
  logic         aw_held      = 1'b0;
  logic [34:0]  aw_held_addr = '0;
  logic         w_held       = 1'b0;
  logic [255:0] w_held_data  = '0;
  logic         ar_held      = 1'b0;
  logic [34:0]  ar_held_addr = '0;
  logic [7:0]   ar_held_id   = '0;

  // --------------------------------------------------------------------------
  // A write reaches the memory: classify and keep it until its response
  // --------------------------------------------------------------------------
  function automatic void write_arrived(input logic [34:0] beat, input logic [255:0] data);
    write_t entry;
    int     page;
    int     offset;

    if (beat[34:25] == store_base && store_base != 10'd0) begin
      scoreboard::store_written(beat, data);
    end else if (beat[34:25] == 10'd0) begin
      page   = beat[24:8];
      offset = beat[7:0];
      if (page >= page_state.size() || page_state[page] == PAGE_NEW || page_state[page] == PAGE_QUEUED) begin
        fail($sformatf("write to the record of page %0d, which was never sent (beat %0d)", page, offset));
        return;
      end
      if (page_state[page] == PAGE_LOST || page_state[page] == PAGE_CHECKED || page_epoch[page] != epoch) begin
        fail($sformatf("write to the record of page %0d, which is %s (beat %0d)", page,
                       page_state[page] == PAGE_CHECKED ? "complete" : "lost", offset));
        return;
      end
      if (!record_checker::record_beat_legal(offset))
        fail($sformatf("write to beat %0d of the record of page %0d, outside the record layout", offset, page));
      if (!written_beats.exists(page))
        written_beats[page] = '0;
      if (written_beats[page][offset])
        fail($sformatf("beat %0d of the record of page %0d written twice", offset, page));
      written_beats[page][offset] = 1'b1;
      if (offset == 0) begin
        record_checker::check_record(page, data, written_beats[page]);
        written_beats.delete(page);
      end
    end else begin
      fail($sformatf("write to address %h, neither a record nor the shared store (base %h)", {beat, 5'd0}, store_base));
      return;
    end

    if (in_flight.exists(beat))
      in_flight[beat]++;
    else
      in_flight[beat] = 1;
    entry.beat = beat;
    entry.data = data;
    entry.due  = core_cycle + memory_range(axi_write_min, axi_write_max);
    response_queue.push_back(entry);
    writes_accepted++;
  endfunction

  function automatic void read_arrived(input logic [7:0] id, input logic [34:0] beat);
    read_t entry;
    if (beat[34:25] != store_base || store_base == 10'd0)
      fail($sformatf("candidate read of address %h, outside the shared store (base %h)", {beat, 5'd0}, store_base));
    else if (in_flight.exists(beat) && in_flight[beat] != 0)
      fail($sformatf("candidate read of pointer %h beat %0d while its write is unacknowledged", beat[24:1], beat[0]));
    else if (!memory.exists(beat))
      fail($sformatf("candidate read of pointer %h beat %0d, never written", beat[24:1], beat[0]));
    entry.id   = id;
    entry.beat = beat;
    entry.due  = core_cycle + memory_range(axi_read_min, axi_read_max);
    read_queue.push_back(entry);
    reads_accepted++;
  endfunction

  // due reads with nothing older of their ID, the oldest unless reordering
  function automatic int pick_read();
    int choices [$];
    int pick;
    bit older;
    for (int i = 0; i < read_queue.size(); i++) begin
      if (read_queue[i].due > core_cycle)
        continue;
      older = 0;
      for (int j = 0; j < i; j++)
        if (read_queue[j].id == read_queue[i].id)
          older = 1;
      if (!older)
        choices.push_back(i);
      if (!axi_read_reorder && choices.size() > 0)
        break;
    end
    if (choices.size() == 0)
      return -1;
    pick = choices[memory_range(0, choices.size() - 1)];
    if (pick != choices[0])
      reads_reordered++;
    return pick;
  endfunction

  // --------------------------------------------------------------------------
  // One cycle, seen at the falling edge
  // --------------------------------------------------------------------------
  // Valids and payloads seen here hold through the next rising edge, and the
  // readies driven here are sampled there, so each handshake is decided here.
  always @(negedge clk) begin
    logic  aw_fire;
    logic  w_fire;
    logic  ar_fire;
    int    pick;
    int    header_page;
    logic [34:0] head;

    if (reset_at_edge && (awvalid || wvalid || arvalid))
      fail($sformatf("AXI valid high during core reset: aw %b w %b ar %b", awvalid, wvalid, arvalid));

    if (in_reset || !armed) begin
      awready = 1'b0;
      wready  = 1'b0;
      arready = 1'b0;
      bvalid  = 1'b0;
      rvalid  = 1'b0;
      b_presenting = 1'b0;
      r_presenting = 1'b0;
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      read_queue.delete();
      written_beats.delete();
      aw_held      = 1'b0;
      w_held       = 1'b0;
      ar_held      = 1'b0;
      ar_seen      = 1'b0;
      header_seen  = 1'b0;
      aw_count     = 0;
      b_count      = 0;
      writes_open  = 0;
    end else begin

      // stability of valid and payload until the handshake
      if (aw_held && (!awvalid || awaddr != aw_held_addr))
        fail("AW valid or address changed before AWREADY");
      if (w_held && (!wvalid || wdata != w_held_data))
        fail("W valid or data changed before WREADY");
      if (ar_held && (!arvalid || araddr != ar_held_addr || arid != ar_held_id))
        fail("AR valid, address or ID changed before ARREADY");

      // a header goes out only after its record and lines have their responses
      if (awvalid && awaddr[39:30] == 10'd0 && awaddr[12:5] == 8'd0 && !header_seen) begin
        header_page = awaddr[29:13];
        if (header_page >= page_state.size() || page_state[header_page] != PAGE_ACCEPTED || page_epoch[header_page] != epoch)
          fail($sformatf("header of page %0d presented before the page's last beat was accepted", header_page));
        else
          record_checker::header_presented(header_page, written_beats.exists(header_page) ? written_beats[header_page] : '0);
        header_seen = 1'b1;
      end

      // address and data channels
      awready = memory_chance(axi_awready_pct);
      wready  = memory_chance(axi_wready_pct);
      arready = memory_chance(axi_arready_pct);
      aw_fire = awvalid && awready;
      w_fire  = wvalid && wready;
      ar_fire = arvalid && arready;

      if (log_reads && arvalid && !ar_seen) begin
        read_log_cycle.push_back(core_cycle);
        read_log_beat.push_back(araddr);
      end
      ar_seen = arvalid && !ar_fire;

      if (verbose && aw_fire)
        $display("%0d AW %h (%0d written, %0d answered)", core_cycle, {awaddr, 5'd0}, aw_count, b_count);
      if (verbose && ar_fire)
        $display("%0d AR %h id %h", core_cycle, {araddr, 5'd0}, arid);
      if (aw_fire) begin
        address_queue.push_back(awaddr);
        aw_count++;
        writes_open++;
        header_seen = 1'b0;
      end
      if (w_fire)
        data_queue.push_back(wdata);
      if (ar_fire)
        read_arrived(arid, araddr);

      aw_held      = awvalid && !aw_fire;
      aw_held_addr = awaddr;
      w_held       = wvalid && !w_fire;
      w_held_data  = wdata;
      ar_held      = arvalid && !ar_fire;
      ar_held_addr = araddr;
      ar_held_id   = arid;

      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        head = address_queue.pop_front();
        write_arrived(head, data_queue.pop_front());
      end

      // write responses in order, each committing its write
      if (!b_presenting) begin
        bvalid = 1'b0;
        if (response_queue.size() > 0 && response_queue[0].due <= core_cycle) begin
          b_presenting = 1'b1;
          bvalid       = 1'b1;
          bresp        = 2'b00;
          if (axi_write_errors > 0) begin
            bresp = 2'b10;
            axi_write_errors--;
          end
        end
      end
      if (verbose && b_presenting && bready)
        $display("%0d B %h", core_cycle, {response_queue[0].beat, 5'd0});
      if (b_presenting && bready) begin
        if (response_queue[0].beat[34:25] == store_base && response_queue[0].beat[0])
          store_answered[response_queue[0].beat[24:1]] = core_cycle;
        memory[response_queue[0].beat] = response_queue[0].data;
        in_flight[response_queue[0].beat]--;
        void'(response_queue.pop_front());
        b_count++;
        writes_open--;
        b_presenting = 1'b0;
      end

      // read data, one beat a cycle, held until taken
      if (!r_presenting) begin
        rvalid = 1'b0;
        pick   = pick_read();
        if (pick >= 0) begin
          r_presenting = 1'b1;
          rvalid       = 1'b1;
          rid          = read_queue[pick].id;
          rdata        = memory.exists(read_queue[pick].beat) ? memory[read_queue[pick].beat] : {8{32'hBAD0_BEEF}};
          rresp        = 2'b00;
          if (axi_read_errors > 0) begin
            rresp = 2'b10;
            axi_read_errors--;
          end
          read_queue.delete(pick);
        end
      end
      if (r_presenting && rready)
        r_presenting = 1'b0;
    end
  end

endmodule
