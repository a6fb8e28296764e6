// ============================================================================
// tme_bus_join.sv : OR join of one slice's beat into the store bus
// ============================================================================

module tme_bus_join #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] bus_in,
  input  logic [WIDTH-1:0] beat,
  output logic [WIDTH-1:0] bus_out
);

  // Kit cells keep the join a chain along the strip, because synthesis
  // would balance a plain OR of all four slices into one tree at the end.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    OR2x2_ASAP7_75t_R u_or (
      .A (bus_in[i]),
      .B (beat[i]),
      .Y (bus_out[i])
    );
  end

endmodule
