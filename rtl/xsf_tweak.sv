// ----------------------------------------------------------------------------
// xsf_tweak.sv    Running XTS tweak and alpha multiplier
// ----------------------------------------------------------------------------

module xsf_tweak (
  input  logic                               clk,
  input  logic                               set_tweak,
  input  logic [127:0]                       tweak_in,
  input  logic                               prepare,
  input  logic                               whiten,
  input  logic                               next_slot,
  input  logic                               step,
  output logic [xsf_pkg::ENGINES-1:0][127:0] load_tweak,
  output logic [xsf_pkg::SLOTS-1:0][127:0]   out_tweak
);

  localparam int ENGINES = xsf_pkg::ENGINES;
  localparam int SLOTS   = xsf_pkg::SLOTS;

  logic [127:0]              load_base;
  logic [127:0]              slot_base;
  logic [127:0]              out_base;
  logic [SLOTS:0][127:0]     load_power;
  logic [ENGINES:0][127:0]   slot_power;
  logic [SLOTS-1:0][127:0]   out_power;

  // Multiply by alpha in XTS byte order
  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    times_alpha = {value[126:0], 1'b0} ^ ({128{value[127]}} & 128'h87);
  endfunction

  // Powers of alpha
  assign load_power[0] = load_base;
  assign slot_power[0] = slot_base;
  assign out_power[0]  = out_base;

  for (genvar i = 0; i < SLOTS; i++) begin : g_load_power
    assign load_power[i+1] = times_alpha(load_power[i]);
  end

  for (genvar i = 0; i < ENGINES; i++) begin : g_slot_power
    assign slot_power[i+1] = times_alpha(slot_power[i]);
    assign load_tweak[i]   = slot_power[i];
  end

  for (genvar i = 1; i < SLOTS; i++) begin : g_out_power
    assign out_power[i] = times_alpha(out_power[i-1]);
  end

  assign out_tweak = out_power;

  // Batch tweak and its output copy
  always_ff @(posedge clk) begin
    if (set_tweak) begin
      load_base <= tweak_in;
    end else if (step) begin
      load_base <= load_power[SLOTS];
    end

    if (step) begin
      out_base <= load_base;
    end
  end

  // Tweak of the slot being loaded
  // A tweak batch loads a zero here, so that its block is not whitened.
  // Zero stays zero under alpha, so the second slot needs no exception.
  always_ff @(posedge clk) begin
    if (prepare) begin
      slot_base <= whiten ? load_base : 128'd0;
    end else if (next_slot) begin
      slot_base <= slot_power[ENGINES];
    end
  end

endmodule
