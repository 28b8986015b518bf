// ============================================================================
// lm_chunk_track.sv
// End-of-chunk delay line, mask lookup and u chunk register
// ============================================================================

module lm_chunk_track
  import polar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        gate_test,

  // Chunk ends from the core, cycle 0
  input  logic                        chunk_valid,
  input  logic                        chunk_out,
  input  logic [4:0]                  chunk_index,

  // Mask row lookup in cycle 6, index registered outside
  output logic                        mask_read,
  output logic [3:0]                  mask_row_next,
  input  logic [63:0]                 mask_row,

  // u chunks from the slices, at the pins in cycle 8
  input  logic [SLICES-1:0]           bits_valid,
  input  logic [PATHS*CHUNK_BITS-1:0] bits_data,

  // Stage outputs
  output logic [12:0]                 ut_stage,
  output logic                        out_chunk,
  output logic [31:0]                 chunk_mask,
  output logic [PATHS*CHUNK_BITS-1:0] chunk_bits
);

  logic [12:1] ut_pipe;
  logic [8:1]  out_pipe;
  logic [4:0]  index_pipe [1:6];
  logic [6:1]  any_pipe;
  logic        bits_load;
  logic        bits_clk;

  // Delay line, stage k is k cycles after the command
  always_ff @(posedge clk) begin
    if (rst) begin
      ut_pipe  <= '0;
      out_pipe <= '0;
      any_pipe <= '0;
    end else begin
      any_pipe <= {any_pipe[5:1], chunk_valid};
      ut_pipe  <= {ut_pipe[11:1], chunk_valid & ~chunk_out};
      out_pipe <= {out_pipe[7:1], chunk_valid & chunk_out};
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[1] <= chunk_index;
    for (int k = 2; k <= 6; k++) begin
      index_pipe[k] <= index_pipe[k-1];
    end
  end

  assign ut_stage  = {ut_pipe, chunk_valid & ~chunk_out};
  assign out_chunk = out_pipe[8];

  // Mask chunk, stage 7
  assign mask_read     = any_pipe[6];
  assign mask_row_next = index_pipe[5][4:1];

  always_ff @(posedge clk) begin
    chunk_mask <= index_pipe[6][0] ? mask_row[63:32] : mask_row[31:0];
  end

  // u chunk port register, loaded in cycle 8 and held for the CRC bytes
  assign bits_load = ut_stage[8] | out_chunk;

  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (bits_load),
    .test_enable (gate_test),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    chunk_bits <= bits_data;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) bits_valid == {SLICES{bits_load}});

endmodule
