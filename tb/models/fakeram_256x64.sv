// ----------------------------------------------------------------------------
// fakeram_256x64.sv    Behavioural model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int DEPTH = 256;
  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [0:DEPTH-1];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // +stuck_macro=<part of the instance path> +stuck_bit=<n> +stuck_value=<0|1>
  // holds one read bit of every matching instance at a fixed value, in every
  // word or, with +stuck_addr=<n>, in one word only.
  bit stuck_enable;
  int stuck_bit;
  int stuck_value;
  int stuck_addr;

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
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) begin
      stuck_addr = -1;
    end
    if (stuck_enable && stuck_addr < 0) begin
      $display("fakeram_256x64 %s: bit %0d stuck at %0d", path, stuck_bit, stuck_value);
    end else if (stuck_enable) begin
      $display("fakeram_256x64 %s: bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_addr, stuck_value);
    end
  end

  function automatic logic [WIDTH-1:0] faulty(input int address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (stuck_enable && (stuck_addr < 0 || stuck_addr == address)) begin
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
      rd_out <= faulty(int'(addr_in), memory[addr_in]);
    end else if (ce_in !== 1'b0) begin
      if (control_known) begin
        $display("fakeram_256x64 %m: unknown control at %0t", $time);
      end
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
