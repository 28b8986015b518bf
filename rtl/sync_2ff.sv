// ============================================================================
// sync_2ff.sv
// Two-stage synchronizer for a level signal
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

endmodule
