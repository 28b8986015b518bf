// ============================================================================
// path_slice.sv
// Two list paths with their banks and f/g array
// ============================================================================

module path_slice
  import polar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Commands from the list manager
  input  logic [CMD_BITS-1:0]          cmd_word,
  input  logic [LANE_BITS-1:0]         chan_data,

  // Bank lanes to and from the crossbar
  output logic [LANE_BITS-1:0]         xbar_src_lane0,
  output logic [LANE_BITS-1:0]         xbar_src_lane1,
  input  logic [LANE_BITS-1:0]         xbar_dst_lane0,
  input  logic [LANE_BITS-1:0]         xbar_dst_lane1,

  // Leaf candidates and survivor decisions
  output logic                         cand_valid,
  output logic [2*CAND_PATH_BITS-1:0]  cand_data,
  input  logic                         surv_valid,
  input  logic [2*SURV_SLOT_BITS-1:0]  surv_data,

  // u chunks at the end of a codeword
  output logic                         bits_valid,
  output logic [2*CHUNK_BITS-1:0]      bits_data,

  // Memory test
  input  logic [MBIST_CMD_BITS-1:0]    mbist_cmd,
  input  logic [4:0]                   mbist_inject,
  output logic [4:0]                   mbist_fail,

  // Scan
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int LANES     = LANE_BITS / LLR_BITS;
  localparam int HALF_BITS = LANE_BITS / 2;
  localparam int DEPTH     = 9;

  // Synchronous reset, registered once
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // ==========================================================================
  // Commands
  // ==========================================================================

  cmd_t stage [1:DEPTH];

  slice_command_pipe #(
    .DEPTH (DEPTH)
  ) u_command_pipe (
    .clk      (clk),
    .rst      (rst),
    .cmd_word (cmd_word),
    .stage    (stage)
  );

  logic       bank_read_lo;
  logic       bank_read_hi;
  logic [5:0] bank_read_addr;
  // Unused at FG_PER_SLICE 16
  // verilator lint_off UNUSEDSIGNAL
  logic       bank_forward_hi;
  // verilator lint_on UNUSEDSIGNAL
  logic       bank_write_lo;
  logic       bank_write_hi;
  logic [5:0] bank_write_addr;
  logic       sum_read;
  logic [5:0] sum_read_addr;
  logic       sum_write;
  logic [5:0] sum_write_addr;
  logic       sum_write_u;

  slice_address_map u_address_map (
    .read_cmd        (stage[1]),
    .late_read_cmd   (stage[4]),
    .write_cmd       (stage[7]),
    .late_write_cmd  (stage[8]),
    .bank_read_lo    (bank_read_lo),
    .bank_read_hi    (bank_read_hi),
    .bank_read_addr  (bank_read_addr),
    .bank_forward_hi (bank_forward_hi),
    .bank_write_lo   (bank_write_lo),
    .bank_write_hi   (bank_write_hi),
    .bank_write_addr (bank_write_addr),
    .sum_read        (sum_read),
    .sum_read_addr   (sum_read_addr),
    .sum_write       (sum_write),
    .sum_write_addr  (sum_write_addr),
    .sum_write_u     (sum_write_u)
  );

  // ==========================================================================
  // Test inputs
  // ==========================================================================

  logic [MBIST_CMD_BITS-1:0] mbist_cmd_q;
  logic [4:0]                mbist_inject_q;
  logic [4:0]                mbist_fail_next;

  always_ff @(posedge clk) begin
    mbist_cmd_q    <= mbist_cmd;
    mbist_inject_q <= mbist_inject;
    mbist_fail     <= mbist_fail_next;
    if (rst) begin
      mbist_cmd_q <= '0;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Inputs left to scan stitching
  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Memories and bank lanes
  // ==========================================================================

  logic [1:0][LANE_BITS-1:0]  bank_read_data;
  logic [1:0][LANE_BITS-1:0]  lane_data;
  logic [1:0][LANE_BITS-1:0]  image;
  logic [2*CHUNK_BITS-1:0]    sum_read_data;
  logic [2*CHUNK_BITS-1:0]    closing_data;
  logic                       lane_sum_q;
  logic                       lane_forward_q;
  logic [1:0][HALF_BITS-1:0]  forward_data;

  for (genvar path = 0; path < 2; path++) begin : g_bank
    slice_llr_bank u_bank (
      .clk          (clk),
      .read_lo      (bank_read_lo),
      .read_hi      (bank_read_hi),
      .read_addr    (bank_read_addr),
      .read_data    (bank_read_data[path]),
      .write_lo     (bank_write_lo),
      .write_hi     (bank_write_hi),
      .write_addr   (bank_write_addr),
      .write_data   (image[path]),
      .mbist_cmd    (mbist_cmd_q),
      .mbist_inject (mbist_inject_q[3*path +: 2]),
      .mbist_fail   (mbist_fail_next[3*path +: 2])
    );
  end

  slice_partial_sums u_partial_sums (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .read           (sum_read),
    .read_addr      (sum_read_addr),
    .read_data      (sum_read_data),
    .write          (sum_write),
    .write_addr     (sum_write_addr),
    .write_u        (sum_write_u),
    .closing_data   (closing_data),
    .accumulate_cmd (stage[6]),
    .output_cmd     (stage[7]),
    .bits_valid     (bits_valid),
    .bits_data      (bits_data),
    .mbist_cmd      (mbist_cmd_q),
    .mbist_inject   (mbist_inject_q[2]),
    .mbist_fail     (mbist_fail_next[2])
  );

  // ==========================================================================
  // Hi write forwarding
  // ==========================================================================

  // The data written in cycle 9 of a command replaces the hi macro read of
  // the command six cycles later. Consecutive collisions never occur, since
  // only every second command writes a split word.
  if (FG_PER_PATH < 8) begin : g_forward
    logic forward_pending;
    logic forward_clk;

    always_ff @(posedge clk) begin
      forward_pending <= bank_forward_hi;
      lane_forward_q  <= forward_pending;
      if (rst) begin
        forward_pending <= 1'b0;
        lane_forward_q  <= 1'b0;
      end
    end

    clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (bank_forward_hi),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      for (int path = 0; path < 2; path++) begin
        forward_data[path] <= image[path][LANE_BITS-1:HALF_BITS];
      end
    end

    forward_single : assert property (@(posedge clk) disable iff (!rst_n || rst)
      !(bank_forward_hi && forward_pending));
  end else begin : g_no_forward
    assign lane_forward_q = 1'b0;
    assign forward_data   = '0;
  end

  // Lane select in cycle 3, straight from the macros
  always_ff @(posedge clk) begin
    lane_sum_q <= stage[2].op == OP_CLOSE_G || stage[2].op == OP_CLOSE_L;
  end

  always_comb begin
    for (int path = 0; path < 2; path++) begin
      lane_data[path] = bank_read_data[path];
      if (lane_sum_q) begin
        lane_data[path] = {{(LANE_BITS-CHUNK_BITS){1'b0}}, sum_read_data[path*CHUNK_BITS +: CHUNK_BITS]};
      end
      if (lane_forward_q) begin
        lane_data[path][LANE_BITS-1:HALF_BITS] = forward_data[path];
      end
    end
  end

  assign xbar_src_lane0 = lane_data[0];
  assign xbar_src_lane1 = lane_data[1];

  // ==========================================================================
  // Operands and survivors
  // ==========================================================================

  logic [1:0][LANE_BITS-1:0]      bank_operand;
  logic [LANES-1:0][LLR_BITS-1:0] chan_operand;
  logic [2*SURV_SLOT_BITS-1:0]    survivor_q;
  logic                           survivor_clk;

  // Channel LLRs of -128 are read as -127
  always_ff @(posedge clk) begin
    bank_operand[0] <= xbar_dst_lane0;
    bank_operand[1] <= xbar_dst_lane1;
    for (int lane = 0; lane < LANES; lane++) begin
      chan_operand[lane] <= chan_data[lane*LLR_BITS +: LLR_BITS]
                            | {7'd0, chan_data[lane*LLR_BITS +: LLR_BITS] == 8'h80};
    end
  end

  clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      (surv_valid),
    .test_enable (scan_en),
    .gated_clk   (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    survivor_q <= surv_data;
  end

  // ==========================================================================
  // Paths
  // ==========================================================================

  logic [1:0][CHUNK_BITS-1:0]     closing_result;
  logic [1:0][CAND_PATH_BITS-1:0] candidate;

  for (genvar path = 0; path < 2; path++) begin : g_path
    logic [SURV_SLOT_BITS-1:0]  slot;
    logic [7:0][POS_BITS-1:0]   flip_position;

    assign slot = survivor_q[path*SURV_SLOT_BITS +: SURV_SLOT_BITS];
    for (genvar i = 0; i < 8; i++) begin : g_flip
      assign flip_position[i] = slot[SURV_POS_LSB + i*POS_BITS +: POS_BITS];
    end

    slice_fg_array u_fg_array (
      .clk          (clk),
      .rst          (rst),
      .decode_cmd   (stage[5]),
      .bank_operand (bank_operand[path]),
      .chan_operand (chan_operand),
      .partial_sums (closing_result[path]),
      .image        (image[path])
    );

    slice_closing u_closing (
      .clk           (clk),
      .rst           (rst),
      .test_enable   (scan_en),
      .decode_cmd    (stage[5]),
      .write_cmd     (stage[7]),
      .operand       (bank_operand[path]),
      .choice        (slot[SURV_CHOICE]),
      .flip_valid    (slot[SURV_FLIP_LSB +: 8]),
      .flip_position (flip_position),
      .result        (closing_result[path]),
      .write_data    (closing_data[path*CHUNK_BITS +: CHUNK_BITS])
    );

    slice_special_node u_special_node (
      .clk         (clk),
      .test_enable (scan_en),
      .extract_cmd (stage[7]),
      .sort_cmd    (stage[8]),
      .merge_cmd   (stage[9]),
      .image       (image[path]),
      .candidate   (candidate[path])
    );
  end

  // Candidates leave in cycle 10 of the leaf's last command
  always_ff @(posedge clk) begin
    cand_valid <= stage[9].valid && stage[9].leaf && stage[9].leaf_last
                  && (stage[9].op == OP_F || stage[9].op == OP_G);
    if (rst) begin
      cand_valid <= 1'b0;
    end
  end

  assign cand_data = candidate;

  // ==========================================================================
  // Port sharing
  // ==========================================================================

  // The partial-sum ports serve closings in cycles 1 and 7 and UT or OUT in
  // cycles 4 and 8. The command stream never overlaps them.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic sums_in_cycle1(input cmd_t cmd);
    return cmd.valid && (cmd.op == OP_CLOSE_G || cmd.op == OP_CLOSE_L);
  endfunction

  function automatic logic sums_in_cycle4(input cmd_t cmd);
    return cmd.valid && (cmd.op == OP_UT || cmd.op == OP_OUT);
  endfunction

  function automatic logic close_write(input cmd_t cmd);
    return cmd.valid && cmd.chunk_last && cmd.op inside {OP_CLOSE_G, OP_CLOSE_L, OP_CLOSE_B, OP_CLOSE_N};
  endfunction

  function automatic logic u_write(input cmd_t cmd);
    return cmd.valid && cmd.chunk_last && cmd.op == OP_UT;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  sum_read_shared : assert property (@(posedge clk) disable iff (!rst_n || rst)
    !(sums_in_cycle1(stage[1]) && sums_in_cycle4(stage[4])));

  sum_write_shared : assert property (@(posedge clk) disable iff (!rst_n || rst)
    !(close_write(stage[7]) && u_write(stage[8])));

endmodule
