// ============================================================================
// lm_mask_store.sv
// Frozen mask register file with row summaries
// ============================================================================

module lm_mask_store (
  input  logic        clk,
  input  logic        gate_test,

  // Write
  input  logic        clear,
  input  logic        write,
  input  logic [3:0]  write_row,
  input  logic [63:0] write_data,

  // Row read, for the builder and for chunk lookups
  input  logic [3:0]  row_index,
  output logic [63:0] row_data,
  output logic [15:0] row_zero,
  output logic [15:0] row_ones,
  output logic [15:0] row_rep,
  output logic [15:0] row_spc,
  output logic [31:0] info_chunks
);

  logic [63:0] entry_data [16];

  logic [63:0] data_in;
  logic        lo_in;
  logic        hi_in;
  logic        ones_in;
  logic        rep_in;
  logic        spc_in;

  // Row summaries of the write data
  assign data_in = clear ? 64'd0 : write_data;
  assign lo_in   = |data_in[31:0];
  assign hi_in   = |data_in[63:32];
  assign ones_in = &data_in;
  assign rep_in  = data_in == 64'h8000_0000_0000_0000;
  assign spc_in  = data_in == 64'hFFFF_FFFF_FFFF_FFFE;

  // Rows, each on its own gated clock
  for (genvar r = 0; r < 16; r++) begin : g_row
    logic        row_clk;
    logic [63:0] data_q;
    logic [4:0]  flags_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (write & (write_row == 4'(r)))),
      .test_enable (gate_test),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data_q  <= data_in;
      flags_q <= {spc_in, rep_in, ones_in, hi_in, lo_in};
    end

    assign entry_data[r] = data_q;
    assign row_ones[r]   = flags_q[2];
    assign row_rep[r]    = flags_q[3];
    assign row_spc[r]    = flags_q[4];
    assign row_zero[r]   = ~(flags_q[0] | flags_q[1]);

    assign info_chunks[2*r]     = flags_q[0];
    assign info_chunks[2*r + 1] = flags_q[1];
  end

  // Read port
  assign row_data = entry_data[row_index];

endmodule
