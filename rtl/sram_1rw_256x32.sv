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

  // Collar
  logic        test_select;
  logic        test_read;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [31:0] test_data;

  mbist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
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
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (test_select) begin
      chip_enable  <= test_read | test_write;
      write_enable <= test_write;
      address      <= test_addr;
      write_data   <= test_data;
    end else begin
      chip_enable  <= en;
      write_enable <= we;
      address      <= addr;
      write_data   <= wdata;
    end
  end

  // Macro
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (rdata)
  );

endmodule
