// ============================================================================
// mbist_collar.sv
// MBIST command decode and read compare
// ============================================================================

module mbist_collar
  import polar_pkg::*;
#(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 64
)
(
  input  logic                       clk,
  input  logic [MBIST_CMD_BITS-1:0]  mbist_cmd,
  input  logic                       mbist_inject,
  output logic                       mbist_fail,

  // Test access, ahead of the wrapper input registers
  output logic                       test_select,
  output logic                       test_read,
  output logic                       test_write,
  output logic [ADDR_BITS-1:0]       test_addr,
  output logic [DATA_BITS-1:0]       test_data,

  // Macro read data
  input  logic [DATA_BITS-1:0]       read_data
);

  localparam int BYTES = DATA_BITS / 8;

  mbist_cmd_t command;
  logic       in_range;
  logic       access;

  assign command = mbist_cmd_t'(mbist_cmd);

  // Address range
  generate
    if (ADDR_BITS < 8) begin : g_partial_depth
      assign in_range = (command.addr[7:ADDR_BITS] == '0);
    end else begin : g_full_depth
      assign in_range = 1'b1;
    end
  endgenerate

  // Test access
  assign access      = command.enable & command.op_valid & in_range;
  assign test_select = command.enable;
  assign test_read   = access & command.read;
  assign test_write  = access & command.write;
  assign test_addr   = command.addr[ADDR_BITS-1:0];
  assign test_data   = {DATA_BITS{command.data}};

  // Expected value pipeline
  logic compare_issue;
  logic compare_read;
  logic compare_check;
  logic expect_issue;
  logic expect_read;

  always_ff @(posedge clk) begin
    compare_issue <= test_read;
    expect_issue  <= command.expect_data;
    compare_read  <= compare_issue;
    expect_read   <= expect_issue;
    compare_check <= compare_read;
  end

  // Byte compare
  // The mismatch is registered per byte. This keeps the path from the macro
  // output to an XOR and an 8-input OR.
  logic [DATA_BITS-1:0] compare_data;
  logic [BYTES-1:0]     byte_mismatch;
  logic [BYTES-1:0]     mismatch;

  assign compare_data = {read_data[DATA_BITS-1:1], read_data[0] ^ mbist_inject};

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      byte_mismatch[b] = |(compare_data[8*b +: 8] ^ {8{expect_read}});
    end
  end

  always_ff @(posedge clk) begin
    mismatch <= byte_mismatch;
  end

  // Sticky fail
  always_ff @(posedge clk) begin
    if (command.clear) begin
      mbist_fail <= 1'b0;
    end else if (compare_check & (|mismatch)) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
