// ============================================================================
// lm_sequencer.sv
// Node walk and command issue
// ============================================================================

module lm_sequencer
  import polar_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Decode start
  input  logic        start,
  input  logic [3:0]  start_n,
  input  logic [8:0]  start_leaves,
  input  logic [31:0] info_chunks,

  // Node list
  output logic        node_read,
  output logic [7:0]  node_addr,
  input  logic [31:0] node_data,

  // Survivor ready
  input  logic        winner_valid,

  // Command stream
  output cmd_t        cmd,
  output logic        chan_read,
  output logic [5:0]  chan_word,
  output logic        chan_release,

  // Pointer updates and sort length, with the command that causes them
  output logic        llr_update,
  output logic [2:0]  llr_update_index,
  output logic        partial_update,
  output logic [2:0]  partial_update_index,
  output logic [3:0]  leaf_steps,

  // End of codeword
  output logic        end_chunk_valid,
  output logic        end_chunk_out,
  output logic [4:0]  end_chunk_index,
  output logic        ut_done,
  output logic        out_done,
  output logic        busy
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int         WIDTH_LOG2 = (FG_PER_PATH == 8) ? 3 : 2;
  localparam int         HALF_BITS  = 3 - WIDTH_LOG2;
  localparam logic [6:0] G_MASK     = 7'((1 << (5 - WIDTH_LOG2)) - 1);

  localparam logic [5:0] CLOSE_WAIT = 6'(READ_DISTANCE - 1);
  localparam logic [5:0] UT_WAIT    = 6'(READ_DISTANCE - 1);

  // The survivor is chosen 14 cycles after the last UT command
  localparam logic [5:0] OUT_WAIT   = 6'd14;

  // ==========================================================================
  // Schedule functions
  // ==========================================================================

  // Commands of a step producing a stage, less one
  function automatic logic [6:0] step_last(input logic [3:0] stage);
    logic [7:0] count;
    count = 8'd1;
    if (stage > 4'(WIDTH_LOG2))
      count = 8'd1 << (stage - 4'(WIDTH_LOG2));
    return 7'(count - 8'd1);
  endfunction

  // Idle cycles after a step producing a stage
  function automatic logic [5:0] step_gap(input logic [3:0] stage);
    logic [7:0] count;
    count = 8'(step_last(stage)) + 8'd1;
    if (count == 8'd1)
      return 6'(BYPASS_DIST - 1);
    else if (count >= 8'd14)
      return 6'd0;
    else
      return 6'(8'd7 - (count >> 1));
  endfunction

  // Idle cycles between a leaf's last step and its closing
  function automatic logic [5:0] leaf_hold(input logic [3:0] steps);
    if (steps == 4'd0)
      return 6'd0;
    else
      return 6'(LAT_FIRST_SORT - SORT_LOOP) + {steps, 2'b00};
  endfunction

  // Closing stage k: the lowest zero of the position above the leaf stage
  function automatic logic [3:0] close_stage(input logic [9:0] position,
                                             input logic [3:0] stage);
    logic [10:0] ones;
    logic [3:0]  result;
    ones   = {1'b0, position} | ((11'd1 << stage) - 11'd1);
    result = 4'd10;
    for (int i = 10; i >= 0; i--)
      if (!ones[i])
        result = 4'(i);
    return result;
  endfunction

  // Left-sibling stages read by a closing
  function automatic logic [4:0] sibling_stages(input logic [3:0] stage,
                                                input logic [3:0] close);
    logic [4:0] mask;
    for (int i = 0; i < 5; i++)
      mask[i] = (4'(i + 5) >= stage) && (4'(i + 5) < close);
    return mask;
  endfunction

  // Items of a closing chunk: G, L5 to L9, B0 to B3, N
  function automatic logic [10:0] chunk_items(input logic [1:0] kind,
                                              input logic [3:0] stage,
                                              input logic [4:0] siblings,
                                              input logic [4:0] chunk_index);
    logic [10:0] items;
    items      = '0;
    items[0]   = stage <= 4'd4;
    items[5:1] = siblings & ~chunk_index;
    if (kind == LEAF_R1 || kind == LEAF_SPC)
      items[9:6] = (stage <= 4'd4) ? 4'b0001 : 4'b1111;
    items[10]  = items[9:0] == '0;
    return items;
  endfunction

  // Sort steps of a leaf
  function automatic logic [3:0] sort_steps(input logic [1:0] kind,
                                            input logic [3:0] stage);
    logic [3:0] size;
    size = (stage >= 4'd3) ? 4'd8 : 4'(4'd1 << stage);
    case (kind)
      LEAF_R0:  return 4'd0;
      LEAF_REP: return 4'd1;
      LEAF_R1:  return (size == 4'd8) ? 4'd7 : size;
      default:  return size;
    endcase
  endfunction

  function automatic logic [4:0] lowest_chunk(input logic [31:0] chunks);
    logic [4:0] result;
    result = '0;
    for (int i = 31; i >= 0; i--)
      if (chunks[i])
        result = 5'(i);
    return result;
  endfunction

  function automatic logic [2:0] llr_index(input logic [3:0] stage);
    return (stage <= 4'd2) ? 3'd0 : 3'(stage - 4'd2);
  endfunction

  function automatic logic [2:0] partial_index(input logic [3:0] stage);
    return (stage <= 4'd4) ? 3'd0 : 3'(stage - 4'd4);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WALK,
    PHASE_CLOSE,
    PHASE_TRANSFORM,
    PHASE_OUTPUT
  } phase_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] stage;
    logic [9:0] position;
    logic [3:0] steps;
  } leaf_t;

  phase_t     phase;
  logic [5:0] hold;
  logic [5:0] close_gap;

  // Codeword
  logic [3:0]  code_stage;
  logic [8:0]  leaf_count;
  logic [31:0] info;
  logic [4:0]  chunk_mask;

  // Leaf records and node list reads
  leaf_t      leaf_current;
  leaf_t      leaf_next;
  logic       leaf_current_valid;
  logic [8:0] fetch_index;
  logic       fetch_second;
  logic [1:0] fetch_pending;
  logic [1:0] fetch_to_current;

  // Walk
  logic [3:0] walk_stage;
  logic [6:0] walk_index;
  logic [6:0] walk_last;

  // Closing and interleaved g step
  logic [3:0]  close_k;
  logic [3:0]  close_s;
  logic [1:0]  close_kind;
  logic        close_final;
  logic        close_open;
  logic [4:0]  chunk;
  logic [4:0]  chunk_final;
  logic [4:0]  siblings;
  logic [10:0] pending;
  logic        item_first;
  logic        g_phase;
  logic [6:0]  g_index;
  logic [6:0]  g_last;

  // Cycles since the last write of stages 3 to 1, saturating
  logic [2:0]  write_age [1:3];

  // Transform and output
  logic [31:0] remaining;
  logic [4:0]  super_chunk;
  logic        super_first;
  logic [2:0]  end_age;
  logic        winner_seen;

  // Command register
  cmd_t        cmd_fields;
  logic        cmd_valid;

  // ==========================================================================
  // Closing of the current leaf
  // ==========================================================================

  logic [3:0]  current_close;
  logic [4:0]  current_siblings;
  logic [10:0] current_items;
  logic [4:0]  current_chunk_final;

  always_comb begin
    current_close       = close_stage(leaf_current.position, leaf_current.stage);
    current_siblings    = sibling_stages(leaf_current.stage, current_close);
    current_items       = chunk_items(leaf_current.kind, leaf_current.stage, current_siblings, 5'd0);
    current_chunk_final = (current_close >= 4'd5) ? 5'((6'd1 << (current_close - 4'd5)) - 6'd1) : 5'd0;
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  cmd_t        next_cmd;
  logic        fire_walk;
  logic        fire_item;
  logic        fire_g;
  logic        fire_ut;
  logic        fire_out;
  logic        walk_end;
  logic        walk_leaf;
  logic        item_chunk_last;
  logic        item_close_last;
  logic        g_chunk_end;
  logic        g_step_end;
  logic        g_leaf;
  logic        ut_chunk_end;
  logic        list_end;
  logic        close_start;
  logic        leaf_done;
  logic [3:0]  item_index;
  logic [4:0]  transform_chunk;
  logic [4:0]  transform_word;
  logic [4:0]  missing_bits;
  logic        spaced;
  logic [31:0] remaining_rest;
  logic [1:0]  quarter;
  logic [8:0]  beta_offset;
  logic [3:0]  sibling_stage;
  logic [4:0]  sibling_word;
  logic        g_bypass;

  always_comb begin
    next_cmd        = '0;
    fire_walk       = 1'b0;
    fire_item       = 1'b0;
    fire_g          = 1'b0;
    fire_ut         = 1'b0;
    fire_out        = 1'b0;
    walk_end        = walk_index == walk_last;
    walk_leaf       = walk_stage == leaf_current.stage;
    item_chunk_last = (pending & (pending - 11'd1)) == '0;
    item_close_last = item_chunk_last && chunk == chunk_final;
    g_step_end      = g_index == g_last;
    g_chunk_end     = ((g_index & G_MASK) == G_MASK) || g_step_end;
    g_leaf          = close_k == leaf_current.stage;
    remaining_rest  = remaining & (remaining - 32'd1);
    list_end        = remaining_rest == '0;
    transform_chunk = lowest_chunk(remaining);
    transform_word  = super_first ? transform_chunk : super_chunk;
    ut_chunk_end    = transform_word == chunk_mask;
    missing_bits    = transform_chunk ^ chunk_mask;

    item_index = 4'd0;
    for (int i = 10; i >= 0; i--)
      if (pending[i])
        item_index = 4'(i);

    quarter       = 2'(item_index - 4'd6);
    beta_offset   = {4'(chunk & ((5'd1 << (close_s - 4'd5)) - 5'd1)), quarter, 3'b000};
    sibling_stage = item_index + 4'd4;
    sibling_word  = chunk & ((5'd1 << (sibling_stage - 4'd5)) - 5'd1);

    // A g source of stage 3 or below that is younger than the read distance
    // is still in the f/g output register
    g_bypass = 1'b0;
    for (int t = 1; t <= 3; t++)
      if (close_k + 4'd1 == 4'(t) && write_age[t] < 3'(READ_DISTANCE - 1))
        g_bypass = 1'b1;

    // A chunk of one or two UT commands waits, so that chunk ends stay four
    // cycles apart for the CRC
    if (missing_bits == '0)
      spaced = end_age >= 3'd4;
    else if ((missing_bits & (missing_bits - 5'd1)) == '0)
      spaced = end_age >= 3'd3;
    else
      spaced = 1'b1;

    case (phase)

      // f steps down to the leaf
      PHASE_WALK: begin
        if (hold == '0 && leaf_current_valid) begin
          fire_walk           = 1'b1;
          next_cmd.valid      = 1'b1;
          next_cmd.op         = OP_F;
          next_cmd.stage      = walk_stage;
          next_cmd.word       = 6'(walk_index >> HALF_BITS);
          next_cmd.half       = (HALF_BITS == 1) ? walk_index[0] : 1'b0;
          next_cmd.chan       = walk_stage + 4'd1 == code_stage;
          // The step before produced stage walk_stage + 1; only a single
          // command step leaves its whole output in the f/g output register
          next_cmd.bypass     = walk_stage + 4'd1 <= 4'(WIDTH_LOG2);
          next_cmd.leaf       = walk_leaf;
          next_cmd.leaf_first = walk_leaf && walk_index == '0;
          next_cmd.leaf_last  = walk_leaf && walk_end;
          next_cmd.leaf_type  = walk_leaf ? leaf_current.kind : LEAF_R0;
        end
      end

      // Closing chunks, each followed by its g commands
      PHASE_CLOSE: begin
        if (g_phase) begin
          fire_g              = 1'b1;
          next_cmd.valid      = 1'b1;
          next_cmd.op         = OP_G;
          next_cmd.stage      = close_k;
          next_cmd.word       = 6'(g_index >> HALF_BITS);
          next_cmd.half       = (HALF_BITS == 1) ? g_index[0] : 1'b0;
          next_cmd.chan       = close_k + 4'd1 == code_stage;
          next_cmd.bypass     = g_bypass;
          next_cmd.psub       = 2'(g_index >> HALF_BITS);
          next_cmd.leaf       = g_leaf;
          next_cmd.leaf_first = g_leaf && g_index == '0;
          next_cmd.leaf_last  = g_leaf && g_step_end;
          next_cmd.leaf_type  = g_leaf ? leaf_current.kind : LEAF_R0;
        end else if (!close_open || (hold == '0 && close_gap == '0)) begin
          fire_item            = 1'b1;
          next_cmd.valid       = 1'b1;
          next_cmd.chunk_first = item_first;
          next_cmd.chunk_last  = item_chunk_last;
          next_cmd.close_k     = close_k;
          next_cmd.close_s     = close_s;
          next_cmd.chunk       = chunk;
          next_cmd.final_close = close_final;
          next_cmd.leaf_type   = close_kind;
          if (item_index == 4'd0) begin
            next_cmd.op = OP_CLOSE_G;
          end else if (item_index <= 4'd5) begin
            next_cmd.op    = OP_CLOSE_L;
            next_cmd.stage = sibling_stage;
            next_cmd.word  = 6'(sibling_word);
          end else if (item_index <= 4'd9) begin
            next_cmd.op    = OP_CLOSE_B;
            next_cmd.stage = close_s;
            if (close_s >= 4'd5) begin
              next_cmd.half    = beta_offset[close_s - 4'd1];
              next_cmd.word    = 6'((beta_offset & ((9'd1 << (close_s - 4'd1)) - 9'd1)) >> 3);
              next_cmd.quarter = quarter;
            end
          end else begin
            next_cmd.op = OP_CLOSE_N;
          end
        end
      end

      // u transform, one command per superset chunk
      PHASE_TRANSFORM: begin
        if (hold == '0 && (spaced || !super_first)) begin
          fire_ut              = 1'b1;
          next_cmd.valid       = 1'b1;
          next_cmd.op          = OP_UT;
          next_cmd.word        = 6'(transform_word);
          next_cmd.chunk       = transform_chunk;
          next_cmd.chunk_first = super_first;
          next_cmd.chunk_last  = ut_chunk_end;
        end
      end

      // Output reads
      PHASE_OUTPUT: begin
        if (hold == '0 && (winner_seen || winner_valid)) begin
          fire_out       = 1'b1;
          next_cmd.valid = 1'b1;
          next_cmd.op    = OP_OUT;
          next_cmd.word  = 6'(transform_chunk);
        end
      end

      default: ;

    endcase

    close_start = fire_item && close_open;
    leaf_done   = (fire_walk && walk_end && walk_leaf) || (fire_g && g_step_end && g_leaf);
  end

  // ==========================================================================
  // Node list reads
  // ==========================================================================

  logic fetch_more;

  assign fetch_more = close_start && fetch_index < leaf_count;
  assign node_read  = start || fetch_second || fetch_more;
  assign node_addr  = start ? 8'd0 : fetch_index[7:0];

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase              <= PHASE_IDLE;
      hold               <= '0;
      close_gap          <= '0;
      leaf_current_valid <= 1'b0;
      fetch_second       <= 1'b0;
      fetch_pending      <= '0;
      winner_seen        <= 1'b0;
      busy               <= 1'b0;
      cmd_valid          <= 1'b0;
      chan_read          <= 1'b0;
      chan_release       <= 1'b0;
      llr_update         <= 1'b0;
      partial_update     <= 1'b0;
      end_chunk_valid    <= 1'b0;
      ut_done            <= 1'b0;
      out_done           <= 1'b0;
    end else begin
      cmd_valid       <= next_cmd.valid;
      chan_read       <= next_cmd.valid && next_cmd.chan;
      chan_release    <= fire_g && g_step_end && next_cmd.chan;
      llr_update      <= (fire_walk && walk_end) || (fire_g && g_step_end);
      partial_update  <= fire_item && item_close_last && !close_final;
      end_chunk_valid <= (fire_ut && ut_chunk_end) || fire_out;
      ut_done         <= fire_ut && ut_chunk_end && list_end;
      out_done        <= fire_out && list_end;
      busy            <= start || (busy && !out_done);

      if (hold != '0)
        hold <= hold - 6'd1;
      if (close_gap != '0)
        close_gap <= close_gap - 6'd1;

      fetch_pending <= {fetch_pending[0], node_read};
      fetch_second  <= 1'b0;
      if (fetch_pending[1] && fetch_to_current[1])
        leaf_current_valid <= 1'b1;

      if (winner_valid)
        winner_seen <= 1'b1;

      // Step ends
      if (fire_walk && walk_end) begin
        if (walk_leaf) begin
          phase <= PHASE_CLOSE;
          hold  <= leaf_hold(leaf_current.steps);
        end else begin
          hold <= step_gap(walk_stage);
        end
      end

      if (fire_g && g_step_end) begin
        if (g_leaf) begin
          hold <= leaf_hold(leaf_current.steps);
        end else begin
          phase <= PHASE_WALK;
          hold  <= step_gap(close_k);
        end
      end

      // Closing end
      if (fire_item && item_close_last) begin
        close_gap <= CLOSE_WAIT;
        if (close_final) begin
          phase <= PHASE_TRANSFORM;
          hold  <= UT_WAIT;
        end
      end

      // Transform and output ends
      if (fire_ut && ut_chunk_end && list_end) begin
        phase <= PHASE_OUTPUT;
        hold  <= OUT_WAIT;
      end

      if (fire_out && list_end)
        phase <= PHASE_IDLE;

      // Start
      if (start) begin
        phase              <= PHASE_WALK;
        hold               <= '0;
        close_gap          <= '0;
        leaf_current_valid <= 1'b0;
        fetch_second       <= start_leaves > 9'd1;
        winner_seen        <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    cmd_fields           <= next_cmd;
    chan_word            <= next_cmd.word;
    llr_update_index     <= llr_index(next_cmd.stage);
    partial_update_index <= partial_index(close_k);
    end_chunk_out        <= fire_out;
    end_chunk_index      <= transform_chunk;
    fetch_to_current     <= {fetch_to_current[0], start};

    if (end_age != 3'd4)
      end_age <= end_age + 3'd1;

    for (int t = 1; t <= 3; t++) begin
      if (write_age[t] != 3'd7)
        write_age[t] <= write_age[t] + 3'd1;
      if ((fire_walk && walk_end && walk_stage == 4'(t)) || (fire_g && g_step_end && close_k == 4'(t)))
        write_age[t] <= '0;
      if (start)
        write_age[t] <= 3'd7;
    end

    // Node list data
    if (fetch_pending[1]) begin
      if (fetch_to_current[1])
        leaf_current <= {node_data[1:0], node_data[5:2], node_data[15:6], node_data[19:16]};
      else
        leaf_next <= {node_data[1:0], node_data[5:2], node_data[15:6], node_data[19:16]};
    end

    if (node_read && !start)
      fetch_index <= fetch_index + 9'd1;

    // Walk
    if (fire_walk) begin
      walk_index <= walk_index + 7'd1;
      if (walk_end) begin
        walk_stage <= walk_stage - 4'd1;
        walk_index <= '0;
        walk_last  <= step_last(walk_stage - 4'd1);
      end
    end

    if (fire_g && g_step_end) begin
      walk_stage <= close_k - 4'd1;
      walk_index <= '0;
      walk_last  <= step_last(close_k - 4'd1);
    end

    // Closing items
    if (fire_item) begin
      close_open <= 1'b0;
      item_first <= 1'b0;
      pending    <= pending & (pending - 11'd1);
      if (item_chunk_last && !close_final)
        g_phase <= 1'b1;
      if (item_chunk_last && close_final && !item_close_last) begin
        chunk      <= chunk + 5'd1;
        pending    <= chunk_items(close_kind, close_s, siblings, chunk + 5'd1);
        item_first <= 1'b1;
      end
    end

    if (close_start)
      leaf_current <= leaf_next;

    // g commands of a chunk
    if (fire_g) begin
      g_index <= g_index + 7'd1;
      if (g_chunk_end && !g_step_end) begin
        chunk      <= chunk + 5'd1;
        pending    <= chunk_items(close_kind, close_s, siblings, chunk + 5'd1);
        item_first <= 1'b1;
        g_phase    <= 1'b0;
      end
    end

    // Closing set up at the leaf's last step command. This block comes after
    // the g block, as both write the closing registers with a leaf's last g.
    if (leaf_done) begin
      close_k     <= current_close;
      close_s     <= leaf_current.stage;
      close_kind  <= leaf_current.kind;
      close_final <= current_close == code_stage;
      close_open  <= 1'b1;
      chunk       <= '0;
      chunk_final <= current_chunk_final;
      siblings    <= current_siblings;
      pending     <= current_items;
      item_first  <= 1'b1;
      g_phase     <= 1'b0;
      g_index     <= '0;
      g_last      <= step_last(current_close);
      leaf_steps  <= leaf_current.steps;
    end

    // Transform
    if (fire_item && item_close_last && close_final) begin
      remaining   <= info;
      super_first <= 1'b1;
      end_age     <= 3'd4;
    end

    if (fire_ut) begin
      super_first <= 1'b0;
      super_chunk <= ((transform_word + 5'd1) | transform_chunk) & chunk_mask;
      if (ut_chunk_end) begin
        remaining   <= list_end ? info : remaining_rest;
        super_first <= 1'b1;
        end_age     <= 3'd1;
      end
    end

    if (fire_out)
      remaining <= remaining_rest;

    // Start
    if (start) begin
      code_stage  <= start_n;
      leaf_count  <= start_leaves;
      chunk_mask  <= 5'((6'd1 << (start_n - 4'd5)) - 6'd1);
      fetch_index <= 9'd1;
      walk_stage  <= start_n - 4'd1;
      walk_index  <= '0;
      walk_last   <= step_last(start_n - 4'd1);
      for (int i = 0; i < 32; i++)
        info[i] <= info_chunks[i] && 6'(i) < (6'd1 << (start_n - 4'd5));
    end

    // The idle phase masks these, but the mapped issue logic combines their
    // start values, so a four-state netlist simulation needs them cleared.
    if (rst) begin
      remaining  <= '0;
      chunk_mask <= '0;
    end
  end

  always_comb begin
    cmd       = cmd_fields;
    cmd.valid = cmd_valid;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy));
      assert (!(fetch_pending[1] && !fetch_to_current[1] && close_start));
      if (fetch_pending[1])
        assert (node_data[31:20] == '0);
      if (leaf_done)
        assert (leaf_current.steps == sort_steps(leaf_current.kind, leaf_current.stage));
      if (fire_item && item_close_last && close_final)
        assert (info != '0);
    end
  end

endmodule
