// ============================================================================
// lm_mbist_gate.sv
// Input ready registers and MBIST start decision
// ============================================================================

module lm_mbist_gate (
  input  logic clk,
  input  logic rst,

  // Reset and handshakes at the pins
  input  logic rst_n,
  input  logic llr_valid,
  input  logic llr_last,
  output logic llr_ready,
  input  logic desc_valid,
  input  logic desc_last,
  output logic desc_ready,

  // Request from the top
  input  logic start_req,
  input  logic end_pulse,
  output logic grant,
  output logic refuse,

  // Intake state
  input  logic quiet,
  input  logic fill_free,
  input  logic other_full,
  input  logic desc_open
);

  logic llr_closed;
  logic desc_closed;
  logic running;
  logic start_idle;
  logic test_hold;
  logic llr_base;
  logic desc_base;
  logic accept;
  logic llr_next;
  logic desc_next;

  // Terms from registered state
  // The pins meet these terms only in the last gates before each register,
  // because an input may use only a quarter of the period inside the
  // partition. The slot and phase terms come from the intakes, so that the
  // module edge keeps that logic off the pin paths in synthesis.
  assign start_idle = quiet & ~running;
  assign test_hold  = running & ~end_pulse;
  assign llr_base   = ~test_hold & fill_free;
  assign desc_base  = ~test_hold & desc_open;

  // Decision in the request cycle
  // The handshakes at the pins in this same cycle take part. Both inputs can
  // then close at the next edge without a beat slipping in.
  assign accept = start_req
                & start_idle
                & ~(llr_valid & llr_ready)
                & ~(desc_valid & desc_ready);

  // Ready look-ahead
  // The beat at the pins in this cycle is seen by the intakes only at the
  // next edge. An LLR beat that ends a codeword while the other slot is full
  // closes the LLR input, and desc_last closes the descriptor input for the
  // next header. The reset pin closes both at the edge at which the reset
  // register takes the reset, so that no beat is accepted in reset.
  assign llr_next  = rst_n
                   & llr_base
                   & ~accept
                   & ~(llr_valid & llr_ready & llr_last & other_full);
  assign desc_next = rst_n
                   & desc_base
                   & ~accept
                   & ~(desc_valid & desc_ready & desc_last);

  // The ready registers hold the closed state, because the flops that
  // synthesis may use have an inverted output only. Ready then comes
  // straight from that output, with no inverter on the pin paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_closed  <= 1'b1;
      desc_closed <= 1'b1;
      grant       <= 1'b0;
      refuse      <= 1'b0;
      running     <= 1'b0;
    end else begin
      llr_closed  <= ~llr_next;
      desc_closed <= ~desc_next;
      grant       <= accept;
      refuse      <= start_req & ~accept;
      running     <= accept | test_hold;
    end
  end

  assign llr_ready  = ~llr_closed;
  assign desc_ready = ~desc_closed;

endmodule
