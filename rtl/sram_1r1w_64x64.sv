// ============================================================================
// sram_1r1w_64x64.sv
// 64x64 register file with its MBIST collar
// ============================================================================

// Functional inputs are registered here (macro read and write one cycle
// later). rdata comes straight from the macro. The collar takes over the
// macro inputs while mbist_cmd.enable is high.
module sram_1r1w_64x64
  import polar_pkg::*;
(
  input  logic                       clk,
  input  logic                       ren,
  input  logic [5:0]                 raddr,
  output logic [63:0]                rdata,
  input  logic                       wen,
  input  logic [5:0]                 waddr,
  input  logic [63:0]                wdata,
  input  logic [MBIST_CMD_BITS-1:0]  mbist_cmd,
  input  logic                       mbist_inject,
  output logic                       mbist_fail
);

endmodule
