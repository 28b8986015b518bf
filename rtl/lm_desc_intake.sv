// ============================================================================
// lm_desc_intake.sv
// Descriptor header and mask beat intake
// ============================================================================

module lm_desc_intake (
  input  logic        clk,
  input  logic        rst,

  // Beat registered at the boundary
  input  logic        beat_fire,
  input  logic        beat_last,
  input  logic [63:0] beat_data,

  // Acceptance
  input  logic        open,
  output logic        desc_open,

  // Header fields
  output logic        header,
  output logic        header_ok,
  output logic [3:0]  code_n,
  output logic [10:0] info_k,
  output logic [15:0] tag,
  output logic        desc_end,

  // Mask store write
  output logic        mask_clear,
  output logic        mask_write,
  output logic [3:0]  mask_row,
  output logic [63:0] mask_data
);

  logic       mask_phase;
  logic       phase_next;
  logic [4:0] row_count;
  logic [4:0] row_limit;

  assign header     = beat_fire & ~mask_phase;
  assign desc_end   = beat_fire & beat_last;
  assign phase_next = (mask_phase | header) & ~desc_end;

  // Phase term of the ready look-ahead
  // A header is taken only while no codeword is in flight, and mask beats
  // are taken until desc_last.
  assign desc_open = phase_next | open;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_phase <= 1'b0;
    end else begin
      mask_phase <= phase_next;
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (header) begin
      code_n    <= beat_data[3:0];
      info_k    <= beat_data[14:4];
      tag       <= beat_data[31:16];
      header_ok <= (beat_data[3:0] >= 4'd5) & (beat_data[3:0] <= 4'd10) & (beat_data[14:4] >= 11'd12);
    end
  end

  // Mask rows, max(1, N/64)
  always_comb begin
    case (code_n)
      4'd7:    row_limit = 5'd2;
      4'd8:    row_limit = 5'd4;
      4'd9:    row_limit = 5'd8;
      4'd10:   row_limit = 5'd16;
      default: row_limit = 5'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (header) begin
      row_count <= 5'd0;
    end else if (beat_fire & ~row_count[4]) begin
      row_count <= row_count + 5'd1;
    end
  end

  assign mask_clear = header;
  assign mask_write = beat_fire & mask_phase & (row_count < row_limit);
  assign mask_row   = row_count[3:0];
  assign mask_data  = (code_n == 4'd5) ? {32'd0, beat_data[31:0]} : beat_data;

endmodule
