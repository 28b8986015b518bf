// ============================================================================
// sram_1rw_256x32.sv
// 256x32 single-port RAM with its MBIST collar
// ============================================================================

module sram_1rw_256x32
  import polar_pkg::*;
(
  input  logic                       clk,
  input  logic                       en,
  input  logic                       we,
  input  logic [7:0]                 addr,
  input  logic [31:0]                wdata,
  output logic [31:0]                rdata,
  input  logic [MBIST_CMD_BITS-1:0]  mbist_cmd,
  input  logic                       mbist_inject,
  output logic                       mbist_fail
);

endmodule
