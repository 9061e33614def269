// ----------------------------------------------------------------------------
// ingress_rule.v    Ring write valid follows ring ready, ingress alone
// ----------------------------------------------------------------------------

module ingress_rule (
  input clk
);

  // Free inputs
  (* anyseq *) wire         rst;
  (* anyseq *) wire [127:0] s_data_tdata;
  (* anyseq *) wire [15:0]  s_data_tkeep;
  (* anyseq *) wire         s_data_tlast;
  (* anyseq *) wire [74:0]  s_data_tuser;
  (* anyseq *) wire         s_data_tvalid;
  (* anyseq *) wire [63:0]  s_meta_tdata;
  (* anyseq *) wire [7:0]   s_meta_tkeep;
  (* anyseq *) wire         s_meta_tlast;
  (* anyseq *) wire         s_meta_tvalid;
  (* anyseq *) wire         fmt_valid;
  (* anyseq *) wire         fmt_size_4k;
  (* anyseq *) wire [1:0]   fmt_meta_code;
  (* anyseq *) wire         fmt_out_sep;
  (* anyseq *) wire         slot_valid;
  (* anyseq *) wire         slot_enc_meta;
  (* anyseq *) wire         bank_release;
  (* anyseq *) wire         meta_wr_ready;
  (* anyseq *) wire         meta_wr_pending;
  (* anyseq *) wire [6:0]   meta_free;
  (* anyseq *) wire         desc_ready;
  (* anyseq *) wire         cipher_idle;
  (* anyseq *) wire         bist_req;
  (* anyseq *) wire         mbist_active;
  (* anyseq *) wire         bist_clear;

  wire meta_wr_valid;

  xsf_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .s_data_tdata    (s_data_tdata),
    .s_data_tkeep    (s_data_tkeep),
    .s_data_tlast    (s_data_tlast),
    .s_data_tuser    (s_data_tuser),
    .s_data_tvalid   (s_data_tvalid),
    .s_meta_tdata    (s_meta_tdata),
    .s_meta_tkeep    (s_meta_tkeep),
    .s_meta_tlast    (s_meta_tlast),
    .s_meta_tvalid   (s_meta_tvalid),
    .fmt_valid       (fmt_valid),
    .fmt_size_4k     (fmt_size_4k),
    .fmt_meta_code   (fmt_meta_code),
    .fmt_out_sep     (fmt_out_sep),
    .slot_valid      (slot_valid),
    .slot_enc_meta   (slot_enc_meta),
    .bank_release    (bank_release),
    .meta_wr_valid   (meta_wr_valid),
    .meta_wr_ready   (meta_wr_ready),
    .meta_wr_pending (meta_wr_pending),
    .meta_free       (meta_free),
    .desc_ready      (desc_ready),
    .cipher_idle     (cipher_idle),
    .bist_req        (bist_req),
    .mbist_active    (mbist_active),
    .bist_clear      (bist_clear)
  );

  reg started = 1'b0;
  reg ready_q = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    ready_q <= meta_wr_ready && !rst && !bist_clear;
  end

  // Holds from any start state after the first edge
  always @* begin
    if (started && meta_wr_valid) begin
      assert (ready_q);
    end
  end

endmodule
