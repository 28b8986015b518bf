// ============================================================================
// slice_min8_merge.sv
// Merge of two sorted lists, eight smallest kept
// ============================================================================

module slice_min8_merge
  import polar_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic [ENTRIES-1:0]                held_empty,
  input  logic [ENTRIES-1:0][MAG_BITS-1:0]  held_magnitude,
  input  logic [ENTRIES-1:0][POS_BITS-1:0]  held_position,
  input  logic [ENTRIES-1:0][MAG_BITS-1:0]  new_magnitude,
  input  logic [ENTRIES-1:0][POS_BITS-1:0]  new_position,
  output logic [ENTRIES-1:0][MAG_BITS-1:0]  merged_magnitude,
  output logic [ENTRIES-1:0][POS_BITS-1:0]  merged_position
);

  // new_first[i][j]: new entry j goes ahead of held entry i. Held entries
  // always have the lower positions, so they win ties, and every new entry
  // goes ahead of an empty one. Only i + j below ENTRIES is ever looked at.
  logic [ENTRIES-1:0][ENTRIES-1:0] new_first;
  logic [ENTRIES-1:0][ENTRIES-1:0] take_held;
  logic [ENTRIES-1:0][ENTRIES-1:0] take_new;

  always_comb begin
    new_first = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; i + j < ENTRIES; j++) begin
        new_first[i][j] = held_empty[i] || new_magnitude[j] < held_magnitude[i];
      end
    end
  end

  // Slot k takes held entry i when exactly k - i new entries go ahead of it,
  // and new entry j when exactly k - j held entries go ahead of it
  always_comb begin
    take_held = '0;
    take_new  = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      take_held[k][k] = !new_first[k][0];
      take_new[k][k]  = new_first[0][k];
      for (int i = 0; i < k; i++) begin
        take_held[k][i] = new_first[i][k-i-1] && !new_first[i][k-i];
        take_new[k][i]  = !new_first[k-i-1][i] && new_first[k-i][i];
      end
    end
  end

  always_comb begin
    merged_magnitude = '0;
    merged_position  = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int i = 0; i <= k; i++) begin
        if (take_held[k][i]) begin
          merged_magnitude[k] = merged_magnitude[k] | held_magnitude[i];
          merged_position[k]  = merged_position[k]  | held_position[i];
        end
        if (take_new[k][i]) begin
          merged_magnitude[k] = merged_magnitude[k] | new_magnitude[i];
          merged_position[k]  = merged_position[k]  | new_position[i];
        end
      end
    end
  end

endmodule
