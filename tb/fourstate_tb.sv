// ============================================================================
// fourstate_tb.sv
// Known control outputs after reset, four-state netlist simulation
// ============================================================================

`timescale 1ns/100fs

module fourstate_tb #(
  parameter int CHAINS = 60
);

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam real         CLK_HALF_NS      = 0.5555;
  localparam real         REG_HALF_NS      = 5.0;
  localparam real         REG_PHASE_NS     = 2.5;
  localparam real         RESET_FALL_NS    = 3.3;
  localparam int          RESET_CYCLES     = 80;
  localparam int          RESET_ACT_EDGE   = 4;
  localparam int          REG_ACT_EDGE     = 4;
  localparam int          READY_RISE_MAX   = 8;
  localparam int          RUN_CYCLES       = 2500;
  localparam int          ACCESS_LIMIT     = 40;
  localparam int          PRINT_LIMIT      = 20;
  localparam int          OUTPUTS          = 7;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_SCRATCH     = 8'h09;
  localparam logic [31:0] ID_VALUE         = 32'h5343_4C38;
  localparam logic [31:0] SCRATCH_VALUE    = 32'hA5C3_0F96;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic               clk        = 1'b0;
  logic               reg_clk    = 1'b0;
  logic               rst_n      = 1'b1;
  logic               reg_rst_n  = 1'b1;
  logic               llr_ready;
  logic               desc_ready;
  logic               dec_valid;
  logic [63:0]        dec_data;
  logic               dec_last;
  logic               dec_crc_ok;
  logic               dec_error;
  logic               reg_req    = 1'b0;
  logic               reg_ack;
  logic               reg_write  = 1'b0;
  logic [7:0]         reg_addr   = '0;
  logic [31:0]        reg_wdata  = '0;
  logic [31:0]        reg_rdata;
  logic [CHAINS-1:0]  scan_out;

  polar_decoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .llr_valid  (1'b0),
    .llr_ready  (llr_ready),
    .llr_data   (128'd0),
    .llr_last   (1'b0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (64'd0),
    .desc_last  (1'b0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_crc_ok (dec_crc_ok),
    .dec_error  (dec_error),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors    = 0;
  int unknowns  = 0;
  int samples   = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= PRINT_LIMIT) begin
      $display("[%0.1f ns] ERROR: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Each output is judged from the edge on which its reset has acted
  bit   clk_judged    = 1'b0;
  bit   reg_judged    = 1'b0;
  bit   in_reset      = 1'b0;
  bit   in_reg_reset  = 1'b0;
  int   clk_edges     = 0;
  int   reg_edges     = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges = clk_edges + 1;
      if (clk_edges >= RESET_ACT_EDGE) begin
        clk_judged = 1'b1;
        in_reset   = 1'b1;
      end
    end else begin
      clk_edges = 0;
      in_reset  = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges = reg_edges + 1;
      if (reg_edges >= REG_ACT_EDGE) begin
        reg_judged   = 1'b1;
        in_reg_reset = 1'b1;
      end
    end else begin
      reg_edges    = 0;
      in_reg_reset = 1'b0;
    end
  end

  int   unknown_count [OUTPUTS];
  real  first_unknown [OUTPUTS];

  function automatic string output_name(input int index);
    string name;
    case (index)
      0:       name = "llr_ready";
      1:       name = "desc_ready";
      2:       name = "dec_valid";
      3:       name = "dec_last";
      4:       name = "dec_error";
      5:       name = "dec_crc_ok";
      default: name = "reg_ack";
    endcase
    return name;
  endfunction

  task automatic judge(input int index, input logic value, input bit must_be_low);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index] = unknown_count[index] + 1;
      unknowns = unknowns + 1;
      fail($sformatf("%s is %b", output_name(index), value));
    end else if (must_be_low && value !== 1'b0) begin
      fail($sformatf("%s is 1 while its domain is in reset", output_name(index)));
    end
  endtask

  // Sampled on the falling edge, half a cycle after the logic settles
  always @(negedge clk) begin
    if (clk_judged) begin
      samples = samples + 1;
      judge(0, llr_ready,  in_reset);
      judge(1, desc_ready, in_reset);
      judge(2, dec_valid,  in_reset);
      judge(3, dec_last,   1'b0);
      judge(4, dec_error,  1'b0);
      judge(5, dec_crc_ok, 1'b0);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_judged) begin
      judge(6, reg_ack, in_reg_reset);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] result);
    int cycles;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    cycles    = 0;
    do begin
      @(posedge reg_clk);
      cycles = cycles + 1;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%02h", address));
    end
    result = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    cycles  = 0;
    do begin
      @(posedge reg_clk);
      cycles = cycles + 1;
    end while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string       fault;
  logic [31:0] value;
  int          waited;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end

    // Both resets, asserted between clock edges
    #(RESET_FALL_NS);
    if (fault != "no_reset") begin
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #(RESET_FALL_NS / 10.0);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Every output is judged from here on, whether or not a reset acted
    clk_judged = 1'b1;
    reg_judged = 1'b1;

    // Inputs open
    waited = 0;
    while (!(llr_ready === 1'b1 && desc_ready === 1'b1) && waited < 4 * READY_RISE_MAX) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited > READY_RISE_MAX) begin
      fail($sformatf("llr_ready and desc_ready rose %0d cycles after the reset, limit %0d",
                     waited, READY_RISE_MAX));
    end

    // Register accesses
    register_access(1'b0, ADDR_ID, 32'd0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    register_access(1'b1, ADDR_SCRATCH, SCRATCH_VALUE, value);
    register_access(1'b0, ADDR_SCRATCH, 32'd0, value);
    if (value !== SCRATCH_VALUE) begin
      fail($sformatf("SCRATCH reads 0x%08h", value));
    end
    register_access(1'b0, ADDR_STATUS, 32'd0, value);
    if ($isunknown(value)) begin
      fail($sformatf("STATUS reads 0x%08h", value));
    end

    // Idle run
    repeat (RUN_CYCLES) @(posedge clk);

    // Decoder reset alone, in the middle of a cycle
    #(CLK_HALF_NS / 3.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (4 * READY_RISE_MAX) @(posedge clk);
    register_access(1'b0, ADDR_SCRATCH, 32'd0, value);
    if (value !== 32'd0) begin
      fail($sformatf("SCRATCH reads 0x%08h after the decoder reset, expected 0", value));
    end

    @(negedge clk);
    if (samples == 0) begin
      fail("no output was judged");
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("%s: never X or Z", output_name(index));
      end else begin
        $display("%s: X or Z in %0d samples, first at %0.1f ns", output_name(index),
                 unknown_count[index], first_unknown[index]);
      end
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS %0d samples of 7 control outputs, none X or Z, reset values held",
               samples);
    end else begin
      $display("FOURSTATE FAIL %0d errors, %0d X or Z samples in %0d", errors, unknowns, samples);
    end
    $finish;
  end

endmodule
