// ============================================================================
// sram_1r1w_128x64.sv
// 128x64 register file with its MBIST collar
// ============================================================================

module sram_1r1w_128x64
  import polar_pkg::*;
(
  input  logic                       clk,
  input  logic                       ren,
  input  logic [6:0]                 raddr,
  output logic [63:0]                rdata,
  input  logic                       wen,
  input  logic [6:0]                 waddr,
  input  logic [63:0]                wdata,
  input  logic [MBIST_CMD_BITS-1:0]  mbist_cmd,
  input  logic                       mbist_inject,
  output logic                       mbist_fail
);

endmodule
