// ============================================================================
// output_buffer.sv
// Decoded beat FIFO with credit return
// ============================================================================

module output_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // Beats from the list manager
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_crc_ok,
  input  logic        in_error,
  output logic        credit,

  // Output port
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic        dec_crc_ok,
  output logic        dec_error
);

  localparam int DEPTH     = 4;
  localparam int BEAT_BITS = 67;

  // Entry 0 is the head and drives the port from its flops. A push never
  // finds the buffer full because the list manager holds at most DEPTH
  // credits.
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     occupied;
  logic [BEAT_BITS-1:0] in_beat;
  logic                 pop;
  logic [DEPTH-1:0]     shifted;
  logic [DEPTH-1:0]     load;

  assign in_beat = {in_error, in_crc_ok, in_last, in_data};
  assign pop     = occupied[0] & dec_ready;

  // Slot for the incoming beat
  assign shifted = pop ? {1'b0, occupied[DEPTH-1:1]} : occupied;
  assign load    = {DEPTH{in_valid}} & ~shifted & {shifted[DEPTH-2:0], 1'b1};

  // Occupancy and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      credit   <= 1'b0;
    end else begin
      occupied <= shifted | load;
      credit   <= pop;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (load[i]) begin
        entry[i] <= in_beat;
      end else if (pop) begin
        entry[i] <= entry[i + 1];
      end
    end
    if (load[DEPTH-1]) begin
      entry[DEPTH-1] <= in_beat;
    end
  end

  assign dec_valid  = occupied[0];
  assign dec_data   = entry[0][63:0];
  // The flags are held low while no beat is valid, so that they are known
  // from reset on; the entries themselves have no reset
  assign dec_last   = occupied[0] & entry[0][64];
  assign dec_crc_ok = occupied[0] & entry[0][65];
  assign dec_error  = occupied[0] & entry[0][66];

endmodule
