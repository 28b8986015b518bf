// ============================================================================
// mbist_netlist_tb.sv
// Memory self-test through the register port on netlists
// ============================================================================

`timescale 1ns/100fs

module mbist_netlist_tb #(
  parameter int CHAINS = 60
);

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int          MACROS           = 23;
  localparam real         CLK_HALF_NS      = 0.5555;
  localparam real         REG_HALF_NS      = 5.0;
  localparam real         REG_PHASE_NS     = 2.5;
  localparam int          RESET_CYCLES     = 80;
  localparam int          READY_LIMIT      = 200;
  localparam int          ACCESS_LIMIT     = 40;
  localparam int          POLL_LIMIT       = 200;
  localparam int          CYCLES_LIMIT     = 8000;
  localparam real         WATCHDOG_NS      = 2.0e6;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_MBIST_CTRL  = 8'h02;
  localparam logic [7:0]  ADDR_MBIST_PASS  = 8'h03;
  localparam logic [7:0]  ADDR_CYCLES      = 8'h04;

  localparam logic [31:0] ID_VALUE         = 32'h5343_4C38;
  localparam logic [31:0] PASS_ALL         = 32'h007F_FFFF;
  localparam int          STATUS_RUNNING   = 3;
  localparam int          STATUS_DONE      = 4;
  localparam int          STATUS_REFUSED   = 5;
  localparam int          STATUS_FAILED    = 6;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic               clk        = 1'b0;
  logic               reg_clk    = 1'b0;
  logic               rst_n      = 1'b0;
  logic               reg_rst_n  = 1'b0;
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

  // reg_clk is offset from clk to avoid coincident edges in zero-delay cells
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

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("[%0.1f ns] ERROR: %s", $realtime, message);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("MBIST FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Four-phase master on reg_clk, driven on the falling edge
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
      fail($sformatf("no reg_ack for address 0x%02h after %0d cycles", address, cycles));
    end
    result = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    cycles  = 0;
    do begin
      @(posedge reg_clk);
      cycles = cycles + 1;
    end while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high for address 0x%02h", address));
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] result);
    register_access(1'b0, address, 32'd0, result);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  // ==========================================================================
  // One test
  // ==========================================================================

  // A negative macro number runs without a fault
  task automatic run_test(input int macro, output logic [31:0] pass, output logic [31:0] status,
                          output logic [31:0] cycles);
    logic [31:0] control;
    int          polls;

    control = 32'h1;
    if (macro >= 0) begin
      control = control | 32'h2 | (32'(macro) << 8);
    end
    register_write(ADDR_MBIST_CTRL, control);

    polls = 0;
    do begin
      register_read(ADDR_STATUS, status);
      polls = polls + 1;
    end while (!(status[STATUS_DONE] === 1'b1 && status[STATUS_RUNNING] === 1'b0) && polls < POLL_LIMIT);
    if (polls >= POLL_LIMIT) begin
      fail($sformatf("test not done after %0d polls, STATUS 0x%08h", polls, status));
    end

    register_read(ADDR_MBIST_PASS, pass);
    register_read(ADDR_CYCLES, cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] inject_mask;
  logic [31:0] value;
  logic [31:0] pass;
  logic [31:0] status;
  logic [31:0] cycles;
  logic [31:0] expected;
  int          waited;
  int          faults_run;
  int          worst_cycles;

  initial begin
    if (!$value$plusargs("inject_mask=%h", inject_mask)) begin
      inject_mask = PASS_ALL;
    end

    // Reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    waited = 0;
    while (!(llr_ready === 1'b1 && desc_ready === 1'b1) && waited < READY_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= READY_LIMIT) begin
      fail($sformatf("inputs not ready after reset (llr_ready %b, desc_ready %b)", llr_ready, desc_ready));
    end

    register_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", value));
    end

    // Clean test
    run_test(-1, pass, status, cycles);
    worst_cycles = cycles;
    $display("clean test: MBIST_PASS 0x%06h, MBIST_CYCLES %0d, STATUS 0x%02h", pass, cycles, status);
    if (pass !== PASS_ALL) begin
      fail($sformatf("clean test: MBIST_PASS 0x%06h, expected 0x%06h (failing bits 0x%06h)",
                     pass, PASS_ALL, ~pass & PASS_ALL));
    end
    if (status[STATUS_FAILED] !== 1'b0 || status[STATUS_REFUSED] !== 1'b0) begin
      fail($sformatf("clean test: STATUS 0x%02h", status));
    end
    if (cycles === 32'bx || cycles > CYCLES_LIMIT) begin
      fail($sformatf("clean test: MBIST_CYCLES %0d over %0d", cycles, CYCLES_LIMIT));
    end

    // One fault a test
    faults_run = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (inject_mask[macro]) begin
        run_test(macro, pass, status, cycles);
        faults_run = faults_run + 1;
        expected = PASS_ALL & ~(32'h1 << macro);
        $display("fault in macro %0d: MBIST_PASS 0x%06h, MBIST_CYCLES %0d, STATUS 0x%02h",
                 macro, pass, cycles, status);
        if (pass !== expected) begin
          fail($sformatf("fault in macro %0d: MBIST_PASS 0x%06h, expected 0x%06h", macro, pass, expected));
        end
        if (status[STATUS_FAILED] !== 1'b1) begin
          fail($sformatf("fault in macro %0d: STATUS 0x%02h has no failure bit", macro, status));
        end
        if (cycles > worst_cycles) begin
          worst_cycles = cycles;
        end
      end
    end

    if (errors == 0) begin
      $display("MBIST PASS clean 0x%06h, %0d faults each found alone, at most %0d cycles (limit %0d)",
               PASS_ALL, faults_run, worst_cycles, CYCLES_LIMIT);
    end else begin
      $display("MBIST FAIL %0d errors, %0d faults run", errors, faults_run);
    end
    $finish;
  end

endmodule
