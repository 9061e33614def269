// ----------------------------------------------------------------------------
// sbox_equal.sv    Composite-field S-box against the table
// ----------------------------------------------------------------------------

module sbox_equal (
  input logic [7:0] in_byte
);

  logic [7:0] table_byte;
  logic [7:0] field_byte;

  xsf_sbox_table u_table (
    .in_byte  (in_byte),
    .out_byte (table_byte)
  );

  xsf_sbox u_field (
    .in_byte  (in_byte),
    .out_byte (field_byte)
  );

  always_comb begin
    assert (field_byte == table_byte);
  end

endmodule
