// ============================================================================
// slice_closing.sv
// Closing accumulator of one path
// ============================================================================

module slice_closing
  import polar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  cmd_t                          decode_cmd,
  input  cmd_t                          write_cmd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANE_BITS-1:0]          operand,
  input  logic                          choice,
  input  logic [7:0]                    flip_valid,
  input  logic [7:0][POS_BITS-1:0]      flip_position,
  output logic [CHUNK_BITS-1:0]         result,
  output logic [CHUNK_BITS-1:0]         write_data
);

  localparam int LANES        = LANE_BITS / LLR_BITS;
  localparam int GROUP_FIELDS = 5;

  // ==========================================================================
  // Controls, decoded in cycle 5 and registered with the operands
  // ==========================================================================

  logic                    close_valid;
  logic [3:0]              leaf_stage;
  logic [POS_BITS-4:0]     first_octet;
  logic [15:0]             flip_mask;

  logic                    close_valid_q;
  logic                    group_load_q;
  logic                    use_group_q;
  logic                    use_left_q;
  logic                    use_beta_q;
  logic                    keep_q;
  logic                    repeat_choice_q;
  logic [GROUP_FIELDS-1:0] group_active_q;
  logic [3:0]              hard_offset_q;
  logic [3:0]              quarter_q;
  logic [GROUP_FIELDS-1:0] replicate_q;
  logic [15:0]             flip_mask_q;

  // Flipped positions inside the half-word of a CLOSE_B
  always_comb begin
    close_valid = decode_cmd.valid
                  && (decode_cmd.op == OP_CLOSE_G || decode_cmd.op == OP_CLOSE_L
                      || decode_cmd.op == OP_CLOSE_B || decode_cmd.op == OP_CLOSE_N);
    leaf_stage  = decode_cmd.close_s;

    case (leaf_stage)
      4'd5:    first_octet = {4'd0, decode_cmd.half, decode_cmd.word[0]};
      4'd6:    first_octet = {3'd0, decode_cmd.half, decode_cmd.word[1:0]};
      4'd7:    first_octet = {2'd0, decode_cmd.half, decode_cmd.word[2:0]};
      4'd8:    first_octet = {1'd0, decode_cmd.half, decode_cmd.word[3:0]};
      4'd9:    first_octet = {decode_cmd.half, decode_cmd.word[4:0]};
      default: first_octet = '0;
    endcase

    flip_mask = '0;
    for (int i = 0; i < 8; i++) begin
      if (flip_valid[i] && flip_position[i][POS_BITS-1:4] == first_octet[POS_BITS-4:1]) begin
        flip_mask[{flip_position[i][3] ^ first_octet[0], flip_position[i][2:0]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    close_valid_q   <= close_valid;
    group_load_q    <= decode_cmd.valid && decode_cmd.op == OP_CLOSE_G;
    use_group_q     <= decode_cmd.op == OP_CLOSE_G;
    use_left_q      <= decode_cmd.op == OP_CLOSE_L;
    use_beta_q      <= decode_cmd.op == OP_CLOSE_B;
    keep_q          <= !decode_cmd.chunk_first;
    repeat_choice_q <= decode_cmd.chunk_first && decode_cmd.leaf_type == LEAF_REP;
    flip_mask_q     <= flip_mask;

    // Group fields s to min(k, 5) - 1
    for (int i = 0; i < GROUP_FIELDS; i++) begin
      group_active_q[i] <= 4'(i) >= leaf_stage && 4'(i) < decode_cmd.close_k;
      replicate_q[i]    <= leaf_stage == 4'(i);
    end

    // Lane of the first hard decision: 0, 8, 12 or 14
    hard_offset_q[0] <= leaf_stage == 4'd3 || leaf_stage == 4'd4
                        || (leaf_stage >= 4'd5 && !decode_cmd.half);
    hard_offset_q[1] <= leaf_stage == 4'd2 || (leaf_stage >= 4'd5 && decode_cmd.half);
    hard_offset_q[2] <= leaf_stage == 4'd1;
    hard_offset_q[3] <= leaf_stage == 4'd0;

    for (int q = 0; q < 4; q++) begin
      quarter_q[q] <= leaf_stage >= 4'd5 && decode_cmd.quarter == 2'(q);
    end

    if (rst) begin
      close_valid_q <= 1'b0;
      group_load_q  <= 1'b0;
    end
  end

  // ==========================================================================
  // Accumulate, cycle 6
  // ==========================================================================

  logic [LANES-1:0]      hard;
  logic [15:0]           leaf_hard;
  logic [15:0]           beta;
  logic [CHUNK_BITS-1:0] group_term;
  logic [CHUNK_BITS-1:0] beta_term;
  logic [CHUNK_BITS-1:0] contribution;
  logic [CHUNK_BITS-1:0] start_value;
  logic [CHUNK_BITS-1:0] accumulator;
  logic [CHUNK_BITS-1:0] group_q;
  logic                  accumulator_clk;
  logic                  group_clk;

  // Left-sibling fields of the group chunk, L_i at bit 2^i - 1 and up
  always_comb begin
    group_term = '0;
    for (int i = 0; i < GROUP_FIELDS; i++) begin
      for (int b = 0; b < CHUNK_BITS; b++) begin
        if (((b >> i) & 1) == 0) begin
          group_term[b] = group_term[b]
                          ^ (group_active_q[i] && operand[(1 << i) - 1 + (b % (1 << i))]);
        end
      end
    end
  end

  // Beta: hard decisions with the flips, one byte from stage 5 up, else
  // repeated over the chunk
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hard[lane] = operand[lane*LLR_BITS + LLR_BITS - 1];
    end

    leaf_hard = ({16{hard_offset_q[0]}} & hard)
              | ({16{hard_offset_q[1]}} & {8'd0, hard[15:8]})
              | ({16{hard_offset_q[2]}} & {14'd0, hard[13:12]})
              | ({16{hard_offset_q[3]}} & {15'd0, hard[14]});
    beta      = leaf_hard ^ flip_mask_q;

    beta_term = '0;
    for (int b = 0; b < CHUNK_BITS; b++) begin
      beta_term[b] = (quarter_q[b / 8]  && beta[b % 8])
                   | (replicate_q[4]    && beta[b % 16])
                   | (replicate_q[3]    && beta[b % 8])
                   | (replicate_q[2]    && beta[b % 4])
                   | (replicate_q[1]    && beta[b % 2])
                   | (replicate_q[0]    && beta[0]);
    end
  end

  always_comb begin
    contribution = ({CHUNK_BITS{use_group_q}} & group_term)
                 | ({CHUNK_BITS{use_left_q}}  & operand[CHUNK_BITS-1:0])
                 | ({CHUNK_BITS{use_beta_q}}  & beta_term);
    start_value  = ({CHUNK_BITS{keep_q}}          & accumulator)
                 | ({CHUNK_BITS{repeat_choice_q}} & {CHUNK_BITS{choice}});
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (close_valid_q),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load_q),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= start_value ^ contribution;
  end

  always_ff @(posedge group_clk) begin
    group_q <= operand[CHUNK_BITS-1:0];
  end

  assign result = accumulator;

  // ==========================================================================
  // Chunk write, cycle 7: below stage 5 the group with field k replaced
  // ==========================================================================

  always_comb begin
    write_data = accumulator;
    if (!write_cmd.final_close && write_cmd.close_k < 4'd5) begin
      write_data = group_q;
      for (int i = 0; i < GROUP_FIELDS; i++) begin
        if (write_cmd.close_k == 4'(i)) begin
          for (int b = 0; b < (1 << i); b++) begin
            write_data[(1 << i) - 1 + b] = accumulator[b];
          end
        end
      end
    end
  end

endmodule
