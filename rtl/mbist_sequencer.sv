// ============================================================================
// mbist_sequencer.sv
// March C- sequencer for all macro collars
// ============================================================================

module mbist_sequencer
  import polar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Register file
  input  logic                       start,
  input  logic                       clear_refused,
  input  logic                       inject_enable,
  input  logic [4:0]                 inject_macro,
  output logic                       running,
  output logic                       done,
  output logic                       refused,
  output logic                       failure,
  output logic [MACROS-1:0]          pass,
  output logic [11:0]                cycles,

  // Start handshake with the list manager
  output logic                       mbist_start_req,
  input  logic                       mbist_start_grant,
  input  logic                       mbist_start_refuse,
  output logic                       mbist_end,

  // Collars
  output logic [MBIST_CMD_BITS-1:0]  mbist_cmd,
  output logic [MACROS-1:0]          mbist_inject,
  input  logic [MACROS-1:0]          mbist_fail
);

  // The last read reaches the fail bits at this input eight cycles after it
  // leaves the command register. Four more cycles are waited so that an
  // extra register stage in a partition does not corrupt the result.
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_DRAIN
  } phase_t;

  // --------------------------------------------------------------------------
  // Partition interface registers
  // --------------------------------------------------------------------------

  logic              grant;
  logic              refuse;
  logic [MACROS-1:0] fail;

  // The planted fault is taken with the grant, four cycles after the write
  // of the start, and held for the whole test. A later write of MBIST_CTRL
  // is refused or reaches the register file no sooner than one register
  // port access later, so it never changes the fault of a running test.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start_req <= 1'b0;
      grant           <= 1'b0;
      refuse          <= 1'b0;
      mbist_inject    <= '0;
    end else begin
      mbist_start_req <= start;
      grant           <= mbist_start_grant;
      refuse          <= mbist_start_refuse;
      if (grant) begin
        for (int m = 0; m < MACROS; m++) begin
          mbist_inject[m] <= inject_enable & (inject_macro == 5'(m));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fail <= mbist_fail;
  end

  // --------------------------------------------------------------------------
  // March state
  // --------------------------------------------------------------------------

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Elements 1 to 4 read the background and write its inverse.
  phase_t     phase;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [3:0] drain;

  logic       descending;
  logic       single;
  logic       background;
  logic       write_op;
  logic       address_done;
  logic       turn;
  logic       finish;

  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign single       = (element == 3'd0) | (element == 3'd5);
  assign background   = ~element[0];
  assign write_op     = second | (element == 3'd0);
  assign address_done = descending ? (address == 8'd0) : (address == 8'd255);
  assign turn         = (element == 3'd2) | (element == 3'd4);
  assign running      = (phase != PHASE_IDLE);
  assign finish       = (phase == PHASE_DRAIN) & (drain == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= PHASE_IDLE;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
      drain   <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (grant) begin
            phase <= PHASE_CLEAR;
          end
        end

        PHASE_CLEAR: begin
          phase   <= PHASE_MARCH;
          element <= '0;
          address <= '0;
          second  <= 1'b0;
        end

        PHASE_MARCH: begin
          if (single || second) begin
            second <= 1'b0;
            if (address_done && element == 3'd5) begin
              phase <= PHASE_DRAIN;
              drain <= DRAIN_CYCLES - 4'd1;
            end else begin
              if (address_done) begin
                element <= element + 3'd1;
              end
              if (!(address_done && turn)) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
              end
            end
          end else begin
            second <= 1'b1;
          end
        end

        PHASE_DRAIN: begin
          drain <= drain - 4'd1;
          if (finish) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  mbist_cmd_t command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command.enable      <= running & ~finish;
      command.clear       <= (phase == PHASE_CLEAR);
      command.op_valid    <= (phase == PHASE_MARCH);
      command.addr        <= address;
      command.write       <= write_op;
      command.read        <= ~write_op;
      command.data        <= ~background;
      command.expect_data <= background;
    end
  end

  assign mbist_cmd = command;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done      <= 1'b0;
      refused   <= 1'b0;
      failure   <= 1'b0;
      pass      <= '0;
      cycles    <= '0;
      mbist_end <= 1'b0;
    end else begin
      mbist_end <= finish;
      if (phase == PHASE_IDLE && grant) begin
        done   <= 1'b0;
        cycles <= 12'd1;
      end else if (running) begin
        cycles <= cycles + 12'd1;
      end
      if (finish) begin
        done    <= 1'b1;
        failure <= |fail;
        pass    <= ~fail;
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (clear_refused) begin
        refused <= 1'b0;
      end
    end
  end

endmodule
