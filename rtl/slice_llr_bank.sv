// ============================================================================
// slice_llr_bank.sv
// LLR bank of one path, lo and hi macros
// ============================================================================

module slice_llr_bank
  import polar_pkg::*;
(
  input  logic                      clk,

  input  logic                      read_lo,
  input  logic                      read_hi,
  input  logic [5:0]                read_addr,
  output logic [LANE_BITS-1:0]      read_data,

  input  logic                      write_lo,
  input  logic                      write_hi,
  input  logic [5:0]                write_addr,
  input  logic [LANE_BITS-1:0]      write_data,

  input  logic [MBIST_CMD_BITS-1:0] mbist_cmd,
  input  logic [1:0]                mbist_inject,
  output logic [1:0]                mbist_fail
);

  localparam int HALF_BITS = LANE_BITS / 2;

  // Lanes 0 to 7
  sram_1r1w_64x64 u_lo (
    .clk          (clk),
    .ren          (read_lo),
    .raddr        (read_addr),
    .rdata        (read_data[HALF_BITS-1:0]),
    .wen          (write_lo),
    .waddr        (write_addr),
    .wdata        (write_data[HALF_BITS-1:0]),
    .mbist_cmd    (mbist_cmd),
    .mbist_inject (mbist_inject[0]),
    .mbist_fail   (mbist_fail[0])
  );

  // Lanes 8 to 15
  sram_1r1w_64x64 u_hi (
    .clk          (clk),
    .ren          (read_hi),
    .raddr        (read_addr),
    .rdata        (read_data[LANE_BITS-1:HALF_BITS]),
    .wen          (write_hi),
    .waddr        (write_addr),
    .wdata        (write_data[LANE_BITS-1:HALF_BITS]),
    .mbist_cmd    (mbist_cmd),
    .mbist_inject (mbist_inject[1]),
    .mbist_fail   (mbist_fail[1])
  );

endmodule
