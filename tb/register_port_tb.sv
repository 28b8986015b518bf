// ============================================================================
// register_port_tb.sv
// Held register inputs against their capture on clk
// ============================================================================

`timescale 1ns/1fs

module register_port_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real  REG_PERIOD_NS    = 10.0;
  localparam int   HOLD_PERIODS     = 6;
  localparam int   MIN_ACCESSES     = 2000;
  localparam int   MAX_ACCESSES     = 65535;
  localparam int   DRIVE_MAX_PS     = 4000;
  localparam int   HANDSHAKE_LIMIT  = 12;
  localparam int   IDLE_MAX         = 4;
  localparam int   READ_PERCENT     = 40;
  localparam int   LOW_ADDR_PERCENT = 50;
  localparam int   CLK_RESET_CYCLES = 80;
  localparam int   REG_RESET_CYCLES = 8;
  localparam int   DRAIN_CYCLES     = 20;
  localparam int   PRINT_LIMIT      = 20;

  // Times are kept to 1 fs, so a rounding margin well below that is enough
  localparam real  TIME_MARGIN_NS   = 1.0e-7;

  int   seed          = 1;
  int   clk_period_ps = 1111;
  int   accesses      = MIN_ACCESSES;
  bit   fault         = 1'b0;
  real  clk_period_ns;
  real  reg_phase_ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b1;
  logic         reg_clk      = 1'b0;
  logic         reg_rst_n    = 1'b1;
  logic         reg_req      = 1'b0;
  logic         reg_ack;
  logic         reg_write    = 1'b0;
  logic [7:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic [31:0]  reg_rdata;
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;

  register_port dut (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned rng_state;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // A tenth of the delays sit on each end of the range
  function automatic real drive_delay();
    int unsigned pick;
    pick = random_below(10);
    if (pick == 0) begin
      return 0.0;
    end else if (pick == 1) begin
      return DRIVE_MAX_PS / 1000.0;
    end
    return random_below(DRIVE_MAX_PS + 1) / 1000.0;
  endfunction

  function automatic logic [7:0] random_address();
    if (random_below(100) < LOW_ADDR_PERCENT) begin
      return 8'(random_below(16));
    end
    return 8'(next_random());
  endfunction

  function automatic logic [31:0] initial_word(input int address);
    return 32'h9E37_79B9 * (address + 1) ^ (32'(seed) << 8);
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors            = 0;
  int value_errors      = 0;
  int load_errors       = 0;
  int interval_errors   = 0;
  int count_errors      = 0;
  int read_errors       = 0;
  int handshake_errors  = 0;
  int unknown_errors    = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= PRINT_LIMIT) begin
      $display("[%0.3f ns] ERROR: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Decoder side
  // ==========================================================================

  logic [31:0] register_memory [256];

  assign access_rdata = register_memory[access_addr];

  always @(posedge clk) begin
    if (access_valid === 1'b1 && access_write === 1'b1) begin
      register_memory[access_addr] <= access_wdata;
    end
  end

  // ==========================================================================
  // Master record
  // ==========================================================================

  // Written with nonblocking assignments beside the pins, so that a clk edge
  // at the same instant reads the record and the pins from the same side of
  // the change
  int           access_number   = 0;
  logic         intended_write  = 1'b0;
  logic [7:0]   intended_addr   = '0;
  logic [31:0]  intended_wdata  = '0;
  real          pins_launch     = 0.0;

  // ==========================================================================
  // Capture monitor
  // ==========================================================================

  bit           monitor_on      = 1'b0;
  bit           valid_before    = 1'b0;
  real          edge_time       = 0.0;
  int           edge_number     = 0;
  logic         edge_write;
  logic [7:0]   edge_addr;
  logic [31:0]  edge_wdata;
  real          edge_launch;
  int           captures        = 0;
  int           capture_count [MAX_ACCESSES + 1];
  real          min_interval_ns = 1.0e9;
  logic [40:0]  held_before     = '0;

  always @(posedge clk) begin
    edge_time   = $realtime;
    edge_number = access_number;
    edge_write  = intended_write;
    edge_addr   = intended_addr;
    edge_wdata  = intended_wdata;
    edge_launch = pins_launch;
  end

  // The access registers are sampled half a cycle after the edge that
  // loaded them. Random data changes them at almost every load, which shows
  // the loading edge to be the rise of access_valid that the interval is
  // measured from.
  always @(negedge clk) begin
    real  interval;
    bit   rise;

    rise = access_valid === 1'b1 && !valid_before;

    if (monitor_on && $isunknown(access_valid)) begin
      unknown_errors = unknown_errors + 1;
      fail("access_valid is unknown");
    end

    if (monitor_on && !rise && {access_write, access_addr, access_wdata} !== held_before) begin
      load_errors = load_errors + 1;
      fail($sformatf("access registers changed to write %b addr 0x%h data 0x%h without a rise of access_valid",
                     access_write, access_addr, access_wdata));
    end

    if (rise) begin
      captures = captures + 1;
      capture_count[edge_number] = capture_count[edge_number] + 1;
      interval = edge_time - edge_launch;

      if (edge_number == 0) begin
        fail("capture with no access started");
      end else begin
        if (access_write !== edge_write || access_addr !== edge_addr || access_wdata !== edge_wdata) begin
          value_errors = value_errors + 1;
          fail($sformatf("access %0d captured write %b addr 0x%h data 0x%h, master drove %b 0x%h 0x%h",
                         edge_number, access_write, access_addr, access_wdata, edge_write, edge_addr, edge_wdata));
        end
        if (interval + TIME_MARGIN_NS < HOLD_PERIODS * clk_period_ns) begin
          interval_errors = interval_errors + 1;
          fail($sformatf("access %0d captured %0.3f ns (%0.2f clk periods) after its launching reg_clk edge",
                         edge_number, interval, interval / clk_period_ns));
        end
        if (interval < min_interval_ns) begin
          min_interval_ns = interval;
        end
      end
    end

    valid_before = access_valid === 1'b1;
    held_before  = {access_write, access_addr, access_wdata};
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  task automatic apply_resets();
    #(1.0 + random_below(1000) / 1000.0);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(CLK_RESET_CYCLES * clk_period_ns + random_below(1000) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS + random_below(10000) / 1000.0);
        reg_rst_n = 1'b1;
      end
    join
    monitor_on = 1'b1;
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================

  logic [31:0]  expected_memory [256];
  int           completed       = 0;
  int           reads           = 0;
  bit           stalled         = 1'b0;

  task automatic drive_junk(input real launch);
    reg_write   <= 1'(next_random());
    reg_addr    <= 8'(next_random());
    reg_wdata   <= next_random();
    pins_launch <= launch;
  endtask

  // Called on a reg_clk edge, and returns after the edge at which reg_ack
  // is seen low
  task automatic run_access(input int number);
    real          launch;
    real          delay;
    logic         write;
    logic [7:0]   address;
    logic [31:0]  data;
    int           cycles;
    bit           acked;

    // Request
    launch  = $realtime;
    delay   = drive_delay();
    write   = random_below(100) >= READ_PERCENT;
    address = random_address();
    data    = next_random();
    #(delay);
    reg_req        <= 1'b1;
    reg_write      <= write;
    reg_addr       <= address;
    reg_wdata      <= data;
    intended_write <= write;
    intended_addr  <= address;
    intended_wdata <= data;
    pins_launch    <= launch;
    access_number  <= number;

    // Acknowledge
    cycles = 0;
    acked  = 1'b0;
    while (!acked && cycles < HANDSHAKE_LIMIT) begin
      @(posedge reg_clk);
      cycles = cycles + 1;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
      end else if (fault && cycles == 1) begin
        // The planted fault changes address and data one reg_clk period
        // after the request, while it is still held
        launch = $realtime;
        #(delay);
        reg_addr    <= 8'(next_random());
        reg_wdata   <= next_random();
        pins_launch <= launch;
      end
    end
    if (!acked) begin
      handshake_errors = handshake_errors + 1;
      fail($sformatf("access %0d: no reg_ack within %0d reg_clk cycles of reg_req", number, HANDSHAKE_LIMIT));
      stalled = 1'b1;
    end else begin

      // Read data
      if (write) begin
        expected_memory[address] = data;
      end else begin
        reads = reads + 1;
        if (reg_rdata !== expected_memory[address]) begin
          read_errors = read_errors + 1;
          fail($sformatf("access %0d read 0x%h from 0x%h, model holds 0x%h",
                         number, reg_rdata, address, expected_memory[address]));
        end
      end

      // Release
      launch = $realtime;
      #(drive_delay());
      reg_req <= 1'b0;
      drive_junk(launch);

      cycles = 0;
      acked  = 1'b1;
      while (acked && cycles < HANDSHAKE_LIMIT) begin
        @(posedge reg_clk);
        cycles = cycles + 1;
        acked  = reg_ack !== 1'b0;
      end
      if (acked) begin
        handshake_errors = handshake_errors + 1;
        fail($sformatf("access %0d: reg_ack still high %0d reg_clk cycles after reg_req fell",
                       number, HANDSHAKE_LIMIT));
        stalled = 1'b1;
      end else begin
        completed = completed + 1;
      end
    end
  endtask

  task automatic idle();
    int gap;
    real launch;
    gap = random_below(IDLE_MAX + 1);
    repeat (gap) begin
      if (random_below(2) == 0) begin
        launch = $realtime;
        #(drive_delay());
        drive_junk(launch);
      end
      @(posedge reg_clk);
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  task automatic judge_counts(input int started);
    if (capture_count[0] != 0) begin
      count_errors = count_errors + 1;
      fail($sformatf("%0d captures with no access started", capture_count[0]));
    end
    for (int number = 1; number <= started; number++) begin
      if (capture_count[number] != 1) begin
        count_errors = count_errors + 1;
        fail($sformatf("access %0d was captured %0d times", number, capture_count[number]));
      end
    end
  endtask

  task automatic report(input int started);
    $display("seed %0d, clk period %0.3f ns, reg_clk phase %0.3f ns", seed, clk_period_ns, reg_phase_ns);
    if (fault) begin
      $display("fault planted: address and data change one reg_clk period after reg_req");
    end
    $display("accesses %0d of %0d completed, %0d reads, %0d captures", completed, started, reads, captures);
    $display("check 1 value errors %0d, interval errors %0d, loads without access_valid %0d",
             value_errors, interval_errors, load_errors);
    $display("check 2 capture count errors %0d", count_errors);
    $display("check 3 read data errors %0d", read_errors);
    $display("handshake errors %0d, unknown access_valid %0d", handshake_errors, unknown_errors);
    if (captures > 0) begin
      $display("minimum capture interval %0.2f clk periods (%0.3f ns), required %0d",
               min_interval_ns / clk_period_ns, min_interval_ns, HOLD_PERIODS);
      $display("FIGURE register_hold_min_ns %0.3f", min_interval_ns);
    end
    if (errors == 0 && completed >= MIN_ACCESSES && captures > 0) begin
      $display("REGISTER HOLD PASS");
      $finish;
    end
    if (completed < MIN_ACCESSES) begin
      $display("ERROR: %0d accesses completed, %0d needed", completed, MIN_ACCESSES);
    end
    $display("REGISTER HOLD FAIL");
    $fatal(1, "register hold check failed with %0d errors", errors);
  endtask

  initial begin
    int started;

    // Settings
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
    void'($value$plusargs("accesses=%d", accesses));
    fault = $test$plusargs("fault");
    if (accesses > MAX_ACCESSES) begin
      accesses = MAX_ACCESSES;
    end
    rng_state     = 32'h6A09_E667 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    clk_period_ns = clk_period_ps / 1000.0;
    reg_phase_ns  = random_below(10_000_000) / 1.0e6;
    for (int address = 0; address < 256; address++) begin
      register_memory[address] = initial_word(address);
      expected_memory[address] = initial_word(address);
    end
    for (int number = 0; number <= MAX_ACCESSES; number++) begin
      capture_count[number] = 0;
    end

    // Clocks
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          #(REG_PERIOD_NS / 2.0);
          reg_clk = 1'b0;
          #(REG_PERIOD_NS / 2.0);
        end
      end
    join_none

    apply_resets();
    repeat (4) @(posedge reg_clk);

    // Accesses
    started = 0;
    while (started < accesses && !stalled) begin
      started = started + 1;
      run_access(started);
      if (!stalled) begin
        idle();
      end
    end

    repeat (DRAIN_CYCLES) @(posedge reg_clk);
    judge_counts(started);
    report(started);
  end

endmodule
