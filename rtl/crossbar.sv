// ============================================================================
// crossbar.sv
// Bank lane crossbar between the path slices
// ============================================================================

module crossbar
  import polar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Command issue, cycle 0
  input  logic                        command_valid,

  // Source lanes and selects, cycle 3
  input  logic [PATHS*LANE_BITS-1:0]  source,
  input  logic [3*PATHS-1:0]          select,

  // Destination lanes, cycle 5
  output logic [PATHS*LANE_BITS-1:0]  destination
);

  // --------------------------------------------------------------------------
  // Clock enables
  // --------------------------------------------------------------------------

  // A valid command reaches the input register four cycles after issue
  logic [4:1] command_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_active <= '0;
    end else begin
      command_active <= {command_active[3:1], command_valid};
    end
  end

  logic input_clk;
  logic output_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (command_active[3]),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (command_active[4]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // --------------------------------------------------------------------------
  // Input and select registers
  // --------------------------------------------------------------------------

  // The selects are decoded to one-hot ahead of their register. Each select
  // bit then drives 128 AND-OR inputs and no decoder sits behind it.
  logic [LANE_BITS-1:0] source_lane [PATHS];
  logic [PATHS-1:0]     lane_select [PATHS];

  always_ff @(posedge input_clk) begin
    for (int lane = 0; lane < PATHS; lane++) begin
      source_lane[lane] <= source[lane*LANE_BITS +: LANE_BITS];
      for (int s = 0; s < PATHS; s++) begin
        lane_select[lane][s] <= (select[3*lane +: 3] == 3'(s));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane multiplexers and output register
  // --------------------------------------------------------------------------

  logic [LANE_BITS-1:0] lane_mux [PATHS];

  always_comb begin
    for (int lane = 0; lane < PATHS; lane++) begin
      lane_mux[lane] = '0;
      for (int s = 0; s < PATHS; s++) begin
        lane_mux[lane] = lane_mux[lane] | (source_lane[s] & {LANE_BITS{lane_select[lane][s]}});
      end
    end
  end

  always_ff @(posedge output_clk) begin
    for (int lane = 0; lane < PATHS; lane++) begin
      destination[lane*LANE_BITS +: LANE_BITS] <= lane_mux[lane];
    end
  end

endmodule
