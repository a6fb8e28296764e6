// ============================================================================
// tme_free_list.sv : free extent FIFO in the 256x32 macro
// ============================================================================

module tme_free_list (
  input  logic        clk,
  input  logic        rst_n,

  // push from the register crossing
  input  logic        push_valid,
  input  logic [23:0] push_base,
  input  logic [7:0]  push_length,

  // pop towards the dispatch
  output logic        ext_valid,
  input  logic        ext_ready,
  output logic [23:0] ext_base,
  output logic [7:0]  ext_length,

  output logic        empty,
  output logic        full,
  output logic [8:0]  level
);

  logic        push_accept;
  logic        pop;
  logic        stored;
  logic        read_issue;
  logic        read_pending;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        memory_enable;
  logic [7:0]  memory_address;
  logic [31:0] memory_rdata;
  logic [31:0] head;

  // ==========================================================================
  // Port control
  // ==========================================================================

  // A push is refused when full. It has the macro port, and the head refill
  // read waits a cycle behind it.
  assign push_accept = push_valid && !full;
  assign pop         = ext_valid && ext_ready;
  assign stored      = (write_pointer != read_pointer);
  assign read_issue  = !push_accept && stored && !read_pending && !ext_valid;

  assign memory_enable  = push_accept || read_issue;
  assign memory_address = push_accept ? write_pointer[7:0] : read_pointer[7:0];

  tme_sram_256x32 u_memory (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (push_accept),
    .addr  (memory_address),
    .wdata ({push_length, push_base}),
    .rdata (memory_rdata)
  );

  // ==========================================================================
  // Pointers, head register and level
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      read_pending  <= 1'b0;
      ext_valid     <= 1'b0;
      level         <= 9'd0;
    end else begin
      if (push_accept) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending <= read_issue;
      if (read_pending) begin
        ext_valid <= 1'b1;
      end else if (pop) begin
        ext_valid <= 1'b0;
      end
      level <= level + {8'd0, push_accept} - {8'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      head <= memory_rdata;
    end
  end

  assign ext_base   = head[23:0];
  assign ext_length = head[31:24];

  // level counts the head register too, so it never exceeds 256
  assign full  = level[8];
  assign empty = (level == 9'd0);

endmodule
