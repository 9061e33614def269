// ----------------------------------------------------------------------------
// xsf_mbist.sv    March C- controller for the ten macros
// ----------------------------------------------------------------------------

module xsf_mbist (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           run,
  input  logic           drained,
  input  logic [9:0]     fail,
  output logic           run_sync,
  output logic           mbist_active,
  output logic           bist_clear,
  output xsf_pkg::bist_t bist256,
  output xsf_pkg::bist_t bist64,
  output logic [9:0]     pass,
  output logic           done
);

  import xsf_pkg::*;

  // ==========================================================================
  // Run request
  // ==========================================================================

  // The run request is not reset, so a run held across rst_n keeps the
  // inputs closed from the first cycle after the release.
  xsf_sync u_run_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (run),
    .q   (run_sync)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DRAIN  = 3'd1,
    CLEAR  = 3'd2,
    MARCH  = 3'd3,
    SETTLE = 3'd4,
    DONE   = 3'd5
  } state_t;

  // The last read compares RD_LATENCY cycles after issue, and its flag is
  // registered in the wrapper and again here before the pass bits sample it.
  localparam int SETTLE_CYCLES = RD_LATENCY + 1;

  state_t     state;
  logic [2:0] settle_count;
  logic [1:0] sequencer_busy;
  logic [9:0] fail_held;
  logic       march_on;

  always_ff @(posedge clk) begin
    fail_held <= fail;
  end

  // done and pass clear when a request is taken, before the drain, so that
  // from then on the status shows no result but the one of this request.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      settle_count <= '0;
      pass         <= '0;
      done         <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run_sync) begin
            pass  <= '0;
            done  <= 1'b0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!run_sync) begin
            state <= IDLE;
          end else if (drained) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state <= MARCH;
        end

        MARCH: begin
          settle_count <= '0;
          if (!run_sync) begin
            state <= IDLE;
          end else if (sequencer_busy == 2'b00) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (!run_sync) begin
            state <= IDLE;
          end else if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
            pass  <= ~fail_held;
            done  <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!run_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign march_on     = (state == MARCH);
  assign mbist_active = (state == CLEAR) || (state == MARCH) || (state == SETTLE) || (state == DONE);
  assign bist_clear   = (state == CLEAR);

  // ==========================================================================
  // March C- sequencers
  // ==========================================================================

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // Index 0 serves the 256-deep macros, index 1 the 64-deep ones.
  logic [1:0][2:0] element;
  logic [1:0][7:0] address;
  logic [1:0]      access_we;

  for (genvar g = 0; g < 2; g++) begin : g_sequencer
    localparam logic [7:0] LAST = (g == 0) ? 8'd255 : 8'd63;

    logic       gated_clock;
    logic       busy;
    logic [2:0] step;
    logic       second;
    logic [7:0] position;
    logic       two_ops;
    logic       last_op;
    logic       down;
    logic       last_position;
    logic       next_down;

    // Clock runs through reset, the start and the element walk
    xsf_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (rst | bist_clear | busy),
      .test_en (scan_en),
      .gclk    (gated_clock)
    );

    assign two_ops       = (step != 3'd0) && (step != 3'd5);
    assign last_op       = !two_ops || second;
    assign down          = (step == 3'd3) || (step == 3'd4);
    assign last_position = down ? (position == 8'd0) : (position == LAST);
    assign next_down     = (step == 3'd2) || (step == 3'd3);

    always_ff @(posedge gated_clock) begin
      if (rst) begin
        busy     <= 1'b0;
        step     <= 3'd0;
        second   <= 1'b0;
        position <= 8'd0;
      end else if (bist_clear) begin
        busy     <= 1'b1;
        step     <= 3'd0;
        second   <= 1'b0;
        position <= 8'd0;
      end else if (!march_on) begin
        busy <= 1'b0;
      end else if (busy) begin
        second <= !last_op;

        if (last_op && last_position) begin
          if (step == 3'd5) begin
            busy <= 1'b0;
          end else begin
            step     <= step + 3'd1;
            position <= next_down ? LAST : 8'd0;
          end
        end else if (last_op) begin
          position <= down ? position - 8'd1 : position + 8'd1;
        end
      end
    end

    assign sequencer_busy[g] = busy;
    assign element[g]        = step;
    assign address[g]        = position;

    // Element 0 only writes, element 5 only reads, the others read then write
    assign access_we[g] = (step == 3'd0) || second;
  end

  // ==========================================================================
  // Wrapper ports
  // ==========================================================================

  // The port select is a flop of its own, because the bist mode holds it by
  // case analysis on its output pin.
  logic bist_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_port <= 1'b0;
    end else begin
      case (state)
        DRAIN:   bist_port <= run_sync && drained;
        CLEAR:   bist_port <= 1'b1;
        MARCH:   bist_port <= run_sync;
        SETTLE:  bist_port <= run_sync && (settle_count != 3'(SETTLE_CYCLES - 1));
        default: bist_port <= 1'b0;
      endcase
    end
  end

  // Writes 1 in elements 1 and 3, reads expect 1 in elements 2 and 4
  assign bist256.active = bist_port;
  assign bist256.clear  = bist_clear;
  assign bist256.req    = sequencer_busy[0];
  assign bist256.we     = access_we[0];
  assign bist256.addr   = address[0];
  assign bist256.data   = access_we[0] ? element[0][0] : ~element[0][0];
  assign bist256.cmp    = sequencer_busy[0] & ~access_we[0];

  assign bist64.active  = bist_port;
  assign bist64.clear   = bist_clear;
  assign bist64.req     = sequencer_busy[1];
  assign bist64.we      = access_we[1];
  assign bist64.addr    = {2'b00, address[1][5:0]};
  assign bist64.data    = access_we[1] ? element[1][0] : ~element[1][0];
  assign bist64.cmp     = sequencer_busy[1] & ~access_we[1];

endmodule
