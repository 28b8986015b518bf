// ============================================================================
// scan_shift_tb.sv
// Scan chain flush on a placed or routed netlist
// ============================================================================

`timescale 1ns/100fs

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // The level's sizes come from its chain list: SCAN_WIDTH, CHAINS and
  // MAX_LENGTH
  `include "scan_sizes.svh"

  localparam real  SHIFT_HALF_NS = 5.0;
  localparam int   MARGIN        = 64;
  localparam int   CYCLES        = MAX_LENGTH + MARGIN;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   clk     = 1'b0;
  logic [SCAN_WIDTH-1:0]  scan_in = '0;
  logic [SCAN_WIDTH-1:0]  scan_out;

  int chain_in        [CHAINS];
  int chain_out       [CHAINS];
  int chain_length    [CHAINS];
  int chain_inversion [CHAINS];

  // The level's instance, with every clock port on clk, and the task
  // load_chains
  `include "scan_level.svh"

  always #(SHIFT_HALF_NS) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic pattern  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Each chain gets its own LFSR sequence
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1D87_2B41 ^ (32'(chain_in[chain]) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  // The bit driven before edge k is observed after edge k + length - 1
  task automatic shift_all();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain_in[chain]] = pattern[chain][cycle];
      end
      @(posedge clk);
      #(SHIFT_HALF_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain_out[chain]];
      end
    end
  endtask

  // ==========================================================================
  // Judge
  // ==========================================================================

  // The smallest delay at which the output follows the input, straight or
  // inverted, over every cycle after it
  task automatic measure(input int chain, output int length, output int inversion);
    bit straight;
    bit inverted;
    length    = -1;
    inversion = -1;
    for (int delay = 0; delay + MARGIN <= CYCLES && length < 0; delay++) begin
      straight = 1'b1;
      inverted = 1'b1;
      for (int cycle = delay; cycle < CYCLES; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - delay]) begin
          straight = 1'b0;
        end
        if (observed[chain][cycle] !== ~pattern[chain][cycle - delay]) begin
          inverted = 1'b0;
        end
      end
      if (straight || inverted) begin
        length    = delay + 1;
        inversion = inverted;
      end
    end
  endtask

  function automatic string label(input int chain);
    string text;
    if (chain_in[chain] == chain_out[chain]) begin
      text = $sformatf("chain %0d", chain_in[chain]);
    end else begin
      text = $sformatf("chain %0d to %0d", chain_in[chain], chain_out[chain]);
    end
    return text;
  endfunction

  function automatic string sense(input int inverting);
    string text;
    text = inverting ? "inverting" : "non-inverting";
    return text;
  endfunction

  int length;
  int inversion;
  int failures  = 0;
  int flops     = 0;
  int unknown;

  initial begin
    load_chains();
    make_patterns();
    shift_all();

    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, inversion);
      flops = flops + chain_length[chain];
      if (length == chain_length[chain] && inversion == chain_inversion[chain]) begin
        $display("%s: %0d flops, %s, as listed", label(chain), length, sense(inversion));
      end else begin
        failures = failures + 1;
        unknown = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
            unknown = unknown + 1;
          end
        end
        if (length < 0) begin
          $display("%s: FAIL no delay matches (listed %0d flops), %0d of %0d outputs X or Z",
                   label(chain), chain_length[chain], unknown, CYCLES);
        end else begin
          $display("%s: FAIL measured %0d flops %s, listed %0d flops %s", label(chain), length,
                   sense(inversion), chain_length[chain], sense(chain_inversion[chain]));
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
