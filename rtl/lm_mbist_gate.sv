// ============================================================================
// lm_mbist_gate.sv
// MBIST start decision and input hold
// ============================================================================

module lm_mbist_gate (
  input  logic clk,
  input  logic rst,

  // Request from the top
  input  logic start_req,
  input  logic end_pulse,
  output logic grant,
  output logic refuse,

  // Partition state
  input  logic quiet,
  input  logic beat_now,
  output logic hold
);

  logic accept;
  logic running;

  // Decision in the request cycle
  // The handshakes at the pins in this same cycle take part. Both inputs can
  // then close at the next edge without a beat slipping in.
  assign accept = start_req & quiet & ~beat_now & ~running;
  assign hold   = accept | (running & ~end_pulse);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant   <= 1'b0;
      refuse  <= 1'b0;
      running <= 1'b0;
    end else begin
      grant   <= accept;
      refuse  <= start_req & ~accept;
      running <= hold;
    end
  end

endmodule
