// ============================================================================
// slice_special_node.sv
// Leaf sums, parity and eight smallest magnitudes of one path
// ============================================================================

module slice_special_node
  import polar_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  cmd_t                      extract_cmd,
  input  cmd_t                      sort_cmd,
  input  cmd_t                      merge_cmd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANE_BITS-1:0]      image,
  output logic [CAND_PATH_BITS-1:0] candidate
);

  localparam int LANES      = LANE_BITS / LLR_BITS;
  localparam int ENTRIES    = 8;
  localparam int BATCH      = FG_PER_PATH;
  localparam int INDEX_BITS = $clog2(BATCH);
  localparam int BATCH_BITS = MAG_BITS + INDEX_BITS;
  localparam int WORD_BITS  = POS_BITS - INDEX_BITS;

  // Below eight elements a word from stage 3 up takes two commands
  localparam bit SPLIT = BATCH < ENTRIES;

  localparam logic [MAG_BITS-1:0] UNUSED_MAGNITUDE = '1;
  localparam logic [POS_BITS-1:0] UNUSED_POSITION  = '1;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic feeds(input cmd_t cmd);
    return cmd.valid && cmd.leaf && (cmd.op == OP_F || cmd.op == OP_G);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic [LANES-1:0][LLR_BITS-1:0]      lanes;
  logic [BATCH-1:0][LLR_BITS-1:0]      value;
  logic [BATCH-1:0][MAG_BITS-1:0]      negated;
  logic [BATCH-1:0]                    present;
  logic [BATCH-1:0][MAG_BITS-1:0]      magnitude;
  logic [BATCH-1:0][MAG_BITS-1:0]      magnitude_q;
  logic [BATCH-1:0]                    negative_q;
  logic [BATCH-1:0]                    positive_q;

  logic [BATCH-1:0][MAG_BITS-1:0]      sorted_magnitude;
  logic [BATCH-1:0][INDEX_BITS-1:0]    sorted_index;
  logic [BATCH-1:0][MAG_BITS-1:0]      sorted_magnitude_q;
  logic [BATCH-1:0][INDEX_BITS-1:0]    sorted_index_q;
  logic [1:0][BATCH_BITS-1:0]          half_s0;
  logic [1:0][BATCH_BITS-1:0]          half_s1;
  logic [1:0][BATCH_BITS-1:0]          half_s0_q;
  logic [1:0][BATCH_BITS-1:0]          half_s1_q;
  logic                                batch_parity_q;

  logic [ENTRIES-1:0][MAG_BITS-1:0]    new_magnitude;
  logic [ENTRIES-1:0][POS_BITS-1:0]    new_position;
  logic [ENTRIES-1:0][MAG_BITS-1:0]    merged_magnitude;
  logic [ENTRIES-1:0][POS_BITS-1:0]    merged_position;
  logic [ENTRIES-1:0][MAG_BITS-1:0]    held_magnitude;
  logic [ENTRIES-1:0][POS_BITS-1:0]    held_position;
  logic [SUM_BITS-1:0]                 s0;
  logic [SUM_BITS-1:0]                 s1;
  logic                                parity;
  logic [INDEX_BITS:0]                 batch_count;
  logic [WORD_BITS-1:0]                batch_word;
  logic [WORD_BITS-1:0]                word;
  logic [ENTRIES-1:0]                  held_empty;
  logic                                first_batch_q;

  logic extract_clk;
  logic sort_clk;
  logic merge_clk;

  // ==========================================================================
  // Extract, cycle 7
  // ==========================================================================

  // Output lanes by stage: 0 to 7, 8 to 11, 12 and 13, or 14. The second
  // command of a split word has its outputs in lanes 4 to 7.
  always_comb begin
    lanes = image;
    for (int b = 0; b < BATCH; b++) begin
      value[b]   = (SPLIT && extract_cmd.half) ? lanes[BATCH+b] : lanes[b];
      present[b] = extract_cmd.stage >= 4'd3;
      if (extract_cmd.stage == 4'd2 && b < 4) begin
        value[b]   = lanes[8+b];
        present[b] = 1'b1;
      end
      if (extract_cmd.stage == 4'd1 && b < 2) begin
        value[b]   = lanes[12+b];
        present[b] = 1'b1;
      end
      if (extract_cmd.stage == 4'd0 && b == 0) begin
        value[b]   = lanes[14];
        present[b] = 1'b1;
      end
      negated[b] = -value[b][MAG_BITS-1:0];

      // Entries past the leaf size sort last with magnitude 127
      if (!present[b]) begin
        magnitude[b] = UNUSED_MAGNITUDE;
      end else if (value[b][LLR_BITS-1]) begin
        magnitude[b] = negated[b];
      end else begin
        magnitude[b] = value[b][MAG_BITS-1:0];
      end
    end
  end

  clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (feeds(extract_cmd)),
    .test_enable (test_enable),
    .gated_clk   (extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    for (int b = 0; b < BATCH; b++) begin
      negative_q[b] <= present[b] && value[b][LLR_BITS-1];
      positive_q[b] <= present[b] && !value[b][LLR_BITS-1];
    end
  end

  // ==========================================================================
  // Sort and half-batch sums, cycle 8
  // ==========================================================================

  slice_batch_sort #(
    .ENTRIES (BATCH)
  ) u_sort (
    .clk              (extract_clk),
    .magnitude        (magnitude),
    .magnitude_q      (magnitude_q),
    .sorted_magnitude (sorted_magnitude),
    .sorted_index     (sorted_index)
  );

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_s0[h] = '0;
      half_s1[h] = '0;
      for (int b = h * BATCH / 2; b < (h + 1) * BATCH / 2; b++) begin
        half_s0[h] = half_s0[h] + (BATCH_BITS'(magnitude_q[b]) & {BATCH_BITS{negative_q[b]}});
        half_s1[h] = half_s1[h] + (BATCH_BITS'(magnitude_q[b]) & {BATCH_BITS{positive_q[b]}});
      end
    end
  end

  clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (feeds(sort_cmd)),
    .test_enable (test_enable),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge sort_clk) begin
    sorted_magnitude_q <= sorted_magnitude;
    sorted_index_q     <= sorted_index;
    half_s0_q          <= half_s0;
    half_s1_q          <= half_s1;
    batch_parity_q     <= ^negative_q;
  end

  // ==========================================================================
  // Merge and running sums, cycle 9
  // ==========================================================================

  // Node position 8j + b from stage 3 up, or 8j + 4 half + b for a split
  // word, and b below stage 3
  if (SPLIT) begin : g_split_word
    assign batch_word = {merge_cmd.word, merge_cmd.half};
  end else begin : g_whole_word
    assign batch_word = merge_cmd.word;
  end

  always_comb begin
    if (merge_cmd.stage >= 4'd3) begin
      batch_count = (INDEX_BITS+1)'(BATCH);
      word        = batch_word;
    end else begin
      batch_count = (INDEX_BITS+1)'(1) << merge_cmd.stage[1:0];
      word        = '0;
    end

    new_magnitude = '0;
    new_position  = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (k < BATCH) begin
        new_magnitude[k] = sorted_magnitude_q[k];
        if ({1'b0, sorted_index_q[k]} < batch_count) begin
          new_position[k] = {word, sorted_index_q[k]};
        end else begin
          new_position[k] = UNUSED_POSITION;
        end
      end else begin
        new_magnitude[k] = UNUSED_MAGNITUDE;
        new_position[k]  = UNUSED_POSITION;
      end
    end
  end

  // After the first batch of a split leaf only its entries are held. The
  // others hold magnitude 127 and must lose every tie, since a leaf value
  // of magnitude 127 is legal.
  always_comb begin
    held_empty = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (merge_cmd.leaf_first || (SPLIT && first_batch_q && k >= BATCH)) begin
        held_empty[k] = 1'b1;
      end
    end
  end

  slice_min8_merge #(
    .ENTRIES (ENTRIES)
  ) u_merge (
    .held_empty       (held_empty),
    .held_magnitude   (held_magnitude),
    .held_position    (held_position),
    .new_magnitude    (new_magnitude),
    .new_position     (new_position),
    .merged_magnitude (merged_magnitude),
    .merged_position  (merged_position)
  );

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (feeds(merge_cmd)),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  // The running state is the candidate output register. It holds from the
  // last command of a leaf until the first command of the next one.
  always_ff @(posedge merge_clk) begin
    held_magnitude <= merged_magnitude;
    held_position  <= merged_position;
    first_batch_q  <= merge_cmd.leaf_first;
    if (merge_cmd.leaf_first) begin
      s0     <= SUM_BITS'(half_s0_q[0]) + SUM_BITS'(half_s0_q[1]);
      s1     <= SUM_BITS'(half_s1_q[0]) + SUM_BITS'(half_s1_q[1]);
      parity <= batch_parity_q;
    end else begin
      s0     <= s0 + SUM_BITS'(half_s0_q[0]) + SUM_BITS'(half_s0_q[1]);
      s1     <= s1 + SUM_BITS'(half_s1_q[0]) + SUM_BITS'(half_s1_q[1]);
      parity <= parity ^ batch_parity_q;
    end
  end

  always_comb begin
    candidate = '0;
    candidate[CAND_S0_LSB +: SUM_BITS] = s0;
    candidate[CAND_S1_LSB +: SUM_BITS] = s1;
    for (int k = 0; k < ENTRIES; k++) begin
      candidate[CAND_MAG_LSB + k*MAG_BITS +: MAG_BITS] = held_magnitude[k];
      candidate[CAND_POS_LSB + k*POS_BITS +: POS_BITS] = held_position[k];
    end
    candidate[CAND_PAR_BIT] = parity;
  end

endmodule
