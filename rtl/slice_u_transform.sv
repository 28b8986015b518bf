// ============================================================================
// slice_u_transform.sv
// G_32 transform of one 32-bit chunk
// ============================================================================

module slice_u_transform
  import polar_pkg::*;
(
  input  logic [CHUNK_BITS-1:0] x_chunk,
  output logic [CHUNK_BITS-1:0] u_chunk
);

  localparam int LEVELS = $clog2(CHUNK_BITS);

  // Butterflies: bit j collects every bit whose index is a superset of j
  always_comb begin
    u_chunk = x_chunk;
    for (int level = 0; level < LEVELS; level++) begin
      for (int j = 0; j < CHUNK_BITS; j++) begin
        if (((j >> level) & 1) == 0) begin
          u_chunk[j] = u_chunk[j] ^ u_chunk[j + (1 << level)];
        end
      end
    end
  end

endmodule
