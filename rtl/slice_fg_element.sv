// ============================================================================
// slice_fg_element.sv
// One f/g element on 8-bit LLRs
// ============================================================================

module slice_fg_element
  import polar_pkg::*;
(
  input  logic [LLR_BITS-1:0] first_llr,
  input  logic [LLR_BITS-1:0] second_llr,
  input  logic                g_step,
  input  logic                partial_sum,
  output logic [LLR_BITS-1:0] result
);

  localparam logic [LLR_BITS-1:0] LLR_MAX = 8'sd127;
  localparam logic [LLR_BITS-1:0] LLR_MIN = -8'sd127;

  logic                first_negative;
  logic                second_negative;
  logic [LLR_BITS-1:0] first_negated;
  logic [LLR_BITS-1:0] second_negated;
  logic [MAG_BITS-1:0] first_magnitude;
  logic [MAG_BITS-1:0] second_magnitude;
  logic [LLR_BITS-1:0] f_result;
  logic [LLR_BITS:0]   g_sum;
  logic [LLR_BITS-1:0] g_result;

  // f: the operand of smaller magnitude, negated when the other one is
  // negative. This gives the sign product without a negation after the
  // compare.
  always_comb begin
    first_negative   = first_llr[LLR_BITS-1];
    second_negative  = second_llr[LLR_BITS-1];
    first_negated    = -first_llr;
    second_negated   = -second_llr;
    first_magnitude  = first_negative  ? first_negated[MAG_BITS-1:0]  : first_llr[MAG_BITS-1:0];
    second_magnitude = second_negative ? second_negated[MAG_BITS-1:0] : second_llr[MAG_BITS-1:0];

    if (first_magnitude <= second_magnitude) begin
      f_result = second_negative ? first_negated : first_llr;
    end else begin
      f_result = first_negative ? second_negated : second_llr;
    end
  end

  // g: second plus or minus first, saturated to +-127
  always_comb begin
    g_sum = {second_llr[LLR_BITS-1], second_llr}
            + ({first_llr[LLR_BITS-1], first_llr} ^ {(LLR_BITS+1){partial_sum}})
            + {{LLR_BITS{1'b0}}, partial_sum};

    if (!g_sum[LLR_BITS] && g_sum[LLR_BITS-1]) begin
      g_result = LLR_MAX;
    end else if (g_sum[LLR_BITS] && !(g_sum[LLR_BITS-1] && |g_sum[LLR_BITS-2:0])) begin
      g_result = LLR_MIN;
    end else begin
      g_result = g_sum[LLR_BITS-1:0];
    end

    result = g_step ? g_result : f_result;
  end

endmodule
