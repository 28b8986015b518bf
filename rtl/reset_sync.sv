// ============================================================================
// reset_sync.sv
// Reset synchronizer with two retiming flops
// ============================================================================

// Asserted asynchronously in the two kit asynchronous-clear flops, released
// synchronously; the two plain flops after them make both edges synchronous
// for the logic. test_mode takes the pin directly.
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

endmodule
