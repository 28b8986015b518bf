// ============================================================================
// slice_address_map.sv
// Bank and partial-sum addresses of each command
// ============================================================================

module slice_address_map
  import polar_pkg::*;
(
  // Each stage uses a few fields of its command
  // verilator lint_off UNUSEDSIGNAL
  input  cmd_t        read_cmd,
  input  cmd_t        late_read_cmd,
  input  cmd_t        write_cmd,
  input  cmd_t        late_write_cmd,
  // verilator lint_on UNUSEDSIGNAL

  output logic        bank_read_lo,
  output logic        bank_read_hi,
  output logic [5:0]  bank_read_addr,
  output logic        bank_forward_hi,
  output logic        bank_write_lo,
  output logic        bank_write_hi,
  output logic [5:0]  bank_write_addr,

  output logic        sum_read,
  output logic [5:0]  sum_read_addr,
  output logic        sum_write,
  output logic [5:0]  sum_write_addr,
  output logic        sum_write_u
);

  // First word of a bank stage region, 64 - 2^(s-3) for s = 4 to 9. The
  // partial-sum region of L_i starts at the bank base of stage i - 1.
  function automatic logic [5:0] stage_base(input logic [3:0] stage);
    case (stage)
      4'd4:    return 6'd62;
      4'd5:    return 6'd60;
      4'd6:    return 6'd56;
      4'd7:    return 6'd48;
      4'd8:    return 6'd32;
      4'd9:    return 6'd0;
      default: return 6'd63;
    endcase
  endfunction

  // Word offset and half of an f/g output word at stage t >= 4
  function automatic logic [5:0] output_offset(input logic [3:0] stage, input logic [4:0] word);
    case (stage)
      4'd5:    return {5'd0, word[0]};
      4'd6:    return {4'd0, word[1:0]};
      4'd7:    return {3'd0, word[2:0]};
      4'd8:    return {2'd0, word[3:0]};
      4'd9:    return {1'd0, word[4:0]};
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic output_half(input logic [3:0] stage, input logic [5:0] word);
    case (stage)
      4'd4:    return word[0];
      4'd5:    return word[1];
      4'd6:    return word[2];
      4'd7:    return word[3];
      4'd8:    return word[4];
      4'd9:    return word[5];
      default: return 1'b0;
    endcase
  endfunction

  // Below eight elements a word from stage 3 up takes two commands, and
  // only the second one writes it
  localparam bit SPLIT = FG_PER_PATH < 8;

  logic fg_read;
  logic leaf_read;
  logic leaf_lo;
  logic leaf_hi;
  logic group_read;
  logic left_read;
  logic ut_read;
  logic out_read;
  logic fg_write;
  logic word_done;
  logic read_hi;
  logic collision_hi;
  logic close_write;
  logic ut_write;

  // Bank read
  always_comb begin
    fg_read   = read_cmd.valid && (read_cmd.op == OP_F || read_cmd.op == OP_G)
                && !read_cmd.chan && !read_cmd.bypass;
    leaf_read = read_cmd.valid && read_cmd.op == OP_CLOSE_B;

    leaf_lo = 1'b0;
    leaf_hi = 1'b0;
    if (read_cmd.close_s >= 4'd5) begin
      leaf_lo = !read_cmd.half;
      leaf_hi = read_cmd.half;
    end else if (read_cmd.close_s == 4'd4) begin
      leaf_lo = 1'b1;
      leaf_hi = 1'b1;
    end else if (read_cmd.close_s == 4'd3) begin
      leaf_lo = 1'b1;
    end else begin
      leaf_hi = 1'b1;
    end

    bank_read_lo = fg_read || (leaf_read && leaf_lo);
    read_hi      = fg_read || (leaf_read && leaf_hi);

    if (leaf_read) begin
      bank_read_addr = stage_base(read_cmd.close_s) | read_cmd.word;
    end else begin
      bank_read_addr = stage_base(read_cmd.stage + 4'd1) | read_cmd.word;
    end
  end

  // At FG_PER_SLICE 8 a step after one of four or eight commands reads the
  // hi half of its first words six cycles after they were written, one cycle
  // short of the read distance. The macro read is then dropped and the slice
  // forwards the written data instead.
  assign collision_hi    = read_hi && bank_write_hi && bank_read_addr == bank_write_addr;
  assign bank_forward_hi = SPLIT && collision_hi;
  assign bank_read_hi    = read_hi && !bank_forward_hi;

  // Bank write
  always_comb begin
    word_done = !SPLIT || write_cmd.half || write_cmd.stage <= 4'd2;
    fg_write  = write_cmd.valid && (write_cmd.op == OP_F || write_cmd.op == OP_G) && word_done;

    if (write_cmd.stage >= 4'd4) begin
      bank_write_lo = fg_write && !output_half(write_cmd.stage, write_cmd.word);
      bank_write_hi = fg_write && output_half(write_cmd.stage, write_cmd.word);
    end else begin
      bank_write_lo = fg_write && write_cmd.stage == 4'd3;
      bank_write_hi = fg_write && write_cmd.stage != 4'd3;
    end

    bank_write_addr = stage_base(write_cmd.stage) | output_offset(write_cmd.stage, write_cmd.word[4:0]);
  end

  // Partial-sum read: closings in cycle 1, UT and OUT in cycle 4
  always_comb begin
    group_read = read_cmd.valid && read_cmd.op == OP_CLOSE_G;
    left_read  = read_cmd.valid && read_cmd.op == OP_CLOSE_L;
    ut_read    = late_read_cmd.valid && late_read_cmd.op == OP_UT;
    out_read   = late_read_cmd.valid && late_read_cmd.op == OP_OUT;

    sum_read = group_read || left_read || ut_read || out_read;

    if (group_read) begin
      sum_read_addr = 6'd63;
    end else if (left_read) begin
      sum_read_addr = stage_base(read_cmd.stage - 4'd1) | read_cmd.word;
    end else begin
      sum_read_addr = {out_read, late_read_cmd.word[4:0]};
    end
  end

  // Partial-sum write: closings in cycle 7, u chunks in cycle 8
  always_comb begin
    close_write = write_cmd.valid && write_cmd.chunk_last
                  && (write_cmd.op == OP_CLOSE_G || write_cmd.op == OP_CLOSE_L
                      || write_cmd.op == OP_CLOSE_B || write_cmd.op == OP_CLOSE_N);
    ut_write    = late_write_cmd.valid && late_write_cmd.chunk_last
                  && late_write_cmd.op == OP_UT;

    sum_write   = close_write || ut_write;
    sum_write_u = ut_write;

    if (ut_write) begin
      sum_write_addr = {1'b1, late_write_cmd.chunk};
    end else if (write_cmd.final_close) begin
      sum_write_addr = {1'b0, write_cmd.chunk};
    end else if (write_cmd.close_k >= 4'd5) begin
      sum_write_addr = stage_base(write_cmd.close_k - 4'd1) | {1'b0, write_cmd.chunk};
    end else begin
      sum_write_addr = 6'd63;
    end
  end

endmodule
