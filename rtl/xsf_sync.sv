// ----------------------------------------------------------------------------
// xsf_sync.sv    Two-flop synchronizer
// ----------------------------------------------------------------------------

module xsf_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= {WIDTH{RESET_VALUE}};
      q      <= {WIDTH{RESET_VALUE}};
    end else begin
      sample <= d;
      q      <= sample;
    end
  end

endmodule
