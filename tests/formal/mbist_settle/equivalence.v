// ----------------------------------------------------------------------------
// equivalence.v    Reset and output check around the MBIST miter
// ----------------------------------------------------------------------------

module equivalence;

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

  // Miter of the RTL and the changed copy
  wire trigger;

  miter u_miter (
    .in_clk     (clk),
    .in_rst     (rst),
    .in_scan_en (scan_en),
    .in_run     (run),
    .in_drained (drained),
    .in_fail    (fail),
    .trigger    (trigger)
  );

  // Four clk edges of reset, then any input sequence. The run synchronizer
  // and fail_held are not reset and settle within those edges.
  always @* begin
    if (steps < 4'd8) begin
      assume (rst);
    end else begin
      assert (!trigger);
    end
  end

endmodule
