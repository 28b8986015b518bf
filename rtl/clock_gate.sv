// ============================================================================
// clock_gate.sv
// Clock gate on the kit's ICG cell
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

endmodule
