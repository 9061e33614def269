// ----------------------------------------------------------------------------
// xsf_key_expander.sv    On-the-fly AES-256 key schedule
// ----------------------------------------------------------------------------

module xsf_key_expander (
  input  logic         clk,
  input  logic         restart,
  input  logic         advance,
  input  logic         capture_last,
  input  logic [255:0] cipher_key,
  output logic [127:0] round_key,
  output logic [127:0] last_key
);

  logic [127:0] key_low;
  logic [127:0] key_high;
  logic [31:0]  sub_word_comb;
  logic [31:0]  sub_word;
  logic [31:0]  mix_word;
  logic [127:0] next_key;
  logic [7:0]   rcon;
  logic         even_next;

  // SubWord of the newest word
  // RotWord is applied after the S-boxes, which is equivalent because
  // SubWord works bytewise. This keeps the rotate mux off the S-box path.
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    xsf_sbox u_sbox (
      .in_byte  (key_high[96 + 8*i +: 8]),
      .out_byte (sub_word_comb[8*i +: 8])
    );
  end

  // Rotation and round constant
  assign mix_word = even_next ? ({sub_word[7:0], sub_word[31:8]} ^ {24'd0, rcon}) : sub_word;

  // Word chain
  assign next_key[31:0]   = key_low[31:0]   ^ mix_word;
  assign next_key[63:32]  = key_low[63:32]  ^ next_key[31:0];
  assign next_key[95:64]  = key_low[95:64]  ^ next_key[63:32];
  assign next_key[127:96] = key_low[127:96] ^ next_key[95:64];

  always_ff @(posedge clk) begin
    sub_word <= sub_word_comb;

    if (restart) begin
      key_low   <= cipher_key[127:0];
      key_high  <= cipher_key[255:128];
      rcon      <= 8'h01;
      even_next <= 1'b1;
    end else if (advance) begin
      key_low   <= key_high;
      key_high  <= next_key;
      even_next <= ~even_next;
      if (even_next) begin
        rcon <= {rcon[6:0], 1'b0};
      end
    end

    if (capture_last) begin
      last_key <= key_high;
    end
  end

  assign round_key = key_low;

endmodule
