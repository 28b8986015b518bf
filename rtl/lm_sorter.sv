// ============================================================================
// lm_sorter.sv
// Sort and prune of sixteen candidates to eight slots
// ============================================================================

module lm_sorter
  import polar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Leaf's last step command, from the command register
  input  logic                        leaf_event,
  input  logic [1:0]                  leaf_kind,
  input  logic [3:0]                  leaf_steps,
  input  logic [SLICES-1:0]           cand_valid,

  // Step control, registered
  output logic                        rate0_update,
  output logic                        capture,
  output logic                        form,
  output logic                        arrival_next,
  output logic [1:0]                  kind_next,
  output logic [1:0]                  sort_kind,
  output logic [2:0]                  sort_step,
  output logic [2:0]                  next_step,

  // Candidate keys and their follow-on metrics
  input  logic [2*PATHS*PM_BITS-1:0]  key_metric,
  input  logic [2*PATHS-1:0]          key_valid,
  input  logic [2*PATHS*PM_BITS-1:0]  follow_sum,

  // Decision, in the select cycle
  output logic                        select,
  output logic                        select_last,
  output logic                        advance,
  output logic [PATHS*PATHS-1:0]      source,
  output logic [PATHS*PATHS-1:0]      source_position,
  output logic [PATHS-1:0]            choice,
  output logic [PATHS-1:0]            slot_valid,
  output logic [PATHS*PM_BITS-1:0]    metric,
  output logic [PATHS*PM_BITS-1:0]    follow
);

  localparam int CANDIDATES = 2 * PATHS;
  localparam int PAIRS      = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam int LOW_BITS   = 8;

  // a <= b as the carry of b - a: one majority gate a bit, with the top bits
  // formed for both carries to keep the chain short
  function automatic logic at_most(input logic [PM_BITS:0] a, input logic [PM_BITS:0] b);
    logic carry;
    logic high_zero;
    logic high_one;
    carry = 1'b1;
    for (int i = 0; i < LOW_BITS; i++)
      carry = (b[i] & !a[i]) | (b[i] & carry) | (!a[i] & carry);
    high_zero = 1'b0;
    high_one  = 1'b1;
    for (int i = LOW_BITS; i <= PM_BITS; i++) begin
      high_zero = (b[i] & !a[i]) | (b[i] & high_zero) | (!a[i] & high_zero);
      high_one  = (b[i] & !a[i]) | (b[i] & high_one) | (!a[i] & high_one);
    end
    return carry ? high_one : high_zero;
  endfunction

  // ==========================================================================
  // Candidate arrival
  // ==========================================================================

  // The delay line stops one cycle short, so the forming controls of the
  // arrival cycle come from registers
  logic [LAT_CAND-1:1] arrival_valid;
  logic [1:0]          arrival_kind [LAT_CAND-1:1];
  logic [3:0]          pending_steps;

  always_ff @(posedge clk) begin
    if (rst)
      arrival_valid <= '0;
    else
      arrival_valid <= {arrival_valid[LAT_CAND-2:1], leaf_event};
  end

  always_ff @(posedge clk) begin
    arrival_kind[1] <= leaf_kind;
    for (int i = 2; i < LAT_CAND; i++)
      arrival_kind[i] <= arrival_kind[i-1];
    if (leaf_event && leaf_kind != LEAF_R0)
      pending_steps <= leaf_steps;
  end

  assign arrival_next = arrival_valid[LAT_CAND-1];
  assign kind_next    = arrival_kind[LAT_CAND-1];

  // ==========================================================================
  // Step control: form, compare, rank, select
  // ==========================================================================

  logic       rate0;
  logic       active;
  logic [1:0] stage;
  logic [2:0] step_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate0        <= 1'b0;
      rate0_update <= 1'b0;
      capture      <= 1'b0;
      form         <= 1'b0;
      select       <= 1'b0;
      active       <= 1'b0;
      stage        <= '0;
    end else begin
      rate0        <= arrival_next && kind_next == LEAF_R0;
      rate0_update <= rate0;
      capture      <= arrival_next && kind_next != LEAF_R0;
      form         <= arrival_next;
      select       <= active && stage == 2'd2;
      if (active)
        stage <= stage + 2'd1;
      if (select && select_last)
        active <= 1'b0;
      if (capture) begin
        active <= 1'b1;
        stage  <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      sort_step <= sort_step + 3'd1;
      next_step <= next_step + 3'd1;
    end
    if (capture) begin
      sort_step  <= '0;
      next_step  <= 3'd1;
      step_final <= 3'(pending_steps - 4'd1);
    end
    if (arrival_next && kind_next != LEAF_R0)
      sort_kind <= kind_next;
  end

  assign select_last = sort_step == step_final;
  assign advance     = select && !select_last;

  // ==========================================================================
  // Compare: candidate i ahead of j, for i < j
  // ==========================================================================

  logic [PM_BITS:0] key [CANDIDATES];
  logic [PAIRS-1:0] ahead_next;
  logic [PAIRS-1:0] ahead;

  always_comb begin
    int index;
    for (int i = 0; i < CANDIDATES; i++)
      key[i] = {!key_valid[i], key_metric[i*PM_BITS +: PM_BITS]};
    index = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        ahead_next[index] = at_most(key[i], key[j]);
        index++;
      end
    end
  end

  always_ff @(posedge clk) begin
    ahead <= ahead_next;
  end

  // ==========================================================================
  // Rank count: a candidate survives behind fewer than eight others
  // ==========================================================================

  logic [CANDIDATES-1:0] survive_next;
  logic [CANDIDATES-1:0] survive;

  always_comb begin
    logic [3:0] rank [CANDIDATES];
    int         index;
    for (int i = 0; i < CANDIDATES; i++)
      rank[i] = '0;
    index = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if (ahead[index])
          rank[j] = rank[j] + 4'd1;
        else
          rank[i] = rank[i] + 4'd1;
        index++;
      end
    end
    for (int i = 0; i < CANDIDATES; i++)
      survive_next[i] = key_valid[i] && !rank[i][3];
  end

  // Three copies of the survivor register: the sorter's own outputs, the
  // pointer, lineage and flip rows, and the positions. Each slot decode then
  // drives one group of rows. The keep attribute stops synthesis from
  // merging the copies.
  logic [CANDIDATES-1:0] survive_state;
  logic [CANDIDATES-1:0] survive_position;

  (* keep *) always_ff @(posedge clk) survive          <= survive_next;
  (* keep *) always_ff @(posedge clk) survive_state    <= survive_next;
  (* keep *) always_ff @(posedge clk) survive_position <= survive_next;

  // ==========================================================================
  // Select: slot assignment
  // ==========================================================================

  // Slot l keeps its own survivors, and each extra survivor of a doubled
  // slot fills the free slots in order.
  function automatic logic [PATHS*PATHS-1:0] slot_source(input logic [CANDIDATES-1:0] alive);
    logic [PATHS-1:0] keeps;
    logic [PATHS-1:0] doubles;
    logic [2:0]       free_rank [PATHS];
    logic [2:0]       double_rank [PATHS];
    logic [2:0]       free_count;
    logic [2:0]       double_count;
    free_count   = '0;
    double_count = '0;
    for (int l = 0; l < PATHS; l++) begin
      keeps[l]       = alive[2*l] || alive[2*l+1];
      doubles[l]     = alive[2*l] && alive[2*l+1];
      free_rank[l]   = free_count;
      double_rank[l] = double_count;
      free_count     = free_count + 3'(!keeps[l]);
      double_count   = double_count + 3'(doubles[l]);
    end
    for (int l = 0; l < PATHS; l++)
      for (int m = 0; m < PATHS; m++)
        slot_source[l*PATHS+m] = (m == l) ? keeps[l]
                                          : !keeps[l] && doubles[m] && free_rank[l] == double_rank[m];
  endfunction

  logic [PATHS*PATHS-1:0] own_source;
  logic [2*PATHS-1:0]     pick [PATHS];

  assign own_source      = slot_source(survive);
  assign source          = slot_source(survive_state);
  assign source_position = slot_source(survive_position);

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      for (int j = 0; j < 2*PATHS; j++)
        pick[l][j] = 1'b0;
      pick[l][2*l]   = survive[2*l];
      pick[l][2*l+1] = survive[2*l+1] && !survive[2*l];
      for (int m = 0; m < PATHS; m++)
        if (m != l)
          pick[l][2*m+1] = own_source[l*PATHS+m];
      choice[l]     = !survive[2*l];
      slot_valid[l] = |own_source[l*PATHS +: PATHS];
    end

    // Metric of the picked candidate, and its sum for the next step
    for (int l = 0; l < PATHS; l++) begin
      metric[l*PM_BITS +: PM_BITS] = '0;
      follow[l*PM_BITS +: PM_BITS] = '0;
      for (int j = 0; j < 2*PATHS; j++) begin
        metric[l*PM_BITS +: PM_BITS] = metric[l*PM_BITS +: PM_BITS]
                                     | (key_metric[j*PM_BITS +: PM_BITS] & {PM_BITS{pick[l][j]}});
        follow[l*PM_BITS +: PM_BITS] = follow[l*PM_BITS +: PM_BITS]
                                     | (follow_sum[j*PM_BITS +: PM_BITS] & {PM_BITS{pick[l][j]}});
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((rate0 || capture) == (&cand_valid));
      assert (!(capture && active));
      if (capture)
        assert (pending_steps != 4'd0 && pending_steps <= 4'd8);
    end
  end

endmodule
