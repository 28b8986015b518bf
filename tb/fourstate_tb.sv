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
  localparam real         DRIVE_NS         = 0.1;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_SCRATCH     = 8'h09;
  localparam logic [31:0] ID_VALUE         = 32'h5343_4C38;
  localparam logic [31:0] SCRATCH_VALUE    = 32'hA5C3_0F96;

  // Three codewords of N = 256 and K = 140, short enough for a netlist run
  localparam int          CODEWORDS        = 3;
  localparam int          CODE_STAGES      = 8;
  localparam int          CODE_LENGTH      = 1 << CODE_STAGES;
  localparam int          INFO_BITS        = 140;
  localparam int          CRC_BITS         = 11;
  localparam logic [10:0] CRC_POLY         = 11'h621;
  localparam int          PAYLOAD_BITS     = INFO_BITS - CRC_BITS;
  localparam int          LLR_BEATS        = CODE_LENGTH / 16;
  localparam int          DESC_BEATS       = 1 + CODE_LENGTH / 64;
  localparam int          OUT_BEATS        = (PAYLOAD_BITS + 63) / 64;
  localparam int          LLR_MAGNITUDE    = 24;
  localparam int          TAG_BASE         = 16'h0F00;
  localparam int          DECODE_LIMIT     = 3000 * CODEWORDS;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic               clk        = 1'b0;
  logic               reg_clk    = 1'b0;
  logic               rst_n      = 1'b1;
  logic               reg_rst_n  = 1'b1;
  logic               llr_valid  = 1'b0;
  logic               llr_ready;
  logic [127:0]       llr_data   = '0;
  logic               llr_last   = 1'b0;
  logic               desc_valid = 1'b0;
  logic               desc_ready;
  logic [63:0]        desc_data  = '0;
  logic               desc_last  = 1'b0;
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
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .desc_last  (desc_last),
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
  // Noiseless codewords
  // ==========================================================================

  bit           info_mask [CODE_LENGTH];
  real          weight [CODE_LENGTH];
  bit           code_bits [CODE_LENGTH];
  bit           payload [PAYLOAD_BITS];
  logic [127:0] llr_words [CODEWORDS * LLR_BEATS];
  logic [63:0]  desc_words [CODEWORDS * DESC_BEATS];
  logic [63:0]  out_words [CODEWORDS * OUT_BEATS];
  int unsigned  rng_state = 32'h6A09_E667;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // The K most reliable positions by polarization weight, as the reference
  // model builds its masks
  task automatic build_mask();
    int rank;
    for (int i = 0; i < CODE_LENGTH; i++) begin
      weight[i] = 0.0;
      for (int b = 0; b < CODE_STAGES; b++) begin
        if ((i >> b) & 1) begin
          weight[i] = weight[i] + 2.0 ** (b / 4.0);
        end
      end
    end
    for (int i = 0; i < CODE_LENGTH; i++) begin
      rank = 0;
      for (int j = 0; j < CODE_LENGTH; j++) begin
        if (weight[j] > weight[i] || (weight[j] == weight[i] && j < i)) begin
          rank = rank + 1;
        end
      end
      info_mask[i] = rank < INFO_BITS;
    end
  endtask

  task automatic build_codeword(input int cw);
    logic [CRC_BITS-1:0] crc;
    bit                  feedback;
    int                  next;

    // Payload and CRC
    crc = '0;
    for (int i = 0; i < PAYLOAD_BITS; i++) begin
      payload[i] = next_random() >> 11;
      feedback   = crc[CRC_BITS-1] ^ payload[i];
      crc        = crc << 1;
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end

    // u: payload, then the CRC from its top bit
    next = 0;
    for (int i = 0; i < CODE_LENGTH; i++) begin
      code_bits[i] = 1'b0;
      if (info_mask[i]) begin
        code_bits[i] = next < PAYLOAD_BITS ? payload[next] : crc[CRC_BITS - 1 - (next - PAYLOAD_BITS)];
        next = next + 1;
      end
    end

    // x = u G_N
    for (int half = 1; half < CODE_LENGTH; half = 2 * half) begin
      for (int start = 0; start < CODE_LENGTH; start = start + 2 * half) begin
        for (int j = 0; j < half; j++) begin
          code_bits[start + j] = code_bits[start + j] ^ code_bits[start + half + j];
        end
      end
    end

    // LLR beats, bit 0 sent as +1
    for (int b = 0; b < LLR_BEATS; b++) begin
      for (int i = 0; i < 16; i++) begin
        llr_words[cw * LLR_BEATS + b][8 * i +: 8] = code_bits[16 * b + i] ? -8'(LLR_MAGNITUDE) : 8'(LLR_MAGNITUDE);
      end
    end

    // Header and mask beats
    desc_words[cw * DESC_BEATS] = {32'd0, 16'(TAG_BASE + cw), 11'(INFO_BITS), 4'(CODE_STAGES)};
    for (int m = 0; m < DESC_BEATS - 1; m++) begin
      for (int i = 0; i < 64; i++) begin
        desc_words[cw * DESC_BEATS + 1 + m][i] = info_mask[64 * m + i];
      end
    end

    // Output beats
    for (int b = 0; b < OUT_BEATS; b++) begin
      for (int i = 0; i < 64; i++) begin
        out_words[cw * OUT_BEATS + b][i] = (64 * b + i < PAYLOAD_BITS) ? payload[64 * b + i] : 1'b0;
      end
    end
  endtask

  // Sources
  // Ready is sampled on the falling edge and the beat changes just after
  // the rising one, so that zero-delay netlists see no race. A source stops
  // at an unknown ready, which the monitor has already reported.
  bit source_stopped = 1'b0;

  task automatic send_llr();
    bit accepted;
    int index;
    int cycles;
    index  = 0;
    cycles = 0;
    while (index < CODEWORDS * LLR_BEATS && cycles < DECODE_LIMIT) begin
      @(negedge clk);
      if ($isunknown(llr_ready)) begin
        break;
      end
      accepted = llr_valid && llr_ready;
      @(posedge clk);
      #(DRIVE_NS);
      if (accepted) begin
        index = index + 1;
      end
      llr_valid = index < CODEWORDS * LLR_BEATS;
      llr_data  = llr_words[index % (CODEWORDS * LLR_BEATS)];
      llr_last  = index % LLR_BEATS == LLR_BEATS - 1;
      cycles    = cycles + 1;
    end
    llr_valid = 1'b0;
    llr_last  = 1'b0;
    if (index < CODEWORDS * LLR_BEATS) begin
      source_stopped = 1'b1;
      fail($sformatf("%0d of %0d LLR beats taken in %0d cycles", index, CODEWORDS * LLR_BEATS, cycles));
    end
  endtask

  task automatic send_descriptors();
    bit accepted;
    int index;
    int cycles;
    index  = 0;
    cycles = 0;
    while (index < CODEWORDS * DESC_BEATS && cycles < DECODE_LIMIT) begin
      @(negedge clk);
      if ($isunknown(desc_ready)) begin
        break;
      end
      accepted = desc_valid && desc_ready;
      @(posedge clk);
      #(DRIVE_NS);
      if (accepted) begin
        index = index + 1;
      end
      desc_valid = index < CODEWORDS * DESC_BEATS;
      desc_data  = desc_words[index % (CODEWORDS * DESC_BEATS)];
      desc_last  = index % DESC_BEATS == DESC_BEATS - 1;
      cycles     = cycles + 1;
    end
    desc_valid = 1'b0;
    desc_last  = 1'b0;
    if (index < CODEWORDS * DESC_BEATS) begin
      source_stopped = 1'b1;
      fail($sformatf("%0d of %0d descriptor beats taken in %0d cycles", index, CODEWORDS * DESC_BEATS, cycles));
    end
  endtask

  // Output data
  // Every beat with dec_valid high after the reset must carry known data,
  // and dec_ready is always high, so each such sample is one beat.
  int  out_beats     = 0;
  int  data_unknowns = 0;
  int  data_wrong    = 0;
  real first_data_unknown;

  always @(negedge clk) begin
    if (clk_judged && !in_reset && dec_valid === 1'b1) begin
      if ($isunknown(dec_crc_ok) || $isunknown(dec_data)) begin
        if (data_unknowns == 0) begin
          first_data_unknown = $realtime;
        end
        data_unknowns = data_unknowns + 1;
        fail($sformatf("output beat %0d: dec_crc_ok %b, dec_data %h", out_beats, dec_crc_ok, dec_data));
      end else if (out_beats < CODEWORDS * OUT_BEATS &&
                   (dec_crc_ok !== 1'b1 || dec_data !== out_words[out_beats])) begin
        data_wrong = data_wrong + 1;
        fail($sformatf("output beat %0d: dec_crc_ok %b, dec_data %h, expected 1 and %h",
                       out_beats, dec_crc_ok, dec_data, out_words[out_beats]));
      end
      out_beats = out_beats + 1;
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
    build_mask();
    for (int cw = 0; cw < CODEWORDS; cw++) begin
      build_codeword(cw);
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

    // Codewords, then the output beats
    fork
      send_llr();
      send_descriptors();
    join
    waited = 0;
    while (out_beats < CODEWORDS * OUT_BEATS && waited < DECODE_LIMIT && !source_stopped) begin
      @(posedge clk);
      waited = waited + 1;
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
    if (out_beats != CODEWORDS * OUT_BEATS) begin
      fail($sformatf("%0d output beats for %0d codewords, expected %0d", out_beats, CODEWORDS,
                     CODEWORDS * OUT_BEATS));
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("%s: never X or Z", output_name(index));
      end else begin
        $display("%s: X or Z in %0d samples, first at %0.1f ns", output_name(index),
                 unknown_count[index], first_unknown[index]);
      end
    end
    if (out_beats == 0) begin
      $display("dec_data and dec_crc_ok with dec_valid: no beat judged");
    end else if (data_unknowns == 0) begin
      $display("dec_data and dec_crc_ok with dec_valid: never X or Z in %0d beats", out_beats);
    end else begin
      $display("dec_data and dec_crc_ok with dec_valid: X or Z in %0d of %0d beats, first at %0.1f ns",
               data_unknowns, out_beats, first_data_unknown);
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS %0d samples of 7 control outputs, none X or Z, reset values held, %0d output beats of %0d codewords known and correct",
               samples, out_beats, CODEWORDS);
    end else begin
      $display("FOURSTATE FAIL %0d errors, %0d X or Z samples in %0d, %0d of %0d output beats X or Z, %0d wrong",
               errors, unknowns, samples, data_unknowns, out_beats, data_wrong);
    end
    $finish;
  end

endmodule
