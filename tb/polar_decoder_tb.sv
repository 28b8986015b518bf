// ============================================================================
// polar_decoder_tb.sv
// Self-checking testbench of the decoder top level
// ============================================================================

`timescale 1ns/1ps

module polar_decoder_tb;

  import polar_pkg::*;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int LLR_DEPTH  = 4096;
  localparam int DESC_DEPTH = 1024;
  localparam int OUT_DEPTH  = 1024;
  localparam int CW_DEPTH   = 128;
  localparam int PLAN_DEPTH = 512;

  localparam real REG_PERIOD_NS    = 10.0;
  localparam real REG_DRIVE_NS     = 1.0;
  localparam int  RST_MIN_CYCLES   = 64;
  localparam int  REG_RST_MIN      = 4;
  localparam int  RESET_ACT_EDGE   = 3;
  localparam int  READY_RISE_MAX   = 8;
  localparam int  REG_LATENCY_MAX  = 12;
  localparam int  REG_RESET_SLACK  = 6;
  localparam int  SYNC_PLAIN_EDGES = 2;
  localparam int  ABANDON_FIRST    = -2;
  localparam int  ABANDON_LAST     = 5;
  localparam int  REG_TIMEOUT      = 1000;
  localparam int  CW_CYCLES_MAX    = 4500;
  localparam int  MODEL_TOL_PCT    = 2;
  localparam int  MODEL_TOL_MIN    = 5;
  localparam int  MBIST_MIN        = 2560;
  localparam int  MBIST_MAX        = 2700;
  localparam int  MBIST_GOAL       = 8000;
  localparam int  MBIST_WINDOW_TOL = 4;

  localparam logic [7:0] A_ID           = 8'h00;
  localparam logic [7:0] A_STATUS       = 8'h01;
  localparam logic [7:0] A_MBIST_CTRL   = 8'h02;
  localparam logic [7:0] A_MBIST_PASS   = 8'h03;
  localparam logic [7:0] A_MBIST_CYCLES = 8'h04;
  localparam logic [7:0] A_CW_COUNT     = 8'h05;
  localparam logic [7:0] A_ERR_COUNT    = 8'h06;
  localparam logic [7:0] A_CRC_FAIL     = 8'h07;
  localparam logic [7:0] A_LAST_TAG     = 8'h08;
  localparam logic [7:0] A_SCRATCH      = 8'h09;

  localparam logic [31:0] ID_VALUE       = 32'h5343_4C38;
  localparam logic [31:0] PASS_ALL       = 32'h007F_FFFF;
  localparam logic [31:0] CTRL_START     = 32'h0000_0001;
  localparam logic [31:0] CTRL_INJECT    = 32'h0000_0002;
  localparam logic [31:0] CTRL_CLEAR     = 32'h0000_0004;
  localparam logic [31:0] CTRL_READ_MASK = 32'h0000_1F02;

  localparam int ST_FLIGHT  = 0;
  localparam int ST_SLOT0   = 1;
  localparam int ST_SLOT1   = 2;
  localparam int ST_RUNNING = 3;
  localparam int ST_DONE    = 4;
  localparam int ST_REFUSED = 5;
  localparam int ST_FAILED  = 6;

  localparam int LLR_FREE         = 0;
  localparam int LLR_AFTER_HEADER = 1;
  localparam int LLR_AFTER_OUTPUT = 2;
  localparam int LLR_SPLIT        = 3;
  localparam int DESC_FREE        = 0;
  localparam int DESC_AFTER_LLR   = 1;
  localparam int READY_ALWAYS     = 0;
  localparam int READY_RANDOM     = 1;
  localparam int READY_LOW        = 2;

  // ==========================================================================
  // Clocks, resets and design
  // ==========================================================================

  real clk_period_ns = 1.111;
  real reg_phase_ns  = 3.0;
  real drive_ns      = 0.2;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;

  logic                  llr_valid  = 1'b0;
  logic                  llr_ready;
  logic [127:0]          llr_data   = '0;
  logic                  llr_last   = 1'b0;
  logic                  desc_valid = 1'b0;
  logic                  desc_ready;
  logic [63:0]           desc_data  = '0;
  logic                  desc_last  = 1'b0;
  logic                  dec_valid;
  logic                  dec_ready  = 1'b0;
  logic [63:0]           dec_data;
  logic                  dec_last;
  logic                  dec_crc_ok;
  logic                  dec_error;
  logic                  reg_req    = 1'b0;
  logic                  reg_ack;
  logic                  reg_write  = 1'b0;
  logic [7:0]            reg_addr   = '0;
  logic [31:0]           reg_wdata  = '0;
  logic [31:0]           reg_rdata;
  logic                  test_mode  = 1'b0;
  logic                  scan_en    = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in    = '0;
  logic [TOP_CHAINS-1:0] scan_out;  // not observed in functional runs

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
    .dec_ready  (dec_ready),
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic run_clk();
    realtime next_edge;
    next_edge = $realtime + clk_period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + clk_period_ns / 2.0;
    end
  endtask

  task automatic run_reg_clk();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string       test_name   = "";
  int unsigned seed        = 1;
  int          errors      = 0;
  int          print_limit = 40;
  bit          finishing   = 1'b0;

  task automatic fail(input string msg);
    errors++;
    if (errors <= print_limit)
      $display("[%0.3f ns] ERROR: %s", $realtime, msg);
    else if (errors == print_limit + 1)
      $display("[%0.3f ns] ERROR: further errors are counted but not printed", $realtime);
  endtask

  task automatic finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("test %s: %0d errors at %0.1f ns", test_name, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check failures in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fatal(input string msg);
    fail(msg);
    finish_bench();
  endtask

  task automatic note(input string msg);
    $display("[%0.3f ns] %s", $realtime, msg);
  endtask

  // Own generator, so that a run repeats whatever the simulator does to $urandom
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  logic [131:0] llr_mem [LLR_DEPTH];
  logic [67:0]  desc_mem [DESC_DEPTH];
  logic [67:0]  out_mem [OUT_DEPTH];
  logic [135:0] info_mem [CW_DEPTH];
  logic [31:0]  count_mem [1];

  string case_dir   = "tests/cases/";
  string case_name  = "";
  int    cw_count   = 0;
  int    llr_lines  = 0;
  int    desc_lines = 0;
  int    out_lines  = 0;
  int    info_lines = 0;
  int    info_low   = 0;

  int cw_desc_first [CW_DEPTH] = '{default: 0};
  int cw_desc_beats [CW_DEPTH] = '{default: 0};
  int cw_llr_first [CW_DEPTH]  = '{default: 0};
  int cw_llr_beats [CW_DEPTH]  = '{default: 0};
  int cw_out_first [CW_DEPTH]  = '{default: 0};
  int cw_out_beats [CW_DEPTH]  = '{default: 0};
  int cw_model [CW_DEPTH]      = '{default: 0};
  int cw_n [CW_DEPTH]          = '{default: 0};
  int cw_k [CW_DEPTH]          = '{default: 0};
  int cw_tag [CW_DEPTH]        = '{default: 0};
  bit cw_refused [CW_DEPTH]    = '{default: 1'b0};
  bit cw_crc_ok [CW_DEPTH]     = '{default: 1'b0};

  function automatic int info_field(input int index, input int lsb, input int width);
    logic [135:0] word;
    word = info_mem[index] >> lsb;
    return int'(word[31:0] & ((32'd1 << width) - 32'd1));
  endfunction

  // The info line is 32 digits but its fields add up to 136 bits, so the
  // reserved field is taken as 16, 8 or 0 bits, whichever agrees with the
  // beat files.
  function automatic bit info_layout_fits(input int low);
    int desc_sum;
    int llr_sum;
    int out_sum;
    int beats;
    desc_sum = 0;
    llr_sum  = 0;
    out_sum  = 0;
    for (int i = 0; i < cw_count; i++) begin
      beats = info_field(i, low + 104, 16);
      if (beats == 0 || desc_sum + beats > desc_lines)
        return 1'b0;
      if (info_field(i, low + 32, 8) != int'(desc_mem[desc_sum][3:0]))
        return 1'b0;
      if (info_field(i, low + 16, 16) != int'(desc_mem[desc_sum][14:4]))
        return 1'b0;
      desc_sum += beats;
      beats = info_field(i, low + 88, 16);
      if (beats == 0)
        return 1'b0;
      llr_sum += beats;
      beats = info_field(i, low + 72, 16);
      if (beats == 0)
        return 1'b0;
      out_sum += beats;
    end
    return desc_sum == desc_lines && llr_sum == llr_lines && out_sum == out_lines;
  endfunction

  task automatic load_case(input string name);
    string base;
    bit    found;
    int    words;
    int    used;
    int    errors_before;
    errors_before = errors;
    case_name = name;
    base      = {case_dir, name};
    for (int i = 0; i < LLR_DEPTH; i++)
      llr_mem[i] = '1;
    for (int i = 0; i < DESC_DEPTH; i++)
      desc_mem[i] = '1;
    for (int i = 0; i < OUT_DEPTH; i++)
      out_mem[i] = '1;
    for (int i = 0; i < CW_DEPTH; i++)
      info_mem[i] = '1;
    count_mem[0] = '1;

    $readmemh({base, "_count.mem"}, count_mem);
    $readmemh({base, "_info.mem"}, info_mem);
    $readmemh({base, "_desc.mem"}, desc_mem);
    $readmemh({base, "_llr.mem"}, llr_mem);
    $readmemh({base, "_out.mem"}, out_mem);

    // Line counts
    if (count_mem[0] == '1 || count_mem[0] == 0 || count_mem[0] > CW_DEPTH)
      fatal($sformatf("case %s: codeword count missing or out of range", name));
    cw_count   = int'(count_mem[0]);
    llr_lines  = 0;
    desc_lines = 0;
    out_lines  = 0;
    info_lines = 0;
    while (llr_lines < LLR_DEPTH && llr_mem[llr_lines] != '1)
      llr_lines++;
    while (desc_lines < DESC_DEPTH && desc_mem[desc_lines] != '1)
      desc_lines++;
    while (out_lines < OUT_DEPTH && out_mem[out_lines] != '1)
      out_lines++;
    while (info_lines < CW_DEPTH && info_mem[info_lines] != '1)
      info_lines++;
    if (llr_lines == 0 || desc_lines == 0 || out_lines == 0)
      fatal($sformatf("case %s: a beat file is missing or empty", name));
    if (llr_lines == LLR_DEPTH || desc_lines == DESC_DEPTH || out_lines == OUT_DEPTH)
      fatal($sformatf("case %s: a beat file is larger than the testbench holds", name));
    if (info_lines != cw_count)
      fatal($sformatf("case %s: %0d info lines for %0d codewords", name, info_lines, cw_count));

    // Info layout
    found = 1'b0;
    for (int low = 16; low >= 0 && !found; low -= 8) begin
      if (info_layout_fits(low)) begin
        info_low = low;
        found    = 1'b1;
      end
    end
    if (!found)
      fatal($sformatf("case %s: info lines disagree with the beat files", name));

    // Codeword table
    for (int i = 0; i < cw_count; i++) begin
      cw_desc_beats[i] = info_field(i, info_low + 104, 16);
      cw_llr_beats[i]  = info_field(i, info_low + 88, 16);
      cw_out_beats[i]  = info_field(i, info_low + 72, 16);
      cw_model[i]      = info_field(i, info_low + 40, 32);
      cw_n[i]          = info_field(i, info_low + 32, 8);
      cw_k[i]          = info_field(i, info_low + 16, 16);
      cw_refused[i]    = info_field(i, info_low, 16) % 2 == 1;
      cw_crc_ok[i]     = (info_field(i, info_low, 16) / 2) % 2 == 1;
      cw_desc_first[i] = i == 0 ? 0 : cw_desc_first[i-1] + cw_desc_beats[i-1];
      cw_llr_first[i]  = i == 0 ? 0 : cw_llr_first[i-1] + cw_llr_beats[i-1];
      cw_out_first[i]  = i == 0 ? 0 : cw_out_first[i-1] + cw_out_beats[i-1];
      cw_tag[i]        = int'(desc_mem[cw_desc_first[i]][31:16]);
    end

    // Beat framing
    for (int i = 0; i < cw_count; i++) begin
      for (int b = 0; b < cw_desc_beats[i]; b++)
        if (desc_mem[cw_desc_first[i] + b][67:64] != 4'(b == cw_desc_beats[i] - 1))
          fail($sformatf("case %s codeword %0d: desc_last framing wrong at beat %0d", name, i, b));
      for (int b = 0; b < cw_llr_beats[i]; b++)
        if (llr_mem[cw_llr_first[i] + b][131:128] != 4'(b == cw_llr_beats[i] - 1))
          fail($sformatf("case %s codeword %0d: llr_last framing wrong at beat %0d", name, i, b));
      for (int b = 0; b < cw_out_beats[i]; b++) begin
        if (out_mem[cw_out_first[i] + b][64] != (b == cw_out_beats[i] - 1) || out_mem[cw_out_first[i] + b][67])
          fail($sformatf("case %s codeword %0d: dec_last framing wrong at beat %0d", name, i, b));
        if (out_mem[cw_out_first[i] + b][66] != cw_refused[i])
          fail($sformatf("case %s codeword %0d: error flag disagrees with the info line", name, i));
        if (!cw_refused[i] && out_mem[cw_out_first[i] + b][65] != cw_crc_ok[i])
          fail($sformatf("case %s codeword %0d: crc flag disagrees with the info line", name, i));
      end
    end

    // Codeword sizes
    for (int i = 0; i < cw_count; i++) begin
      if (cw_refused[i]) begin
        if (cw_out_beats[i] != 1 || out_mem[cw_out_first[i]][65:0] != 66'h1_0000_0000_0000_0000)
          fail($sformatf("case %s codeword %0d: refused output is not one error beat", name, i));
        if (cw_model[i] != 0)
          fail($sformatf("case %s codeword %0d: refused but has a model time", name, i));
      end else begin
        if (cw_n[i] < 5 || cw_n[i] > 10 || cw_k[i] < 12)
          fail($sformatf("case %s codeword %0d: n %0d or K %0d should be refused", name, i, cw_n[i], cw_k[i]));
        if (cw_llr_beats[i] != (1 << cw_n[i]) / 16)
          fail($sformatf("case %s codeword %0d: %0d LLR beats for n %0d", name, i, cw_llr_beats[i], cw_n[i]));
        if (cw_desc_beats[i] != 1 + ((cw_n[i] > 6) ? (1 << cw_n[i]) / 64 : 1))
          fail($sformatf("case %s codeword %0d: %0d descriptor beats for n %0d", name, i, cw_desc_beats[i], cw_n[i]));
        if (cw_out_beats[i] != (cw_k[i] - 11 + 63) / 64)
          fail($sformatf("case %s codeword %0d: %0d output beats for K %0d", name, i, cw_out_beats[i], cw_k[i]));
        words = cw_out_beats[i];
        used  = (cw_k[i] - 11) - 64 * (words - 1);
        if (used < 64 && (out_mem[cw_out_first[i] + words - 1][63:0] >> used) != 0)
          fail($sformatf("case %s codeword %0d: unused payload bits are not 0", name, i));
      end
    end
    if (errors != errors_before)
      fatal($sformatf("case %s: vector files are inconsistent", name));
    note($sformatf("case %s: %0d codewords, %0d descriptor, %0d LLR and %0d output beats, info reserved field %0d bits",
                   case_name, cw_count, desc_lines, llr_lines, out_lines, info_low));
  endtask

  // ==========================================================================
  // Stream plan
  // ==========================================================================

  int plan_cw [PLAN_DEPTH]         = '{default: 0};
  int plan_llr_mode [PLAN_DEPTH]   = '{default: 0};
  int plan_llr_delay [PLAN_DEPTH]  = '{default: 0};
  int plan_desc_mode [PLAN_DEPTH]  = '{default: 0};
  int plan_desc_extra [PLAN_DEPTH] = '{default: 0};
  int plan_len                     = 0;

  bit stream_run     = 1'b0;
  bit restart_req    = 1'b0;
  bit llr_pause      = 1'b0;
  bit desc_pause     = 1'b0;
  int llr_stop_entry = -1;
  int llr_stop_beat  = 0;
  int llr_gap_pct    = 0;
  int desc_gap_pct   = 0;
  int ready_mode     = READY_ALWAYS;
  int ready_pct      = 100;
  bit junk_mode      = 1'b0;

  task automatic plan_clear();
    plan_len = 0;
  endtask

  task automatic plan_add(input int cw, input int llr_mode = LLR_FREE, input int llr_delay = 0,
                          input int desc_mode = DESC_FREE, input int desc_extra = 0);
    if (plan_len >= PLAN_DEPTH)
      fatal("stream plan too long");
    if (cw < 0 || cw >= cw_count)
      fatal($sformatf("stream plan names codeword %0d of %0d", cw, cw_count));
    plan_cw[plan_len]         = cw;
    plan_llr_mode[plan_len]   = llr_mode;
    plan_llr_delay[plan_len]  = llr_delay;
    plan_desc_mode[plan_len]  = desc_mode;
    plan_desc_extra[plan_len] = desc_extra;
    plan_len++;
  endtask

  // Mask beats past the last one that N needs follow the descriptor's own,
  // each the complement of a mask beat, so that any of them taken into the
  // mask would change the decoding.
  function automatic int desc_length(input int entry);
    return cw_desc_beats[plan_cw[entry]] + plan_desc_extra[entry];
  endfunction

  function automatic logic [63:0] desc_word(input int entry, input int beat);
    int cw;
    int mask_beats;
    cw = plan_cw[entry];
    if (beat < cw_desc_beats[cw])
      return desc_mem[cw_desc_first[cw] + beat][63:0];
    mask_beats = cw_desc_beats[cw] - 1;
    return ~desc_mem[cw_desc_first[cw] + 1 + (beat - cw_desc_beats[cw]) % mask_beats][63:0];
  endfunction

  task automatic plan_case(input int repeats = 1);
    for (int r = 0; r < repeats; r++)
      for (int i = 0; i < cw_count; i++)
        plan_add(i);
  endtask

  // ==========================================================================
  // Decoder clock domain: sources, sink and checks
  // ==========================================================================

  longint cycle           = 0;
  event   clk_sampled;
  bit     checks_on       = 1'b0;
  int     rst_low_edges   = 0;
  int     rst_high_edges  = 1000000;
  bit     reset_zero_fail = 1'b0;
  bit     seen_llr_ready  = 1'b0;
  bit     seen_desc_ready = 1'b0;
  int     reset_count     = 0;

  // Sampled outputs
  bit sampled_llr_ready  = 1'b0;
  bit sampled_desc_ready = 1'b0;
  bit sampled_dec_valid  = 1'b0;

  // Progress of the current stream
  int llr_entry  = 0;
  int llr_beat   = 0;
  int desc_entry = 0;
  int desc_beat  = 0;
  int out_entry  = 0;
  int out_beat   = 0;
  bit in_flight  = 1'b0;
  bit llr_eager  = 1'b0;
  bit desc_eager = 1'b0;
  bit llr_fired  = 1'b0;
  bit desc_fired = 1'b0;
  bit flushed    = 1'b0;

  bit     llr_started [PLAN_DEPTH]     = '{default: 1'b0};
  bit     llr_complete [PLAN_DEPTH]    = '{default: 1'b0};
  bit     header_done [PLAN_DEPTH]     = '{default: 1'b0};
  bit     out_done [PLAN_DEPTH]        = '{default: 1'b0};
  bit     out_wrong [PLAN_DEPTH]       = '{default: 1'b0};
  longint llr_first_cycle [PLAN_DEPTH] = '{default: 0};
  longint llr_done_cycle [PLAN_DEPTH]  = '{default: 0};
  longint header_cycle [PLAN_DEPTH]    = '{default: 0};
  longint out_done_cycle [PLAN_DEPTH]  = '{default: 0};

  // Totals since the last reset of the decoder domain
  int done_count     = 0;
  int refused_count  = 0;
  int crc_fail_count = 0;
  int last_tag       = 0;

  // State history for register reads
  int flight_changes    = 0;
  int occupancy_changes = 0;
  int occupancy_min     = 0;
  int occupancy_max     = 0;

  // Ready edges, for the MBIST window
  bit     prev_llr_ready  = 1'b0;
  bit     prev_desc_ready = 1'b0;
  int     llr_falls       = 0;
  int     desc_falls      = 0;
  longint desc_fall_cycle = 0;

  bit          dec_hold      = 1'b0;
  logic [66:0] dec_hold_beat = '0;

  function automatic logic [66:0] dec_beat();
    return {dec_error, dec_crc_ok, dec_last, dec_data};
  endfunction

  task automatic flush_stream();
    for (int e = 0; e < PLAN_DEPTH; e++) begin
      llr_started[e]   = 1'b0;
      llr_complete[e]  = 1'b0;
      header_done[e]      = 1'b0;
      out_done[e]      = 1'b0;
      out_wrong[e]     = 1'b0;
      llr_first_cycle[e] = 0;
      llr_done_cycle[e]  = 0;
      header_cycle[e]       = 0;
      out_done_cycle[e]  = 0;
    end
    llr_entry  = 0;
    llr_beat   = 0;
    desc_entry = 0;
    desc_beat  = 0;
    out_entry  = 0;
    out_beat   = 0;
    if (in_flight)
      flight_changes++;
    in_flight  = 1'b0;
    llr_eager  = 1'b1;
    desc_eager = 1'b1;
    flushed    = 1'b1;
    dec_hold   = 1'b0;
  endtask

  function automatic bit llr_may_offer();
    int e;
    if (!stream_run || restart_req || llr_pause || llr_entry >= plan_len)
      return 1'b0;
    e = llr_entry;
    if (e == llr_stop_entry && llr_beat >= llr_stop_beat)
      return 1'b0;
    case (plan_llr_mode[e])
      LLR_AFTER_HEADER: return header_done[e] && cycle >= header_cycle[e] + longint'(plan_llr_delay[e]);
      LLR_AFTER_OUTPUT: return out_done[e];
      LLR_SPLIT:        return (llr_beat < cw_llr_beats[plan_cw[e]] / 2) ? header_done[e] : out_done[e];
      default:          return 1'b1;
    endcase
  endfunction

  function automatic bit desc_may_offer();
    if (!stream_run || restart_req || desc_pause || desc_entry >= plan_len)
      return 1'b0;
    if (desc_beat == 0 && plan_desc_mode[desc_entry] == DESC_AFTER_LLR)
      return llr_complete[desc_entry];
    return 1'b1;
  endfunction

  task automatic update_occupancy();
    int low;
    int high;
    low  = 0;
    high = 0;
    for (int e = out_entry; e <= llr_entry && e < plan_len; e++) begin
      if (llr_complete[e] && !out_done[e])
        low++;
      if (llr_started[e] && (!out_done[e] || !llr_complete[e]))
        high++;
    end
    if (in_flight && low > 0)
      low--;
    if (low != occupancy_min || high != occupancy_max)
      occupancy_changes++;
    occupancy_min = low;
    occupancy_max = high;
  endtask

  task automatic sample_clk_edge();
    bit          llr_fire;
    bit          desc_fire;
    bit          dec_fire;
    bit          flight_before;
    int          cw;
    int          index;
    logic [67:0] expected;
    logic [66:0] got;

    cycle++;
    flushed       = 1'b0;
    sampled_llr_ready   = llr_ready;
    sampled_desc_ready  = desc_ready;
    sampled_dec_valid   = dec_valid;
    llr_fire      = llr_valid && llr_ready;
    desc_fire     = desc_valid && desc_ready;
    dec_fire      = dec_valid && dec_ready;
    flight_before = in_flight;
    got           = dec_beat();

    // Reset tracking
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      if (rst_high_edges == 0) begin
        seen_llr_ready  = 1'b0;
        seen_desc_ready = 1'b0;
        reset_zero_fail = 1'b0;
      end
      rst_low_edges = 0;
      if (rst_high_edges < 1000000)
        rst_high_edges++;
    end

    if (junk_mode) begin
      prev_llr_ready  = llr_ready;
      prev_desc_ready = desc_ready;
    end else begin

      // Outputs held low in reset
      if (checks_on && rst_low_edges > RESET_ACT_EDGE && (llr_ready || desc_ready || dec_valid) && !reset_zero_fail) begin
        reset_zero_fail = 1'b1;
        fail($sformatf("rst_n low for %0d edges but llr_ready %0b desc_ready %0b dec_valid %0b",
                       rst_low_edges, llr_ready, desc_ready, dec_valid));
      end

      // Ready rises after reset
      if (rst_n) begin
        seen_llr_ready  = seen_llr_ready || llr_ready;
        seen_desc_ready = seen_desc_ready || desc_ready;
        if (checks_on && rst_high_edges == READY_RISE_MAX + 1 && reset_count > 0 && (!seen_llr_ready || !seen_desc_ready))
          fail($sformatf("llr_ready %0b desc_ready %0b not raised within %0d cycles of rst_n release",
                         seen_llr_ready, seen_desc_ready, READY_RISE_MAX));
      end

      if (checks_on && rst_n) begin
        // Output handshake rules
        if (dec_valid && !in_flight)
          fail("dec_valid high with no codeword in flight");
        if (!dec_valid && (dec_last || dec_crc_ok || dec_error))
          fail($sformatf("dec_valid low but dec_last %0b dec_crc_ok %0b dec_error %0b", dec_last, dec_crc_ok, dec_error));
        if (dec_hold && (!dec_valid || got != dec_hold_beat))
          fail($sformatf("dec_* changed under backpressure: held %h, now valid %0b %h", dec_hold_beat, dec_valid, got));

        // Descriptor rules
        if (desc_beat > 0 && !desc_ready)
          fail($sformatf("desc_ready low within descriptor %0d at beat %0d", desc_entry, desc_beat));
        if (desc_fire && desc_beat == 0 && flight_before)
          fail($sformatf("header of entry %0d accepted while entry %0d is in flight", desc_entry, out_entry));

        // Channel slots
        if (llr_ready && occupancy_min >= 2)
          fail("llr_ready high while both channel slots hold codewords");

        // Ready edges
        if (!llr_ready && prev_llr_ready)
          llr_falls++;
        if (!desc_ready && prev_desc_ready) begin
          desc_fall_cycle = cycle;
          desc_falls++;
        end
      end
      prev_llr_ready  = llr_ready;
      prev_desc_ready = desc_ready;
      dec_hold        = dec_valid && !dec_ready;
      dec_hold_beat   = got;

      // Output beats
      if (dec_fire && checks_on) begin
        if (!in_flight || out_entry >= plan_len) begin
          fail($sformatf("unexpected output beat %h", got));
        end else begin
          cw       = plan_cw[out_entry];
          index    = cw_out_first[cw] + out_beat;
          expected = out_mem[index];
          if (got != expected[66:0]) begin
            if (plan_desc_extra[out_entry] > 0 && !out_wrong[out_entry])
              fail($sformatf("entry %0d (codeword %0d): output changed by %0d mask beats past the %0d that N needs",
                             out_entry, cw, plan_desc_extra[out_entry], cw_desc_beats[cw] - 1));
            out_wrong[out_entry] = 1'b1;
            fail($sformatf("entry %0d (codeword %0d) beat %0d: got err %0b crc %0b last %0b data %h, expected err %0b crc %0b last %0b data %h",
                           out_entry, cw, out_beat, got[66], got[65], got[64], got[63:0],
                           expected[66], expected[65], expected[64], expected[63:0]));
          end
          out_beat++;
          if (out_beat == cw_out_beats[cw]) begin
            out_done[out_entry]     = 1'b1;
            out_done_cycle[out_entry] = cycle;
            done_count++;
            if (cw_refused[cw])
              refused_count++;
            else if (!cw_crc_ok[cw])
              crc_fail_count++;
            last_tag  = cw_tag[cw];
            out_entry++;
            out_beat  = 0;
            in_flight = 1'b0;
            flight_changes++;
          end
        end
      end

      // Descriptor beats
      if (desc_fire && desc_valid) begin
        desc_fired = 1'b1;
        desc_eager = 1'b0;
        if (desc_beat == 0) begin
          header_done[desc_entry] = 1'b1;
          header_cycle[desc_entry]  = cycle;
          in_flight            = 1'b1;
          flight_changes++;
        end
        desc_beat++;
        if (desc_beat == desc_length(desc_entry)) begin
          desc_entry++;
          desc_beat = 0;
        end
      end else begin
        desc_fired = 1'b0;
      end

      // LLR beats
      if (llr_fire) begin
        llr_fired = 1'b1;
        llr_eager = 1'b0;
        if (llr_beat == 0) begin
          llr_started[llr_entry]   = 1'b1;
          llr_first_cycle[llr_entry] = cycle;
        end
        llr_beat++;
        if (llr_beat == cw_llr_beats[plan_cw[llr_entry]]) begin
          llr_complete[llr_entry] = 1'b1;
          llr_done_cycle[llr_entry] = cycle;
          llr_entry++;
          llr_beat = 0;
        end
      end else begin
        llr_fired = 1'b0;
      end

      update_occupancy();
    end

    // The decoder domain drops everything from the third edge of its reset
    if (!rst_n && rst_low_edges == RESET_ACT_EDGE) begin
      flush_stream();
      done_count     = 0;
      refused_count  = 0;
      crc_fail_count = 0;
      last_tag       = 0;
      reset_count++;
      if (!junk_mode)
        checks_on = 1'b1;
      update_occupancy();
    end
    if (restart_req) begin
      flush_stream();
      restart_req = 1'b0;
      update_occupancy();
    end
  endtask

  task automatic drive_clk_inputs();
    int index;
    if (junk_mode) begin
      llr_valid  = chance(50);
      llr_data   = {rand32(), rand32(), rand32(), rand32()};
      llr_last   = chance(10);
      desc_valid = chance(50);
      desc_data  = {rand32(), rand32()};
      desc_last  = chance(20);
      dec_ready  = chance(50);
      return;
    end

    // LLR source
    if (!llr_valid || llr_fired || flushed) begin
      if (llr_may_offer() && (llr_eager || !chance(llr_gap_pct))) begin
        index     = cw_llr_first[plan_cw[llr_entry]] + llr_beat;
        llr_valid = 1'b1;
        llr_data  = llr_mem[index][127:0];
        llr_last  = llr_mem[index][128];
      end else begin
        llr_valid = 1'b0;
        llr_last  = 1'b0;
      end
    end

    // Descriptor source
    if (!desc_valid || desc_fired || flushed) begin
      if (desc_may_offer() && (desc_eager || !chance(desc_gap_pct))) begin
        desc_valid = 1'b1;
        desc_data  = desc_word(desc_entry, desc_beat);
        desc_last  = desc_beat == desc_length(desc_entry) - 1;
      end else begin
        desc_valid = 1'b0;
        desc_last  = 1'b0;
      end
    end

    // Output sink
    case (ready_mode)
      READY_RANDOM: dec_ready = chance(ready_pct);
      READY_LOW:    dec_ready = 1'b0;
      default:      dec_ready = 1'b1;
    endcase
  endtask

  task automatic run_clk_bench();
    forever begin
      @(posedge clk);
      sample_clk_edge();
      -> clk_sampled;
      #(drive_ns);
      drive_clk_inputs();
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(clk_sampled);
  endtask

  function automatic bit stream_done();
    return out_entry >= plan_len && desc_entry >= plan_len && llr_entry >= plan_len;
  endfunction

  task automatic stream_start();
    restart_req = 1'b1;
    stream_run  = 1'b1;
    while (restart_req)
      @(clk_sampled);
  endtask

  task automatic stream_wait(input int limit, input string what);
    longint start;
    start = cycle;
    while (!stream_done()) begin
      if (cycle - start > longint'(limit))
        fatal($sformatf("%s: stream stuck after %0d cycles at entry %0d of %0d (LLR entry %0d beat %0d, descriptor entry %0d beat %0d, output beat %0d)",
                        what, limit, out_entry, plan_len, llr_entry, llr_beat, desc_entry, desc_beat, out_beat));
      @(clk_sampled);
    end
  endtask

  // Back-to-back streams of the plan until traffic_stop
  bit traffic_stop = 1'b0;

  task automatic run_traffic(input string what);
    while (!traffic_stop) begin
      stream_start();
      stream_wait(200000, what);
    end
  endtask

  // The ready check after a reset is made by the edge sampler
  task automatic wait_recovered();
    while (!rst_n || rst_high_edges <= READY_RISE_MAX + 1)
      @(clk_sampled);
    repeat (REG_RST_MIN + 4) @(reg_sampled);
  endtask

  // ==========================================================================
  // Register clock domain: master and protocol checks
  // ==========================================================================

  longint      reg_cycle         = 0;
  event        reg_sampled;
  bit          reg_checks_on     = 1'b0;
  bit          reg_junk          = 1'b0;
  int          reg_rst_low_edges = 0;
  int          rst_low_reg_edges = 0;
  int          reg_guard         = 0;
  bit          prev_ack          = 1'b0;
  logic [31:0] held_rdata        = '0;
  bit          read_held         = 1'b0;
  int          read_holds        = 0;
  bit          reg_pending       = 1'b0;
  int          reg_wait          = 0;
  int          reg_latency_max   = 0;
  bit          reg_ack_fail      = 1'b0;

  realtime master_edge_ns = -1.0;
  realtime reg_req_ns     = 0.0;
  realtime reg_ack_ns     = 0.0;
  longint  reg_req_cycle  = 0;
  longint  reg_ack_cycle  = 0;
  int      reg_accesses   = 0;

  task automatic sample_reg_edge();
    reg_cycle++;
    if (!reg_rst_n)
      reg_rst_low_edges++;
    else
      reg_rst_low_edges = 0;
    if (!rst_n)
      rst_low_reg_edges++;
    else
      rst_low_reg_edges = 0;
    if (!reg_rst_n || !rst_n)
      reg_guard = 0;
    else if (reg_guard < 1000000)
      reg_guard++;

    if (reg_rst_n && rst_n)
      reg_ack_fail = 1'b0;
    if (reg_checks_on && !reg_junk) begin
      if (reg_ack && !reg_ack_fail && reg_rst_low_edges > RESET_ACT_EDGE) begin
        reg_ack_fail = 1'b1;
        fail($sformatf("reg_ack high with reg_rst_n low for %0d reg_clk edges", reg_rst_low_edges));
      end
      if (reg_ack && !reg_ack_fail && rst_low_reg_edges > RESET_ACT_EDGE) begin
        reg_ack_fail = 1'b1;
        fail($sformatf("reg_ack high with rst_n low for %0d reg_clk edges", rst_low_reg_edges));
      end
      if (reg_guard > REG_RESET_SLACK) begin
        if (reg_ack && !prev_ack && !reg_req)
          fail("reg_ack rose without reg_req");
        if (!reg_ack && prev_ack && reg_req)
          fail("reg_ack fell while reg_req was still high");
        if (reg_ack && prev_ack && reg_rdata != held_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack high", held_rdata, reg_rdata));
        if (!reg_ack && read_held && reg_rdata !== held_rdata)
          fail($sformatf("reg_rdata changed from %h to %h after a read, before the next acknowledge",
                         held_rdata, reg_rdata));
      end
    end

    // Read data held until the next acknowledge. Only a next access with
    // other data can show an early change, so only those holds are counted.
    if (reg_ack && !prev_ack) begin
      if (read_held && reg_checks_on && !reg_junk && reg_guard > REG_RESET_SLACK && reg_rdata !== held_rdata)
        read_holds++;
      held_rdata = reg_rdata;
      read_held  = !reg_write;
    end
    if (!reg_rst_n || !rst_n || reg_junk)
      read_held = 1'b0;

    // Request to acknowledge time
    if (reg_req && !reg_ack && !prev_ack && !reg_pending) begin
      reg_pending = 1'b1;
      reg_wait    = reg_guard > 2 * REG_RESET_SLACK ? 0 : -REG_RESET_SLACK;
    end
    if (reg_pending) begin
      if (!reg_rst_n || !rst_n)
        reg_wait = -REG_RESET_SLACK;
      else
        reg_wait++;
      if (reg_ack) begin
        reg_pending = 1'b0;
        if (reg_wait - 1 > reg_latency_max)
          reg_latency_max = reg_wait - 1;
        if (reg_checks_on && !reg_junk && reg_wait - 1 > REG_LATENCY_MAX)
          fail($sformatf("register access took %0d reg_clk cycles", reg_wait - 1));
      end else if (!reg_req) begin
        reg_pending = 1'b0;
      end
    end
    prev_ack = reg_ack;

    if (!reg_rst_n && reg_rst_low_edges == RESET_ACT_EDGE && !reg_junk)
      reg_checks_on = 1'b1;
  endtask

  task automatic run_reg_bench();
    forever begin
      @(posedge reg_clk);
      sample_reg_edge();
      -> reg_sampled;
    end
  endtask

  // One four-phase access. A master in the register domain is reset with
  // reg_rst_n, so it drops the request on the third edge of that reset.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed);
    int waited;
    int low_edges;
    completed = 1'b0;
    rdata     = '0;
    if ($realtime != master_edge_ns) begin
      @(posedge reg_clk);
      master_edge_ns = $realtime;
    end
    #(REG_DRIVE_NS);
    reg_write     = write;
    reg_addr      = addr;
    reg_wdata     = wdata;
    reg_req       = 1'b1;
    reg_req_ns    = $realtime;
    reg_req_cycle = cycle;
    reg_accesses++;

    waited    = 0;
    low_edges = 0;
    forever begin
      @(posedge reg_clk);
      master_edge_ns = $realtime;
      if (reg_ack) begin
        rdata         = reg_rdata;
        completed     = 1'b1;
        reg_ack_ns    = $realtime;
        reg_ack_cycle = cycle;
        break;
      end
      if (!reg_rst_n)
        low_edges++;
      else
        low_edges = 0;
      if (low_edges >= RESET_ACT_EDGE)
        break;
      waited++;
      if (waited > REG_TIMEOUT)
        fatal($sformatf("no reg_ack for the %0s of address %02h after %0d reg_clk cycles",
                        write ? "write" : "read", addr, REG_TIMEOUT));
    end
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    if (!completed) begin
      @(posedge reg_clk);
      master_edge_ns = $realtime;
      return;
    end

    waited = 0;
    forever begin
      @(posedge reg_clk);
      master_edge_ns = $realtime;
      if (!reg_ack)
        break;
      waited++;
      if (waited > REG_TIMEOUT)
        fatal($sformatf("reg_ack stuck high after address %02h", addr));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, addr, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %02h abandoned", addr));
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    bit          completed;
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, completed);
    if (!completed)
      fail($sformatf("write of %02h abandoned", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("%s: register %02h read %h, expected %h", what, addr, data, expected));
  endtask

  // STATUS bits 2:0 are compared with the stream whenever it did not change
  // during the access, so the crossing delay cannot matter.
  int status_exact = 0;

  task automatic status_read(output logic [31:0] data, input string what);
    int flight_mark;
    int occupancy_mark;
    bit flight_then;
    int low_then;
    int high_then;
    flight_mark = flight_changes;
    occupancy_mark    = occupancy_changes;
    flight_then = in_flight;
    low_then    = occupancy_min;
    high_then   = occupancy_max;
    reg_read(A_STATUS, data);
    if (data[31:7] != 0)
      fail($sformatf("%s: STATUS %h has unused bits set", what, data));
    if (flight_mark == flight_changes) begin
      status_exact++;
      if (data[ST_FLIGHT] != flight_then)
        fail($sformatf("%s: STATUS bit 0 is %0b, codeword in flight %0b", what, data[ST_FLIGHT], flight_then));
    end
    if (occupancy_mark == occupancy_changes) begin
      if (high_then == 0 && data[ST_SLOT1:ST_SLOT0] != 2'b00)
        fail($sformatf("%s: STATUS slot bits %b with no LLRs held", what, data[ST_SLOT1:ST_SLOT0]));
      if (low_then >= 2 && data[ST_SLOT1:ST_SLOT0] != 2'b11)
        fail($sformatf("%s: STATUS slot bits %b with both slots holding codewords", what, data[ST_SLOT1:ST_SLOT0]));
    end
  endtask

  task automatic check_counters(input string what);
    reg_expect(A_CW_COUNT, done_count, {what, " CW_COUNT"});
    reg_expect(A_ERR_COUNT, refused_count, {what, " ERR_COUNT"});
    reg_expect(A_CRC_FAIL, crc_fail_count, {what, " CRC_FAIL_COUNT"});
    reg_expect(A_LAST_TAG, last_tag, {what, " LAST_TAG"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    #(0.5);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0 * clk_period_ns + 10.0 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    #(2.3);
    rst_n     = 1'b1;
    wait_clk(2 * READY_RISE_MAX);
    repeat (REG_RST_MIN + 4) @(reg_sampled);
    if (!checks_on || !reg_checks_on)
      fatal("power-on reset did not reach the checks");
    $asserton(0, dut);
  endtask

  // rst_n low for exactly its minimum, from a point inside the clk cycle
  task automatic pulse_rst(input real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b0;
    #(RST_MIN_CYCLES * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  int mbist_cycles_reg = 0;
  int mbist_window     = 0;
  int mbist_measured   = 0;
  int mbist_latency    = 0;

  task automatic mbist_wait_done(input logic [31:0] ctrl, input string what, output logic [31:0] status);
    longint      start;
    logic [31:0] data;
    bit          ctrl_read;
    start     = cycle;
    ctrl_read = 1'b0;
    forever begin
      status_read(status, what);
      if (status[ST_DONE])
        break;
      if (!status[ST_RUNNING])
        fail($sformatf("%s: STATUS %h shows neither running nor done", what, status));
      if (!ctrl_read) begin
        ctrl_read = 1'b1;
        reg_read(A_MBIST_CTRL, data);
        if (data != ((ctrl & CTRL_READ_MASK) | 32'd1))
          fail($sformatf("%s: MBIST_CTRL read %h while running, expected %h", what, data, (ctrl & CTRL_READ_MASK) | 32'd1));
      end
      if (cycle - start > 4 * MBIST_GOAL)
        fatal($sformatf("%s: MBIST not done after %0d cycles", what, 4 * MBIST_GOAL));
    end
    if (status[ST_RUNNING])
      fail($sformatf("%s: STATUS %h shows running and done", what, status));
    if (status[ST_REFUSED])
      fail($sformatf("%s: STATUS %h shows the start refused", what, status));
  endtask

  // Inputs closing and opening around a test, seen at the clk edges
  longint mbist_llr_fall  = 0;
  longint mbist_desc_fall = 0;
  longint mbist_llr_rise  = 0;
  longint mbist_desc_rise = 0;

  task automatic watch_inputs();
    longint start;
    start        = cycle;
    mbist_llr_fall  = 0;
    mbist_desc_fall = 0;
    mbist_llr_rise  = 0;
    mbist_desc_rise = 0;
    while ((mbist_llr_fall == 0 || mbist_desc_fall == 0) && cycle - start < 4 * MBIST_GOAL) begin
      @(clk_sampled);
      if (!sampled_llr_ready && mbist_llr_fall == 0)
        mbist_llr_fall = cycle;
      if (!sampled_desc_ready && mbist_desc_fall == 0)
        mbist_desc_fall = cycle;
    end
    while ((mbist_llr_rise == 0 || mbist_desc_rise == 0) && cycle - start < 4 * MBIST_GOAL) begin
      @(clk_sampled);
      if (sampled_llr_ready && mbist_llr_rise == 0)
        mbist_llr_rise = cycle;
      if (sampled_desc_ready && mbist_desc_rise == 0)
        mbist_desc_rise = cycle;
    end
  endtask

  // A start from idle: the inputs close in the cycle after the decision and
  // open again at the end, and the register results must match the window.
  task automatic run_mbist(input logic [31:0] ctrl, input logic [31:0] expected_pass, input string what);
    longint      req_cycle;
    longint      ack_cycle;
    logic [31:0] status;
    logic [31:0] data;
    if (!sampled_llr_ready || !sampled_desc_ready)
      fail($sformatf("%s: inputs not ready before the start", what));
    fork
      watch_inputs();
      begin
        reg_write_word(A_MBIST_CTRL, ctrl);
        req_cycle = reg_req_cycle;
        ack_cycle = reg_ack_cycle;
        if (mbist_desc_fall == 0 || mbist_llr_fall == 0)
          fail($sformatf("%s: inputs still open after the start write", what));
        else if (mbist_llr_fall != mbist_desc_fall)
          fail($sformatf("%s: llr_ready fell at cycle %0d, desc_ready at %0d", what, mbist_llr_fall, mbist_desc_fall));
        else if (mbist_desc_fall <= req_cycle || mbist_desc_fall > ack_cycle)
          fail($sformatf("%s: inputs closed at cycle %0d, outside the start write (%0d to %0d)",
                         what, mbist_desc_fall, req_cycle, ack_cycle));
        mbist_wait_done(ctrl, what, status);
        mbist_measured = int'(reg_ack_cycle - req_cycle);
      end
    join
    mbist_latency = int'(mbist_desc_fall - req_cycle);
    if (status[ST_FAILED] != (expected_pass != PASS_ALL))
      fail($sformatf("%s: STATUS %h failure bit wrong", what, status));
    if (mbist_desc_rise == 0 || mbist_llr_rise == 0)
      fail($sformatf("%s: inputs not open again after the test", what));
    reg_expect(A_MBIST_PASS, expected_pass, {what, " MBIST_PASS"});
    reg_read(A_MBIST_CYCLES, data);
    mbist_cycles_reg = int'(data);
    mbist_window     = int'(mbist_desc_rise - mbist_desc_fall);
    if (mbist_cycles_reg < MBIST_MIN || mbist_cycles_reg > MBIST_MAX)
      fail($sformatf("%s: MBIST_CYCLES %0d outside %0d to %0d", what, mbist_cycles_reg, MBIST_MIN, MBIST_MAX));
    if (mbist_window > mbist_cycles_reg + MBIST_WINDOW_TOL || mbist_window + MBIST_WINDOW_TOL < mbist_cycles_reg)
      fail($sformatf("%s: inputs closed for %0d cycles, MBIST_CYCLES %0d", what, mbist_window, mbist_cycles_reg));
    if (mbist_llr_rise > mbist_desc_rise + 1 || mbist_desc_rise > mbist_llr_rise + 1)
      fail($sformatf("%s: llr_ready rose at %0d, desc_ready at %0d", what, mbist_llr_rise, mbist_desc_rise));
    if (mbist_measured < mbist_cycles_reg)
      fail($sformatf("%s: done seen %0d cycles after the start write, below MBIST_CYCLES %0d", what, mbist_measured, mbist_cycles_reg));
    reg_expect(A_MBIST_CTRL, ctrl & CTRL_READ_MASK, {what, " MBIST_CTRL after the test"});
    note($sformatf("%s: MBIST_CYCLES %0d, inputs closed %0d cycles, start write to done read %0d cycles",
                   what, mbist_cycles_reg, mbist_window, mbist_measured));
  endtask

  task automatic clear_refused(input string what);
    logic [31:0] status;
    reg_write_word(A_MBIST_CTRL, CTRL_CLEAR);
    status_read(status, what);
    if (status[ST_REFUSED])
      fail($sformatf("%s: STATUS %h refused bit not cleared", what, status));
  endtask

  // MBIST results are read before the traffic, so that the start write
  // follows the condition under test at once.
  logic [31:0] known_pass   = '0;
  logic [31:0] known_cycles = '0;
  logic [31:0] known_status = '0;

  task automatic read_mbist_results(input string what);
    reg_read(A_MBIST_PASS, known_pass);
    reg_read(A_MBIST_CYCLES, known_cycles);
    status_read(known_status, what);
  endtask

  task automatic expect_refused(input string what);
    logic [31:0] status;
    int          llr_mark;
    int          desc_mark;
    llr_mark  = llr_falls;
    desc_mark = desc_falls;
    reg_write_word(A_MBIST_CTRL, CTRL_START);
    status_read(status, what);
    if (!status[ST_REFUSED] || status[ST_RUNNING])
      fail($sformatf("%s: start not refused, STATUS %h", what, status));
    if (status[ST_DONE] != known_status[ST_DONE] || status[ST_FAILED] != known_status[ST_FAILED])
      fail($sformatf("%s: refused start changed the done or failure bit, STATUS %h", what, status));
    wait_clk(4);
    if (llr_falls != llr_mark || desc_falls != desc_mark)
      fail($sformatf("%s: refused start closed the inputs", what));
    reg_expect(A_MBIST_PASS, known_pass, {what, " MBIST_PASS after a refused start"});
    reg_expect(A_MBIST_CYCLES, known_cycles, {what, " MBIST_CYCLES after a refused start"});
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int worst_cycles;
    int worst_interval;
    int time_cw;
    int gap;
    int cw;
    load_case("workload");
    power_on();
    if (cw_count < 2)
      fatal("workload case needs at least two codewords");
    plan_clear();
    plan_case();
    ready_mode = READY_ALWAYS;
    stream_start();
    stream_wait(20 * CW_CYCLES_MAX * cw_count, "workload");

    // The input takes one beat a cycle while a slot is free
    for (int e = 0; e < 2; e++)
      if (int'(llr_done_cycle[e] - llr_first_cycle[e]) != cw_llr_beats[plan_cw[e]] - 1)
        fail($sformatf("LLR codeword %0d took %0d cycles for %0d beats into an empty slot",
                       e, int'(llr_done_cycle[e] - llr_first_cycle[e]) + 1, cw_llr_beats[plan_cw[e]]));

    worst_cycles   = 0;
    worst_interval = 0;
    for (int e = 0; e < plan_len; e++) begin
      cw      = plan_cw[e];
      time_cw = int'(out_done_cycle[e] - header_cycle[e]);
      gap     = e == 0 ? 0 : int'(out_done_cycle[e] - out_done_cycle[e-1]);
      note($sformatf("codeword %0d: %0d cycles, model %0d, interval %0d", e + 1, time_cw, cw_model[cw], gap));
      if (e == 0)
        continue;
      if (time_cw > worst_cycles)
        worst_cycles = time_cw;
      if (gap > worst_interval)
        worst_interval = gap;
      if (cw_refused[cw])
        fail($sformatf("workload codeword %0d is refused", e + 1));
      else if (100 * (time_cw - cw_model[cw]) > MODEL_TOL_PCT * cw_model[cw] ||
               100 * (cw_model[cw] - time_cw) > MODEL_TOL_PCT * cw_model[cw])
        fail($sformatf("codeword %0d took %0d cycles, model %0d (more than %0d%% apart)",
                       e + 1, time_cw, cw_model[cw], MODEL_TOL_PCT));
    end
    $display("FIGURE codeword_cycles %0d", worst_cycles);
    $display("FIGURE codeword_interval %0d", worst_interval);
    if (worst_cycles > CW_CYCLES_MAX)
      fail($sformatf("codeword time %0d above %0d", worst_cycles, CW_CYCLES_MAX));
    if (worst_interval > CW_CYCLES_MAX)
      fail($sformatf("codeword interval %0d above %0d", worst_interval, CW_CYCLES_MAX));
  endtask

  task automatic test_mixed();
    int          refused [3];
    int          kinds [3];
    int          entry [3];
    int          follow;
    int          draw;
    int          extra;
    int          padded;
    int          timed_count;
    logic [31:0] status;
    load_case("mixed");
    power_on();

    // Refused descriptors: the one with most LLR beats has them arriving
    // during its refusal, two others (where the case has them) have them
    // before and after.
    refused[0] = -1;
    refused[1] = -1;
    refused[2] = -1;
    follow     = -1;
    for (int i = 0; i < cw_count; i++) begin
      if (cw_refused[i] && (refused[1] < 0 || cw_llr_beats[i] > cw_llr_beats[refused[1]]))
        refused[1] = i;
      if (!cw_refused[i] && (follow < 0 || cw_llr_beats[i] < cw_llr_beats[follow]))
        follow = i;
    end
    if (refused[1] < 0 || follow < 0 || cw_llr_beats[refused[1]] < 2)
      fatal("mixed case needs a refused descriptor of two or more LLR beats and a decodable one");
    for (int i = 0; i < cw_count; i++) begin
      if (cw_refused[i] && i != refused[1] && refused[0] < 0)
        refused[0] = i;
      else if (cw_refused[i] && i != refused[1] && refused[2] < 0)
        refused[2] = i;
    end
    if (refused[0] < 0)
      refused[0] = refused[1];
    if (refused[2] < 0)
      refused[2] = refused[0];

    // LLRs before, during and after the refusal, once each
    kinds[0] = 0;
    kinds[1] = 1;
    kinds[2] = 2;
    entry[0] = -1;
    entry[1] = -1;
    padded   = 0;
    plan_clear();
    for (int i = 0; i < cw_count; i++) begin
      if (i == refused[0] && entry[0] < 0) begin
        entry[0] = plan_len;
        plan_add(i, LLR_FREE, 0, DESC_AFTER_LLR);
      end else if (i == refused[1] && entry[1] < 0) begin
        entry[1] = plan_len;
        plan_add(i, LLR_SPLIT);
      end else begin
        extra = (!cw_refused[i] && cw_n[i] == 10) ? 2 : 0;
        if (extra > 0)
          padded++;
        draw = rand_range(0, 5);
        if (draw < 2)
          plan_add(i, LLR_AFTER_HEADER, rand_range(0, 300), DESC_FREE, extra);
        else if (draw == 2)
          plan_add(i, LLR_FREE, 0, DESC_AFTER_LLR, extra);
        else
          plan_add(i, LLR_FREE, 0, DESC_FREE, extra);
      end
    end
    if (padded == 0)
      fatal("mixed case has no decodable N = 1,024 codeword to follow with extra mask beats");
    if (entry[1] < 0) begin
      entry[1] = plan_len;
      plan_add(refused[1], LLR_SPLIT);
      plan_add(follow);
    end
    entry[2] = plan_len;
    plan_add(refused[2], LLR_AFTER_OUTPUT);
    plan_add(follow);

    llr_gap_pct  = 30;
    desc_gap_pct = 30;
    ready_mode   = READY_RANDOM;
    ready_pct    = 70;
    stream_start();
    stream_wait(200000, "mixed");

    // The arrangement must have happened as planned
    for (int j = 0; j < 3; j++) begin
      int e;
      e = entry[j];
      case (kinds[j])
        0: if (!(llr_done_cycle[e] < header_cycle[e]))
             fail($sformatf("refused entry %0d: LLRs were not all in before the header", e));
        1: if (!(llr_first_cycle[e] < out_done_cycle[e] && llr_done_cycle[e] > out_done_cycle[e]))
             fail($sformatf("refused entry %0d: LLRs were not arriving during the refusal", e));
        default: if (!(llr_first_cycle[e] > out_done_cycle[e]))
             fail($sformatf("refused entry %0d: LLRs were not sent after the refusal", e));
      endcase
    end
    note($sformatf("mixed: %0d entries, refused entries %0d (LLRs before), %0d (during), %0d (after), %0d with 2 mask beats past N",
                   plan_len, entry[0], entry[1], entry[2], padded));

    wait_clk(20);
    check_counters("mixed");
    status_read(status, "mixed idle");
    if (status != 0)
      fail($sformatf("STATUS %h after the mixed stream, expected 0", status));

    // Unstalled repeat of the decodable codewords, timed against the model.
    // Each header waits for its LLRs, as the model's codeword time assumes.
    plan_clear();
    for (int i = 0; i < cw_count; i++)
      if (!cw_refused[i])
        plan_add(i, LLR_FREE, 0, DESC_AFTER_LLR);
    llr_gap_pct  = 0;
    desc_gap_pct = 0;
    ready_mode   = READY_ALWAYS;
    stream_start();
    stream_wait(400000, "mixed, unstalled");
    timed_count = 0;
    for (int e = 0; e < plan_len; e++) begin
      int cw;
      int time_cw;
      int tolerance;
      cw      = plan_cw[e];
      time_cw = int'(out_done_cycle[e] - header_cycle[e]);
      note($sformatf("mixed codeword %0d: %0d cycles, model %0d", cw, time_cw, cw_model[cw]));

      // The top's pin registers add a few cycles that the model leaves out,
      // more than 2% of the shortest codewords, so the window has a floor.
      tolerance = MODEL_TOL_PCT * cw_model[cw] / 100;
      if (tolerance < MODEL_TOL_MIN)
        tolerance = MODEL_TOL_MIN;
      if (!llr_complete[e] || llr_done_cycle[e] >= header_cycle[e])
        fail($sformatf("unstalled entry %0d: LLRs not loaded before the header", e));
      else if (time_cw - cw_model[cw] > tolerance || cw_model[cw] - time_cw > tolerance)
        fail($sformatf("mixed codeword %0d (n %0d, K %0d) took %0d cycles, model %0d (more than %0d apart)",
                       cw, cw_n[cw], cw_k[cw], time_cw, cw_model[cw], tolerance));
      else
        timed_count++;
    end
    note($sformatf("mixed: %0d of %0d unstalled codewords within the model time's tolerance",
                   timed_count, plan_len));
    wait_clk(20);
    check_counters("mixed, unstalled");
  endtask

  // Refused descriptors far ahead of their LLR codewords. At most 255 may
  // wait for a codeword, and a header is held off beyond that, so that the
  // later descriptors still pair with their own codewords.
  localparam int DISCARD_MAX   = 255;
  localparam int LEAD_REFUSALS = 300;
  localparam int LEAD_QUIET    = 400;

  // Stream settings for a test that may follow another in the same run
  task automatic stream_defaults();
    stream_run     = 1'b0;
    llr_pause      = 1'b0;
    desc_pause     = 1'b0;
    llr_stop_entry = -1;
    llr_gap_pct    = 0;
    desc_gap_pct   = 0;
    ready_mode     = READY_ALWAYS;
    traffic_stop   = 1'b0;
  endtask

  // Descriptor of n = 5 and K = 5, refused for K < 12, with a one-beat LLR
  // codeword, appended to the loaded case
  task automatic add_short_refusal(output int cw);
    cw = cw_count;
    if (cw >= CW_DEPTH || desc_lines + 2 >= DESC_DEPTH || llr_lines + 1 >= LLR_DEPTH || out_lines + 1 >= OUT_DEPTH)
      fatal($sformatf("case %s: no room for another codeword", case_name));
    desc_mem[desc_lines]     = {4'h0, 32'd0, 16'h0500, 11'd5, 4'd5};
    desc_mem[desc_lines + 1] = {4'h1, 64'h0000_0000_F800_0000};
    llr_mem[llr_lines]       = {4'h1, rand32(), rand32(), rand32(), rand32()};
    out_mem[out_lines]       = {4'b0101, 64'd0};
    cw_desc_first[cw] = desc_lines;
    cw_desc_beats[cw] = 2;
    cw_llr_first[cw]  = llr_lines;
    cw_llr_beats[cw]  = 1;
    cw_out_first[cw]  = out_lines;
    cw_out_beats[cw]  = 1;
    cw_model[cw]      = 0;
    cw_n[cw]          = 5;
    cw_k[cw]          = 5;
    cw_tag[cw]        = 16'h0500;
    cw_refused[cw]    = 1'b1;
    cw_crc_ok[cw]     = 1'b0;
    desc_lines += 2;
    llr_lines  += 1;
    out_lines  += 1;
    cw_count++;
  endtask

  // Refused descriptors owed a codeword, as the testbench sees them. The
  // plan holds the refusals first and codewords arrive in order.
  function automatic int owed_codewords(input int refusals);
    int headers;
    int codewords;
    headers   = desc_entry + (desc_beat > 0 ? 1 : 0);
    headers   = headers < refusals ? headers : refusals;
    codewords = llr_entry < refusals ? llr_entry : refusals;
    return headers > codewords ? headers - codewords : 0;
  endfunction

  // The descriptors run with the LLRs held back until the descriptor source
  // has stalled, then the LLR codewords follow one beat a cycle. desc_ready
  // is judged against the count owed in the cycle before each edge.
  task automatic refusals_ahead(input int refusal, input int refusals, input int good [3], input int good_count,
                                input string what);
    int     headers;
    int     expected;
    int     quiet;
    int     owed_then;
    bit     header_then;
    int     last_entry;
    int     last_beat;
    bit     ready_fail;
    bit     released;
    longint start;
    plan_clear();
    for (int i = 0; i < refusals; i++)
      plan_add(refusal);
    for (int i = 0; i < good_count; i++)
      plan_add(good[i]);
    llr_pause = 1'b1;
    stream_start();

    start       = cycle;
    quiet       = 0;
    owed_then   = 0;
    header_then = 1'b1;
    ready_fail  = 1'b0;
    released    = 1'b0;
    last_entry  = desc_entry;
    last_beat   = desc_beat;
    while (!stream_done()) begin
      @(clk_sampled);
      if (owed_then >= DISCARD_MAX && header_then && sampled_desc_ready && !ready_fail) begin
        ready_fail = 1'b1;
        fail($sformatf("%s: desc_ready high for a header with %0d refusals owed codewords", what, owed_then));
      end
      owed_then   = owed_codewords(refusals);
      header_then = desc_beat == 0;

      // Descriptors alone until they stall
      if (!released) begin
        quiet      = (desc_entry == last_entry && desc_beat == last_beat) ? quiet + 1 : 0;
        last_entry = desc_entry;
        last_beat  = desc_beat;
        if (quiet == LEAD_QUIET) begin
          headers  = desc_entry + (desc_beat > 0 ? 1 : 0);
          expected = refusals < DISCARD_MAX ? refusals + 1 : DISCARD_MAX;
          if (headers != expected)
            fail($sformatf("%s: %0d headers taken before the first LLR beat, expected %0d", what, headers, expected));
          if (out_entry != (refusals < DISCARD_MAX ? refusals : DISCARD_MAX))
            fail($sformatf("%s: %0d refusals output before the first LLR beat", what, out_entry));
          note($sformatf("%s: descriptors stalled after %0d headers with %0d refusals owed, %0d cycles from the start",
                         what, headers, owed_then, int'(cycle - start)));
          llr_pause = 1'b0;
          released  = 1'b1;
          start     = cycle;
        end
      end

      if (cycle - start > 20 * CW_CYCLES_MAX * (good_count + 1) + 20 * refusals)
        fatal($sformatf("%s: stream stuck at entry %0d of %0d (LLR entry %0d, descriptor entry %0d)",
                        what, out_entry, plan_len, llr_entry, desc_entry));
    end
    note($sformatf("%s: %0d refusals and %0d decoded codewords in %0d cycles after the first LLR beat",
                   what, refusals, good_count, int'(cycle - start)));
  endtask

  task automatic test_refuse_lead();
    int refusal;
    int good [3];
    int found;
    stream_defaults();
    load_case("workload");
    power_on();

    // Decodable codewords of the case whose CRC passes
    found = 0;
    for (int i = 0; i < cw_count; i++) begin
      if (!cw_refused[i] && cw_crc_ok[i] && found < 3) begin
        good[found] = i;
        found++;
      end
    end
    if (found < 3)
      fatal("workload case needs three codewords that pass their CRC");
    add_short_refusal(refusal);

    refusals_ahead(refusal, LEAD_REFUSALS, good, 3, $sformatf("%0d refusals ahead", LEAD_REFUSALS));
    wait_clk(10);
    check_counters($sformatf("%0d refusals ahead", LEAD_REFUSALS));

    // Exactly at the limit the next header waits, one below it is taken
    refusals_ahead(refusal, DISCARD_MAX, '{good[1], 0, 0}, 1, $sformatf("%0d refusals ahead", DISCARD_MAX));
    refusals_ahead(refusal, DISCARD_MAX - 1, '{good[2], 0, 0}, 1, $sformatf("%0d refusals ahead", DISCARD_MAX - 1));
    wait_clk(10);
    check_counters("refuse_lead");
  endtask

  task automatic test_backpressure();
    int longest;
    int follow;
    load_case("small");
    power_on();
    plan_clear();
    plan_case(2);
    ready_mode = READY_LOW;
    stream_start();

    // Long stalls with short pulses between them
    wait_clk(3000);
    ready_mode = READY_RANDOM;
    ready_pct  = 3;
    wait_clk(1500);
    ready_mode = READY_LOW;
    wait_clk(2500);
    ready_pct  = 5;
    ready_mode = READY_RANDOM;
    wait_clk(1500);
    ready_mode = READY_LOW;
    wait_clk(1200);
    ready_pct  = 50;
    ready_mode = READY_RANDOM;
    stream_wait(100000, "backpressure");
    wait_clk(10);
    check_counters("backpressure");

    // Multi-beat outputs, in case the small case has none
    load_case("mixed");
    plan_clear();
    for (int pass = 0; pass < 2; pass++) begin
      int pick;
      pick = -1;
      for (int i = 0; i < cw_count; i++)
        if (!cw_refused[i] && cw_out_beats[i] > 1 && (pick < 0 || cw_llr_beats[i] < cw_llr_beats[pick]) &&
            (plan_len == 0 || plan_cw[0] != i))
          pick = i;
      if (pick >= 0)
        plan_add(pick);
    end
    if (plan_len == 0)
      fatal("mixed case has no multi-beat output");
    ready_pct  = 4;
    ready_mode = READY_RANDOM;
    stream_start();
    wait_clk(1500);
    ready_mode = READY_LOW;
    wait_clk(2000);
    ready_mode = READY_RANDOM;
    stream_wait(100000, "backpressure on multi-beat outputs");
    wait_clk(10);
    check_counters("backpressure end");

    // The longest output twice, each held back until all its beats wait,
    // with a one-beat codeword between them to move the queue's start
    longest = -1;
    for (int i = 0; i < cw_count; i++)
      if (!cw_refused[i] && (longest < 0 || cw_out_beats[i] > cw_out_beats[longest]))
        longest = i;
    if (longest < 0 || cw_out_beats[longest] < 16)
      fatal("mixed case has no 16-beat output");
    follow = -1;
    for (int i = 0; i < cw_count; i++)
      if (!cw_refused[i] && cw_out_beats[i] == 1 && (follow < 0 || cw_llr_beats[i] < cw_llr_beats[follow]))
        follow = i;
    if (follow < 0)
      fatal("mixed case has no one-beat output");
    plan_clear();
    plan_add(longest);
    plan_add(follow);
    plan_add(longest);
    stream_start();
    for (int e = 0; e < 3; e += 2) begin
      ready_mode = READY_LOW;
      while (!(out_entry == e && sampled_dec_valid))
        @(clk_sampled);
      wait_clk(300);
      ready_pct  = 10;
      ready_mode = READY_RANDOM;
      while (!(out_entry == e && out_beat >= cw_out_beats[longest] / 2))
        @(clk_sampled);
      ready_mode = READY_LOW;
      wait_clk(400);
      ready_pct  = 60;
      ready_mode = READY_RANDOM;
      while (out_entry == e)
        @(clk_sampled);
      ready_mode = READY_ALWAYS;
      while (out_entry < e + 2 && !stream_done())
        @(clk_sampled);
    end
    stream_wait(100000, "backpressure on a 16-beat output");
    wait_clk(10);
    check_counters("backpressure on a 16-beat output");
  endtask

  task automatic test_regport();
    logic [31:0] patterns [12];
    logic [31:0] data;
    logic [31:0] readonly_value [9];
    logic [7:0]  unmapped [14];
    int          status_reads;
    load_case("small");
    power_on();
    plan_clear();
    plan_case();
    llr_gap_pct  = 20;
    desc_gap_pct = 20;
    ready_mode   = READY_RANDOM;
    ready_pct    = 80;

    fork
      run_traffic("regport");
      begin
        // Status while the stream runs
        status_reads = 0;
        while (status_reads < 40) begin
          status_read(data, "STATUS during traffic");
          if (data[6:3] != 0)
            fail($sformatf("STATUS %h shows MBIST state with no test run", data));
          status_reads++;
          wait_clk(rand_range(0, 60));
        end
        note($sformatf("regport: %0d STATUS reads during traffic, %0d of them with a steady stream state",
                       status_reads, status_exact));
        if (status_exact < 3)
          fail("too few STATUS reads with a steady stream state");

        // Identification, back to back
        for (int i = 0; i < 3; i++)
          reg_expect(A_ID, ID_VALUE, "ID");

        // Scratch patterns
        patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678, 32'hEDCB_A987,
                     32'h0000_FFFF, 32'hFFFF_0000, 32'h8000_0001, 32'h7FFF_FFFE, rand32(), rand32()};
        foreach (patterns[i]) begin
          reg_write_word(A_SCRATCH, patterns[i]);
          reg_expect(A_SCRATCH, patterns[i], "SCRATCH pattern");
        end
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          reg_write_word(A_SCRATCH, 32'd1 << bit_index);
          reg_expect(A_SCRATCH, 32'd1 << bit_index, "SCRATCH walking one");
        end
        for (int i = 0; i < 16; i++) begin
          reg_write_word(A_SCRATCH, 32'h0101_0101 * i);
          reg_expect(A_SCRATCH, 32'h0101_0101 * i, "SCRATCH back to back");
          reg_expect(A_ID, ID_VALUE, "ID back to back");
        end
        reg_write_word(A_SCRATCH, 32'hC3C3_3C3C);

        // Unmapped addresses, including aliases of mapped ones
        unmapped = '{8'h0A, 8'h0B, 8'h0F, 8'h10, 8'h19, 8'h29, 8'h49, 8'h89, 8'h80, 8'h81, 8'h85, 8'hC9, 8'hF0, 8'hFF};
        foreach (unmapped[i])
          reg_expect(unmapped[i], 32'd0, "unmapped address");
        foreach (unmapped[i])
          reg_write_word(unmapped[i], 32'h3C3C_C3C3 ^ {24'd0, unmapped[i]});
        reg_expect(A_SCRATCH, 32'hC3C3_3C3C, "SCRATCH after writes to unmapped addresses");
        foreach (unmapped[i])
          reg_expect(unmapped[i], 32'd0, "unmapped address after a write");

        // MBIST_CTRL fields without a start
        reg_write_word(A_MBIST_CTRL, 32'hFFFF_FF02);
        reg_expect(A_MBIST_CTRL, 32'h0000_1F02, "MBIST_CTRL read back");
        reg_write_word(A_MBIST_CTRL, 32'h0000_1500);
        reg_expect(A_MBIST_CTRL, 32'h0000_1500, "MBIST_CTRL read back");
        reg_write_word(A_MBIST_CTRL, 32'h0000_0000);
        reg_expect(A_MBIST_CTRL, 32'h0000_0000, "MBIST_CTRL read back");
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    wait_clk(20);

    // Read-only registers ignore writes
    for (int a = 0; a < 9; a++)
      reg_read(8'(a), readonly_value[a]);
    reg_write_word(A_ID, ~ID_VALUE);
    reg_write_word(A_STATUS, 32'hFFFF_FFFF);
    for (int a = 3; a < 9; a++)
      reg_write_word(8'(a), ~readonly_value[a]);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_expect(A_STATUS, 32'd0, "STATUS after a write");
    for (int a = 3; a < 9; a++)
      reg_expect(8'(a), readonly_value[a], "read-only register after a write");
    reg_expect(A_SCRATCH, 32'hC3C3_3C3C, "SCRATCH after writes to read-only registers");
    check_counters("regport");
    note($sformatf("regport: %0d codewords, %0d accesses, longest %0d reg_clk cycles", done_count, reg_accesses, reg_latency_max));
    note($sformatf("regport: reg_rdata held after %0d reads until an acknowledge with other data", read_holds));
    if (read_holds < 40)
      fail($sformatf("reg_rdata hold checked after only %0d reads", read_holds));
  endtask

  task automatic test_mbist_idle();
    logic [31:0] status;
    load_case("short");
    power_on();
    wait_clk(50);
    status_read(status, "idle after reset");
    if (status != 0)
      fail($sformatf("STATUS %h after reset, expected 0", status));

    // Codeword offered as soon as the inputs close
    plan_clear();
    plan_case();
    fork
      run_mbist(CTRL_START, PASS_ALL, "MBIST from idle");
      begin
        int falls;
        falls = desc_falls;
        while (desc_falls == falls)
          @(clk_sampled);
        stream_start();
      end
    join
    $display("FIGURE mbist_cycles %0d", mbist_cycles_reg);
    if (mbist_cycles_reg > MBIST_GOAL)
      fail($sformatf("MBIST_CYCLES %0d above %0d", mbist_cycles_reg, MBIST_GOAL));
    for (int e = 0; e < plan_len; e++)
      if (llr_started[e] && llr_first_cycle[e] < mbist_llr_rise)
        fail($sformatf("LLR beat of entry %0d accepted during the test", e));
    stream_wait(50000, "decode after MBIST");
    wait_clk(10);
    check_counters("after MBIST");
  endtask

  task automatic test_mbist_busy();
    logic [31:0] status;
    int          latency;
    int          offsets [9];
    int          granted;
    int          refused_starts;
    int          largest;
    load_case("small");
    power_on();
    read_mbist_results("before the starts");

    // A codeword decoding and the next one half loaded
    plan_clear();
    largest = 0;
    for (int i = 1; i < cw_count; i++)
      if (cw_llr_beats[i] > cw_llr_beats[largest])
        largest = i;
    plan_add(largest);
    for (int i = 0; i < cw_count; i++)
      if (i != largest)
        plan_add(i);
    llr_stop_entry = 1;
    llr_stop_beat  = cw_llr_beats[plan_cw[1]] / 2;
    ready_mode     = READY_LOW;
    stream_start();
    while (!(header_done[0] && llr_entry == 1 && llr_beat == llr_stop_beat))
      @(clk_sampled);
    expect_refused("start with a codeword decoding and one loading");
    if (sampled_dec_valid)
      note("first start refused after the decoding codeword had its output ready");
    llr_stop_entry = -1;
    ready_mode     = READY_RANDOM;
    ready_pct      = 60;
    stream_wait(100000, "traffic after a refused start");
    clear_refused("after the first refusal");

    // A partly loaded LLR codeword with no descriptor
    plan_clear();
    plan_case();
    desc_pause     = 1'b1;
    llr_stop_entry = 0;
    llr_stop_beat  = 1;
    ready_mode     = READY_ALWAYS;
    stream_start();
    while (llr_beat != 1)
      @(clk_sampled);
    wait_clk(4);
    expect_refused("start with a partly loaded LLR codeword");
    clear_refused("partly loaded");

    // One full slot and no descriptor
    llr_stop_entry = 1;
    llr_stop_beat  = 0;
    while (!llr_complete[0])
      @(clk_sampled);
    wait_clk(4);
    expect_refused("start with one slot full");
    clear_refused("one slot full");

    // A descriptor waiting for its LLRs
    desc_pause = 1'b0;
    while (!header_done[1])
      @(clk_sampled);
    wait_clk(10);
    expect_refused("start with a descriptor waiting for LLRs");
    clear_refused("descriptor waiting");

    // Output pending
    ready_mode     = READY_LOW;
    llr_stop_entry = -1;
    while (!(sampled_dec_valid && out_entry == 1))
      @(clk_sampled);
    wait_clk(10);
    expect_refused("start with output pending");
    ready_mode = READY_ALWAYS;
    stream_wait(100000, "traffic after the refused starts");
    clear_refused("output pending");

    // Grant delay from idle, then the start raced against a first LLR beat
    plan_clear();
    plan_add(0);
    wait_clk(20);
    run_mbist(CTRL_START, PASS_ALL, "MBIST between bursts");
    latency = mbist_latency;
    note($sformatf("start write to closed inputs: %0d cycles", latency));
    offsets = '{latency - 8, latency - 5, latency - 4, latency - 3, latency - 2, latency - 1, latency, latency + 1, latency + 3};
    granted        = 0;
    refused_starts = 0;
    foreach (offsets[i]) begin
      int    falls;
      bit    was_granted;
      string what;
      what = $sformatf("start raced with an LLR beat at offset %0d", offsets[i]);
      plan_clear();
      plan_add(0);
      llr_pause  = 1'b1;
      desc_pause = 1'b1;
      stream_start();
      falls = desc_falls;
      fork
        reg_write_word(A_MBIST_CTRL, CTRL_START);
        begin
          longint mark;
          while (!reg_req)
            @(clk_sampled);
          mark = reg_req_cycle;
          while (cycle < mark + longint'(offsets[i]))
            @(clk_sampled);
          llr_pause = 1'b0;
        end
      join
      wait_clk(4);
      was_granted = desc_falls != falls;
      status_read(status, what);
      if (was_granted) begin
        granted++;
        if (llr_started[0] && llr_first_cycle[0] < desc_fall_cycle)
          fail($sformatf("%s: test granted at cycle %0d after an LLR beat was accepted at %0d", what, desc_fall_cycle, llr_first_cycle[0]));
        if (status[ST_REFUSED])
          fail($sformatf("%s: test ran but STATUS %h shows it refused", what, status));
        mbist_wait_done(CTRL_START, what, status);
        reg_expect(A_MBIST_PASS, PASS_ALL, {what, " MBIST_PASS"});
      end else begin
        refused_starts++;
        if (!status[ST_REFUSED])
          fail($sformatf("%s: inputs stayed open but STATUS %h shows no refusal", what, status));
        clear_refused(what);
      end
      desc_pause = 1'b0;
      stream_wait(50000, what);
    end
    note($sformatf("raced starts: %0d granted, %0d refused", granted, refused_starts));
    wait_clk(10);
    check_counters("mbist_busy");
  endtask

  task automatic test_mbist_fault();
    int slice_macro;
    int choices [4];
    load_case("short");
    power_on();
    choices     = '{0, 1, 3, 4};
    slice_macro = 5 * int'(seed % 4) + choices[(seed / 4) % 4];
    run_mbist(CTRL_START | CTRL_INJECT | (32'(slice_macro) << 8), PASS_ALL & ~(32'd1 << slice_macro),
              $sformatf("MBIST with a fault in macro %0d", slice_macro));
    run_mbist(CTRL_START | CTRL_INJECT | (32'd22 << 8), PASS_ALL & ~(32'd1 << 22), "MBIST with a fault in macro 22");

    // Faults in the other macros
    for (int macro = 0; macro < MACROS - 1; macro++)
      if (macro != slice_macro)
        run_mbist(CTRL_START | CTRL_INJECT | (32'(macro) << 8), PASS_ALL & ~(32'd1 << macro),
                  $sformatf("MBIST with a fault in macro %0d", macro));

    run_mbist(CTRL_START, PASS_ALL, "MBIST without a fault");
    plan_clear();
    plan_case();
    stream_start();
    stream_wait(50000, "decode after MBIST");
    wait_clk(10);
    check_counters("mbist_fault");
  endtask

  // A write of MBIST_CTRL once a test is running must leave that test's
  // planted fault as its start named it. A start is refused and sets STATUS
  // bit 5, and a write without bit 0 changes only the fields read back.
  bit mbist_failed = 1'b0;

  task automatic mbist_hold_case(input logic [31:0] first, input logic [31:0] late,
                                 input logic [31:0] expected_pass, input string what);
    logic [31:0] status;
    logic [31:0] running;
    logic [31:0] expected;
    logic [31:0] pass;
    logic [31:0] data;
    int          llr_mark;
    int          desc_mark;
    int          window;
    longint      start;
    running   = (32'd1 << ST_RUNNING) | (32'(mbist_failed) << ST_FAILED);
    llr_mark  = llr_falls;
    desc_mark = desc_falls;
    if (!sampled_llr_ready || !sampled_desc_ready)
      fail($sformatf("%s: inputs not ready before the start", what));
    fork
      watch_inputs();
      begin
        reg_write_word(A_MBIST_CTRL, first);

        // A fault planted at the start is checked against a late write that
        // lands within the first march element, before any compare, so no
        // STATUS read is made between the two writes.
        if (!first[1]) begin
          status_read(status, what);
          if (status != running)
            fail($sformatf("%s: STATUS %h after the start, expected %h", what, status, running));
        end
        reg_write_word(A_MBIST_CTRL, late);
        status_read(status, what);
        expected = running | (32'(late[0]) << ST_REFUSED);
        if (status != expected)
          fail($sformatf("%s: STATUS %h after the write of %h, expected %h", what, status, late, expected));

        // Until bit 3 is 0 and bit 4 is 1
        start = cycle;
        while (status[ST_RUNNING] || !status[ST_DONE]) begin
          if (cycle - start > 4 * MBIST_GOAL)
            fatal($sformatf("%s: MBIST not done after %0d cycles", what, 4 * MBIST_GOAL));
          status_read(status, what);
        end
      end
    join

    // Results of the test that the first write started
    expected = (32'd1 << ST_DONE) | (32'(late[0]) << ST_REFUSED) | (32'(expected_pass != PASS_ALL) << ST_FAILED);
    if (status != expected)
      fail($sformatf("%s: STATUS %h at the end, expected %h", what, status, expected));
    mbist_failed = status[ST_FAILED];
    reg_read(A_MBIST_PASS, pass);
    if (pass != expected_pass)
      fail($sformatf("%s: MBIST_PASS %h, expected %h", what, pass, expected_pass));
    reg_read(A_MBIST_CYCLES, data);
    window = int'(mbist_desc_rise - mbist_desc_fall);
    if (int'(data) < MBIST_MIN || int'(data) > MBIST_MAX)
      fail($sformatf("%s: MBIST_CYCLES %0d outside %0d to %0d", what, data, MBIST_MIN, MBIST_MAX));
    if (llr_falls != llr_mark + 1 || desc_falls != desc_mark + 1)
      fail($sformatf("%s: llr_ready fell %0d times and desc_ready %0d times, expected once each",
                     what, llr_falls - llr_mark, desc_falls - desc_mark));
    if (mbist_desc_rise == 0 || mbist_llr_rise == 0)
      fail($sformatf("%s: inputs not open again after the test", what));
    else if (window > int'(data) + MBIST_WINDOW_TOL || window + MBIST_WINDOW_TOL < int'(data))
      fail($sformatf("%s: inputs closed for %0d cycles, MBIST_CYCLES %0d", what, window, data));
    if (late[0])
      clear_refused(what);
    note($sformatf("%s: STATUS %h, MBIST_PASS %h, MBIST_CYCLES %0d", what, status, pass, data));
  endtask

  task automatic test_mbist_hold();
    stream_defaults();
    load_case("short");
    power_on();
    wait_clk(100);
    mbist_failed = 1'b0;

    // Refused starts with a fault, during a clean test
    mbist_hold_case(CTRL_START, 32'h0000_0403, PASS_ALL, "start with a fault in macro 4 during a clean test");
    mbist_hold_case(CTRL_START, 32'h0000_1603, PASS_ALL, "start with a fault in macro 22 during a clean test");

    // Fault fields written without a start
    mbist_hold_case(CTRL_START, 32'h0000_0402, PASS_ALL, "fault in macro 4 written during a clean test");
    mbist_hold_case(CTRL_START, 32'h0000_0D02, PASS_ALL, "fault in macro 13 written during a clean test");

    // Planted faults kept through later writes
    mbist_hold_case(32'h0000_0403, CTRL_START, PASS_ALL & ~(32'd1 << 4),
                    "start without a fault during a test with a fault in macro 4");
    mbist_hold_case(32'h0000_1503, 32'h0000_0000, PASS_ALL & ~(32'd1 << 21),
                    "write of 0 during a test with a fault in macro 21");
    mbist_hold_case(32'h0000_0B03, 32'h0000_0703, PASS_ALL & ~(32'd1 << 11),
                    "start with a fault in macro 7 during a test with a fault in macro 11");

    plan_clear();
    plan_case();
    stream_start();
    stream_wait(50000, "decode after the MBIST writes");
    wait_clk(10);
    check_counters("mbist_hold");
  endtask

  task automatic test_reset_decoder();
    logic [31:0] pattern;
    logic [31:0] data;
    bit          completed;
    realtime     rise_ns;
    load_case("small");
    power_on();
    plan_clear();
    plan_case();
    llr_gap_pct  = 20;
    desc_gap_pct = 20;
    ready_mode   = READY_RANDOM;
    ready_pct    = 80;

    fork
      run_traffic("stream across rst_n");
      for (int round = 0; round < 4; round++) begin
        pattern = rand32() | 32'd1;
        reg_write_word(A_SCRATCH, pattern);
        reg_expect(A_SCRATCH, pattern, "SCRATCH before rst_n");
        wait_clk(rand_range(50, 1200));

        // A read of SCRATCH raised shortly before or during the reset
        fork
          reg_access(1'b0, A_SCRATCH, '0, data, completed);
          begin
            #(rand_range(0, 600) * 0.1);
            pulse_rst(rand_range(5, 95) / 100.0);
            rise_ns = $realtime;
          end
        join
        if (!completed)
          fail("SCRATCH read across rst_n not served");
        else if (data != (reg_ack_ns < rise_ns ? pattern : 32'd0))
          fail($sformatf("SCRATCH read across rst_n returned %h (ack %s the release)", data, reg_ack_ns < rise_ns ? "before" : "after"));
        wait_recovered();
        reg_expect(A_SCRATCH, 32'd0, "SCRATCH after rst_n");
        reg_expect(A_ID, ID_VALUE, "ID after rst_n");
        if (round == 3)
          traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    note($sformatf("%0d resets, %0d codewords since the last", reset_count - 1, done_count));
    wait_clk(10);
    check_counters("after rst_n");
    end_phase_resets();
  endtask

  // rst_n in the end phase of an N = 256 codeword, each time followed by
  // another decodable codeword of up to N = 256, so that each of them is
  // the first codeword after a reset once
  task automatic end_phase_resets();
    int interrupted;
    int length;
    int offset;
    int rounds;
    load_case("mixed");
    stream_run   = 1'b0;
    llr_gap_pct  = 0;
    desc_gap_pct = 0;
    ready_mode   = READY_ALWAYS;
    interrupted  = -1;
    for (int i = 0; i < cw_count; i++)
      if (!cw_refused[i] && cw_n[i] == 8 && (interrupted < 0 || cw_k[i] > cw_k[interrupted]))
        interrupted = i;
    if (interrupted < 0)
      fatal("mixed case has no decodable N = 256 codeword");

    // Codeword time with the LLRs loaded before the header
    plan_clear();
    plan_add(interrupted, LLR_FREE, 0, DESC_AFTER_LLR);
    stream_start();
    stream_wait(20000, "codeword before the end-phase resets");
    length = int'(out_done_cycle[0] - header_cycle[0]);
    stream_run = 1'b0;

    rounds = 0;
    for (int follow = 0; follow < cw_count; follow++) begin
      string what;
      if (cw_refused[follow] || cw_n[follow] > 8)
        continue;
      // From 30 to 49 cycles before the last beat the reset falls in the
      // CRC steps of the last chunks (Firth-SCL Polar Decoder, section 4.3,
      // rules 8 and 9)
      offset = 30 + (5 * rounds) % 20;
      what   = $sformatf("rst_n %0d cycles before the last beat, then codeword %0d", offset, follow);
      plan_clear();
      plan_add(interrupted, LLR_FREE, 0, DESC_AFTER_LLR);
      stream_start();
      while (!header_done[0])
        @(clk_sampled);
      while (cycle < header_cycle[0] + longint'(length - offset))
        @(clk_sampled);
      if (out_done[0])
        fail($sformatf("%s: interrupted codeword already complete", what));
      stream_run = 1'b0;
      pulse_rst(0.5);
      wait_recovered();
      plan_clear();
      plan_add(follow);
      stream_start();
      stream_wait(20000, what);
      stream_run = 1'b0;
      wait_clk(10);
      check_counters(what);
      rounds++;
    end
    note($sformatf("%0d resets in the end phase of a %0d-cycle codeword", rounds, length));
  endtask

  task automatic test_reset_register();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] unused;
    bit          completed;
    bit          read_done;
    realtime     rise_ns;
    int          took_effect;
    int          abandoned;
    load_case("small");
    power_on();
    plan_clear();
    plan_case();
    llr_gap_pct  = 20;
    desc_gap_pct = 20;
    ready_mode   = READY_RANDOM;
    ready_pct    = 80;

    fork
      run_traffic("stream across reg_rst_n");
      begin
        old_value = 32'h0F0F_0F0F;
        reg_write_word(A_SCRATCH, old_value);
        took_effect = 0;
        abandoned   = 0;
        for (int offset = 0; offset < 14; offset++) begin
          for (int phase = 0; phase < 2; phase++) begin
            new_value = rand32();
            fork
              reg_access(1'b1, A_SCRATCH, new_value, unused, completed);
              begin
                wait (reg_req);
                #(offset * REG_PERIOD_NS + (phase == 0 ? 0.5 : 5.2));
                reg_rst_n = 1'b0;
                #(REG_RST_MIN * REG_PERIOD_NS);
                reg_rst_n = 1'b1;
                rise_ns   = $realtime;
              end
            join
            if ($realtime < rise_ns)
              #(rise_ns - $realtime);

            // First reg_clk cycle after the release
            reg_access(1'b0, A_SCRATCH, '0, data, read_done);
            if (!read_done)
              fail("read in the first cycle after reg_rst_n not served");
            else if (data != old_value && data != new_value)
              fail($sformatf("abandoned write left SCRATCH at %h, neither %h nor %h", data, old_value, new_value));
            else if (completed && data != new_value)
              fail($sformatf("acknowledged write lost by reg_rst_n: SCRATCH %h, written %h", data, new_value));
            if (data == new_value)
              took_effect++;
            if (!completed)
              abandoned++;
            old_value = data;
            reg_expect(A_ID, ID_VALUE, "ID after reg_rst_n");
          end
        end
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    note($sformatf("reg_rst_n during writes: %0d abandoned, %0d took effect, %0d codewords decoded meanwhile",
                   abandoned, took_effect, done_count));
    wait_clk(10);
    check_counters("after reg_rst_n");
    reg_expect(A_SCRATCH, old_value, "SCRATCH at the end");
  endtask

  // Both resets with a given order of falls and of rises
  task automatic both_resets(input int fall_order, input int rise_order);
    real rst_fall;
    real reg_fall;
    real rst_rise;
    real reg_rise;
    real base;
    rst_fall = fall_order == 1 ? 10.0 : 0.0;
    reg_fall = fall_order == 0 ? 10.0 : 0.0;
    rst_rise = rst_fall + RST_MIN_CYCLES * clk_period_ns;
    reg_rise = reg_fall + REG_RST_MIN * REG_PERIOD_NS;
    base     = rst_rise > reg_rise ? rst_rise : reg_rise;
    case (rise_order)
      0: begin
        if (rst_rise >= reg_rise)
          reg_rise = rst_rise + 7.3;
      end
      1: begin
        if (reg_rise >= rst_rise)
          rst_rise = reg_rise + 7.3;
      end
      default: begin
        rst_rise = base;
        reg_rise = base;
      end
    endcase
    fork
      begin
        #(rst_fall);
        rst_n = 1'b0;
        #(rst_rise - rst_fall);
        rst_n = 1'b1;
      end
      begin
        #(reg_fall);
        reg_rst_n = 1'b0;
        #(reg_rise - reg_fall);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // rst_n alone from an idle decoder, with the sampled edges until the
  // inputs close and, after the release, until both are open again
  task automatic measure_reset(input string what, output int close_edges, output int open_edges);
    int edges;
    while (!(sampled_llr_ready && sampled_desc_ready && !in_flight))
      @(clk_sampled);
    #(0.5 * clk_period_ns);
    rst_n = 1'b0;
    close_edges = 0;
    for (edges = 1; edges <= RST_MIN_CYCLES; edges++) begin
      @(clk_sampled);
      if (sampled_dec_valid)
        fail($sformatf("%s: dec_valid high at edge %0d of rst_n", what, edges));
      if (close_edges == 0 && !sampled_llr_ready && !sampled_desc_ready)
        close_edges = edges;
      if (close_edges != 0 && (sampled_llr_ready || sampled_desc_ready))
        fail($sformatf("%s: an input opened again at edge %0d of rst_n", what, edges));
    end
    #(0.5 * clk_period_ns);
    rst_n = 1'b1;
    open_edges = 0;
    for (edges = 1; edges <= 4 * READY_RISE_MAX && open_edges == 0; edges++) begin
      @(clk_sampled);
      if (sampled_llr_ready && sampled_desc_ready)
        open_edges = edges;
    end
    if (close_edges == 0 || open_edges == 0)
      fail($sformatf("%s: inputs closed at edge %0d and opened at edge %0d of the reset", what, close_edges, open_edges));
    wait_recovered();
  endtask

  // Clk edges are numbered from a reg_clk edge, 1 being the first clk edge
  // after it. A clk edge within half a picosecond of it samples the old
  // value and is numbered 0, like the edges before it.
  function automatic int clk_index(input realtime reg_edge_ns);
    if ($realtime <= reg_edge_ns + 0.0005)
      return -int'($floor((reg_edge_ns - $realtime) / clk_period_ns + 0.0005));
    return int'($ceil(($realtime - reg_edge_ns) / clk_period_ns - 0.0005));
  endfunction

  // Writes of SCRATCH abandoned by reg_rst_n, falling 0.4 clk periods after
  // clk edge k as numbered from the reg_clk edge that registers reg_req.
  // Returns the first k at which the write still takes effect.
  task automatic abandon_sweep(input string what, output int first_taken);
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] data;
    logic [31:0] unused;
    bit          completed;
    bit          taken;
    first_taken = ABANDON_LAST + 1;
    reg_read(A_SCRATCH, previous);
    for (int offset = ABANDON_FIRST; offset <= ABANDON_LAST; offset++) begin
      pattern = rand32();
      if (pattern == previous)
        pattern = ~previous;
      fork
        reg_access(1'b1, A_SCRATCH, pattern, unused, completed);
        begin
          realtime request_edge_ns;
          wait (reg_req);
          request_edge_ns = master_edge_ns + REG_PERIOD_NS;
          @(posedge clk);
          while (clk_index(request_edge_ns) < offset)
            @(posedge clk);
          #(0.4 * clk_period_ns);
          reg_rst_n = 1'b0;
          #(REG_RST_MIN * REG_PERIOD_NS);
          reg_rst_n = 1'b1;
        end
      join

      reg_read(A_SCRATCH, data);
      taken = data == pattern;
      if (!taken && data != previous)
        fail($sformatf("%s, edge %0d: SCRATCH %h, neither %h nor %h", what, offset, data, previous, pattern));
      else if (completed && !taken)
        fail($sformatf("%s, edge %0d: acknowledged write lost", what, offset));
      else if (!taken && first_taken <= ABANDON_LAST)
        fail($sformatf("%s, edge %0d: write lost, though it took effect from edge %0d", what, offset, first_taken));
      if (taken && first_taken > ABANDON_LAST)
        first_taken = offset;
      previous = data;
    end
    if (first_taken == ABANDON_FIRST || first_taken > ABANDON_LAST)
      fail($sformatf("%s: no edge between %0d and %0d divides lost and completed writes",
                     what, ABANDON_FIRST, ABANDON_LAST));
  endtask

  // Resets from the pins in test mode. test_mode changes only while both
  // resets are held, as a tester sets it before a test.
  task automatic test_mode_resets();
    logic [31:0] pattern;
    int          close_func;
    int          open_func;
    int          close_test;
    int          open_test;
    int          taken_func;
    int          taken_test;
    stream_run = 1'b0;
    measure_reset("functional reset", close_func, open_func);
    if (close_func != RESET_ACT_EDGE + 1)
      fail($sformatf("functional reset: inputs closed at edge %0d, expected %0d", close_func, RESET_ACT_EDGE + 1));
    abandon_sweep("reg_rst_n in a write", taken_func);

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(4);
    test_mode = 1'b1;
    wait_clk(RST_MIN_CYCLES);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_recovered();
    reg_expect(A_ID, ID_VALUE, "ID in test mode");
    reg_expect(A_SCRATCH, 32'd0, "SCRATCH in test mode");

    // With the synchronizers bypassed the inputs close two edges earlier
    // (the plain flops) and open at least four earlier (all four stages)
    measure_reset("reset in test mode", close_test, open_test);
    if (close_test != close_func - 2)
      fail($sformatf("reset in test mode: inputs closed at edge %0d, expected %0d", close_test, close_func - 2));
    if (open_test > open_func - 4)
      fail($sformatf("reset in test mode: inputs opened at edge %0d of the release, %0d in functional mode",
                     open_test, open_func));
    note($sformatf("inputs close at edge %0d and open at edge %0d of rst_n, %0d and %0d in test mode",
                   close_func, open_func, close_test, open_test));

    pattern = rand32();
    reg_write_word(A_SCRATCH, pattern);
    reg_expect(A_SCRATCH, pattern, "SCRATCH in test mode");
    plan_clear();
    plan_case();
    stream_start();
    stream_wait(50000, "stream in test mode");
    stream_run = 1'b0;
    wait_clk(10);
    check_counters("test mode");

    // reg_rst_n from its pin
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1'b0;
    #(REG_RST_MIN * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    reg_expect(A_SCRATCH, pattern, "SCRATCH after reg_rst_n in test mode");

    // In functional mode the two plain flops of the synchronizer hold off
    // the reset of the crossing's clk side for two more edges. The first
    // fall that lets the write through must then come two edges earlier.
    abandon_sweep("reg_rst_n in a write in test mode", taken_test);
    if (taken_func != taken_test - SYNC_PLAIN_EDGES)
      fail($sformatf("reg_rst_n in a write: taken from clk edge %0d, %0d in test mode, expected %0d edges apart",
                     taken_func, taken_test, SYNC_PLAIN_EDGES));
    note($sformatf("a write abandoned by reg_rst_n takes effect from clk edge %0d, %0d in test mode",
                   taken_func, taken_test));

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(4);
    test_mode = 1'b0;
    #(RST_MIN_CYCLES * clk_period_ns + REG_RST_MIN * REG_PERIOD_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_recovered();
    reg_expect(A_SCRATCH, 32'd0, "SCRATCH after leaving test mode");
  endtask

  task automatic test_reset_both();
    logic [31:0] pattern;
    logic [31:0] data;
    bit          completed;
    load_case("short");
    power_on();
    llr_gap_pct  = 10;
    desc_gap_pct = 10;
    ready_mode   = READY_RANDOM;
    ready_pct    = 80;
    for (int fall_order = 0; fall_order < 3; fall_order++) begin
      for (int rise_order = 0; rise_order < 3; rise_order++) begin
        string what;
        what = $sformatf("both resets, fall order %0d, rise order %0d", fall_order, rise_order);
        pattern = rand32();
        reg_write_word(A_SCRATCH, pattern);
        plan_clear();
        plan_case();
        stream_start();
        wait_clk(rand_range(20, 300));
        fork
          begin
            @(posedge clk);
            #(rand_range(10, 90) / 100.0 * clk_period_ns);
            both_resets(fall_order, rise_order);
          end
          begin
            #(rand_range(0, 200) * 0.1);
            reg_access(1'b0, A_ID, '0, data, completed);
            if (completed && data != ID_VALUE)
              fail($sformatf("%s: ID read %h", what, data));
          end
        join
        wait_recovered();
        reg_expect(A_SCRATCH, 32'd0, {what, ": SCRATCH"});
        reg_write_word(A_SCRATCH, ~pattern);
        reg_expect(A_SCRATCH, ~pattern, {what, ": SCRATCH write"});
        reg_expect(A_ID, ID_VALUE, {what, ": ID"});
        stream_wait(50000, what);
        wait_clk(10);
        check_counters(what);
      end
    end
    test_mode_resets();
    plan_clear();
    plan_case();
    stream_start();
    stream_wait(50000, "stream after test mode");
    wait_clk(10);
    check_counters("after test mode");
  endtask

  task automatic test_reset_random();
    logic [31:0] pattern;
    for (int round = 0; round < 2; round++) begin
      int  rst_len;
      int  reg_len;
      real rst_start;
      real reg_start;
      checks_on     = 1'b0;
      reg_checks_on = 1'b0;
      stream_run    = 1'b0;
      junk_mode     = 1'b1;
      reg_junk      = 1'b1;
      fork
        begin
          int junk_cycles;
          junk_cycles = rand_range(100, 1500);
          repeat (junk_cycles) @(posedge clk);
          junk_mode = 1'b0;
          reg_junk  = 1'b0;
        end
        begin
          while (reg_junk) begin
            @(posedge reg_clk);
            #(REG_DRIVE_NS);
            if (reg_junk) begin
              reg_req   = chance(50);
              reg_write = chance(50);
              reg_addr  = chance(80) ? 8'(rand_range(0, 10)) : 8'(rand32());
              reg_wdata = rand32();
            end
          end
        end
      join
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      reg_req   = 1'b0;
      reg_write = 1'b0;

      // Resets of random lengths and overlap
      rst_len   = RST_MIN_CYCLES + rand_range(1, 200);
      reg_len   = REG_RST_MIN + rand_range(1, 30);
      rst_start = rand_range(0, 300) * 0.1;
      reg_start = rand_range(0, 300) * 0.1;
      fork
        begin
          #(rst_start);
          rst_n = 1'b0;
          #(rst_len * clk_period_ns);
          rst_n = 1'b1;
        end
        begin
          #(reg_start);
          reg_rst_n = 1'b0;
          #(reg_len * REG_PERIOD_NS);
          reg_rst_n = 1'b1;
        end
      join
      note($sformatf("random start %0d: rst_n low %0d cycles, reg_rst_n low %0d cycles", round, rst_len, reg_len));
      if (!checks_on || !reg_checks_on)
        fatal("resets did not reach the checks");
      wait_recovered();
      $asserton(0, dut);

      // Clean traffic
      if (round == 0)
        load_case("small");
      reg_expect(A_ID, ID_VALUE, "ID after the random start");
      reg_expect(A_SCRATCH, 32'd0, "SCRATCH after the random start");
      check_counters("after the random start");
      pattern = rand32();
      reg_write_word(A_SCRATCH, pattern);
      reg_expect(A_SCRATCH, pattern, "SCRATCH after the random start");
      plan_clear();
      plan_case();
      llr_gap_pct  = 20;
      desc_gap_pct = 20;
      ready_mode   = READY_RANDOM;
      ready_pct    = 80;
      stream_start();
      stream_wait(100000, "stream after the random start");
      wait_clk(10);
      check_counters("stream after the random start");
    end
  endtask

  task automatic test_reset_crossing();
    logic [31:0] pattern;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] unused;
    bit          completed;
    realtime     rise_ns;
    int          transfer_clk;
    int          transfer_reg;
    int          after_release;
    int          took_effect;
    load_case("short");
    power_on();

    // Length of one write in both clocks
    reg_write_word(A_SCRATCH, 32'h1111_1111);
    transfer_clk = int'(($realtime - reg_req_ns) / clk_period_ns) + 2;
    transfer_reg = int'(($realtime - reg_req_ns) / REG_PERIOD_NS) + 1;
    note($sformatf("one write takes %0d clk or %0d reg_clk cycles", transfer_clk, transfer_reg));

    // rst_n in every clk cycle of a write
    after_release = 0;
    for (int offset = 0; offset <= transfer_clk; offset++) begin
      pattern = rand32() | 32'd1;
      fork
        reg_access(1'b1, A_SCRATCH, pattern, unused, completed);
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk);
          #(0.4 * clk_period_ns);
          rst_n = 1'b0;
          #(RST_MIN_CYCLES * clk_period_ns);
          rst_n   = 1'b1;
          rise_ns = $realtime;
        end
      join
      if (!completed)
        fail($sformatf("write with rst_n at offset %0d not served", offset));
      wait_recovered();
      if (reg_ack_ns > rise_ns)
        after_release++;
      reg_expect(A_SCRATCH, reg_ack_ns > rise_ns ? pattern : 32'd0,
                 $sformatf("SCRATCH after rst_n at clk offset %0d of a write (ack %s the release)",
                           offset, reg_ack_ns > rise_ns ? "after" : "before"));
      reg_expect(A_ID, ID_VALUE, "ID after rst_n in a transfer");
    end
    note($sformatf("rst_n during a write: %0d of %0d writes served after the release", after_release, transfer_clk + 1));

    // reg_rst_n in every reg_clk cycle of a write
    reg_write_word(A_SCRATCH, 32'h2222_2222);
    previous    = 32'h2222_2222;
    took_effect = 0;
    for (int offset = 0; offset <= transfer_reg; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        pattern = rand32();
        fork
          reg_access(1'b1, A_SCRATCH, pattern, unused, completed);
          begin
            wait (reg_req);
            #(offset * REG_PERIOD_NS + (phase == 0 ? 0.5 : 5.2));
            reg_rst_n = 1'b0;
            #(REG_RST_MIN * REG_PERIOD_NS);
            reg_rst_n = 1'b1;
            rise_ns   = $realtime;
          end
        join
        if ($realtime < rise_ns)
          #(rise_ns - $realtime);
        reg_read(A_SCRATCH, data);
        if (data != previous && data != pattern)
          fail($sformatf("reg_rst_n at offset %0d: SCRATCH %h, neither %h nor %h", offset, data, previous, pattern));
        else if (completed && data != pattern)
          fail($sformatf("reg_rst_n at offset %0d: acknowledged write lost", offset));
        if (data == pattern)
          took_effect++;
        previous = data;
        reg_expect(A_ID, ID_VALUE, "ID after reg_rst_n in a transfer");
      end
    end
    note($sformatf("reg_rst_n during a write: %0d of %0d writes took effect", took_effect, 2 * (transfer_reg + 1)));

    // Traffic still decodes
    plan_clear();
    plan_case();
    stream_start();
    stream_wait(50000, "stream after the crossing resets");
    wait_clk(10);
    check_counters("reset_crossing");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic int unsigned name_hash(input string text);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ int'(text[i])) * 32'h0100_0193;
    return hash;
  endfunction

  // A run may chain tests, with commas between their names. Its seed is
  // that of the first, so that a test keeps its stimulus when others follow.
  localparam int MAX_TESTS = 4;

  string tests [MAX_TESTS];
  int    test_count = 0;

  task automatic split_tests();
    int first;
    first      = 0;
    test_count = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (test_count == MAX_TESTS)
          fatal($sformatf("more than %0d tests in '%s'", MAX_TESTS, test_name));
        tests[test_count] = test_name.substr(first, i - 1);
        test_count++;
        first = i + 1;
      end
    end
  endtask

  function automatic real test_cycles(input string name);
    case (name)
      "workload": return 150000;
      "mixed":    return 450000;
      default:    return 250000;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "mixed":          test_mixed();
      "backpressure":   test_backpressure();
      "regport":        test_regport();
      "mbist_idle":     test_mbist_idle();
      "mbist_busy":     test_mbist_busy();
      "mbist_fault":    test_mbist_fault();
      "mbist_hold":     test_mbist_hold();
      "refuse_lead":    test_refuse_lead();
      "reset_decoder":  test_reset_decoder();
      "reset_register": test_reset_register();
      "reset_both":     test_reset_both();
      "reset_random":   test_reset_random();
      "reset_crossing": test_reset_crossing();
      default:          fatal($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin : main
    real   watchdog_cycles;
    string text;
    void'($value$plusargs("test=%s", test_name));
    split_tests();
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if ($value$plusargs("case_dir=%s", text))
      case_dir = text;
    void'($value$plusargs("error_prints=%d", print_limit));
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(tests[0]) % 1000;
    rng_state = name_hash(tests[0]) ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;

    // reg_clk phase must not be a multiple of the clk period
    drive_ns     = 0.2 * clk_period_ns;
    reg_phase_ns = 1.3 + (seed % 61) * 0.1237;
    while (reg_phase_ns / clk_period_ns - $floor(reg_phase_ns / clk_period_ns) < 0.1 ||
           reg_phase_ns / clk_period_ns - $floor(reg_phase_ns / clk_period_ns) > 0.9)
      reg_phase_ns = reg_phase_ns + 0.1;
    note($sformatf("test %s, seed %0d, clk %0.4f ns, reg_clk 10 ns from %0.3f ns", test_name, seed, clk_period_ns, reg_phase_ns));

    // The design's own assertions judge state that only a reset defines,
    // and every register may start at random.
    $assertoff(0, dut);

    watchdog_cycles = 0;
    for (int i = 0; i < test_count; i++)
      watchdog_cycles += test_cycles(tests[i]);

    fork
      run_clk();
      run_reg_clk();
      run_clk_bench();
      run_reg_bench();
    join_none

    fork
      begin
        #(watchdog_cycles * clk_period_ns);
        fatal($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, longint'(watchdog_cycles)));
      end
    join_none

    for (int i = 0; i < test_count; i++)
      run_test(tests[i]);
    note($sformatf("%0d clk cycles, %0d register accesses, longest access %0d reg_clk cycles",
                   cycle, reg_accesses, reg_latency_max));
    finish_bench();
  end

endmodule
