// ----------------------------------------------------------------------------
// lemmas.v    Reset, output check and settle-counter lemmas around the miter
// ----------------------------------------------------------------------------

module lemmas;

  // Global time steps, two to a clk cycle
  reg       clk   = 1'b0;
  reg [3:0] steps = 4'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  // Free inputs, shared by both copies
  (* anyseq *) wire       rst;
  (* anyseq *) wire       scan_en;
  (* anyseq *) wire       run;
  (* anyseq *) wire       drained;
  (* anyseq *) wire [9:0] fail;

  // Controller state (equal in both copies, since the miter compares it)
  // and the settle counter of each copy
  wire       trigger;
  wire [2:0] state;
  wire [2:0] gold_settle_count;
  wire [2:0] gate_settle_count;

  miter u_miter (
    .in_clk                (clk),
    .in_rst                (rst),
    .in_scan_en            (scan_en),
    .in_run                (run),
    .in_drained            (drained),
    .in_fail               (fail),
    .gold_state            (state),
    .\gold.settle_count    (gold_settle_count),
    .\gate.settle_count    (gate_settle_count),
    .trigger               (trigger)
  );

  // State codes of xsf_mbist
  localparam [2:0] CLEAR  = 3'd2;
  localparam [2:0] MARCH  = 3'd3;
  localparam [2:0] SETTLE = 3'd4;

  // Four clk edges of reset, then any input sequence. The run synchronizer
  // and fail_held are not reset and settle within those edges. The lemmas
  // are asserted, not assumed, so the proof shows them too: the changed
  // copy clears its counter in DRAIN, which every path into CLEAR passes,
  // and neither copy counts in CLEAR or MARCH, so the counters agree from
  // the first SETTLE cycle on.
  always @* begin
    if (steps < 4'd8) begin
      assume (rst);
    end else begin
      assert (!trigger);
      if (state == CLEAR || state == MARCH) begin
        assert (gate_settle_count == 3'd0);
      end
      if (state == SETTLE) begin
        assert (gold_settle_count == gate_settle_count);
      end
    end
  end

endmodule
