// ----------------------------------------------------------------------------
// xsf_cosim_tb.sv    RTL and final netlist side by side
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xsf_cosim_tb;

  // Ports
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [127:0] s_data_tdata  = '0;
  logic [15:0]  s_data_tkeep  = '0;
  logic         s_data_tlast  = 1'b0;
  logic [74:0]  s_data_tuser  = '0;
  logic         s_data_tvalid = 1'b0;
  logic [63:0]  s_meta_tdata  = '0;
  logic [7:0]   s_meta_tkeep  = '0;
  logic         s_meta_tlast  = 1'b0;
  logic         s_meta_tvalid = 1'b0;
  logic         m_data_tready = 1'b0;
  logic         m_meta_tready = 1'b0;
  logic         tck           = 1'b0;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic         trst_n        = 1'b0;
  logic [23:0]  scan_in       = '0;

  // Outputs of each model, in one vector
  localparam int OUT_BITS = 128 + 16 + 1 + 74 + 1 + 64 + 8 + 1 + 1 + 1 + 1 + 1;

  logic [OUT_BITS-1:0] rtl_out;
  logic [OUT_BITS-1:0] net_out;
  logic [23:0]         rtl_scan_out;
  logic [23:0]         net_scan_out;

`define XSF_COSIM_PORTS(OUT, SCAN_OUT) \
    .clk (clk), .rst_n (rst_n), \
    .s_data_tdata (s_data_tdata), .s_data_tkeep (s_data_tkeep), .s_data_tlast (s_data_tlast), \
    .s_data_tuser (s_data_tuser), .s_data_tvalid (s_data_tvalid), .s_data_tready (OUT[0]), \
    .s_meta_tdata (s_meta_tdata), .s_meta_tkeep (s_meta_tkeep), .s_meta_tlast (s_meta_tlast), \
    .s_meta_tvalid (s_meta_tvalid), .s_meta_tready (OUT[1]), \
    .m_data_tdata (OUT[129:2]), .m_data_tkeep (OUT[145:130]), .m_data_tlast (OUT[146]), \
    .m_data_tuser (OUT[220:147]), .m_data_tvalid (OUT[221]), .m_data_tready (m_data_tready), \
    .m_meta_tdata (OUT[285:222]), .m_meta_tkeep (OUT[293:286]), .m_meta_tlast (OUT[294]), \
    .m_meta_tvalid (OUT[295]), .m_meta_tready (m_meta_tready), \
    .tck (tck), .tms (tms), .tdi (tdi), .trst_n (trst_n), .tdo (OUT[296]), \
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (scan_in), .scan_out (SCAN_OUT)

  oeiras_xsf         u_rtl     (`XSF_COSIM_PORTS(rtl_out, rtl_scan_out));
  oeiras_xsf_netlist u_netlist (`XSF_COSIM_PORTS(net_out, net_scan_out));

  // Run settings
  int unsigned seed;
  int unsigned cycles;
  int unsigned reset_permille;
  int unsigned trst_permille;
  int unsigned tck_permille;
  int unsigned mismatches = 0;
  int unsigned data_beats = 0;
  int unsigned meta_beats = 0;

  function automatic bit chance(int unsigned permille);
    return ($urandom % 1000) < permille;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("reset=%d", reset_permille)) reset_permille = 2;
    if (!$value$plusargs("trst=%d", trst_permille)) trst_permille = 1;
    if (!$value$plusargs("tck=%d", tck_permille)) tck_permille = 500;
    void'($urandom(seed));

    // Inputs change at 0, clk rises at 3, tck may toggle at 5, outputs are
    // compared at 9, so that no input or clock edge meets another.
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      rst_n         = (cycle < 4) ? 1'b0 : !chance(reset_permille);
      trst_n        = (cycle < 4) ? 1'b0 : !chance(trst_permille);
      s_data_tdata  = {$urandom, $urandom, $urandom, $urandom};
      s_data_tkeep  = chance(800) ? 16'hFFFF : 16'($urandom);
      s_data_tlast  = chance(300);
      s_data_tuser  = {11'($urandom), $urandom, $urandom};
      s_data_tvalid = chance(500);
      s_meta_tdata  = {$urandom, $urandom};
      s_meta_tkeep  = chance(800) ? 8'hFF : 8'($urandom);
      s_meta_tlast  = chance(500);
      s_meta_tvalid = chance(500);
      m_data_tready = chance(700);
      m_meta_tready = chance(700);
      tms           = chance(500);
      tdi           = chance(500);
      scan_in       = 24'($urandom);
      #3 clk = 1'b1;
      #2 if (chance(tck_permille)) tck = !tck;
      #3 clk = 1'b0;
      #1;
      data_beats += rtl_out[221] & m_data_tready;
      meta_beats += rtl_out[295] & m_meta_tready;
      if (rtl_out !== net_out) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("COSIM MISMATCH cycle %0d: bits %h differ", cycle, rtl_out ^ net_out);
        end
      end
      #1;
    end

    $display("COSIM seed %0d: %0d cycles, %0d m_data beats, %0d m_meta beats, %0d mismatching cycles",
             seed, cycles, data_beats, meta_beats, mismatches);
    if (mismatches == 0 && data_beats > 0) begin
      $display("COSIM PASS");
    end else begin
      $display("COSIM FAIL");
    end
    $finish;
  end

endmodule
