// ----------------------------------------------------------------------------
// fakeram7_64x256.sv    Behavioural model of the 64x256 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 256;

  logic [WIDTH-1:0] memory [0:DEPTH-1];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // +stuck_macro=<part of the instance path> +stuck_bit=<n> +stuck_value=<0|1>
  // holds one read bit of every matching instance at a fixed value.
  bit stuck_enable;
  int stuck_bit;
  int stuck_value;

  initial begin : fault_setup
    string target;
    string path;
    path         = $sformatf("%m");
    stuck_enable = 1'b0;
    stuck_bit    = 0;
    stuck_value  = 0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          stuck_enable = 1'b1;
        end
      end
    end
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
      stuck_bit = 0;
    end
    if (!$value$plusargs("stuck_value=%d", stuck_value)) begin
      stuck_value = 0;
    end
    if (stuck_enable) begin
      $display("fakeram7_64x256 %s: bit %0d stuck at %0d", path, stuck_bit, stuck_value);
    end
  end

  function automatic logic [WIDTH-1:0] faulty(input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (stuck_enable) begin
      result[stuck_bit % WIDTH] = (stuck_value != 0);
    end
    return result;
  endfunction

  // ==========================================================================
  // Access
  // ==========================================================================

  // Unknown controls before the first known access are expected at power-up
  // and corrupt the array silently, as it holds no data yet.
  bit control_known;

  // Read before write: a write cycle returns the old word.
  always @(posedge clk) begin
    if (ce_in === 1'b0 || ce_in === 1'b1) begin
      control_known <= 1'b1;
    end
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= faulty(memory[addr_in]);
    end else if (ce_in !== 1'b0) begin
      if (control_known) begin
        $display("fakeram7_64x256 %m: unknown control at %0t", $time);
      end
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
