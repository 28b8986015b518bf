// ============================================================================
// register_file.sv
// Status, counter and control registers
// ============================================================================

module register_file
  import polar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Access from the register port
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [7:0]        access_addr,
  input  logic [31:0]       access_wdata,
  output logic [31:0]       access_rdata,

  // List manager status and events
  input  logic [2:0]        csr_status,
  input  logic              csr_done,
  input  logic              csr_error,
  input  logic              csr_crc_fail,
  input  logic [15:0]       csr_tag,

  // MBIST control and results
  output logic              mbist_start,
  output logic              mbist_clear_refused,
  output logic              mbist_inject_enable,
  output logic [4:0]        mbist_inject_macro,
  input  logic              mbist_running,
  input  logic              mbist_done,
  input  logic              mbist_refused,
  input  logic              mbist_failure,
  input  logic [MACROS-1:0] mbist_pass,
  input  logic [11:0]       mbist_cycles
);

  // Addresses
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_MBIST_CTRL     = 8'h02;
  localparam logic [7:0] ADDR_MBIST_PASS     = 8'h03;
  localparam logic [7:0] ADDR_MBIST_CYCLES   = 8'h04;
  localparam logic [7:0] ADDR_CW_COUNT       = 8'h05;
  localparam logic [7:0] ADDR_ERR_COUNT      = 8'h06;
  localparam logic [7:0] ADDR_CRC_FAIL_COUNT = 8'h07;
  localparam logic [7:0] ADDR_LAST_TAG       = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH        = 8'h09;

  localparam logic [31:0] ID_VALUE = 32'h5343_4C38;

  // --------------------------------------------------------------------------
  // List manager inputs
  // --------------------------------------------------------------------------

  logic [2:0]  status;
  logic        codeword_done;
  logic        codeword_error;
  logic        codeword_crc_fail;
  logic [15:0] codeword_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status            <= '0;
      codeword_done     <= 1'b0;
      codeword_error    <= 1'b0;
      codeword_crc_fail <= 1'b0;
    end else begin
      status            <= csr_status;
      codeword_done     <= csr_done;
      codeword_error    <= csr_error;
      codeword_crc_fail <= csr_crc_fail;
    end
  end

  always_ff @(posedge clk) begin
    codeword_tag <= csr_tag;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] codeword_count;
  logic [31:0] error_count;
  logic [31:0] crc_fail_count;
  logic [15:0] last_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_count <= '0;
      error_count    <= '0;
      crc_fail_count <= '0;
      last_tag       <= '0;
    end else begin
      if (codeword_done) begin
        codeword_count <= codeword_count + 32'd1;
        last_tag       <= codeword_tag;
      end
      if (codeword_error) begin
        error_count <= error_count + 32'd1;
      end
      if (codeword_crc_fail) begin
        crc_fail_count <= crc_fail_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  logic        write_ctrl;
  logic        write_scratch;
  logic [31:0] scratch;

  assign write_ctrl    = access_valid & access_write & (access_addr == ADDR_MBIST_CTRL);
  assign write_scratch = access_valid & access_write & (access_addr == ADDR_SCRATCH);

  assign mbist_start         = write_ctrl & access_wdata[0];
  assign mbist_clear_refused = write_ctrl & access_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_inject_enable <= 1'b0;
      mbist_inject_macro  <= '0;
      scratch             <= '0;
    end else begin
      if (write_ctrl) begin
        mbist_inject_enable <= access_wdata[1];
        mbist_inject_macro  <= access_wdata[12:8];
      end
      if (write_scratch) begin
        scratch <= access_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    case (access_addr)
      ADDR_ID:             access_rdata = ID_VALUE;
      ADDR_STATUS:         access_rdata = {25'd0, mbist_failure, mbist_refused, mbist_done, mbist_running, status};
      ADDR_MBIST_CTRL:     access_rdata = {19'd0, mbist_inject_macro, 6'd0, mbist_inject_enable, mbist_running};
      ADDR_MBIST_PASS:     access_rdata = {{(32-MACROS){1'b0}}, mbist_pass};
      ADDR_MBIST_CYCLES:   access_rdata = {20'd0, mbist_cycles};
      ADDR_CW_COUNT:       access_rdata = codeword_count;
      ADDR_ERR_COUNT:      access_rdata = error_count;
      ADDR_CRC_FAIL_COUNT: access_rdata = crc_fail_count;
      ADDR_LAST_TAG:       access_rdata = {16'd0, last_tag};
      ADDR_SCRATCH:        access_rdata = scratch;
      default:             access_rdata = '0;
    endcase
  end

endmodule
