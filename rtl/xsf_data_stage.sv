// ----------------------------------------------------------------------------
// xsf_data_stage.sv    Three sector staging banks
// ----------------------------------------------------------------------------

module xsf_data_stage (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,

  // Ingress writes
  input  logic           bank_wr_req,
  input  logic [1:0]     bank_wr_bank,
  input  logic [7:0]     bank_wr_addr,
  input  logic [127:0]   bank_wr_data,

  // Cipher reads
  input  logic           bank_rd_req,
  input  logic [1:0]     bank_rd_bank,
  input  logic [7:0]     bank_rd_addr,
  output logic [127:0]   bank_rd_data,

  // Memory test
  input  xsf_pkg::bist_t bist256,
  output logic [5:0]     bist_fail
);

  // --------------------------------------------------------------------------
  // Port steering
  // --------------------------------------------------------------------------

  logic [2:0]   bank_req;
  logic [2:0]   bank_we;
  logic [7:0]   bank_addr  [3];
  logic [127:0] bank_rdata [3];
  logic [1:0]   read_bank_q [xsf_pkg::RD_LATENCY];

  // A bank is written only while its sector fills and read only after its
  // descriptor is out. The two ports therefore never meet on one bank.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_we[b]   = bank_wr_req && bank_wr_bank == 2'(b);
      bank_req[b]  = bank_we[b] || (bank_rd_req && bank_rd_bank == 2'(b));
      bank_addr[b] = bank_we[b] ? bank_wr_addr : bank_rd_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  xsf_sram_256x64 u_bank0_lo (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (bank_req[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wr_data[63:0]),
    .rdata     (bank_rdata[0][63:0]),
    .bist      (bist256),
    .bist_fail (bist_fail[0])
  );

  xsf_sram_256x64 u_bank0_hi (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (bank_req[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wr_data[127:64]),
    .rdata     (bank_rdata[0][127:64]),
    .bist      (bist256),
    .bist_fail (bist_fail[1])
  );

  xsf_sram_256x64 u_bank1_lo (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (bank_req[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wr_data[63:0]),
    .rdata     (bank_rdata[1][63:0]),
    .bist      (bist256),
    .bist_fail (bist_fail[2])
  );

  xsf_sram_256x64 u_bank1_hi (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (bank_req[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wr_data[127:64]),
    .rdata     (bank_rdata[1][127:64]),
    .bist      (bist256),
    .bist_fail (bist_fail[3])
  );

  xsf_sram_256x64 u_bank2_lo (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (bank_req[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_wr_data[63:0]),
    .rdata     (bank_rdata[2][63:0]),
    .bist      (bist256),
    .bist_fail (bist_fail[4])
  );

  xsf_sram_256x64 u_bank2_hi (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (bank_req[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_wr_data[127:64]),
    .rdata     (bank_rdata[2][127:64]),
    .bist      (bist256),
    .bist_fail (bist_fail[5])
  );

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_bank_q[0] <= bank_rd_bank;
    for (int i = 1; i < xsf_pkg::RD_LATENCY; i++) begin
      read_bank_q[i] <= read_bank_q[i-1];
    end
  end

  assign bank_rd_data = bank_rdata[read_bank_q[xsf_pkg::RD_LATENCY-1]];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bank_wr_req && bank_rd_req && bank_wr_bank == bank_rd_bank));
    end
  end

endmodule
