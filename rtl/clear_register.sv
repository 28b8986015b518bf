// ============================================================================
// clear_register.sv
// Register with a synchronous clear
// ============================================================================

// Synthesis keeps this module apart, so the clear gates the flops directly.
// Merged into the next-state logic, a clear can meet a bit and its own
// complement, which a four-state netlist simulation leaves unknown.
module clear_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (clear)
      q <= '0;
    else if (enable)
      q <= d;
  end

endmodule
