// ============================================================================
// lm_output.sv
// Payload extraction, beat packing and output credits
// ============================================================================

module lm_output
  import polar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        gate_test,

  // Codeword
  input  logic                        header,
  input  logic                        init,
  input  logic [10:0]                 info_k,
  input  logic [15:0]                 tag,
  input  logic                        refuse,

  // OUT chunks
  input  logic                        out_chunk,
  input  logic [31:0]                 chunk_mask,
  input  logic [PATHS*CHUNK_BITS-1:0] chunk_bits,
  input  logic [2:0]                  winner_slot,
  input  logic                        winner_pass,

  // Output buffer
  input  logic                        dec_credit,
  output logic                        dec_valid,
  output logic [63:0]                 dec_data,
  output logic                        dec_last,
  output logic                        dec_crc_ok,
  output logic                        dec_error,

  // Status
  output logic                        csr_done,
  output logic                        csr_error,
  output logic                        csr_crc_fail,
  output logic [15:0]                 csr_tag,
  output logic                        last_sent,
  output logic                        credits_home
);

  localparam int DEPTH = 12;

  // Stage 7
  logic [15:0] counts;
  logic [5:0]  total;

  // Stage 8
  logic [31:0] mask_q8;
  logic [15:0] count_q8;
  logic [5:0]  total_q8;
  logic [95:0] route;
  logic [14:0] offsets;
  logic [31:0] keep;
  logic [9:0]  remaining;
  logic [5:0]  fill;
  logic [5:0]  take;
  logic        take_all;

  // Stage 9
  logic [95:0] route_q9;
  logic [14:0] offsets_q9;
  logic [31:0] keep_q9;
  logic [5:0]  take_q9;
  logic [5:0]  fill_q9;
  logic        last_q9;
  logic        active_q9;
  logic [31:0] lane;
  logic [31:0] packed_bits;
  logic [31:0] take_mask;
  logic [6:0]  fill_sum;

  // Stage 10
  logic [31:0] packed_q10;
  logic [5:0]  fill_q10;
  logic        last_q10;
  logic        active_q10;
  logic        full_q10;
  logic        over_q10;
  logic [95:0] window;
  logic [63:0] merged;
  logic [63:0] partial;
  logic        flush;

  // Beats and credits
  logic        new_valid;
  logic [63:0] new_data;
  logic        new_last;
  logic [2:0]  credits;
  logic [3:0]  fifo_count;
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [64:0] fifo_entry [DEPTH];
  logic        from_fifo;
  logic        send;
  logic        push;
  logic        pop;
  logic [63:0] send_data;
  logic        send_last;

  // ==========================================================================
  // Stage 7, byte counts of the chunk mask
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] pair [4];
      for (int i = 0; i < 4; i++) begin
        pair[i] = {1'b0, chunk_mask[8*b + 2*i]} + {1'b0, chunk_mask[8*b + 2*i + 1]};
      end
      counts[4*b +: 4] = ({2'd0, pair[0]} + {2'd0, pair[1]}) + ({2'd0, pair[2]} + {2'd0, pair[3]});
    end
    total = ({2'd0, counts[3:0]} + {2'd0, counts[7:4]}) + ({2'd0, counts[11:8]} + {2'd0, counts[15:12]});
  end

  always_ff @(posedge clk) begin
    mask_q8  <= chunk_mask;
    count_q8 <= counts;
    total_q8 <= total;
  end

  // ==========================================================================
  // Stage 8, compaction control and payload count
  // ==========================================================================

  // Each byte is compacted by moving every information bit down by the
  // number of frozen bits below it, in steps of 1, 2 and 4. Positions stay
  // ordered after every step, and a position never receives two bits.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] present;
      logic [2:0] zeros [8];
      logic [7:0] present_next;
      logic [2:0] zeros_next [8];
      logic [2:0] below;
      below = 3'd0;
      for (int i = 0; i < 8; i++) begin
        present[i] = mask_q8[8*b + i];
        zeros[i]   = below;
        below      = below + {2'd0, ~mask_q8[8*b + i]};
      end
      for (int t = 0; t < 3; t++) begin
        for (int p = 0; p < 8; p++) begin
          logic move_in;
          move_in = (p + (1 << t) < 8) && present[(p + (1 << t)) % 8] && zeros[(p + (1 << t)) % 8][t];
          route[24*b + 8*t + p] = move_in;
          present_next[p]       = move_in | (present[p] & ~zeros[p][t]);
          zeros_next[p]         = move_in ? zeros[(p + (1 << t)) % 8] : zeros[p];
        end
        present = present_next;
        zeros   = zeros_next;
      end
      keep[8*b +: 8] = 8'((9'd1 << count_q8[4*b +: 4]) - 9'd1);
    end
  end

  assign offsets[4:0]   = 5'(count_q8[3:0]);
  assign offsets[9:5]   = 5'(count_q8[3:0]) + 5'(count_q8[7:4]);
  assign offsets[14:10] = 5'(count_q8[3:0]) + 5'(count_q8[7:4]) + 5'(count_q8[11:8]);

  // The payload is the first K - 11 information bits
  assign take_all = 10'(total_q8) < remaining;
  assign take     = take_all ? total_q8 : remaining[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      fill      <= '0;
    end else if (init) begin
      remaining <= 10'(info_k - 11'd11);
      fill      <= 6'd0;
    end else if (out_chunk) begin
      remaining <= remaining - 10'(take);
      fill      <= fill + take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q9 <= 1'b0;
    end else begin
      active_q9 <= out_chunk & (remaining != 10'd0);
    end
    route_q9   <= route;
    offsets_q9 <= offsets;
    keep_q9    <= keep;
    take_q9    <= take;
    fill_q9    <= fill;
    last_q9    <= ~take_all;
  end

  // ==========================================================================
  // Stage 9, winner's chunk, compaction and merge
  // ==========================================================================

  assign lane = chunk_bits[CHUNK_BITS*winner_slot +: CHUNK_BITS];

  always_comb begin
    logic [7:0] squeezed [4];
    for (int b = 0; b < 4; b++) begin
      logic [7:0] bits;
      bits = lane[8*b +: 8];
      for (int t = 0; t < 3; t++) begin
        logic [7:0] moved;
        for (int p = 0; p < 8; p++) begin
          moved[p] = (route_q9[24*b + 8*t + p] && (p + (1 << t) < 8)) ? bits[(p + (1 << t)) % 8] : bits[p];
        end
        bits = moved;
      end
      squeezed[b] = bits & keep_q9[8*b +: 8];
    end
    packed_bits = 32'(squeezed[0])
                | (32'(squeezed[1]) << offsets_q9[4:0])
                | (32'(squeezed[2]) << offsets_q9[9:5])
                | (32'(squeezed[3]) << offsets_q9[14:10]);
  end

  assign take_mask = 32'((33'd1 << take_q9) - 33'd1);
  assign fill_sum  = 7'(fill_q9) + 7'(take_q9);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q10 <= 1'b0;
    end else begin
      active_q10 <= active_q9;
    end
    packed_q10 <= packed_bits & take_mask;
    fill_q10   <= fill_q9;
    last_q10   <= last_q9;
    full_q10   <= fill_sum[6];
    over_q10   <= fill_sum > 7'd64;
  end

  // ==========================================================================
  // Stage 10, beat assembly
  // ==========================================================================

  // A chunk that completes a beat and also ends the payload leaves a second,
  // partial beat. It is flushed in the next cycle, when no chunk follows.
  assign window = 96'(packed_q10) << fill_q10;
  assign merged = partial | window[63:0];

  always_comb begin
    new_valid = 1'b0;
    new_data  = merged;
    new_last  = 1'b0;
    if (refuse) begin
      new_valid = 1'b1;
      new_data  = 64'd0;
      new_last  = 1'b1;
    end else if (flush) begin
      new_valid = 1'b1;
      new_data  = partial;
      new_last  = 1'b1;
    end else if (active_q10) begin
      new_valid = full_q10 | last_q10;
      new_last  = last_q10 & ~over_q10;
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      partial <= 64'd0;
    end else if (flush) begin
      partial <= 64'd0;
    end else if (active_q10) begin
      if (full_q10) begin
        partial <= 64'(window[95:64]);
      end else if (last_q10) begin
        partial <= 64'd0;
      end else begin
        partial <= merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | init) begin
      flush <= 1'b0;
    end else begin
      flush <= active_q10 & full_q10 & last_q10 & over_q10;
    end
  end

  // ==========================================================================
  // Beat queue and credits
  // ==========================================================================

  // The core issues OUT commands without waiting. Beats that the top's buffer
  // cannot take yet wait here. The first four always find credits, which
  // leaves at most 12 of a 16-beat codeword queued.
  assign from_fifo = fifo_count != 4'd0;
  assign send      = (credits != 3'd0) & (from_fifo | new_valid);
  assign pop       = send & from_fifo;
  assign push      = new_valid & ~(send & ~from_fifo);
  assign send_data = from_fifo ? fifo_entry[read_ptr][63:0] : new_data;
  assign send_last = from_fifo ? fifo_entry[read_ptr][64]   : new_last;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 4'(e))),
      .test_enable (gate_test),
      .gated_clk   (entry_clk)
    );

    logic [64:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= {new_last, new_data};
    end

    assign fifo_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= 3'd4;
      fifo_count <= 4'd0;
      write_ptr  <= 4'd0;
      read_ptr   <= 4'd0;
    end else begin
      credits    <= credits - 3'(send) + 3'(dec_credit);
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
      if (push) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
    end
  end

  assign credits_home = credits == 3'd4;

  // ==========================================================================
  // Port registers and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid    <= 1'b0;
      csr_done     <= 1'b0;
      csr_error    <= 1'b0;
      csr_crc_fail <= 1'b0;
      csr_tag      <= 16'd0;
      last_sent    <= 1'b0;
    end else begin
      dec_valid    <= send;
      csr_done     <= send & send_last;
      csr_error    <= send & send_last & refuse;
      csr_crc_fail <= send & send_last & ~refuse & ~winner_pass;
      if (send) begin
        csr_tag <= tag;
      end
      if (header) begin
        last_sent <= 1'b0;
      end else if (send & send_last) begin
        last_sent <= 1'b1;
      end
    end
    dec_data   <= send_data;
    dec_last   <= send_last;
    dec_error  <= refuse;
    dec_crc_ok <= ~refuse & winner_pass;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !refuse || (send & ~from_fifo));
  assert property (@(posedge clk) disable iff (rst) !push || (fifo_count != 4'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst) !(credits == 3'd4 && dec_credit));

endmodule
