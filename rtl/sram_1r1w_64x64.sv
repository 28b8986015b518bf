// ============================================================================
// sram_1r1w_64x64.sv
// 64x64 register file with its MBIST collar
// ============================================================================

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

  // Collar
  logic        test_select;
  logic        test_read;
  logic        test_write;
  logic [5:0]  test_addr;
  logic [63:0] test_data;

  mbist_collar #(
    .ADDR_BITS (6),
    .DATA_BITS (64)
  ) u_collar (
    .clk          (clk),
    .mbist_cmd    (mbist_cmd),
    .mbist_inject (mbist_inject),
    .mbist_fail   (mbist_fail),
    .test_select  (test_select),
    .test_read    (test_read),
    .test_write   (test_write),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .read_data    (rdata)
  );

  // Input registers
  logic        read_enable;
  logic [5:0]  read_addr;
  logic        write_enable;
  logic [5:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (test_select) begin
      read_enable  <= test_read;
      read_addr    <= test_addr;
      write_enable <= test_write;
      write_addr   <= test_addr;
      write_data   <= test_data;
    end else begin
      read_enable  <= ren;
      read_addr    <= raddr;
      write_enable <= wen;
      write_addr   <= waddr;
      write_data   <= wdata;
    end
  end

  // Macro
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
