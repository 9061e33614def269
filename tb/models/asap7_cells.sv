// ----------------------------------------------------------------------------
// asap7_cells.sv    Simulation models of instantiated standard cells
// ----------------------------------------------------------------------------

// ============================================================================
// ICGx2_ASAP7_75t_L
// ============================================================================

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while CLK is low. The enable is written only in that phase
  // and GCLK is a plain AND, so an enable that changes right after the
  // rising edge can never reach GCLK in the same cycle under either
  // simulator's scheduling.
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
