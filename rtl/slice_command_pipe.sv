// ============================================================================
// slice_command_pipe.sv
// Command input register and per-cycle command stages
// ============================================================================

module slice_command_pipe
  import polar_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [CMD_BITS-1:0] cmd_word,
  output cmd_t                stage [1:DEPTH]
);

  // Stage k holds the command issued k cycles earlier. Only the valid bits
  // are reset, the fields are datapath.
  always_ff @(posedge clk) begin
    stage[1] <= cmd_t'(cmd_word);
    for (int k = 2; k <= DEPTH; k++) begin
      stage[k] <= stage[k-1];
    end

    if (rst) begin
      for (int k = 1; k <= DEPTH; k++) begin
        stage[k].valid <= 1'b0;
      end
    end
  end

endmodule
