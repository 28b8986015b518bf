// ============================================================================
// lm_codeword_control.sv
// Codeword sequencing from descriptor to last output beat
// ============================================================================

module lm_codeword_control (
  input  logic        clk,
  input  logic        rst,

  // Descriptor
  input  logic        header,
  input  logic        header_ok,
  input  logic        desc_end,
  input  logic [10:0] info_k,

  // Node list build
  output logic        build_start,
  input  logic        build_done,
  input  logic        build_overflow,
  input  logic [10:0] build_info,

  // Channel slots
  input  logic [1:0]  slot_full,
  output logic        decode_slot,
  output logic        refuse,

  // Decoder core
  output logic        core_start,
  input  logic        core_busy,
  input  logic        core_out_done,

  // Output
  input  logic        last_sent,
  input  logic        credits_home,

  // Status
  output logic        in_flight,
  output logic        open
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DESC,
    ST_BUILD,
    ST_WAIT,
    ST_RUN
  } state_t;

  state_t state;
  state_t state_next;
  logic   refuse_now;
  logic   build_ok;
  logic   start_now;
  logic   drained;

  // Refusal on header fields, leaf count and information count
  // A descriptor that ends on its header has an empty mask, and K >= 12
  // cannot match it.
  assign build_start = (state == ST_DESC) & desc_end & header_ok;
  assign refuse_now  = (header & desc_end)
                     | ((state == ST_DESC) & desc_end & ~header_ok)
                     | ((state == ST_BUILD) & build_done & (build_overflow | (build_info != info_k)));
  assign build_ok    = (state == ST_BUILD) & build_done & ~build_overflow & (build_info == info_k);
  assign start_now   = (build_ok | (state == ST_WAIT)) & slot_full[decode_slot];
  assign drained     = (state == ST_RUN) & last_sent & credits_home;

  always_comb begin
    state_next = state;
    case (state)
      ST_IDLE:  if (header) state_next = desc_end ? ST_RUN : ST_DESC;
      ST_DESC:  if (desc_end) state_next = header_ok ? ST_BUILD : ST_RUN;
      ST_BUILD: if (build_done) state_next = (refuse_now | start_now) ? ST_RUN : ST_WAIT;
      ST_WAIT:  if (start_now) state_next = ST_RUN;
      ST_RUN:   if (drained) state_next = ST_IDLE;
      default:  state_next = ST_IDLE;
    endcase
  end

  assign open = state_next == ST_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_IDLE;
      in_flight   <= 1'b0;
      decode_slot <= 1'b0;
      refuse      <= 1'b0;
      core_start  <= 1'b0;
    end else begin
      state      <= state_next;
      in_flight  <= state_next != ST_IDLE;
      refuse     <= refuse_now;
      core_start <= start_now;
      if (drained) begin
        decode_slot <= ~decode_slot;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !(start_now && core_busy));
  assert property (@(posedge clk) disable iff (rst) !core_out_done || (state == ST_RUN));

endmodule
