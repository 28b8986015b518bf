// ============================================================================
// lm_path_state.sv
// Slot metrics, lineage, flip sets and pointer tables
// ============================================================================

module lm_path_state
  import polar_pkg::*;
#(
  parameter int ADD_BITS = MAG_BITS + 1
)
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             start,

  // Rate-0 update from the keys of choice 0
  input  logic                             rate0_update,
  input  logic [2*PATHS*PM_BITS-1:0]       key_metric,

  // Sort decision
  input  logic                             sort_begin,
  input  logic                             select,
  input  logic                             select_last,
  input  logic [1:0]                       sort_kind,
  input  logic [2:0]                       sort_step,
  input  logic [PATHS*PATHS-1:0]           source,
  input  logic [PATHS*PATHS-1:0]           source_position,
  input  logic [PATHS-1:0]                 choice,
  input  logic [PATHS-1:0]                 slot_valid,
  input  logic [PATHS*PM_BITS-1:0]         metric,
  input  logic [PATHS-1:0]                 parity,
  input  logic [PATHS*CAND_PATH_BITS-1:0]  cand_data,
  input  logic [PATHS*ADD_BITS-1:0]        addend_plus,
  input  logic [PATHS*ADD_BITS-1:0]        addend_minus,

  // Pointer updates from the sequencer
  input  logic                             llr_update,
  input  logic [2:0]                       llr_update_index,
  input  logic                             partial_update,
  input  logic [2:0]                       partial_update_index,

  // Command in the output register
  input  logic                             cmd_valid,
  input  logic [2:0]                       cmd_op,
  input  logic [3:0]                       cmd_stage,
  input  logic                             cmd_chan,
  input  logic                             cmd_bypass,

  // Slot state
  output logic [PATHS*PM_BITS-1:0]         pm,
  output logic [PATHS-1:0]                 pm_valid,
  output logic [PATHS*ADD_BITS-1:0]        follow_zero,
  output logic [PATHS*ADD_BITS-1:0]        follow_one,

  // Crossbar and survivor outputs
  output logic [3*PATHS-1:0]               xbar_sel,
  output logic                             surv_valid,
  output logic [PATHS*SURV_SLOT_BITS-1:0]  surv_data
);

  localparam int LLR_POINTERS     = 8;
  localparam int PARTIAL_POINTERS = 6;

  // LLR pointer 0 serves stages 2 to 0, pointers 1 to 7 stages 3 to 9.
  // Partial-sum pointer 0 serves L4 to L0, pointers 1 to 5 L5 to L9.
  logic [2:0]             llr_pointer     [PATHS][LLR_POINTERS];
  logic [2:0]             partial_pointer [PATHS][PARTIAL_POINTERS];
  logic [7:0]             flip            [PATHS];
  logic [8*POS_BITS-1:0]  position        [PATHS];
  logic [PATHS-1:0]       chosen;
  logic [PATHS*PATHS-1:0] lineage;

  // ==========================================================================
  // Decision copy
  // ==========================================================================

  // Without a decision every slot takes its own row, so the copy also holds
  logic [PATHS-1:0]      take          [PATHS];
  logic [PATHS-1:0]      take_position [PATHS];
  logic [PATHS-1:0]      lineage_next  [PATHS];
  logic [7:0]            flip_next     [PATHS];
  logic [2:0]            llr_copy      [PATHS][LLR_POINTERS];
  logic [2:0]            partial_copy  [PATHS][PARTIAL_POINTERS];
  logic [8*POS_BITS-1:0] position_copy [PATHS];

  always_comb begin
    logic [7:0] flip_source;
    logic       odd;
    for (int l = 0; l < PATHS; l++) begin
      for (int m = 0; m < PATHS; m++) begin
        take[l][m]          = select ? source[l*PATHS+m] : (m == l);
        take_position[l][m] = select ? source_position[l*PATHS+m] : (m == l);
      end

      lineage_next[l]  = '0;
      flip_source      = '0;
      position_copy[l] = '0;
      for (int i = 0; i < LLR_POINTERS; i++)
        llr_copy[l][i] = '0;
      for (int i = 0; i < PARTIAL_POINTERS; i++)
        partial_copy[l][i] = '0;

      for (int m = 0; m < PATHS; m++) begin
        if (take_position[l][m])
          position_copy[l] = position_copy[l] | position[m];
        if (take[l][m]) begin
          lineage_next[l]  = lineage_next[l] | lineage[m*PATHS +: PATHS];
          flip_source      = flip_source | flip[m];
          for (int i = 0; i < LLR_POINTERS; i++)
            llr_copy[l][i] = llr_copy[l][i] | llr_pointer[m][i];
          for (int i = 0; i < PARTIAL_POINTERS; i++)
            partial_copy[l][i] = partial_copy[l][i] | partial_pointer[m][i];
        end
      end

      // Lineage lookup of the parity
      odd = '0;
      for (int p = 0; p < PATHS; p++)
        if (lineage_next[l][p])
          odd = odd | parity[p];

      // Flip set update by leaf kind and step
      flip_next[l] = flip_source;
      if (select && sort_kind == LEAF_R1 && choice[l])
        flip_next[l][sort_step] = 1'b1;
      if (select && sort_kind == LEAF_SPC) begin
        if (sort_step == '0) begin
          flip_next[l] = {7'b0, odd};
        end else if (choice[l]) begin
          flip_next[l][0]         = !flip_source[0];
          flip_next[l][sort_step] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      pm_valid <= '0;
    else if (start)
      pm_valid <= PATHS'(1);
    else if (select)
      pm_valid <= slot_valid;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PATHS; l++) begin
      if (start)
        pm[l*PM_BITS +: PM_BITS] <= '0;
      else if (rate0_update)
        pm[l*PM_BITS +: PM_BITS] <= key_metric[2*l*PM_BITS +: PM_BITS];
      else if (select)
        pm[l*PM_BITS +: PM_BITS] <= metric[l*PM_BITS +: PM_BITS];

      lineage[l*PATHS +: PATHS] <= (start || sort_begin) ? PATHS'(1) << l : lineage_next[l];
      flip[l]                   <= (start || sort_begin) ? 8'd0 : flip_next[l];
      chosen[l]                 <= select ? choice[l] : chosen[l];

      // Positions follow the lineage from the capture on
      if (sort_begin)
        position[l] <= cand_data[l*CAND_PATH_BITS + CAND_POS_LSB +: 8*POS_BITS];
      else
        position[l] <= position_copy[l];

      // A written stage reads from the slot's own memory afterwards
      for (int i = 0; i < LLR_POINTERS; i++)
        llr_pointer[l][i] <= (start || (llr_update && llr_update_index == 3'(i)))
                             ? 3'(l) : llr_copy[l][i];
      for (int i = 0; i < PARTIAL_POINTERS; i++)
        partial_pointer[l][i] <= (start || (partial_update && partial_update_index == 3'(i)))
                                 ? 3'(l) : partial_copy[l][i];
    end
  end

  // ==========================================================================
  // Next-step addends through each slot's lineage
  // ==========================================================================

  // One addend for each choice of the slot, with flip 0 as that choice
  // leaves it: SPC step 0 sets it to the parity, later SPC choices 1 toggle it
  always_ff @(posedge clk) begin
    logic [ADD_BITS-1:0] plus;
    logic [ADD_BITS-1:0] minus;
    logic                odd;
    logic                flip_stay;
    logic                flip_toggle;
    for (int l = 0; l < PATHS; l++) begin
      plus  = '0;
      minus = '0;
      odd   = '0;
      for (int p = 0; p < PATHS; p++) begin
        plus  = plus  | (addend_plus[p*ADD_BITS +: ADD_BITS]  & {ADD_BITS{lineage[l*PATHS+p]}});
        minus = minus | (addend_minus[p*ADD_BITS +: ADD_BITS] & {ADD_BITS{lineage[l*PATHS+p]}});
        odd   = odd | (parity[p] && lineage[l*PATHS+p]);
      end
      flip_stay   = (sort_step == '0) ? odd : flip[l][0];
      flip_toggle = (sort_step == '0) ? odd : !flip[l][0];
      follow_zero[l*ADD_BITS +: ADD_BITS] <= flip_stay ? minus : plus;
      follow_one[l*ADD_BITS +: ADD_BITS]  <= flip_toggle ? minus : plus;
    end
  end

  // ==========================================================================
  // Survivor decisions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      surv_valid <= 1'b0;
    else
      surv_valid <= select && select_last;
  end

  // Slot registers carry the decision, loaded in the same cycle as surv_valid
  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      surv_data[l*SURV_SLOT_BITS + SURV_CHOICE]                = chosen[l];
      surv_data[l*SURV_SLOT_BITS + SURV_FLIP_LSB +: 8]         = flip[l];
      surv_data[l*SURV_SLOT_BITS + SURV_POS_LSB +: 8*POS_BITS] = position[l];
    end
  end

  // ==========================================================================
  // Crossbar selects, three cycles behind the command
  // ==========================================================================

  logic               read_llr;
  logic               read_partial;
  logic [3:0]         source_stage;
  logic [2:0]         llr_read_index;
  logic [2:0]         partial_read_index;
  logic [3*PATHS-1:0] select_now;
  logic [3*PATHS-1:0] select_delay [1:LAT_XBAR_SEL-1];

  always_comb begin
    source_stage       = (cmd_op == OP_CLOSE_B) ? cmd_stage : cmd_stage + 4'd1;
    read_llr           = cmd_valid && (((cmd_op == OP_F || cmd_op == OP_G) && !cmd_chan && !cmd_bypass)
                                       || cmd_op == OP_CLOSE_B);
    read_partial       = cmd_valid && (cmd_op == OP_CLOSE_G || cmd_op == OP_CLOSE_L);
    llr_read_index     = (source_stage <= 4'd2) ? 3'd0 : 3'(source_stage - 4'd2);
    partial_read_index = (cmd_op == OP_CLOSE_G) ? 3'd0 : 3'(cmd_stage - 4'd4);
    for (int l = 0; l < PATHS; l++)
      select_now[3*l +: 3] = read_llr ? llr_pointer[l][llr_read_index]
                                      : partial_pointer[l][partial_read_index];
  end

  // Commands without a crossbar read hold the select
  always_ff @(posedge clk) begin
    if (read_llr || read_partial)
      select_delay[1] <= select_now;
    for (int i = 2; i < LAT_XBAR_SEL; i++)
      select_delay[i] <= select_delay[i-1];
    xbar_sel <= select_delay[LAT_XBAR_SEL-1];
  end

endmodule
