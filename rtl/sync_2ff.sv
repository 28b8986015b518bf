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

  logic capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      q       <= 1'b0;
    end else begin
      capture <= d;
      q       <= capture;
    end
  end

endmodule
