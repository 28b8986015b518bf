// ============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        collision = 1'b0;

  // Read port
  // A read and a write of one word at the same edge leave the read data
  // undefined until the next read. Both ports run on one clock in this
  // design, and the collision is taken from the port inputs at the read
  // edge, because a latch over registered copies of the addresses can be
  // woken between their updates and see a stale write address.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      collision <= 1'b0;
      if (wen_in && waddr_in == raddr_in) begin
        collision <= 1'b1;
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  assign rdata_out = collision ? 'x : read_word;

endmodule
