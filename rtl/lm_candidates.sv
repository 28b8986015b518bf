// ============================================================================
// lm_candidates.sv
// Leaf capture and candidate metric forming
// ============================================================================

module lm_candidates
  import polar_pkg::*;
#(
  parameter int ADD_BITS = MAG_BITS + 1
)
(
  input  logic                              clk,

  // Candidate bus of the eight paths
  input  logic [PATHS*CAND_PATH_BITS-1:0]   cand_data,

  // Step control
  input  logic                              capture,
  input  logic                              form,
  input  logic                              advance,
  input  logic                              arrival_next,
  input  logic [1:0]                        kind_next,
  input  logic [1:0]                        sort_kind,
  input  logic [2:0]                        next_step,

  // Slot state
  input  logic [PATHS*PM_BITS-1:0]          pm,
  input  logic [PATHS-1:0]                  pm_valid,
  input  logic [PATHS*ADD_BITS-1:0]         follow_zero,
  input  logic [PATHS*ADD_BITS-1:0]         follow_one,

  // Keys of the next step, picked by the sorter
  input  logic [PATHS*PM_BITS-1:0]          next_metric,
  input  logic [PATHS*PM_BITS-1:0]          next_follow,
  input  logic [PATHS-1:0]                  next_valid,

  // Addends of the next step, per path
  output logic [PATHS*ADD_BITS-1:0]         addend_plus,
  output logic [PATHS*ADD_BITS-1:0]         addend_minus,

  // Keys, and the choice-1 metric each candidate leads to in the next step
  output logic [2*PATHS*PM_BITS-1:0]        key_metric,
  output logic [2*PATHS-1:0]                key_valid,
  output logic [2*PATHS*PM_BITS-1:0]        follow_sum,

  // Captured parity
  output logic [PATHS-1:0]                  parity
);

  // Saturating add on a parallel-prefix carry tree
  function automatic logic [PM_BITS-1:0] add_saturate(input logic [PM_BITS-1:0] a,
                                                      input logic [PM_BITS-1:0] b);
    logic [PM_BITS-1:0] generate_bits;
    logic [PM_BITS-1:0] propagate;
    logic [PM_BITS-1:0] group_generate;
    logic [PM_BITS-1:0] group_propagate;
    logic [PM_BITS-1:0] carry;
    generate_bits   = a & b;
    propagate       = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate;
    for (int span = 1; span < PM_BITS; span = span * 2) begin
      for (int i = PM_BITS - 1; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    carry = {group_generate[PM_BITS-2:0], 1'b0};
    return (propagate ^ carry) | {PM_BITS{group_generate[PM_BITS-1]}};
  endfunction

  function automatic logic [MAG_BITS-1:0] bus_magnitude(input int path, input int index);
    return cand_data[path*CAND_PATH_BITS + CAND_MAG_LSB + index*MAG_BITS +: MAG_BITS];
  endfunction

  // ==========================================================================
  // Capture of magnitudes and parity
  // ==========================================================================

  logic [MAG_BITS-1:0] magnitude [PATHS][8];

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int p = 0; p < PATHS; p++) begin
        for (int i = 0; i < 8; i++)
          magnitude[p][i] <= bus_magnitude(p, i);
        parity[p] <= cand_data[p*CAND_PATH_BITS + CAND_PAR_BIT];
      end
    end
  end

  // ==========================================================================
  // Addends of the next step, per path
  // ==========================================================================

  // Plus applies while flip 0 is clear, minus once it is set. Step 1 reads
  // the bus, because the capture registers load in the same cycle. The SPC
  // clamp at 0 is applied to the minus addend, which gives the same metric
  // for sorted magnitudes.
  always_ff @(posedge clk) begin
    logic [MAG_BITS-1:0] next;
    logic [MAG_BITS-1:0] first;
    logic [MAG_BITS:0]   difference;
    for (int p = 0; p < PATHS; p++) begin
      next       = capture ? bus_magnitude(p, 1) : magnitude[p][next_step];
      first      = capture ? bus_magnitude(p, 0) : magnitude[p][0];
      difference = {1'b0, next} - {1'b0, first};
      if (sort_kind == LEAF_SPC) begin
        addend_plus[p*ADD_BITS +: ADD_BITS]  <= ADD_BITS'(next) + ADD_BITS'(first);
        addend_minus[p*ADD_BITS +: ADD_BITS] <= difference[MAG_BITS] ? '0 : ADD_BITS'(difference);
      end else begin
        addend_plus[p*ADD_BITS +: ADD_BITS]  <= ADD_BITS'(next);
        addend_minus[p*ADD_BITS +: ADD_BITS] <= ADD_BITS'(next);
      end
    end
  end

  // ==========================================================================
  // First step, from the bus
  // ==========================================================================

  // Operand selects are registered for each slot to keep their fanout low.
  // An invalid slot adds nothing, as its candidates are invalid.
  logic [PATHS-1:0]   use_sum0;
  logic [PATHS-1:0]   use_parity;
  logic [PATHS-1:0]   use_sum1;
  logic [PATHS-1:0]   use_smallest;
  logic [PM_BITS-1:0] first_key   [2*PATHS];
  logic [2*PATHS-1:0] first_valid;

  always_ff @(posedge clk) begin
    for (int l = 0; l < PATHS; l++) begin
      use_sum0[l]     <= arrival_next && pm_valid[l] && (kind_next == LEAF_R0 || kind_next == LEAF_REP);
      use_parity[l]   <= arrival_next && pm_valid[l] && kind_next == LEAF_SPC;
      use_sum1[l]     <= arrival_next && pm_valid[l] && kind_next == LEAF_REP;
      use_smallest[l] <= arrival_next && pm_valid[l] && kind_next == LEAF_R1;
    end
  end

  always_comb begin
    logic [PM_BITS-1:0]  add_zero;
    logic [PM_BITS-1:0]  add_one;
    logic [MAG_BITS-1:0] smallest;
    logic                odd;
    for (int l = 0; l < PATHS; l++) begin
      smallest = bus_magnitude(l, 0);
      odd      = cand_data[l*CAND_PATH_BITS + CAND_PAR_BIT];

      // Choice 0: PM + S0 (Rate-0, repetition), PM + P m0 (SPC), else PM
      add_zero = (cand_data[l*CAND_PATH_BITS + CAND_S0_LSB +: SUM_BITS] & {PM_BITS{use_sum0[l]}})
               | (PM_BITS'(smallest) & {PM_BITS{use_parity[l] && odd}});

      // Choice 1: PM + S1 (repetition), PM + m0 (Rate-1)
      add_one  = (cand_data[l*CAND_PATH_BITS + CAND_S1_LSB +: SUM_BITS] & {PM_BITS{use_sum1[l]}})
               | (PM_BITS'(smallest) & {PM_BITS{use_smallest[l]}});

      first_key[2*l]     = add_saturate(pm[l*PM_BITS +: PM_BITS], add_zero);
      first_key[2*l+1]   = add_saturate(pm[l*PM_BITS +: PM_BITS], add_one);
      first_valid[2*l]   = pm_valid[l];
      first_valid[2*l+1] = pm_valid[l] && !use_parity[l];
    end
  end

  // ==========================================================================
  // Follow-on steps
  // ==========================================================================

  // Formed during the rank count for every candidate: its metric plus the
  // next addend of its lineage, as that candidate's choice leaves flip 0
  always_ff @(posedge clk) begin
    for (int m = 0; m < PATHS; m++) begin
      follow_sum[2*m*PM_BITS +: PM_BITS]
        <= add_saturate(key_metric[2*m*PM_BITS +: PM_BITS],
                        PM_BITS'(follow_zero[m*ADD_BITS +: ADD_BITS]));
      follow_sum[(2*m+1)*PM_BITS +: PM_BITS]
        <= add_saturate(key_metric[(2*m+1)*PM_BITS +: PM_BITS],
                        PM_BITS'(follow_one[m*ADD_BITS +: ADD_BITS]));
    end
  end

  // ==========================================================================
  // Keys
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (form) begin
      for (int i = 0; i < 2*PATHS; i++)
        key_metric[i*PM_BITS +: PM_BITS] <= first_key[i];
      key_valid <= first_valid;
    end else if (advance) begin
      for (int l = 0; l < PATHS; l++) begin
        key_metric[2*l*PM_BITS +: PM_BITS]     <= next_metric[l*PM_BITS +: PM_BITS];
        key_metric[(2*l+1)*PM_BITS +: PM_BITS] <= next_follow[l*PM_BITS +: PM_BITS];
        key_valid[2*l]                         <= next_valid[l];
        key_valid[2*l+1]                       <= next_valid[l];
      end
    end
  end

endmodule
