// ----------------------------------------------------------------------------
// xsf_tap.sv    IEEE 1149.1 TAP with MBIST registers
// ----------------------------------------------------------------------------

module xsf_tap (
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  input  logic       scan_mode,
  output logic       tdo,
  output logic       mbist_run,
  input  logic       mbist_done,
  input  logic [9:0] mbist_pass
);

  // ==========================================================================
  // Instruction codes
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1005_F001;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // trst_n clears the TAP at once, even with tck stopped, and its release is
  // retimed to tck. scan_mode holds the reset off so the chains own the flops.
  logic reset_request_n;
  logic release_first;
  logic release_second;
  logic tap_reset_n;

  assign reset_request_n = trst_n | scan_mode;

  always_ff @(posedge tck or negedge reset_request_n) begin
    if (!reset_request_n) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  assign tap_reset_n = release_second | scan_mode;

  // ==========================================================================
  // Controller
  // ==========================================================================

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= IR_CAPTURE;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  // pass is held steady from the rise of done until the next request, so the
  // synchronized done edge qualifies a plain load of the whole bus.
  logic       done_first;
  logic       done_sync;
  logic       done_seen;
  logic [9:0] pass_hold;

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      done_first <= 1'b0;
      done_sync  <= 1'b0;
      done_seen  <= 1'b0;
      pass_hold  <= '0;
    end else begin
      done_first <= mbist_done;
      done_sync  <= done_first;
      done_seen  <= done_sync;
      if (done_sync && !done_seen) begin
        pass_hold <= mbist_pass;
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every DR. Each instruction shifts tdi into the
  // top bit of its own length and tdo always comes from bit 0.
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      dr_shift  <= '0;
      mbist_run <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          mbist_run <= 1'b0;
        end

        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:       dr_shift <= IDCODE_VALUE;
            IR_MBIST_CTRL:   dr_shift <= {31'd0, mbist_run};
            IR_MBIST_STATUS: dr_shift <= {21'd0, pass_hold, done_seen};
            default:         dr_shift <= '0;
          endcase
        end

        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:       dr_shift       <= {tdi, dr_shift[31:1]};
            IR_MBIST_STATUS: dr_shift[10:0] <= {tdi, dr_shift[10:1]};
            default:         dr_shift[0]    <= tdi;
          endcase
        end

        UPDATE_DR: begin
          if (instruction == IR_MBIST_CTRL) begin
            mbist_run <= dr_shift[0];
          end
        end

        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
