// ============================================================================
// register_port.sv
// Four-phase register access across reg_clk and clk
// ============================================================================

module register_port (
  // Register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Decoder clock side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_sync;
  logic        done;
  logic        done_sync;
  logic [31:0] read_data;
  logic        idle;

  // --------------------------------------------------------------------------
  // Register clock side
  // --------------------------------------------------------------------------

  // reg_rst_n and rst_n here each combine both resets of their domain.
  // Either reset returns this side to idle.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req;
      reg_ack <= done_sync;
    end
  end

  // read_data has been stable since done rose
  always_ff @(posedge reg_clk) begin
    if (done_sync && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (done),
    .q     (done_sync)
  );

  // --------------------------------------------------------------------------
  // Decoder clock side
  // --------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign idle = ~access_valid & ~done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      access_valid <= idle & request_sync;
      done         <= access_valid | (done & request_sync);
    end
  end

  // Write, address and data are captured from the pins without
  // synchronizers. The master holds them from before reg_req until reg_ack.
  always_ff @(posedge clk) begin
    if (idle && request_sync) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= access_rdata;
    end
  end

endmodule
