// ============================================================================
// reset_sync.sv
// Reset synchronizer with two retiming flops
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  // Asynchronous clear stages
  // Only these two flops have an asynchronous clear. The plain flops after
  // them make the assertion synchronous as well as the release.
  logic capture;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      capture   <= 1'b0;
      release_n <= 1'b0;
    end else begin
      capture   <= 1'b1;
      release_n <= capture;
    end
  end

  // Retiming stages
  logic retime;
  logic retimed_n;

  always_ff @(posedge clk) begin
    retime    <= release_n;
    retimed_n <= retime;
  end

  // Pin bypass in test mode
  assign rst_n_sync = test_mode ? rst_n_pin : retimed_n;

endmodule
