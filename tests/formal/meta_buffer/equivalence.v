// ----------------------------------------------------------------------------
// equivalence.v    Ingress write rule and output check, metadata ring
// ----------------------------------------------------------------------------

module equivalence (
  input clk
);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Free inputs, shared by both copies, and the macro read data
  (* anyseq *) wire         rst;
  (* anyseq *) wire         scan_mode;
  (* anyseq *) wire         meta_wr_valid;
  (* anyseq *) wire [2:0]   meta_wr_index;
  (* anyseq *) wire         meta_wr_two;
  (* anyseq *) wire         meta_wr_end;
  (* anyseq *) wire         meta_wr_wide;
  (* anyseq *) wire [127:0] meta_wr_data;
  (* anyseq *) wire         meta_rd_req;
  (* anyseq *) wire         meta_rd_offset;
  (* anyseq *) wire         meta_pop;
  (* anyseq *) wire [6:0]   meta_pop_words;
  (* anyseq *) wire [13:0]  bist64;
  (* anyseq *) wire         bist_clear;
  (* anyseq *) wire [255:0] macro_rdata;

  wire ready;
  wire trigger;

  miter u_miter (
    .in_clk                        (clk),
    .in_rst                        (rst),
    .in_scan_mode                  (scan_mode),
    .in_meta_wr_valid              (meta_wr_valid),
    .in_meta_wr_index              (meta_wr_index),
    .in_meta_wr_two                (meta_wr_two),
    .in_meta_wr_end                (meta_wr_end),
    .in_meta_wr_wide               (meta_wr_wide),
    .in_meta_wr_data               (meta_wr_data),
    .in_meta_rd_req                (meta_rd_req),
    .in_meta_rd_offset             (meta_rd_offset),
    .in_meta_pop                   (meta_pop),
    .in_meta_pop_words             (meta_pop_words),
    .in_bist64                     (bist64),
    .in_bist_clear                 (bist_clear),
    .\in_u_ram.u_macro.rd_out      (macro_rdata),
    .gold_meta_wr_ready            (ready),
    .trigger                       (trigger)
  );

  // The ingress registers meta_wr_valid from a send that needs meta_wr_ready
  // and clears it in reset. The rule task of this set proves this on the
  // ingress alone.
  reg ready_q = 1'b0;

  always @(posedge clk) begin
    ready_q <= ready && !rst && !bist_clear;
  end

  always @* begin
    if (started && meta_wr_valid) begin
      assume (ready_q);
    end
    assert (!trigger);
  end

endmodule
