// ============================================================================
// lm_channel_buffer.sv
// Two-slot channel LLR buffer and root pair read
// ============================================================================

module lm_channel_buffer
  import polar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Beat write
  input  logic                      write_en,
  input  logic                      write_slot,
  input  logic [5:0]                write_beat,
  input  logic [127:0]              write_data,

  // Root pair read
  input  logic                      read_en,
  input  logic [5:0]                read_word,
  input  logic                      read_slot,
  input  logic [3:0]                read_n,
  output logic [LANE_BITS-1:0]      chan_data,

  // Memory test
  input  logic [MBIST_CMD_BITS-1:0] mbist_cmd,
  input  logic [1:0]                mbist_inject,
  output logic [1:0]                mbist_fail
);

  logic [127:0] clamped;
  logic         write_swap;
  logic [63:0]  write_data0;
  logic [63:0]  write_data1;
  logic [6:0]   write_addr;

  logic         read_en_q1;
  logic [5:0]   read_word_q1;
  logic [5:0]   half_pair;
  logic [5:0]   first_pair;
  logic [5:0]   second_pair;
  logic         first_parity;
  logic [6:0]   first_addr;
  logic [6:0]   second_addr;
  logic         read_en_q2;
  logic [6:0]   read_addr0_q2;
  logic [6:0]   read_addr1_q2;
  logic [2:0]   swap_pipe;
  logic         swap_q4;
  logic [63:0]  read_data0;
  logic [63:0]  read_data1;

  // Write data, -128 read as -127
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      clamped[8*i +: 8] = (write_data[8*i +: 8] == 8'h80) ? 8'h81 : write_data[8*i +: 8];
    end
  end

  // Words 2b and 2b+1 share address b and sit in macros P(2b) and P(2b+1)
  assign write_swap  = ^write_beat;
  assign write_data0 = write_swap ? clamped[127:64] : clamped[63:0];
  assign write_data1 = write_swap ? clamped[63:0]   : clamped[127:64];
  assign write_addr  = {write_slot, write_beat};

  // Read stage 1, request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_en_q1 <= 1'b0;
    end else begin
      read_en_q1 <= read_en;
    end
    read_word_q1 <= read_word;
  end

  // Read stage 2, pair addresses
  // The second word is w + N/16 with w < N/16. An OR forms it, and its
  // parity differs from the first word's.
  assign half_pair    = 6'd1 << (read_n - 4'd5);
  assign first_pair   = {1'b0, read_word_q1[5:1]};
  assign second_pair  = first_pair | half_pair;
  assign first_parity = ^read_word_q1;
  assign first_addr   = {read_slot, first_pair};
  assign second_addr  = {read_slot, second_pair};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en_q2 <= 1'b0;
    end else begin
      read_en_q2 <= read_en_q1;
    end
    read_addr0_q2 <= first_parity ? second_addr : first_addr;
    read_addr1_q2 <= first_parity ? first_addr  : second_addr;
    swap_pipe     <= {swap_pipe[1:0], first_parity};
  end

  assign swap_q4 = swap_pipe[2];

  // Macros, inputs registered in the wrapper and data in cycle 4
  sram_1r1w_128x64 u_macro0 (
    .clk          (clk),
    .ren          (read_en_q2),
    .raddr        (read_addr0_q2),
    .rdata        (read_data0),
    .wen          (write_en),
    .waddr        (write_addr),
    .wdata        (write_data0),
    .mbist_cmd    (mbist_cmd),
    .mbist_inject (mbist_inject[0]),
    .mbist_fail   (mbist_fail[0])
  );

  sram_1r1w_128x64 u_macro1 (
    .clk          (clk),
    .ren          (read_en_q2),
    .raddr        (read_addr1_q2),
    .rdata        (read_data1),
    .wen          (write_en),
    .waddr        (write_addr),
    .wdata        (write_data1),
    .mbist_cmd    (mbist_cmd),
    .mbist_inject (mbist_inject[1]),
    .mbist_fail   (mbist_fail[1])
  );

  // Port register, first word in lanes 0 to 7
  always_ff @(posedge clk) begin
    chan_data <= swap_q4 ? {read_data0, read_data1} : {read_data1, read_data0};
  end

endmodule
