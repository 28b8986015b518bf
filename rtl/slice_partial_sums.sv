// ============================================================================
// slice_partial_sums.sv
// Partial-sum memory, u accumulation and bits output
// ============================================================================

module slice_partial_sums
  import polar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  logic                        read,
  input  logic [5:0]                  read_addr,
  output logic [2*CHUNK_BITS-1:0]     read_data,
  input  logic                        write,
  input  logic [5:0]                  write_addr,
  input  logic                        write_u,
  input  logic [2*CHUNK_BITS-1:0]     closing_data,

  // verilator lint_off UNUSEDSIGNAL
  input  cmd_t                        accumulate_cmd,
  input  cmd_t                        output_cmd,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        bits_valid,
  output logic [2*CHUNK_BITS-1:0]     bits_data,

  input  logic [MBIST_CMD_BITS-1:0]   mbist_cmd,
  input  logic                        mbist_inject,
  output logic                        mbist_fail
);

  logic                      accumulate;
  logic                      present;
  logic [2*CHUNK_BITS-1:0]   u_sum;
  logic [2*CHUNK_BITS-1:0]   u_chunk;
  logic [2*CHUNK_BITS-1:0]   write_data;
  logic                      u_sum_clk;
  logic                      bits_clk;

  // Memory
  assign write_data = write_u ? bits_data : closing_data;

  sram_1r1w_64x64 u_memory (
    .clk          (clk),
    .ren          (read),
    .raddr        (read_addr),
    .rdata        (read_data),
    .wen          (write),
    .waddr        (write_addr),
    .wdata        (write_data),
    .mbist_cmd    (mbist_cmd),
    .mbist_inject (mbist_inject),
    .mbist_fail   (mbist_fail)
  );

  // u accumulation, both paths
  assign accumulate = accumulate_cmd.valid
                      && (accumulate_cmd.op == OP_UT || accumulate_cmd.op == OP_OUT);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (test_enable),
    .gated_clk   (u_sum_clk)
  );

  always_ff @(posedge u_sum_clk) begin
    if (accumulate_cmd.op == OP_UT && !accumulate_cmd.chunk_first) begin
      u_sum <= u_sum ^ read_data;
    end else begin
      u_sum <= read_data;
    end
  end

  for (genvar path = 0; path < 2; path++) begin : g_transform
    slice_u_transform u_transform (
      .x_chunk (u_sum[path*CHUNK_BITS +: CHUNK_BITS]),
      .u_chunk (u_chunk[path*CHUNK_BITS +: CHUNK_BITS])
    );
  end

  // Bits output register
  assign present = output_cmd.valid
                   && ((output_cmd.op == OP_UT && output_cmd.chunk_last) || output_cmd.op == OP_OUT);

  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (present),
    .test_enable (test_enable),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    bits_data <= (output_cmd.op == OP_UT) ? u_chunk : u_sum;
  end

  always_ff @(posedge clk) begin
    bits_valid <= present;
    if (rst) begin
      bits_valid <= 1'b0;
    end
  end

endmodule
