// ============================================================================
// lm_llr_intake.sv
// LLR beat intake and channel slot state
// ============================================================================

module lm_llr_intake (
  input  logic       clk,
  input  logic       rst,

  // Beat registered at the boundary
  input  logic       beat_fire,
  input  logic       beat_last,

  // Slot requests
  input  logic       release_slot,
  input  logic       refuse,
  input  logic       decode_slot,

  // Slot state and buffer write
  output logic [1:0] slot_full,
  output logic       fill_free,
  output logic       other_full,
  output logic       loading,
  output logic       write_en,
  output logic       write_slot,
  output logic [5:0] write_beat,

  // Header flow control
  output logic       discard_full
);

  logic       fill_slot;
  logic [6:0] beat_count;
  logic [7:0] discard_count;
  logic       release_late;

  logic       last_in;
  logic       refuse_open;
  logic       drop;
  logic       fill_next;
  logic [1:0] freed;
  logic [1:0] filled;
  logic [1:0] full_next;

  // Codeword end and discards
  // A refusal whose codeword is not complete is counted, and the count is
  // spent on the next codeword ends in arrival order. This is exact because
  // codewords complete in order and a decoded descriptor always waits for
  // its own.
  assign last_in     = beat_fire & beat_last;
  assign refuse_open = refuse & ~slot_full[decode_slot];
  assign drop        = last_in & ((discard_count != 8'd0) | refuse_open);
  assign fill_next   = fill_slot ^ last_in;

  // Slot flags
  // The release comes with the last channel read, which reaches the macro
  // three cycles later. It is held back a cycle so that the next codeword's
  // first write lands after that read and not on the same edge.
  assign freed     = {2{release_late | refuse}} & {decode_slot, ~decode_slot};
  assign filled    = {2{last_in & ~drop}} & {fill_slot, ~fill_slot};
  assign full_next = (slot_full & ~freed) | filled;

  // Slot terms of the ready look-ahead
  assign fill_free  = ~full_next[fill_next];
  assign other_full = full_next[~fill_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot     <= 1'b0;
      beat_count    <= 7'd0;
      discard_count <= 8'd0;
      slot_full     <= 2'b00;
      release_late  <= 1'b0;
    end else begin
      release_late  <= release_slot;
      fill_slot     <= fill_next;
      slot_full     <= full_next;
      discard_count <= discard_count + 8'(refuse_open) - 8'(drop);
      if (last_in) begin
        beat_count <= 7'd0;
      end else if (beat_fire & ~beat_count[6]) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  // Header flow control
  // A header is held off while 255 refused descriptors wait for their
  // codewords, so that the count never wraps and the pairing of later
  // codewords holds however far the descriptors lead.
  assign discard_full = &discard_count;

  // Buffer write, beats past the 64th dropped
  assign write_en   = beat_fire & ~beat_count[6];
  assign write_slot = fill_slot;
  assign write_beat = beat_count[5:0];
  assign loading    = beat_count != 7'd0;

  // Checks
  assert property (@(posedge clk) disable iff (rst)
    !(last_in & refuse_open & (discard_count == 8'd0)) || (fill_slot == decode_slot));
  assert property (@(posedge clk) disable iff (rst)
    !((discard_count == 8'hFF) & refuse_open & ~drop));
  assert property (@(posedge clk) disable iff (rst)
    !(beat_fire && slot_full[fill_slot]));

endmodule
