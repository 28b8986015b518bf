// ============================================================================
// slice_fg_array.sv
// f/g elements of one path and its output register
// ============================================================================

module slice_fg_array
  import polar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  // verilator lint_off UNUSEDSIGNAL
  input  cmd_t                  decode_cmd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANE_BITS-1:0]  bank_operand,
  input  logic [LANE_BITS-1:0]  chan_operand,
  input  logic [CHUNK_BITS-1:0] partial_sums,
  output logic [LANE_BITS-1:0]  image
);

  localparam int LANES = LANE_BITS / LLR_BITS;
  localparam int HALF  = LANES / 2;

  logic [LANES-1:0][LLR_BITS-1:0]       operand;
  logic [LANES-1:0][LLR_BITS-1:0]       image_q;
  logic [LANES-1:0][LLR_BITS-1:0]       image_next;
  logic [FG_PER_PATH-1:0][LLR_BITS-1:0] first_llr;
  logic [FG_PER_PATH-1:0][LLR_BITS-1:0] second_llr;
  logic [FG_PER_PATH-1:0][LLR_BITS-1:0] result;

  // ==========================================================================
  // Controls, decoded in cycle 5 and registered with the operands
  // ==========================================================================

  logic       fg_valid_q;
  logic       g_step_q;
  logic       from_image_q;
  logic       from_chan_q;
  logic       from_bank_q;
  logic       wide_q;
  logic       stage2_q;
  logic       stage1_q;
  logic       stage0_q;
  logic [1:0] psub_q;

  always_ff @(posedge clk) begin
    fg_valid_q   <= decode_cmd.valid && (decode_cmd.op == OP_F || decode_cmd.op == OP_G);
    g_step_q     <= decode_cmd.op == OP_G;
    from_image_q <= decode_cmd.bypass;
    from_chan_q  <= !decode_cmd.bypass && decode_cmd.chan;
    from_bank_q  <= !decode_cmd.bypass && !decode_cmd.chan;
    wide_q       <= decode_cmd.stage >= 4'd3;
    stage2_q     <= decode_cmd.stage == 4'd2;
    stage1_q     <= decode_cmd.stage == 4'd1;
    stage0_q     <= decode_cmd.stage == 4'd0;
    psub_q       <= decode_cmd.psub;
    if (rst) begin
      fg_valid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Compute, cycle 6
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] = ({LLR_BITS{from_image_q}} & image_q[lane])
                    | ({LLR_BITS{from_chan_q}}  & chan_operand[lane*LLR_BITS +: LLR_BITS])
                    | ({LLR_BITS{from_bank_q}}  & bank_operand[lane*LLR_BITS +: LLR_BITS]);
    end
  end

  // Pairs by source stage: lanes (b, 8+b) from stage 4 up, (b, b+4) from
  // stage 3, (8+b, 10+b) from stage 2 and (12, 13) from stage 1
  for (genvar b = 0; b < FG_PER_PATH; b++) begin : g_element
    if (b == 0) begin : g_any_stage
      assign first_llr[b]  = ({LLR_BITS{wide_q || stage2_q}} & operand[b])
                           | ({LLR_BITS{stage1_q}}           & operand[HALF+b])
                           | ({LLR_BITS{stage0_q}}           & operand[12]);
      assign second_llr[b] = ({LLR_BITS{wide_q}}   & operand[HALF+b])
                           | ({LLR_BITS{stage2_q}} & operand[b+4])
                           | ({LLR_BITS{stage1_q}} & operand[HALF+2+b])
                           | ({LLR_BITS{stage0_q}} & operand[13]);
    end else if (b < 2) begin : g_stage1_up
      assign first_llr[b]  = stage1_q ? operand[HALF+b] : operand[b];
      assign second_llr[b] = ({LLR_BITS{wide_q}}   & operand[HALF+b])
                           | ({LLR_BITS{stage2_q}} & operand[b+4])
                           | ({LLR_BITS{stage1_q}} & operand[HALF+2+b]);
    end else if (b < 4) begin : g_stage2_up
      assign first_llr[b]  = operand[b];
      assign second_llr[b] = stage2_q ? operand[b+4] : operand[HALF+b];
    end else begin : g_stage3_up
      assign first_llr[b]  = operand[b];
      assign second_llr[b] = operand[HALF+b];
    end

    slice_fg_element u_element (
      .first_llr   (first_llr[b]),
      .second_llr  (second_llr[b]),
      .g_step      (g_step_q),
      .partial_sum (partial_sums[{psub_q, 3'(b)}]),
      .result      (result[b])
    );
  end

  // Word image: stages 3 and up fill both halves with the new outputs, and
  // stages 2 to 0 keep every lane that they do not produce
  always_comb begin
    image_next = operand;
    for (int b = 0; b < HALF; b++) begin
      if (wide_q) begin
        image_next[b]      = result[b];
        image_next[HALF+b] = result[b];
      end
    end
    if (stage2_q) begin
      for (int b = 0; b < 4; b++) begin
        image_next[HALF+b] = result[b];
      end
    end
    if (stage1_q) begin
      image_next[12] = result[0];
      image_next[13] = result[1];
    end
    if (stage0_q) begin
      image_next[14] = result[0];
    end
  end

  // Output register, held between f/g commands for the bypass
  always_ff @(posedge clk) begin
    if (fg_valid_q) begin
      image_q <= image_next;
    end
  end

  assign image = image_q;

endmodule
