// ============================================================================
// lm_survivor.sv
// Slot CRC units and survivor choice
// ============================================================================

module lm_survivor
  import polar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        init,

  // UT chunks
  input  logic [12:0]                 ut_stage,
  input  logic [31:0]                 chunk_mask,
  input  logic [PATHS*CHUNK_BITS-1:0] chunk_bits,
  input  logic                        ut_done,

  // Slots
  input  logic [PATHS*PM_BITS-1:0]    path_metric,
  input  logic [PATHS-1:0]            path_valid,

  // Survivor
  output logic                        winner_valid,
  output logic [2:0]                  winner_slot,
  output logic                        winner_pass
);

  logic [31:0] crc_mask;
  logic [1:0]  byte_sel;
  logic        byte_active;
  logic [7:0]  mask_byte;
  logic [3:0]  term_count;
  logic [8:0]  count_select;
  logic [87:0] terms;

  logic        step_q;
  logic [1:0]  byte_q;
  logic [8:0]  count_q;
  logic [87:0] terms_q;

  logic [PATHS-1:0] pass;
  logic [PATHS-1:0] first_q [PATHS];
  logic             ut_seen;
  logic             fire;
  logic [PATHS-1:0] contender;
  logic [PATHS-1:0] wins;
  logic [2:0]       win_index;

  // Advanced input term of a bit followed by c information bits
  function automatic logic [87:0] term_table();
    logic [10:0] value;
    logic [87:0] table_out;
    value = 11'h621;
    for (int c = 0; c < 8; c++) begin
      table_out[11*c +: 11] = value;
      value = {value[9:0], 1'b0} ^ (value[10] ? 11'h621 : 11'h000);
    end
    return table_out;
  endfunction

  localparam logic [87:0] TERM_TABLE = term_table();

  // ==========================================================================
  // Shared byte terms, UT chunk stages 8 to 11
  // ==========================================================================

  // Chunk mask, shifted down a byte per step
  always_ff @(posedge clk) begin
    if (ut_stage[7]) begin
      crc_mask <= chunk_mask;
    end else if (byte_active) begin
      crc_mask <= crc_mask >> 8;
    end
  end

  always_comb begin
    byte_active = |ut_stage[11:8];
    byte_sel    = 2'd0;
    if (ut_stage[9]) begin
      byte_sel = 2'd1;
    end else if (ut_stage[10]) begin
      byte_sel = 2'd2;
    end else if (ut_stage[11]) begin
      byte_sel = 2'd3;
    end
  end

  assign mask_byte = crc_mask[7:0];

  always_comb begin
    logic [2:0] later;
    later      = 3'd0;
    term_count = 4'd0;
    terms      = 88'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask_byte[i]) begin
        terms[11*i +: 11] = TERM_TABLE[11*later +: 11];
        later             = later + 3'd1;
        term_count        = term_count + 4'd1;
      end
    end
  end

  assign count_select = 9'd1 << term_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= 1'b0;
    end else begin
      step_q <= byte_active;
    end
    byte_q  <= byte_sel;
    count_q <= count_select;
    terms_q <= terms;
  end

  // ==========================================================================
  // Slot units, UT chunk stages 9 to 12
  // ==========================================================================

  for (genvar l = 0; l < PATHS; l++) begin : g_slot
    lm_crc11 u_crc (
      .clk        (clk),
      .init       (init),
      .step       (step_q),
      .step_count (count_q),
      .step_terms (terms_q),
      .data       (chunk_bits[CHUNK_BITS*l + 8*byte_q +: 8]),
      .pass       (pass[l])
    );
  end

  // ==========================================================================
  // Survivor
  // ==========================================================================

  // Metric order for a < b, ties to the lower slot
  always_ff @(posedge clk) begin
    for (int a = 0; a < PATHS; a++) begin
      for (int b = 0; b < PATHS; b++) begin
        first_q[a][b] <= (a < b) && (path_metric[PM_BITS*a +: PM_BITS] <= path_metric[PM_BITS*b +: PM_BITS]);
      end
    end
  end

  // The last chunk's final byte is in the remainders once no UT chunk is
  // left in stages 0 to 12
  assign fire = ut_seen & ~|ut_stage;

  assign contender = |(pass & path_valid) ? (pass & path_valid) : path_valid;

  always_comb begin
    for (int l = 0; l < PATHS; l++) begin
      wins[l] = contender[l];
      for (int j = 0; j < PATHS; j++) begin
        if (j < l) begin
          wins[l] = wins[l] & (~contender[j] | ~first_q[j][l]);
        end else if (j > l) begin
          wins[l] = wins[l] & (~contender[j] | first_q[l][j]);
        end
      end
    end
  end

  always_comb begin
    win_index = 3'd0;
    for (int l = 0; l < PATHS; l++) begin
      if (wins[l]) begin
        win_index = win_index | 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | init) begin
      ut_seen      <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= fire;
      if (ut_done) begin
        ut_seen <= 1'b1;
      end else if (fire) begin
        ut_seen <= 1'b0;
      end
    end
    if (fire) begin
      winner_slot <= win_index;
      winner_pass <= |(pass & path_valid);
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst)
    (ut_stage[12:9] & (ut_stage[12:9] - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst)
    !fire || ((wins != 8'd0) && ((wins & (wins - 8'd1)) == 8'd0)));

endmodule
