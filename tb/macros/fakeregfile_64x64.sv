// ============================================================================
// fakeregfile_64x64.sv
// Behavioural model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic [63:0] read_word;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  realtime     read_time;
  realtime     write_time;
  realtime     collision_time;

  // Distinct stamps to avoid a collision before the first access
  initial begin
    read_time      = -1.0;
    write_time     = -2.0;
    collision_time = -3.0;
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time    <= $realtime;
      read_address <= raddr_in;
      read_word    <= memory[raddr_in];
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time       <= $realtime;
      write_address    <= waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read and write of one word at the same edge
  // The collision is recorded with the time of its read. The output then
  // stays undefined until the next read, even if later writes move
  // write_time.
  always_latch begin
    if (read_time == write_time && read_address == write_address) begin
      collision_time = read_time;
    end
  end

  assign rdata_out = (collision_time == read_time) ? 'x : read_word;

endmodule
