// ============================================================================
// tme_tb_ahb_master.sv : AHB-Lite master with response checks
// ============================================================================
`timescale 1ns/1ps

module tme_tb_ahb_master (
  input  logic        clk,
  input  logic        armed,
  input  logic        rst_n,
  input  logic        reset_at_edge,
  output logic        hsel   = 1'b0,
  output logic [7:0]  haddr  = 8'd0,
  output logic        htrans = 1'b0,
  output logic        hwrite = 1'b0,
  output logic [2:0]  hsize  = 3'd2,
  output logic [31:0] hwdata = 32'd0,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import tme_tb_pkg::*;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  bit     data_phase    = 1'b0;
  bit     error_first   = 1'b0;
  bit     busy          = 1'b0;
  longint transfers     = 0;
  event   address_phase;

  // wait states of the last transfer, -1 when a reset cut it short
  int     waits         = 0;

  // Set for a master that fab_rst_n does not reset, which keeps driving its
  // transfers through a fabric reset.
  bit     outside_reset = 1'b0;
  logic   master_rst_n;

  assign master_rst_n = rst_n || outside_reset;

  // A master reset with fab_rst_n leaves reset at a rising edge, so its
  // first address phase comes at the second edge with fab_rst_n high.
  bit     awake = 1'b0;

  always @(posedge clk)
    awake = master_rst_n;

  // --------------------------------------------------------------------------
  // Single transfer
  // --------------------------------------------------------------------------
  // With now set the address phase is driven at once, not at the next falling
  // edge, so a transfer can start at any edge after a reset.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [2:0] size,
                          input logic [31:0] value, output logic [31:0] read_value, output int response,
                          input bit now);
    int waited;
    response   = RESP_ABORT;
    read_value = 32'd0;
    waits      = -1;
    if (busy)
      fail("bench drives two AHB transfers at once");
    if (!now) begin
      @(negedge clk);
      while (master_rst_n && (!hreadyout || !awake))
        @(negedge clk);
      if (!master_rst_n)
        return;
    end
    busy       = 1'b1;
    data_phase = 1'b1;

    // address phase, held over one rising edge
    hsel   = 1'b1;
    htrans = 1'b1;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    -> address_phase;
    @(posedge clk);
    @(negedge clk);
    hsel   = 1'b0;
    htrans = 1'b0;
    haddr  = $urandom();
    hwdata = value;
    if (!master_rst_n) begin
      data_phase = 1'b0;
      busy       = 1'b0;
      return;
    end

    // data phase, until HREADYOUT
    waited = 0;
    forever begin
      if (!master_rst_n) begin
        data_phase = 1'b0;
        busy       = 1'b0;
        return;
      end
      if (hreadyout) begin
        response   = hresp ? RESP_ERROR : RESP_OKAY;
        read_value = hrdata;
        break;
      end
      waited++;
      if (waited > 2000)
        fail($sformatf("AHB transfer to %h still waiting after %0d cycles", address, waited));
      @(negedge clk);
    end
    waits = waited;
    @(negedge clk);
    data_phase = 1'b0;
    busy       = 1'b0;
    hwdata     = $urandom();
    transfers++;
  endtask

  // --------------------------------------------------------------------------
  // Requests from the sequences
  // --------------------------------------------------------------------------
  // One process runs every transfer, so the transfer code is built once.
  bit          request_write   = 1'b0;
  logic [7:0]  request_address = 8'd0;
  logic [2:0]  request_size    = 3'd2;
  logic [31:0] request_value   = 32'd0;
  bit          request_now     = 1'b0;
  bit          serving         = 1'b0;
  logic [31:0] result_value    = 32'd0;
  int          result_response = RESP_ABORT;
  event        request_posted;
  event        request_done;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] read_value, output int response,
                        input logic [2:0] size, input bit now);
    if (serving)
      fail("bench posts two AHB requests at once");
    serving         = 1'b1;
    request_write   = write;
    request_address = address;
    request_size    = size;
    request_value   = value;
    request_now     = now;
    -> request_posted;
    @(request_done);
    serving    = 1'b0;
    read_value = result_value;
    response   = result_response;
  endtask

  initial begin
    forever begin
      @(request_posted);
      if (verbose)
        $display("%0.3f AHB request write %b address %h value %h now %b", $realtime, request_write, request_address,
                 request_value, request_now);
      transfer(request_write, request_address, request_size, request_value, result_value, result_response,
               request_now);
      -> request_done;
    end
  end

  // --------------------------------------------------------------------------
  // Slave response checks
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (verbose)
      $display("%0.3f AHB rst_n %b sel %b trans %b addr %h write %b wdata %h | readyout %b resp %b rdata %h", $realtime,
               rst_n, hsel, htrans, haddr, hwrite, hwdata, hreadyout, hresp, hrdata);
    if (reset_at_edge) begin
      if (!hreadyout || hresp)
        fail($sformatf("AHB HREADYOUT %b HRESP %b during fabric reset", hreadyout, hresp));
      error_first = 1'b0;
    end else if (rst_n && armed) begin
      if (error_first && !(hresp && hreadyout))
        fail("AHB ERROR response not completed in its second cycle");
      if (hresp && hreadyout && !error_first)
        fail("AHB ERROR response without its first cycle");
      if (!data_phase && (!hreadyout || hresp))
        fail($sformatf("AHB HREADYOUT %b HRESP %b with no transfer in its data phase", hreadyout, hresp));
      error_first = hresp && !hreadyout;
    end
  end

endmodule
