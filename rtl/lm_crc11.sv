// ============================================================================
// lm_crc11.sv
// CRC-11 of one slot, one masked byte a cycle
// ============================================================================

module lm_crc11 (
  input  logic        clk,
  input  logic        init,

  // Byte step, terms shared by all slots
  input  logic        step,
  input  logic [8:0]  step_count,
  input  logic [87:0] step_terms,
  input  logic [7:0]  data,

  output logic        pass
);

  logic [10:0] remainder;
  logic [10:0] data_term;
  logic [10:0] shifted;

  // Register shifted with a zero input, count times
  function automatic logic [10:0] advance(input logic [10:0] value, input int count);
    logic [10:0] result;
    result = value;
    for (int i = 0; i < count; i++) begin
      result = {result[9:0], 1'b0} ^ (result[10] ? 11'h621 : 11'h000);
    end
    return result;
  endfunction

  // Information bit i adds its term, already advanced past the later
  // information bits of the byte
  always_comb begin
    data_term = 11'd0;
    for (int i = 0; i < 8; i++) begin
      if (data[i]) begin
        data_term = data_term ^ step_terms[11*i +: 11];
      end
    end
  end

  // Remainder advanced by the byte's information count, one-hot
  // The nine advances are fixed XOR networks, which keeps the loop to a
  // few gates instead of a chain of conditional shifts.
  always_comb begin
    shifted = 11'd0;
    for (int k = 0; k < 9; k++) begin
      if (step_count[k]) begin
        shifted = shifted | advance(remainder, k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      remainder <= 11'd0;
    end else if (step) begin
      remainder <= shifted ^ data_term;
    end
  end

  assign pass = remainder == 11'd0;

endmodule
