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

  // Below eight elements a word from stage 3 up takes two commands
  localparam bit SPLIT = FG_PER_PATH < HALF;

  logic [LANES-1:0][LLR_BITS-1:0]       operand;
  logic [LANES-1:0][LLR_BITS-1:0]       pair_lane;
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
  logic       upper_q;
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
    upper_q      <= SPLIT && decode_cmd.half && decode_cmd.stage >= 4'd3;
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

  // The second command of a split word takes pairs 4 to 7
  always_comb begin
    pair_lane = operand;
    if (upper_q) begin
      for (int b = 0; b < 4; b++) begin
        pair_lane[b]      = operand[4+b];
        pair_lane[HALF+b] = operand[HALF+4+b];
      end
    end
  end

  // Pairs by source stage: lanes (b, 8+b) from stage 4 up, (b, b+4) from
  // stage 3, (8+b, 10+b) from stage 2 and (12, 13) from stage 1
  for (genvar b = 0; b < FG_PER_PATH; b++) begin : g_element
    logic partial_sum;

    if (b == 0) begin : g_any_stage
      assign first_llr[b]  = ({LLR_BITS{wide_q || stage2_q}} & pair_lane[b])
                           | ({LLR_BITS{stage1_q}}           & pair_lane[HALF+b])
                           | ({LLR_BITS{stage0_q}}           & pair_lane[12]);
      assign second_llr[b] = ({LLR_BITS{wide_q}}   & pair_lane[HALF+b])
                           | ({LLR_BITS{stage2_q}} & pair_lane[b+4])
                           | ({LLR_BITS{stage1_q}} & pair_lane[HALF+2+b])
                           | ({LLR_BITS{stage0_q}} & pair_lane[13]);
    end else if (b < 2) begin : g_stage1_up
      assign first_llr[b]  = stage1_q ? pair_lane[HALF+b] : pair_lane[b];
      assign second_llr[b] = ({LLR_BITS{wide_q}}   & pair_lane[HALF+b])
                           | ({LLR_BITS{stage2_q}} & pair_lane[b+4])
                           | ({LLR_BITS{stage1_q}} & pair_lane[HALF+2+b]);
    end else if (b < 4) begin : g_stage2_up
      assign first_llr[b]  = pair_lane[b];
      assign second_llr[b] = stage2_q ? pair_lane[b+4] : pair_lane[HALF+b];
    end else begin : g_stage3_up
      assign first_llr[b]  = pair_lane[b];
      assign second_llr[b] = pair_lane[HALF+b];
    end

    // Partial sum of output position 8 psub + b, or 8 psub + 4 half + b
    if (SPLIT) begin : g_split_sum
      assign partial_sum = partial_sums[{psub_q, upper_q, 2'(b)}];
    end else begin : g_word_sum
      assign partial_sum = partial_sums[{psub_q, 3'(b)}];
    end

    slice_fg_element u_element (
      .first_llr   (first_llr[b]),
      .second_llr  (second_llr[b]),
      .g_step      (g_step_q),
      .partial_sum (partial_sum),
      .result      (result[b])
    );
  end

  // Word image: stages 3 and up fill both halves with the new outputs, and
  // stages 2 to 0 keep every lane that they do not produce. Both commands of
  // a split word write lanes 4 to 7 and 12 to 15, and the second one keeps
  // the lanes below from the first, so the word is whole after it.
  always_comb begin
    image_next = operand;
    if (wide_q) begin
      for (int b = 0; b < HALF; b++) begin
        image_next[b]      = result[b % FG_PER_PATH];
        image_next[HALF+b] = result[b % FG_PER_PATH];
      end
      if (upper_q) begin
        for (int b = 0; b < FG_PER_PATH; b++) begin
          image_next[b]      = image_q[b];
          image_next[HALF+b] = image_q[HALF+b];
        end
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
