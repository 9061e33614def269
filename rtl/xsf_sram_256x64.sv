// ----------------------------------------------------------------------------
// xsf_sram_256x64.sv    256x64 macro wrapper with BIST port
// ----------------------------------------------------------------------------

module xsf_sram_256x64 (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,
  input  logic           req,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata,
  input  xsf_pkg::bist_t bist,
  output logic           bist_fail
);

  import xsf_pkg::*;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata;

  assign port_req   = bist.active ? bist.req        : req;
  assign port_we    = bist.active ? bist.we         : we;
  assign port_addr  = bist.active ? bist.addr       : addr;
  assign port_wdata = bist.active ? {64{bist.data}} : wdata;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= port_req;
      macro_we <= port_req & port_we;
    end
  end

  always_ff @(posedge clk) begin
    if (port_req) begin
      macro_addr  <= port_addr;
      macro_wdata <= port_wdata;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The macro is opaque to scan, so capture takes the registered write data
  // to keep unknown values out of the chains.
  always_ff @(posedge clk) begin
    rdata <= scan_mode ? macro_wdata : macro_rdata;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic [RD_LATENCY-1:0] compare_pipe;
  logic [RD_LATENCY-1:0] expect_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pipe <= '0;
    end else begin
      compare_pipe <= {compare_pipe[RD_LATENCY-2:0], bist.active & bist.req & bist.cmp};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[RD_LATENCY-2:0], bist.data};
  end

  logic mismatch;

  assign mismatch = compare_pipe[RD_LATENCY-1] & (rdata != {64{expect_pipe[RD_LATENCY-1]}});

  always_ff @(posedge clk) begin
    if (rst || bist.clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
