// ============================================================================
// polar_pkg.sv
// Shared sizes and command encoding
// ============================================================================

package polar_pkg;

  // Sizing
  localparam int FG_PER_SLICE   = 8;
  localparam int FG_PER_PATH    = FG_PER_SLICE / 2;
  localparam int PATHS          = 8;
  localparam int SLICES         = 4;
  localparam int LLR_BITS       = 8;
  localparam int LANE_BITS      = 128;
  localparam int CHUNK_BITS     = 32;
  localparam int PM_BITS        = 16;
  localparam int MAG_BITS       = 7;
  localparam int POS_BITS       = 9;
  localparam int SUM_BITS       = 16;
  localparam int MAX_LEAVES     = 256;
  localparam int MACROS         = 23;

  // Scan chains: 8 a slice, 20 in the list manager (its 7,961 flops need at
  // least 18 chains of 450), 8 at the top
  localparam int SCAN_CHAINS    = 8;
  localparam int LM_SCAN_CHAINS = 20;
  localparam int TOP_OWN_CHAINS = 8;
  localparam int TOP_CHAINS     = 4 * SCAN_CHAINS + LM_SCAN_CHAINS + TOP_OWN_CHAINS;

  // Schedule latencies, counted from the command output register
  localparam int LAT_MACRO_READ = 3;
  localparam int LAT_XBAR_SEL   = 3;
  localparam int LAT_CHAN       = 5;
  localparam int LAT_OPERAND    = 6;
  localparam int LAT_FG_OUT     = 7;
  localparam int LAT_WRITE      = 9;
  localparam int READ_DISTANCE  = 7;
  localparam int BYPASS_DIST    = 2;
  localparam int LAT_CAND       = 11;
  localparam int LAT_FIRST_SORT = 14;
  localparam int SORT_LOOP      = 4;
  localparam int LAT_BITS       = 9;

  // Command opcodes
  localparam logic [2:0] OP_F       = 3'd0;
  localparam logic [2:0] OP_G       = 3'd1;
  localparam logic [2:0] OP_CLOSE_G = 3'd2;
  localparam logic [2:0] OP_CLOSE_L = 3'd3;
  localparam logic [2:0] OP_CLOSE_B = 3'd4;
  localparam logic [2:0] OP_CLOSE_N = 3'd5;
  localparam logic [2:0] OP_UT      = 3'd6;
  localparam logic [2:0] OP_OUT     = 3'd7;

  // Leaf types
  localparam logic [1:0] LEAF_R0  = 2'd0;
  localparam logic [1:0] LEAF_REP = 2'd1;
  localparam logic [1:0] LEAF_R1  = 2'd2;
  localparam logic [1:0] LEAF_SPC = 2'd3;

  // Command word fields
  //   op          opcode
  //   stage       F/G: output stage t; CLOSE_L: stage i; CLOSE_B: leaf stage s
  //   word        F/G: command index in the step; CLOSE_L: chunk in L_i;
  //               CLOSE_B: half-word index in the stage; UT: x chunk; OUT: u chunk
  //   half        CLOSE_B: 0 lo, 1 hi; F/G at FG_PER_SLICE 8: pair half
  //   chan        F/G: operands from chan_data
  //   bypass      F/G: operands from the f/g output register
  //   leaf        F/G: output feeds the special-node unit
  //   leaf_first  first command of the feeding step
  //   leaf_last   last command of the feeding step
  //   leaf_type   leaf type, on feeding and closing commands
  //   chunk_first first command of a closing or UT chunk
  //   chunk_last  last command of a chunk: write it
  //   close_k     closing stage k
  //   close_s     leaf stage s
  //   chunk       closing: output chunk c; UT: u chunk w
  //   final       closing with k = n: write to the estimate region
  //   quarter     CLOSE_B at s >= 5: byte of the beta chunk
  //   psub        G: byte of the closing chunk used as partial sums
  typedef struct packed {
    logic       valid;
    logic [2:0] op;
    logic [3:0] stage;
    logic [5:0] word;
    logic       half;
    logic       chan;
    logic       bypass;
    logic       leaf;
    logic       leaf_first;
    logic       leaf_last;
    logic [1:0] leaf_type;
    logic       chunk_first;
    logic       chunk_last;
    logic [3:0] close_k;
    logic [3:0] close_s;
    logic [4:0] chunk;
    logic       final_close;
    logic [1:0] quarter;
    logic [1:0] psub;
  } cmd_t;

  localparam int CMD_BITS = $bits(cmd_t);

  // Candidate bus, one path: S0, S1, eight magnitudes, eight positions, parity
  localparam int CAND_PATH_BITS = 2 * SUM_BITS + 8 * MAG_BITS + 8 * POS_BITS + 1;
  localparam int CAND_S0_LSB    = 0;
  localparam int CAND_S1_LSB    = SUM_BITS;
  localparam int CAND_MAG_LSB   = 2 * SUM_BITS;
  localparam int CAND_POS_LSB   = CAND_MAG_LSB + 8 * MAG_BITS;
  localparam int CAND_PAR_BIT   = CAND_POS_LSB + 8 * POS_BITS;

  // Survivor bus, one slot: choice, flip valid bits, eight flip positions
  localparam int SURV_SLOT_BITS = 1 + 8 + 8 * POS_BITS;
  localparam int SURV_CHOICE    = 0;
  localparam int SURV_FLIP_LSB  = 1;
  localparam int SURV_POS_LSB   = 9;

  // Buses over all paths put path l at bits [l*W +: W]; slice j carries
  // paths 2j (lane 0) and 2j+1 (lane 1). xbar_sel[3l +: 3] names the source
  // lane of destination lane l. A partial-sum read puts the chunk in lane
  // bits 31:0.

  // MBIST command bus
  typedef struct packed {
    logic       enable;
    logic       op_valid;
    logic [7:0] addr;
    logic       write;
    logic       read;
    logic       data;
    logic       expect_data;
    logic       clear;
  } mbist_cmd_t;

  localparam int MBIST_CMD_BITS = $bits(mbist_cmd_t);

endpackage
