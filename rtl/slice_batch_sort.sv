// ============================================================================
// slice_batch_sort.sv
// Two-cycle rank sort of one batch of magnitudes
// ============================================================================

module slice_batch_sort
  import polar_pkg::*;
#(
  parameter int ENTRIES    = 8,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                               clk,
  input  logic [ENTRIES-1:0][MAG_BITS-1:0]   magnitude,
  output logic [ENTRIES-1:0][MAG_BITS-1:0]   magnitude_q,
  output logic [ENTRIES-1:0][MAG_BITS-1:0]   sorted_magnitude,
  output logic [ENTRIES-1:0][INDEX_BITS-1:0] sorted_index
);

  logic [ENTRIES-1:0][ENTRIES-1:0]    later_first;
  logic [ENTRIES-1:0][ENTRIES-1:0]    later_first_q;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] rank;

  // One comparator per pair, registered with the magnitudes. Equal
  // magnitudes keep the lower index first.
  always_comb begin
    later_first = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        later_first[i][j] = magnitude[j] < magnitude[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q   <= magnitude;
    later_first_q <= later_first;
  end

  // Rank: entries that go ahead
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + INDEX_BITS'(!later_first_q[j][i]);
        end else if (j > i) begin
          rank[i] = rank[i] + INDEX_BITS'(later_first_q[i][j]);
        end
      end
    end
  end

  // Place by rank
  always_comb begin
    sorted_magnitude = '0;
    sorted_index     = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (rank[i] == INDEX_BITS'(k)) begin
          sorted_magnitude[k] = sorted_magnitude[k] | magnitude_q[i];
          sorted_index[k]     = sorted_index[k] | INDEX_BITS'(i);
        end
      end
    end
  end

endmodule
