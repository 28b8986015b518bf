// ============================================================================
// lm_node_builder.sv
// Fast-SSC leaf decomposition into the node list
// ============================================================================

module lm_node_builder
  import polar_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  code_n,

  // Mask store, row index for the next cycle
  output logic        row_read,
  output logic [3:0]  row_next,
  input  logic [63:0] row_data,
  input  logic [15:0] row_zero,
  input  logic [15:0] row_ones,
  input  logic [15:0] row_rep,
  input  logic [15:0] row_spc,

  // Node list write
  output logic        node_write,
  output logic [7:0]  node_addr,
  output logic [31:0] node_data,

  // Result
  output logic        done,
  output logic        overflow,
  output logic [8:0]  leaf_count,
  output logic [10:0] info_count
);

  logic        busy;
  logic        second;
  logic        finishing;
  logic [9:0]  position;
  logic [9:0]  leaf_bits;

  logic [3:0]  row_index;
  logic [5:0]  offset;
  logic [31:0] window;
  logic [9:0]  allowed;
  logic [9:0]  ends_code;
  logic [7:0]  zero7, ones7, rep7, spc7;
  logic [3:0]  zero8, ones8, rep8, spc8;
  logic [1:0]  zero9, ones9, rep9, spc9;
  logic [3:0]  big_zero, big_ones, big_rep, big_spc;
  logic [3:0]  big_ok;
  logic [7:0]  big_kind;

  logic [5:0]  small_ok;
  logic [11:0] small_kind;
  logic [5:0]  small_ok_q;
  logic [11:0] small_kind_q;
  logic [9:0]  ends_code_q;
  logic [3:0]  big_ok_q;
  logic [7:0]  big_kind_q;

  logic [9:0]  leaf_ok;
  logic [19:0] leaf_kinds;
  logic [9:0]  leaf_select;
  logic [3:0]  leaf_stage;
  logic [1:0]  leaf_kind;
  logic [9:0]  next_position;
  logic [10:0] code_size;
  logic        last_leaf;
  logic [3:0]  leaf_steps;
  logic [9:0]  leaf_info_sel;

  // ==========================================================================
  // Cycle A, node flags at the position
  // ==========================================================================

  // The store's row index is registered outside. It is formed from the
  // position that the next cycle will hold.
  assign row_read = start | busy;
  assign row_next = start ? 4'd0 : (busy & second) ? next_position[9:6] : position[9:6];
  assign offset   = position[5:0];

  // Node sizes allowed by alignment and by stage n - 1
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      allowed[s] = (4'(s) < code_n) && ((position & ((10'd1 << s) - 10'd1)) == 10'd0);
    end
  end

  // A node of size 2^j here ends the code when it reaches N - 1
  always_comb begin
    for (int j = 0; j < 10; j++) begin
      ends_code[j] = (position | ((10'd1 << j) - 10'd1)) == 10'(code_size - 11'd1);
    end
  end

  // Window bits 2^j to 2^(j+1) - 1 are only used when the offset is a
  // multiple of 2^(j+1). Each of them needs a narrow mux only.
  assign window[0] = row_data[offset];

  for (genvar k = 1; k < 32; k++) begin : g_window
    localparam int          LOW   = (k >= 16) ? 5 : (k >= 8) ? 4 : (k >= 4) ? 3 : (k >= 2) ? 2 : 1;
    localparam logic [5:0]  KBITS = 6'(k);
    assign window[k] = row_data[{offset[5:LOW], KBITS[LOW-1:0]}];
  end

  // Row groups for stages 7 to 9
  for (genvar i = 0; i < 8; i++) begin : g_group7
    assign zero7[i] = row_zero[2*i] & row_zero[2*i + 1];
    assign ones7[i] = row_ones[2*i] & row_ones[2*i + 1];
    assign rep7[i]  = row_zero[2*i] & row_rep[2*i + 1];
    assign spc7[i]  = row_spc[2*i]  & row_ones[2*i + 1];
  end

  for (genvar i = 0; i < 4; i++) begin : g_group8
    assign zero8[i] = zero7[2*i] & zero7[2*i + 1];
    assign ones8[i] = ones7[2*i] & ones7[2*i + 1];
    assign rep8[i]  = zero7[2*i] & rep7[2*i + 1];
    assign spc8[i]  = spc7[2*i]  & ones7[2*i + 1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_group9
    assign zero9[i] = zero8[2*i] & zero8[2*i + 1];
    assign ones9[i] = ones8[2*i] & ones8[2*i + 1];
    assign rep9[i]  = zero8[2*i] & rep8[2*i + 1];
    assign spc9[i]  = spc8[2*i]  & ones8[2*i + 1];
  end

  assign row_index = position[9:6];
  assign big_zero  = {zero9[row_index[3]], zero8[row_index[3:2]], zero7[row_index[3:1]], row_zero[row_index]};
  assign big_ones  = {ones9[row_index[3]], ones8[row_index[3:2]], ones7[row_index[3:1]], row_ones[row_index]};
  assign big_rep   = {rep9[row_index[3]],  rep8[row_index[3:2]],  rep7[row_index[3:1]],  row_rep[row_index]};
  assign big_spc   = {spc9[row_index[3]],  spc8[row_index[3:2]],  spc7[row_index[3:1]],  row_spc[row_index]};

  // The four kinds exclude each other at one size, and the type code is
  // formed from the flags directly.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      big_ok[j]          = allowed[6 + j] & (big_zero[j] | big_rep[j] | big_ones[j] | big_spc[j]);
      big_kind[2*j +: 2] = {big_ones[j] | big_spc[j], big_rep[j] | big_spc[j]};
    end
  end

  // Small nodes inside the row
  for (genvar s = 0; s < 6; s++) begin : g_small
    localparam int SIZE = 1 << s;
    logic is_zero;
    logic is_ones;
    logic is_rep;
    logic is_spc;

    assign is_zero = ~|window[SIZE-1:0];

    if (s == 0) begin : g_bit
      assign is_ones = 1'b0;
      assign is_rep  = window[0];
      assign is_spc  = 1'b0;
    end else begin : g_node
      assign is_ones = &window[SIZE-1:0];
      assign is_rep  = ~|window[SIZE-2:0] & window[SIZE-1];
      if (s >= 2) begin : g_spc
        assign is_spc = ~window[0] & (&window[SIZE-1:1]);
      end else begin : g_no_spc
        assign is_spc = 1'b0;
      end
    end

    assign small_ok[s] = allowed[s] & (is_zero | is_rep | is_ones | is_spc);
    assign small_kind[2*s +: 2] = {is_ones | is_spc, is_rep | is_spc};
  end

  always_ff @(posedge clk) begin
    if (busy & ~second) begin
      small_ok_q   <= small_ok;
      small_kind_q <= small_kind;
      ends_code_q  <= ends_code;
      big_ok_q     <= big_ok;
      big_kind_q   <= big_kind;
    end
  end

  // ==========================================================================
  // Cycle B, leaf choice and write
  // ==========================================================================

  assign leaf_ok    = {big_ok_q, small_ok_q};
  assign leaf_kinds = {big_kind_q, small_kind_q};

  // Largest allowed special node
  assign leaf_select[9] = leaf_ok[9];

  for (genvar j = 0; j < 9; j++) begin : g_select
    assign leaf_select[j] = leaf_ok[j] & ~|leaf_ok[9:j+1];
  end

  // Sort steps, R1 min(7, 2^s) and SPC min(8, 2^s)
  function automatic logic [3:0] sort_steps(input logic [1:0] kind, input int stage);
    case (kind)
      LEAF_R0:  return 4'd0;
      LEAF_REP: return 4'd1;
      LEAF_R1:  return (stage >= 3) ? 4'd7 : 4'(1 << stage);
      default:  return (stage >= 3) ? 4'd8 : 4'd4;
    endcase
  endfunction

  // Information bits of a leaf
  function automatic logic [9:0] leaf_info(input logic [1:0] kind, input int stage);
    case (kind)
      LEAF_R0:  return 10'd0;
      LEAF_REP: return 10'd1;
      LEAF_R1:  return 10'd1 << stage;
      default:  return (10'd1 << stage) - 10'd1;
    endcase
  endfunction

  // Fields of every candidate size, then the one selected
  always_comb begin
    leaf_stage    = 4'd0;
    leaf_kind     = 2'd0;
    leaf_steps    = 4'd0;
    leaf_info_sel = 10'd0;
    next_position = 10'd0;
    for (int j = 0; j < 10; j++) begin
      if (leaf_select[j]) begin
        leaf_stage    = leaf_stage | 4'(j);
        leaf_kind     = leaf_kind | leaf_kinds[2*j +: 2];
        leaf_steps    = leaf_steps | sort_steps(leaf_kinds[2*j +: 2], j);
        leaf_info_sel = leaf_info_sel | leaf_info(leaf_kinds[2*j +: 2], j);
        next_position = next_position | (position + (10'd1 << j));
      end
    end
  end

  assign code_size = 11'd1 << code_n;
  assign last_leaf = |(leaf_select & ends_code_q);

  // ==========================================================================
  // Sequencing and counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      second     <= 1'b0;
      finishing  <= 1'b0;
      done       <= 1'b0;
      node_write <= 1'b0;
    end else begin
      done       <= finishing;
      finishing  <= 1'b0;
      node_write <= 1'b0;
      if (start) begin
        busy   <= 1'b1;
        second <= 1'b0;
      end else if (busy) begin
        second <= ~second;
        if (second) begin
          node_write <= 1'b1;
          if (last_leaf | (leaf_count == 9'd255)) begin
            busy      <= 1'b0;
            finishing <= 1'b1;
          end
        end
      end
    end
  end

  // Position, cleared by the reset as well
  clear_register #(.WIDTH(10)) u_position (
    .clk    (clk),
    .clear  (rst | start),
    .enable (busy & second),
    .d      (next_position),
    .q      (position)
  );

  // The information count trails the leaves by one cycle
  always_ff @(posedge clk) begin
    if (start) begin
      leaf_count <= 9'd0;
      leaf_bits  <= 10'd0;
      info_count <= 11'd0;
      overflow   <= 1'b0;
    end else begin
      info_count <= info_count + 11'(leaf_bits);
      leaf_bits  <= 10'd0;
      if (busy & second) begin
        leaf_count <= leaf_count + 9'd1;
        overflow   <= ~last_leaf & (leaf_count == 9'd255);
        leaf_bits  <= leaf_info_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy & second) begin
      node_addr <= leaf_count[7:0];
      node_data <= {12'd0, leaf_steps, position, leaf_stage, leaf_kind};
    end
  end

endmodule
