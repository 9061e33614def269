// ----------------------------------------------------------------------------
// xsf_aes_engine.sv    Two-stage AES-256 round loop, two blocks
// ----------------------------------------------------------------------------

module xsf_aes_engine (
  input  logic         clk,
  input  logic         load,
  input  logic [127:0] load_block,
  input  logic [127:0] round_key_bus,
  output logic [127:0] result
);

  logic [127:0] round_key;
  logic [127:0] state_a;
  logic [127:0] state_b;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // ==========================================================================
  // Stage A: SubBytes
  // ==========================================================================

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    xsf_sbox u_sbox (
      .in_byte  (state_a[8*i +: 8]),
      .out_byte (substituted[8*i +: 8])
    );
  end

  // ==========================================================================
  // Stage B: ShiftRows, MixColumns, AddRoundKey
  // ==========================================================================

  // ShiftRows
  for (genvar col = 0; col < 4; col++) begin : g_shift_col
    for (genvar row = 0; row < 4; row++) begin : g_shift_row
      assign shifted[8*(row + 4*col) +: 8] = state_b[8*(row + 4*((col + row) % 4)) +: 8];
    end
  end

  // MixColumns
  for (genvar col = 0; col < 4; col++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted[32*col      +: 8];
    assign a1 = shifted[32*col + 8  +: 8];
    assign a2 = shifted[32*col + 16 +: 8];
    assign a3 = shifted[32*col + 24 +: 8];

    assign mixed[32*col      +: 8] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    assign mixed[32*col + 8  +: 8] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
    assign mixed[32*col + 16 +: 8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
    assign mixed[32*col + 24 +: 8] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
  end

  // The final round leaves through ShiftRows only. Its round key and the
  // tweak are added at the output buffer, so that round key 0 of the next
  // batch can sit in the local register while the last round unloads.
  assign result = shifted;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    round_key <= round_key_bus;
    state_b   <= substituted;
    state_a   <= (load ? load_block : mixed) ^ round_key;
  end

endmodule
