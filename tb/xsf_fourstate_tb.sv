// ----------------------------------------------------------------------------
// xsf_fourstate_tb.sv    Unknown-free control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xsf_fourstate_tb;

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [127:0] s_data_tdata  = '0;
  logic [15:0]  s_data_tkeep  = '0;
  logic         s_data_tlast  = 1'b0;
  logic [74:0]  s_data_tuser  = '0;
  logic         s_data_tvalid = 1'b0;
  logic         s_data_tready;
  logic [63:0]  s_meta_tdata  = '0;
  logic [7:0]   s_meta_tkeep  = '0;
  logic         s_meta_tlast  = 1'b0;
  logic         s_meta_tvalid = 1'b0;
  logic         s_meta_tready;
  logic [127:0] m_data_tdata;
  logic [15:0]  m_data_tkeep;
  logic         m_data_tlast;
  logic [73:0]  m_data_tuser;
  logic         m_data_tvalid;
  logic         m_data_tready = 1'b1;
  logic [63:0]  m_meta_tdata;
  logic [7:0]   m_meta_tkeep;
  logic         m_meta_tlast;
  logic         m_meta_tvalid;
  logic         m_meta_tready = 1'b1;
  logic         tck           = 1'b0;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic         tdo;
  logic         trst_n        = 1'b1;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [23:0]  scan_in       = '0;
  logic [23:0]  scan_out;

  integer       failures      = 0;
  integer       ready_cycles  = 0;
  bit           ready_seen    = 1'b0;
  bit           skip_trst     = 1'b0;

  oeiras_xsf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_data_tdata  (s_data_tdata),
    .s_data_tkeep  (s_data_tkeep),
    .s_data_tlast  (s_data_tlast),
    .s_data_tuser  (s_data_tuser),
    .s_data_tvalid (s_data_tvalid),
    .s_data_tready (s_data_tready),
    .s_meta_tdata  (s_meta_tdata),
    .s_meta_tkeep  (s_meta_tkeep),
    .s_meta_tlast  (s_meta_tlast),
    .s_meta_tvalid (s_meta_tvalid),
    .s_meta_tready (s_meta_tready),
    .m_data_tdata  (m_data_tdata),
    .m_data_tkeep  (m_data_tkeep),
    .m_data_tlast  (m_data_tlast),
    .m_data_tuser  (m_data_tuser),
    .m_data_tvalid (m_data_tvalid),
    .m_data_tready (m_data_tready),
    .m_meta_tdata  (m_meta_tdata),
    .m_meta_tkeep  (m_meta_tkeep),
    .m_meta_tlast  (m_meta_tlast),
    .m_meta_tvalid (m_meta_tvalid),
    .m_meta_tready (m_meta_tready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // tck is never toggled, so only the asynchronous trst_n can define the TAP.
  always #0.4715 clk = ~clk;

  task check_known(input string step);
    if ((^{s_data_tready, s_meta_tready, m_data_tvalid, m_meta_tvalid, m_data_tlast, m_meta_tlast, tdo}) === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("unknown control output %s: s_data_tready %b s_meta_tready %b m_data_tvalid %b m_meta_tvalid %b m_data_tlast %b m_meta_tlast %b tdo %b",
                 step, s_data_tready, s_meta_tready, m_data_tvalid, m_meta_tvalid, m_data_tlast, m_meta_tlast, tdo);
    end
  endtask

  initial begin
    if ($test$plusargs("skip_trst"))
      skip_trst = 1'b1;

    // Both resets with tck held at 0
    #5.0;
    if (!skip_trst)
      trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // From the third edge on every control output is known
    repeat (3) @(posedge clk);
    repeat (400) begin
      @(posedge clk);
      check_known("after reset");
      if (s_data_tready === 1'b1 && s_meta_tready === 1'b1)
        ready_seen = 1'b1;
      if (!ready_seen)
        ready_cycles = ready_cycles + 1;
    end

    // Ready high shows that the run bit reads 0
    if (!ready_seen) begin
      failures = failures + 1;
      $display("inputs not ready after reset (s_data_tready %b, s_meta_tready %b), so the MBIST run bit is not 0",
               s_data_tready, s_meta_tready);
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS: control outputs known, inputs ready %0d cycles after reset", ready_cycles + 4);
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d failed checks", failures);
      $fatal(1);
    end
  end

endmodule
